module coe_reduce_lane (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [1:0]  in_op,
  input  wire        in_fp,
  input  wire        in_first,
  input  wire        in_fwd,
  input  wire [31:0] in_a,
  input  wire [31:0] in_b,
  output reg         s4_valid,
  output reg  [31:0] s4_sum
);

  localparam [31:0] QUIET_NAN = 32'h7FC00000;

  reg         s1_valid;
  reg         s1_sum;
  reg         s1_fp;
  reg         s1_first;
  reg         s1_pick_big;
  reg  [31:0] s1_big;
  reg  [31:0] s1_small;
  reg  [4:0]  s1_shift;

  reg         s2_valid;
  reg         s2_direct_used;
  reg  [31:0] s2_direct;
  reg         s2_sign;
  reg         s2_subtract;
  reg  [7:0]  s2_exp;
  reg  [4:0]  s2_limit;
  reg  [27:0] s2_sum;

  reg         s3_valid;
  reg         s3_direct_used;
  reg  [31:0] s3_direct;
  reg         s3_sign;
  reg         s3_overflow;
  reg  [7:0]  s3_exp;
  reg  [23:0] s3_mant;
  reg         s3_round;
  reg         s3_sticky;

  // lane clock gate
  wire gate_enable = in_valid | s1_valid | s2_valid | s3_valid | s4_valid | rst;
  wire gated_clk;

  coe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // S1 operand select, compare and swap
  wire [31:0] operand_b = in_fwd ? s4_sum : in_b;
  wire        sign_a = in_a[31];
  wire        sign_b = operand_b[31];

  // compare a with both candidates for b and let in_fwd pick the result, to keep its large fanout off the loop path
  wire        above_b = in_b[30:0] > in_a[30:0];
  wire        above_sum = s4_sum[30:0] > in_a[30:0];
  wire        same_b = in_b[30:0] == in_a[30:0];
  wire        same_sum = s4_sum[30:0] == in_a[30:0];
  wire        same_magnitude = in_fwd ? same_sum : same_b;

  // a first beat is never swapped, because its b may be an unwritten row and simulate as unknown
  wire        b_above = ~in_first & (in_fwd ? above_sum : above_b);

  wire [4:0]  shift_b;
  wire [4:0]  shift_sum;

  coe_fp32_gap u_gap_b (
    .exp_a (in_a[30:23]),
    .exp_b (in_b[30:23]),
    .shift (shift_b)
  );

  coe_fp32_gap u_gap_sum (
    .exp_a (in_a[30:23]),
    .exp_b (s4_sum[30:23]),
    .shift (shift_sum)
  );

  // ordering for min and max, with -0 below +0
  wire        a_below_int = (sign_a & ~sign_b) | (~(sign_a ^ sign_b) & b_above);
  wire        a_below_fp_pos = ~sign_a & ~sign_b & b_above;
  wire        a_below_fp_neg = sign_a & sign_b & ~b_above & ~same_magnitude;
  wire        a_below_fp = (sign_a & ~sign_b) | a_below_fp_pos | a_below_fp_neg;
  wire        a_below = in_fp ? a_below_fp : a_below_int;
  wire        take_a = in_first | ((in_op == 2'd1) ? a_below : ~a_below);

  always @(posedge gated_clk) begin
    s1_sum <= in_op == 2'd0;
    s1_fp <= in_fp;
    s1_first <= in_first;
    s1_pick_big <= take_a ^ b_above;
    s1_big <= b_above ? operand_b : in_a;
    s1_small <= b_above ? in_a : operand_b;
    s1_shift <= in_fwd ? shift_sum : shift_b;
  end

  // S2 whole-word results and special cases
  wire        top_big = &s1_big[30:23];
  wire        top_small = &s1_small[30:23];
  wire        nan_big = top_big & |s1_big[22:0];
  wire        inf_small = top_small & ~|s1_small[22:0];
  wire        subtract = s1_big[31] ^ s1_small[31];
  wire        fp_sum = s1_fp & s1_sum & ~s1_first;
  wire        quiet = s1_fp & ~s1_first & (nan_big | (s1_sum & inf_small & subtract));
  wire [31:0] int_sum = s1_big + s1_small;

  reg  [31:0] direct;

  always @(*) begin
    direct = s1_pick_big ? s1_big : s1_small;
    if (s1_sum & ~s1_fp & ~s1_first)
      direct = int_sum;
    if (fp_sum)
      direct = s1_big;
    if (quiet)
      direct = QUIET_NAN;
  end

  // a nan or infinity always sorts as the big operand
  wire        direct_used = ~fp_sum | top_big;

  // S2 align with sticky, then add
  wire        normal_big = |s1_big[30:23];
  wire        normal_small = |s1_small[30:23];
  wire [23:0] mant_big = {normal_big, s1_big[22:0]};
  wire [23:0] mant_small = {normal_small, s1_small[22:0]};
  wire [7:0]  scale_big = {s1_big[30:24], s1_big[23] | ~normal_big};
  wire [49:0] aligned = {mant_small, 26'd0} >> s1_shift;

  reg  [23:0] lost_mask;
  integer i;

  always @(*) begin
    for (i = 0; i < 24; i = i + 1)
      lost_mask[i] = s1_shift > i + 2;
  end

  wire        sticky = |(mant_small & lost_mask);
  wire [27:0] big_term = {1'b0, mant_big, 3'd0};
  wire [27:0] small_term = {1'b0, aligned[49:24], sticky};
  wire [27:0] sum = subtract ? big_term - small_term : big_term + small_term;

  // normalize shift may not take the exponent below one
  wire [7:0]  limit = scale_big - 8'd1;
  wire [4:0]  limit_clamped = (limit > 8'd27) ? 5'd27 : limit[4:0];

  always @(posedge gated_clk) begin
    s2_direct_used <= direct_used;
    s2_direct <= direct;
    s2_sign <= s1_big[31];
    s2_subtract <= subtract;
    s2_exp <= scale_big;
    s2_limit <= limit_clamped;
    s2_sum <= sum;
  end

  // S3 leading zeros and normalize
  reg  [26:0] limit_mask;
  reg  [4:0]  leading_zeros;
  integer j;

  always @(*) begin
    for (j = 0; j < 27; j = j + 1)
      limit_mask[j] = s2_limit == 26 - j;
  end

  wire [26:0] bounded_sum = s2_sum[26:0] | limit_mask;

  always @(*) begin
    leading_zeros = 5'd27;
    for (j = 0; j < 27; j = j + 1)
      if (bounded_sum[j])
        leading_zeros = 26 - j;
  end

  wire [26:0] normalized = s2_sum[26:0] << leading_zeros;
  wire        carry = s2_sum[27];
  wire        zero_sum = ~|s2_sum;

  always @(posedge gated_clk) begin
    s3_direct_used <= s2_direct_used;
    s3_direct <= s2_direct;
    s3_sign <= zero_sum ? s2_sign & ~s2_subtract : s2_sign;
    s3_overflow <= carry & (s2_exp == 8'd254);
    s3_exp <= carry ? s2_exp + 8'd1 : s2_exp - {3'd0, leading_zeros};
    s3_mant <= carry ? s2_sum[27:4] : normalized[26:3];
    s3_round <= carry ? s2_sum[3] : normalized[2];
    s3_sticky <= carry ? |s2_sum[2:0] : |normalized[1:0];
  end

  // S4 round to nearest even and pack
  wire [7:0]  exp_field = s3_mant[23] ? s3_exp : 8'd0;
  wire        round_up = s3_round & (s3_sticky | s3_mant[0]);
  wire [30:0] magnitude = {exp_field, s3_mant[22:0]} + {30'd0, round_up};
  wire [31:0] fp_result = s3_overflow ? {s3_sign, 8'hFF, 23'd0} : {s3_sign, magnitude};

  always @(posedge gated_clk) begin
    s4_sum <= s3_direct_used ? s3_direct : fp_result;
  end

  // stage valids
  always @(posedge gated_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

endmodule
