module dre_desc_in (
  input clk,
  input rst_n,

  input desc_valid,
  output reg desc_ready,
  input [63:0] desc_data,

  output dq_valid,
  output [31:0] dq_sector,
  output [7:0] dq_mask,
  output [3:0] dq_set,
  output [7:0] dq_tag,
  input dq_pop,

  output reg desc_error
);

  // input register
  reg in_valid;
  reg [63:0] in_data;

  wire take_input = desc_valid & desc_ready;

  always @(posedge clk) begin
    if (desc_ready) begin
      in_data <= desc_data;
    end
  end

  // reserved bits set or no survivor
  wire in_bad = (in_data[63:52] != 12'd0) | (in_data[39:32] == 8'd0);
  wire push = in_valid & ~in_bad;

  // four-entry queue
  reg [51:0] queue [0:3];
  reg [1:0] read_pointer;
  reg [1:0] write_pointer;
  reg [2:0] queue_count;

  wire pop = dq_pop & dq_valid;
  wire [2:0] queue_count_next = queue_count + {2'd0, push} - {2'd0, pop};

  // room for whatever the input register holds next cycle and one more, without counting a pop
  wire room_after_idle = queue_count_next <= 3'd3;
  wire room_after_take = queue_count_next <= 3'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      desc_ready <= 1'b0;
      desc_error <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      in_valid <= take_input;
      desc_error <= in_valid & in_bad;
      queue_count <= queue_count_next;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      desc_ready <= take_input ? room_after_take : room_after_idle;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= in_data[51:0];
    end
  end

  wire [51:0] queue_head = queue[read_pointer];

  assign dq_valid = queue_count != 3'd0;
  assign dq_sector = queue_head[31:0];
  assign dq_mask = queue_head[39:32];
  assign dq_set = queue_head[43:40];
  assign dq_tag = queue_head[51:44];

endmodule
