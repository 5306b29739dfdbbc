module dre_cpl_in (
  input clk,
  input rst_n,

  input cpl_tvalid,
  output reg cpl_tready,
  input [127:0] cpl_tdata,
  input [3:0] cpl_tid,
  input [2:0] cpl_tdest,
  input cpl_tlast,

  input flush_busy,
  input alloc_valid,
  input [3:0] alloc_slot,
  input [7:0] alloc_mask,
  input free_valid,
  input [3:0] free_slot,
  input [63:0] core_member_c,
  input [7:0] core_member_p,

  input ro_issue,
  input [3:0] ro_slot,
  input [4:0] ro_word,

  output [15:0] slot_complete,
  output [15:0] slot_completing,
  output [15:0] slot_error,
  output reg cpl_error,

  output op_valid,
  output op_write,
  output [8:0] op_addr,
  output [7:0] op_c,
  output op_p,
  output [127:0] op_data,

  output reg op_use_old,
  output reg op_use_w,
  output reg op_use_w2,
  output reg op_use_w3
);

  function exactly_one;
    input [7:0] value;
    begin
      exactly_one = (value != 8'd0) && ((value & (value - 8'd1)) == 8'd0);
    end
  endfunction

  // beat in T (head) and the skid entry behind it
  reg head_valid;
  reg [127:0] head_data;
  reg [3:0] head_slot;
  reg head_last;

  // The head's slot is also held decoded and its member only decoded, loaded with them: every
  // slot's state and the beat counters select by these, so no decoder and its fan-out tree sit
  // between the head registers and the read address, the op's coefficient or the completion flags.
  reg [15:0] head_slot_onehot;
  reg [7:0] head_member_onehot;

  reg skid_valid;
  reg [127:0] skid_data;
  reg [3:0] skid_slot;
  reg [2:0] skid_member;
  reg skid_last;

  // the readout owns the read port whenever it issues, so the head waits
  wire head_fire = head_valid & ~ro_issue;

  // during a flush every beat is taken and thrown away at the port
  wire take_input = cpl_tvalid & cpl_tready & ~flush_busy;

  wire head_from_input = ~skid_valid & (~head_valid | head_fire);
  wire head_from_skid = skid_valid & head_fire;
  wire skid_from_input = ~skid_valid & head_valid & ~head_fire;

  wire head_valid_next = skid_valid | (head_from_input ? take_input : head_valid);
  wire skid_valid_next = skid_valid ? ~head_fire : (skid_from_input & take_input);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      cpl_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      cpl_tready <= ~skid_valid_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= 4'd0;
      head_last <= 1'b0;
      head_slot_onehot <= 16'd1;
      head_member_onehot <= 8'd1;
    end else if (head_from_input) begin
      head_slot <= cpl_tid;
      head_last <= cpl_tlast;
      head_slot_onehot <= 16'd1 << cpl_tid;
      head_member_onehot <= 8'd1 << cpl_tdest;
    end else if (head_from_skid) begin
      head_slot <= skid_slot;
      head_last <= skid_last;
      head_slot_onehot <= 16'd1 << skid_slot;
      head_member_onehot <= 8'd1 << skid_member;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_slot <= 4'd0;
      skid_member <= 3'd0;
      skid_last <= 1'b0;
    end else if (skid_from_input) begin
      skid_slot <= cpl_tid;
      skid_member <= cpl_tdest;
      skid_last <= cpl_tlast;
    end
  end

  always @(posedge clk) begin
    if (head_from_input) begin
      head_data <= cpl_tdata;
    end else if (head_from_skid) begin
      head_data <= skid_data;
    end
  end

  always @(posedge clk) begin
    if (skid_from_input) begin
      skid_data <= cpl_tdata;
    end
  end

  // per-slot state, flattened for the T lookups
  wire [639:0] beat_count_all;
  wire [511:0] word_arrived_all;
  wire [15:0] accept_by_slot;
  wire [15:0] bad_by_slot;

  wire [7:0] member_onehot = head_member_onehot;

  // beat index, the only full lookup left in T: an AND-OR of the counters by the decoded
  // member within each slot, then by the decoded slot
  reg [4:0] t_beat;
  integer bs;
  integer bm;
  always @(*) begin
    t_beat = 5'd0;
    for (bs = 0; bs < 16; bs = bs + 1) begin
      for (bm = 0; bm < 8; bm = bm + 1) begin
        t_beat = t_beat | ({5{head_slot_onehot[bs] & head_member_onehot[bm]}} & beat_count_all[5 * (8 * bs + bm) +: 5]);
      end
    end
  end

  // a beat is used when its slot accepts it
  wire t_accept = |accept_by_slot;
  wire t_used = head_fire & t_accept;

  // the op now in R, whose arrival bit is read and set there
  reg r_valid;
  reg r_write;
  reg [8:0] r_addr;
  wire [31:0] r_word_onehot = 32'd1 << r_addr[4:0];

  genvar s;
  genvar m;
  generate
    for (s = 0; s < 16; s = s + 1) begin : slot
      reg allocated;
      reg [7:0] mask;
      reg [7:0] done;
      reg [31:0] arrived;
      reg [7:0] last_member;
      reg complete;
      reg error;
      wire [7:0] count_is_last;

      wire here = head_slot_onehot[s];
      wire alloc_here = alloc_valid & (alloc_slot == s);
      wire free_here = free_valid & (free_slot == s);
      wire arrive_here = r_write & (r_addr[8:5] == s);

      // slot allocated, member in the survivor mask and not done yet
      wire member_pending = |(mask & ~done & member_onehot);
      wire accept_here = here & allocated & member_pending;
      wire used_here = head_fire & accept_here;
      wire at_end = |(count_is_last & member_onehot);
      wire member_end = head_last | at_end;
      wire end_here = used_here & member_end;

      // last_member marks the one member still outstanding, so completion needs no count of the rest
      wire [7:0] ends_slot = last_member & member_onehot & (count_is_last | {8{head_last}});
      wire completes_now = head_fire & here & (|ends_slot);

      wire [7:0] done_after = done | (end_here ? member_onehot : 8'd0);

      // whether one member is left once member m ends, ready before the beat is known
      wire [7:0] pending = mask & ~done;
      wire [7:0] one_after_end;

      for (m = 0; m < 8; m = m + 1) begin : after_end
        assign one_after_end[m] = exactly_one(pending & ~(8'd1 << m));
      end

      wire [7:0] last_after_end = (|(one_after_end & member_onehot)) ? (pending & ~member_onehot) : 8'd0;

      // tlast early or missing on beat 31, or a beat the slot does not take
      assign bad_by_slot[s] = here & (~(allocated & member_pending) | (head_last ^ at_end));

      assign accept_by_slot[s] = accept_here;
      assign word_arrived_all[32 * s +: 32] = arrived;
      assign slot_completing[s] = head_valid & here & (|ends_slot);
      assign slot_complete[s] = complete;
      assign slot_error[s] = error;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          allocated <= 1'b0;
          mask <= 8'd0;
          done <= 8'd0;
          arrived <= 32'd0;
          last_member <= 8'd0;
          complete <= 1'b0;
          error <= 1'b0;
        end else if (alloc_here) begin
          allocated <= 1'b1;
          mask <= alloc_mask;
          done <= 8'd0;
          arrived <= 32'd0;
          last_member <= exactly_one(alloc_mask) ? alloc_mask : 8'd0;
          complete <= 1'b0;
          error <= 1'b0;
        end else begin
          if (free_here) begin
            allocated <= 1'b0;
          end
          if (arrive_here) begin
            arrived <= arrived | r_word_onehot;
          end
          if (used_here & head_last & ~at_end) begin
            error <= 1'b1;
          end
          done <= done_after;
          if (end_here) begin
            last_member <= last_after_end;
          end
          complete <= ~free_here & (complete | completes_now);
        end
      end

      // beat counters
      for (m = 0; m < 8; m = m + 1) begin : member
        reg [4:0] count;
        wire hit = used_here & member_onehot[m];

        assign count_is_last[m] = &count;
        assign beat_count_all[5 * (8 * s + m) +: 5] = count;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            count <= 5'd0;
          end else if (alloc_here) begin
            count <= 5'd0;
          end else if (hit) begin
            count <= count + 5'd1;
          end
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_error <= 1'b0;
    end else begin
      cpl_error <= head_fire & (|bad_by_slot);
    end
  end

  // unified op to the slices
  wire [8:0] ingest_addr = {head_slot, t_beat};
  wire [8:0] readout_addr = {ro_slot, ro_word};

  assign op_valid = ro_issue | t_used;
  assign op_write = ~ro_issue;
  assign op_addr = ro_issue ? readout_addr : ingest_addr;
  reg [7:0] member_c;
  integer cm;
  always @(*) begin
    member_c = 8'd0;
    for (cm = 0; cm < 8; cm = cm + 1) begin
      member_c = member_c | ({8{member_onehot[cm]}} & core_member_c[8 * cm +: 8]);
    end
  end

  assign op_c = member_c;
  assign op_p = |(core_member_p & member_onehot);
  assign op_data = head_data;

  // ingest writes in A, X and W, the forwarding sources
  reg a_write;
  reg [8:0] a_addr;
  reg x_write;
  reg [8:0] x_addr;
  reg w_write;
  reg [8:0] w_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_write <= 1'b0;
      a_write <= 1'b0;
      x_write <= 1'b0;
      w_write <= 1'b0;
      r_addr <= 9'd0;
      a_addr <= 9'd0;
      x_addr <= 9'd0;
      w_addr <= 9'd0;
    end else begin
      r_valid <= op_valid;
      r_write <= t_used;
      a_write <= r_write;
      x_write <= a_write;
      w_write <= x_write;
      r_addr <= op_addr;
      a_addr <= r_addr;
      x_addr <= a_addr;
      w_addr <= x_addr;
    end
  end

  // The selects are decoded in R from registered addresses and reach the slices in A, one stage
  // ahead of X, which keeps the beat-counter lookup of T off the long wires to the corridors.
  // The writes now in A, X and W sit in W, W2 and W3 when the op in R reaches X, and the nearest wins.
  wire hit_a = a_write & (a_addr == r_addr);
  wire hit_x = x_write & (x_addr == r_addr);
  wire hit_w = w_write & (w_addr == r_addr);

  // first arrival of a word
  wire [31:0] r_row = word_arrived_all[32 * r_addr[8:5] +: 32];
  wire r_seen = r_valid & r_row[r_addr[4:0]];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_use_old <= 1'b0;
      op_use_w <= 1'b0;
      op_use_w2 <= 1'b0;
      op_use_w3 <= 1'b0;
    end else begin
      op_use_old <= r_seen & ~hit_a & ~hit_x & ~hit_w;
      op_use_w <= r_seen & hit_a;
      op_use_w2 <= r_seen & ~hit_a & hit_x;
      op_use_w3 <= r_seen & ~hit_a & ~hit_x & hit_w;
    end
  end

endmodule
