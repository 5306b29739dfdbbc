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
  output [15:0] slot_complete_next,
  output [15:0] slot_error,
  output reg cpl_error,

  output op_valid,
  output op_write,
  output [8:0] op_addr,
  output op_first,
  output [1:0] op_fwd,
  output [7:0] op_c,
  output op_p,
  output [127:0] op_data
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
  reg [2:0] head_member;
  reg head_last;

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
      head_member <= 3'd0;
      head_last <= 1'b0;
    end else if (head_from_input) begin
      head_slot <= cpl_tid;
      head_member <= cpl_tdest;
      head_last <= cpl_tlast;
    end else if (head_from_skid) begin
      head_slot <= skid_slot;
      head_member <= skid_member;
      head_last <= skid_last;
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

  wire [7:0] member_onehot = 8'd1 << head_member;

  // beat index and its successor
  wire [6:0] head_index = {head_slot, head_member};
  wire [4:0] t_beat = beat_count_all[5 * head_index +: 5];
  wire [4:0] t_beat_next = t_beat + 5'd1;
  wire t_at_end = &t_beat;
  wire [31:0] t_word_onehot = 32'd1 << t_beat;

  // tlast early, or missing on beat 31
  wire t_short = head_last & ~t_at_end;
  wire t_untagged = t_at_end & ~head_last;

  // a beat is used when its slot accepts it
  wire t_accept = |accept_by_slot;
  wire t_used = head_fire & t_accept;

  genvar s;
  genvar m;
  generate
    for (s = 0; s < 16; s = s + 1) begin : slot
      reg allocated;
      reg [7:0] mask;
      reg [7:0] done;
      reg [31:0] arrived;
      reg one_left;
      reg complete;
      reg error;
      wire [7:0] count_is_last;

      wire here = (head_slot == s);
      wire alloc_here = alloc_valid & (alloc_slot == s);
      wire free_here = free_valid & (free_slot == s);

      // slot allocated, member in the survivor mask and not done yet
      wire accept_here = here & allocated & mask[head_member] & ~done[head_member];
      wire used_here = head_fire & accept_here;
      wire member_end = head_last | count_is_last[head_member];
      wire end_here = used_here & member_end;

      wire [7:0] done_after = done | (end_here ? member_onehot : 8'd0);
      wire completes_now = end_here & one_left;

      assign accept_by_slot[s] = accept_here;
      assign word_arrived_all[32 * s +: 32] = arrived;
      assign slot_complete_next[s] = ~alloc_here & ~free_here & (complete | completes_now);
      assign slot_complete[s] = complete;
      assign slot_error[s] = error;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          allocated <= 1'b0;
          mask <= 8'd0;
          done <= 8'd0;
          arrived <= 32'd0;
          one_left <= 1'b0;
          complete <= 1'b0;
          error <= 1'b0;
        end else if (alloc_here) begin
          allocated <= 1'b1;
          mask <= alloc_mask;
          done <= 8'd0;
          arrived <= 32'd0;
          one_left <= exactly_one(alloc_mask);
          complete <= 1'b0;
          error <= 1'b0;
        end else begin
          if (free_here) begin
            allocated <= 1'b0;
          end
          if (used_here) begin
            arrived <= arrived | t_word_onehot;
          end
          if (used_here & t_short) begin
            error <= 1'b1;
          end
          done <= done_after;
          one_left <= exactly_one(mask & ~done_after);
          complete <= slot_complete_next[s];
        end
      end

      // beat counters
      for (m = 0; m < 8; m = m + 1) begin : member
        reg [4:0] count;
        wire hit = used_here & (head_member == m);

        assign count_is_last[m] = &count;
        assign beat_count_all[5 * (8 * s + m) +: 5] = count;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            count <= 5'd0;
          end else if (alloc_here) begin
            count <= 5'd0;
          end else if (hit) begin
            count <= t_beat_next;
          end
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_error <= 1'b0;
    end else begin
      cpl_error <= head_fire & (~t_accept | t_short | t_untagged);
    end
  end

  // ingest writes in R, A and X, the forwarding sources
  reg r_write;
  reg [8:0] r_addr;
  reg a_write;
  reg [8:0] a_addr;
  reg x_write;
  reg [8:0] x_addr;

  wire [8:0] ingest_addr = {head_slot, t_beat};
  wire [8:0] readout_addr = {ro_slot, ro_word};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_write <= 1'b0;
      a_write <= 1'b0;
      x_write <= 1'b0;
      r_addr <= 9'd0;
      a_addr <= 9'd0;
      x_addr <= 9'd0;
    end else begin
      r_write <= t_used;
      a_write <= r_write;
      x_write <= a_write;
      r_addr <= ingest_addr;
      a_addr <= r_addr;
      x_addr <= a_addr;
    end
  end

  // the writes now in R, A and X sit in W, W2 and W3 when this op reaches X, and the nearest wins
  wire ingest_hit_r = r_write & (r_addr == ingest_addr);
  wire ingest_hit_a = a_write & (a_addr == ingest_addr);
  wire ingest_hit_x = x_write & (x_addr == ingest_addr);
  wire readout_hit_r = r_write & (r_addr == readout_addr);
  wire readout_hit_a = a_write & (a_addr == readout_addr);
  wire readout_hit_x = x_write & (x_addr == readout_addr);

  wire [1:0] ingest_fwd = ingest_hit_r ? 2'd1 : (ingest_hit_a ? 2'd2 : (ingest_hit_x ? 2'd3 : 2'd0));
  wire [1:0] readout_fwd = readout_hit_r ? 2'd1 : (readout_hit_a ? 2'd2 : (readout_hit_x ? 2'd3 : 2'd0));

  // first arrival of a word
  wire [31:0] ingest_row = word_arrived_all[32 * head_slot +: 32];
  wire [31:0] readout_row = word_arrived_all[32 * ro_slot +: 32];
  wire ingest_first = ~ingest_row[t_beat];
  wire readout_first = ~readout_row[ro_word];

  // unified op to the slices
  assign op_valid = ro_issue | t_used;
  assign op_write = ~ro_issue;
  assign op_addr = ro_issue ? readout_addr : ingest_addr;
  assign op_first = ro_issue ? readout_first : ingest_first;
  assign op_fwd = ro_issue ? readout_fwd : ingest_fwd;
  assign op_c = core_member_c[8 * head_member +: 8];
  assign op_p = core_member_p[head_member];
  assign op_data = head_data;

endmodule
