module dre_clock_buf (
  input  wire clk,
  output wire clk_out
);

  sg13g2_buf_8 buffer (
    .A (clk),
    .X (clk_out)
  );

endmodule
