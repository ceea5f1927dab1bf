module coe_fp32_gap (
  input  wire [7:0] exp_a,
  input  wire [7:0] exp_b,
  output wire [4:0] shift
);

  // subnormals align as exponent one
  wire [7:0] scale_a = {exp_a[7:1], exp_a[0] | ~|exp_a};
  wire [7:0] scale_b = {exp_b[7:1], exp_b[0] | ~|exp_b};

  wire [8:0] gap_ab = {1'b0, scale_a} - {1'b0, scale_b};
  wire [7:0] gap_ba = scale_b - scale_a;
  wire [7:0] gap = gap_ab[8] ? gap_ba : gap_ab[7:0];

  // 26 places move every bit of the smaller operand into the sticky bit
  assign shift = (gap > 8'd26) ? 5'd26 : gap[4:0];

endmodule
