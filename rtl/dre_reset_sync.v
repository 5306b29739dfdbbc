module dre_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire sync_rst_n
);

  // asserted at once, released on the second clock edge
  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = stage2;

endmodule
