module dre_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire sync_rst_n
);

  // asserted and released at clock edges: the output follows rst_n at the
  // second clock edge, so the registers that it clears change only after an
  // edge of their own clock
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
