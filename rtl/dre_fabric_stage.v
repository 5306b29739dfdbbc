module dre_fabric_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [143:0] d,
  output reg  [143:0] q
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 144'd0;
    end else begin
      q <= d;
    end
  end

endmodule
