module dre_sequencer (
  input clk,
  input rst_n,

  input dq_valid,
  input [31:0] dq_sector,
  input [7:0] dq_mask,
  input [3:0] dq_set,
  input [7:0] dq_tag,
  output dq_pop,

  input ctrl_enable,
  input cfg_hold,
  input [63:0] reg_member_c,
  input [7:0] reg_member_p,
  input [255:0] reg_coef,

  output reg cmd_flush,
  output flush_busy,
  input cpl_flush_done,

  output reg cmd_valid,
  input cmd_ready,
  output [63:0] cmd_data,

  output reg [63:0] core_member_c,
  output reg [7:0] core_member_p,

  output reg alloc_valid,
  output reg [3:0] alloc_slot,
  output reg [7:0] alloc_mask,

  input free_valid,
  input [3:0] free_slot,

  output reg head_valid,
  output [3:0] head_slot,
  output [7:0] head_a,
  output [7:0] head_b,
  output [7:0] head_tag,
  input head_pop,

  output reg busy,
  output reg [4:0] slots_used
);

  function [2:0] lowest_index;
    input [7:0] value;
    integer i;
    begin
      lowest_index = 3'd0;
      for (i = 7; i >= 0; i = i - 1) begin
        if (value[i]) begin
          lowest_index = i[2:0];
        end
      end
    end
  endfunction

  function [3:0] lowest_free;
    input [15:0] taken;
    integer i;
    begin
      lowest_free = 4'd0;
      for (i = 15; i >= 0; i = i - 1) begin
        if (!taken[i]) begin
          lowest_free = i[3:0];
        end
      end
    end
  endfunction

  function [4:0] count_ones;
    input [15:0] value;
    integer i;
    begin
      count_ones = 5'd0;
      for (i = 0; i < 16; i = i + 1) begin
        count_ones = count_ones + {4'd0, value[i]};
      end
    end
  endfunction

  // flush after core reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_flush <= 1'b1;
    end else if (cpl_flush_done) begin
      cmd_flush <= 1'b0;
    end
  end

  assign flush_busy = cmd_flush;

  // No slot is allocated until the acknowledge has fallen again, because a
  // core reset before then would take that acknowledge as the end of its own
  // flush while the new reads were still out.
  reg flush_done_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_done_seen <= 1'b0;
    end else begin
      flush_done_seen <= cpl_flush_done;
    end
  end

  // lowest free slot
  reg [15:0] slot_taken;
  wire [3:0] free_index = lowest_free(slot_taken);

  wire any_free = ~&slot_taken;

  // the command stream of the previous descriptor must have finished
  wire allocate = dq_valid & ctrl_enable & ~cfg_hold & ~cmd_flush & ~flush_done_seen & any_free & ~cmd_valid;

  assign dq_pop = allocate;

  wire [15:0] allocate_onehot = allocate ? (16'd1 << free_index) : 16'd0;
  wire [15:0] free_onehot = free_valid ? (16'd1 << free_slot) : 16'd0;
  wire [15:0] slot_taken_next = (slot_taken & ~free_onehot) | allocate_onehot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_taken <= 16'd0;
      busy <= 1'b0;
      slots_used <= 5'd0;
    end else begin
      slot_taken <= slot_taken_next;
      busy <= |slot_taken_next;
      slots_used <= count_ones(slot_taken_next);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_slot <= 4'd0;
      alloc_mask <= 8'd0;
    end else begin
      alloc_valid <= allocate;
      if (allocate) begin
        alloc_slot <= free_index;
        alloc_mask <= dq_mask;
      end
    end
  end

  // member table copy, frozen while any slot is allocated
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_member_c <= 64'h01_00_20_10_08_04_02_01;
      core_member_p <= 8'b0111_1111;
    end else if (~cfg_hold & ~|slot_taken) begin
      core_member_c <= reg_member_c;
      core_member_p <= reg_member_p;
    end
  end

  // member commands in ascending member order
  reg [31:0] cmd_sector;
  reg [3:0] cmd_slot;
  reg [2:0] cmd_member;
  reg [7:0] cmd_pending;

  wire [2:0] first_member = lowest_index(dq_mask);
  wire [2:0] pending_member = lowest_index(cmd_pending);
  wire [7:0] first_onehot = 8'd1 << first_member;
  wire [7:0] pending_onehot = 8'd1 << pending_member;
  wire cmd_accepted = cmd_valid & cmd_ready;
  wire cmd_more = |cmd_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_sector <= 32'd0;
      cmd_slot <= 4'd0;
      cmd_member <= 3'd0;
      cmd_pending <= 8'd0;
    end else if (allocate) begin
      cmd_valid <= 1'b1;
      cmd_sector <= dq_sector;
      cmd_slot <= free_index;
      cmd_member <= first_member;
      cmd_pending <= dq_mask & ~first_onehot;
    end else if (cmd_accepted) begin
      cmd_valid <= cmd_more;
      cmd_member <= pending_member;
      cmd_pending <= cmd_pending & ~pending_onehot;
    end
  end

  assign cmd_data = {25'd0, cmd_slot, cmd_member, cmd_sector};

  // retire queue in allocation order
  // head_pop comes late in the cycle from the readout's issue decision, so a pop moves only the read pointer
  reg [3:0] queue_read;
  reg [3:0] queue_write;
  reg [4:0] queue_count;
  wire queue_pop = head_pop & head_valid;
  wire [4:0] queue_count_next = queue_count + {4'd0, allocate} - {4'd0, queue_pop};

  // the late pop only selects between two precomputed answers
  wire head_valid_next = allocate | (queue_pop ? (queue_count != 5'd1) : (queue_count != 5'd0));
  wire [7:0] set_a = reg_coef[16 * dq_set +: 8];
  wire [7:0] set_b = reg_coef[16 * dq_set + 8 +: 8];
  wire [27:0] queue_new = {dq_tag, set_b, set_a, free_index};
  wire [28 * 16 - 1:0] queue_all;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 4'd0;
      queue_write <= 4'd0;
      queue_count <= 5'd0;
      head_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      if (allocate) begin
        queue_write <= queue_write + 4'd1;
      end
      queue_count <= queue_count_next;
      head_valid <= head_valid_next;
    end
  end

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      reg [27:0] value;

      assign queue_all[28 * e +: 28] = value;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 28'd0;
        end else if (allocate && queue_write == e) begin
          value <= queue_new;
        end
      end
    end
  endgenerate

  wire [27:0] queue_head = queue_all[28 * queue_read +: 28];

  assign head_slot = queue_head[3:0];
  assign head_a = queue_head[11:4];
  assign head_b = queue_head[19:12];
  assign head_tag = queue_head[27:20];

endmodule
