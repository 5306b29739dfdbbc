module dre_gf_mul (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output wire [7:0] product
);

  // a times x^i, reduced by x^8 = x^4 + x^3 + x^2 + 1
  wire [7:0] power0;
  wire [7:0] power1;
  wire [7:0] power2;
  wire [7:0] power3;
  wire [7:0] power4;
  wire [7:0] power5;
  wire [7:0] power6;
  wire [7:0] power7;

  assign power0 = a;
  assign power1 = {power0[6:0], 1'b0} ^ ({8{power0[7]}} & 8'h1d);
  assign power2 = {power1[6:0], 1'b0} ^ ({8{power1[7]}} & 8'h1d);
  assign power3 = {power2[6:0], 1'b0} ^ ({8{power2[7]}} & 8'h1d);
  assign power4 = {power3[6:0], 1'b0} ^ ({8{power3[7]}} & 8'h1d);
  assign power5 = {power4[6:0], 1'b0} ^ ({8{power4[7]}} & 8'h1d);
  assign power6 = {power5[6:0], 1'b0} ^ ({8{power5[7]}} & 8'h1d);
  assign power7 = {power6[6:0], 1'b0} ^ ({8{power6[7]}} & 8'h1d);

  // sum of the selected powers
  wire [7:0] term0;
  wire [7:0] term1;
  wire [7:0] term2;
  wire [7:0] term3;
  wire [7:0] term4;
  wire [7:0] term5;
  wire [7:0] term6;
  wire [7:0] term7;

  assign term0 = power0 & {8{b[0]}};
  assign term1 = power1 & {8{b[1]}};
  assign term2 = power2 & {8{b[2]}};
  assign term3 = power3 & {8{b[3]}};
  assign term4 = power4 & {8{b[4]}};
  assign term5 = power5 & {8{b[5]}};
  assign term6 = power6 & {8{b[6]}};
  assign term7 = power7 & {8{b[7]}};

  assign product = ((term0 ^ term1) ^ (term2 ^ term3)) ^ ((term4 ^ term5) ^ (term6 ^ term7));

endmodule
