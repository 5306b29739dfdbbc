module dre_slice #(
  parameter K = 0,
  parameter RECON_COLUMNS = 16
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         op_valid,
  input  wire         op_write,
  input  wire [8:0]   op_addr,
  input  wire [7:0]   op_c,
  input  wire         op_p,
  input  wire [127:0] op_data,
  input  wire [7:0]   op_a,
  input  wire [7:0]   op_b,
  input  wire         op_half,

  // old-value selects, one stage behind the op
  input  wire         op_use_old,
  input  wire         op_use_w,
  input  wire         op_use_w2,
  input  wire         op_use_w3,

  output wire [31:0]  recon_data
);

  // R stage, sampled at the end of T
  reg         r_valid;
  reg         r_write;
  reg [8:0]   r_addr;
  reg [7:0]   r_c;
  reg         r_p;
  reg [31:0]  r_data;
  reg [7:0]   r_a;
  reg [7:0]   r_b;
  reg         r_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_write <= 1'b0;
      r_addr <= 9'd0;
      r_c <= 8'd0;
      r_p <= 1'b0;
      r_data <= 32'd0;
      r_a <= 8'd0;
      r_b <= 8'd0;
      r_half <= 1'b0;
    end else begin
      r_valid <= op_valid;
      r_write <= op_valid & op_write;
      r_addr <= op_addr;
      r_c <= op_c;
      r_p <= op_p;
      r_data <= op_data[32*K +: 32];
      r_a <= op_a;
      r_b <= op_b;
      r_half <= op_half;
    end
  end

  // scale the beat by c and p
  wire [31:0] r_scaled;

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : scale
      dre_gf_mul multiply (
        .a       (r_c),
        .b       (r_data[8*byte_index +: 8]),
        .product (r_scaled[8*byte_index +: 8])
      );
    end
  endgenerate

  // A stage, the SRAM access
  reg         a_write;
  reg [8:0]   a_addr;
  reg [31:0]  a_add_p;
  reg [31:0]  a_add_q;
  reg [7:0]   a_a;
  reg [7:0]   a_b;
  reg         a_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_write <= 1'b0;
      a_addr <= 9'd0;
      a_add_p <= 32'd0;
      a_add_q <= 32'd0;
      a_a <= 8'd0;
      a_b <= 8'd0;
      a_half <= 1'b0;
    end else begin
      a_write <= r_write;
      a_addr <= r_addr;
      a_add_p <= r_data & {32{r_write & r_p}};
      a_add_q <= r_scaled & {32{r_write}};
      a_a <= r_a;
      a_b <= r_b;
      a_half <= r_half;
    end
  end

  // X stage, old values straight from the read port
  wire [31:0] p_read_data;
  wire [31:0] q_read_data;

  reg         x_write;
  reg [8:0]   x_addr;
  reg         x_use_old;
  reg         x_use_w;
  reg         x_use_w2;
  reg         x_use_w3;
  reg [31:0]  x_add_p;
  reg [31:0]  x_add_q;
  reg [31:0]  x_old_p;
  reg [31:0]  x_old_q;
  reg [7:0]   x_a;
  reg [7:0]   x_b;
  reg         x_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_write <= 1'b0;
      x_addr <= 9'd0;
      x_use_old <= 1'b0;
      x_use_w <= 1'b0;
      x_use_w2 <= 1'b0;
      x_use_w3 <= 1'b0;
      x_add_p <= 32'd0;
      x_add_q <= 32'd0;
      x_old_p <= 32'd0;
      x_old_q <= 32'd0;
      x_a <= 8'd0;
      x_b <= 8'd0;
      x_half <= 1'b0;
    end else begin
      x_write <= a_write;
      x_addr <= a_addr;
      x_use_old <= op_use_old;
      x_use_w <= op_use_w;
      x_use_w2 <= op_use_w2;
      x_use_w3 <= op_use_w3;
      x_add_p <= a_add_p;
      x_add_q <= a_add_q;
      x_old_p <= p_read_data;
      x_old_q <= q_read_data;
      x_a <= a_a;
      x_b <= a_b;
      x_half <= a_half;
    end
  end

  // W, W2 and W3
  reg         w_write;
  reg [8:0]   w_addr;
  reg [31:0]  w_p;
  reg [31:0]  w_q;
  reg [31:0]  w2_p;
  reg [31:0]  w2_q;
  reg [31:0]  w3_p;
  reg [31:0]  w3_q;
  reg [7:0]   w_a;
  reg [7:0]   w_b;
  reg         w_half;

  // no select is set on a first arrival, which makes the old value zero
  wire [31:0] x_base_p;
  wire [31:0] x_base_q;
  wire [31:0] x_new_p;
  wire [31:0] x_new_q;

  assign x_base_p = (x_old_p & {32{x_use_old}}) | (w_p & {32{x_use_w}}) | (w2_p & {32{x_use_w2}}) | (w3_p & {32{x_use_w3}});
  assign x_base_q = (x_old_q & {32{x_use_old}}) | (w_q & {32{x_use_w}}) | (w2_q & {32{x_use_w2}}) | (w3_q & {32{x_use_w3}});
  assign x_new_p = x_base_p ^ x_add_p;
  assign x_new_q = x_base_q ^ x_add_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w_addr <= 9'd0;
      w_p <= 32'd0;
      w_q <= 32'd0;
      w2_p <= 32'd0;
      w2_q <= 32'd0;
      w3_p <= 32'd0;
      w3_q <= 32'd0;
      w_a <= 8'd0;
      w_b <= 8'd0;
      w_half <= 1'b0;
    end else begin
      w_write <= x_write;
      w_addr <= x_addr;
      w_p <= x_new_p;
      w_q <= x_new_q;
      w2_p <= w_p;
      w2_q <= w_q;
      w3_p <= w2_p;
      w3_q <= w2_q;
      w_a <= x_a;
      w_b <= x_b;
      w_half <= x_half;
    end
  end

  // P and Q macros
  dre_sram_2p bank_p (
    .clk           (clk),
    .write_enable  (w_write),
    .write_address (w_addr),
    .write_data    (w_p),
    .read_enable   (r_valid),
    .read_address  (r_addr),
    .read_data     (p_read_data)
  );

  dre_sram_2p bank_q (
    .clk           (clk),
    .write_enable  (w_write),
    .write_address (w_addr),
    .write_data    (w_q),
    .read_enable   (r_valid),
    .read_address  (r_addr),
    .read_data     (q_read_data)
  );

  // reconstruct columns
  // each slice carries its own a and b beside the data, so the columns read only local registers
  genvar column;
  generate
    if (RECON_COLUMNS == 16) begin : columns16
      for (column = 0; column < 4; column = column + 1) begin : column_logic
        wire [7:0] from_p;
        wire [7:0] from_q;

        dre_gf_mul multiply_p (
          .a       (w_a),
          .b       (w_p[8*column +: 8]),
          .product (from_p)
        );

        dre_gf_mul multiply_q (
          .a       (w_b),
          .b       (w_q[8*column +: 8]),
          .product (from_q)
        );

        assign recon_data[8*column +: 8] = from_p ^ from_q;
      end
    end else if (RECON_COLUMNS == 8) begin : columns8
      // bytes 0 and 1 are rebuilt in the first of the word's two cycles and held for the second
      wire [15:0] rebuilt;
      reg  [15:0] rebuilt_low;

      for (column = 0; column < 2; column = column + 1) begin : column_logic
        wire [7:0] byte_p;
        wire [7:0] byte_q;
        wire [7:0] from_p;
        wire [7:0] from_q;

        assign byte_p = w_half ? w_p[8*column+16 +: 8] : w_p[8*column +: 8];
        assign byte_q = w_half ? w_q[8*column+16 +: 8] : w_q[8*column +: 8];

        dre_gf_mul multiply_p (
          .a       (w_a),
          .b       (byte_p),
          .product (from_p)
        );

        dre_gf_mul multiply_q (
          .a       (w_b),
          .b       (byte_q),
          .product (from_q)
        );

        assign rebuilt[8*column +: 8] = from_p ^ from_q;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rebuilt_low <= 16'd0;
        end else begin
          rebuilt_low <= rebuilt;
        end
      end

      assign recon_data = {rebuilt, rebuilt_low};
    end else begin : columns_illegal
      // any other column count instantiates a missing module to stop elaboration
      recon_columns_must_be_8_or_16 illegal_recon_columns ();
    end
  endgenerate

endmodule
