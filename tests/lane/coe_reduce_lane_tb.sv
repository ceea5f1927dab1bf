`timescale 1ns/1ps

module coe_reduce_lane_tb;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;
  localparam logic [1:0] OP_SUM = 2'd0;
  localparam logic [1:0] OP_MIN = 2'd1;
  localparam logic [1:0] OP_MAX = 2'd2;

  logic        clk;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_op = 2'd0;
  logic        in_fp = 1'b0;
  logic        in_first = 1'b0;
  logic        in_fwd = 1'b0;
  logic [31:0] in_a = 32'd0;
  logic [31:0] in_b = 32'd0;
  wire         s4_valid;
  wire  [31:0] s4_sum;

  coe_reduce_lane dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_op    (in_op),
    .in_fp    (in_fp),
    .in_first (in_first),
    .in_fwd   (in_fwd),
    .in_a     (in_a),
    .in_b     (in_b),
    .s4_valid (s4_valid),
    .s4_sum   (s4_sum)
  );

  real period_ns = 0.909;
  int  ops = 200000;
  int  cycle_limit;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    void'($value$plusargs("ops=%d", ops));
    cycle_limit = ops * 10 + 500000;
    repeat (cycle_limit) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", cycle_limit);
    $error("watchdog");
    $finish;
  end

  // random numbers, xorshift64
  logic [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  // reference sum, exact on a grid of 2^-149 and rounded once
  function automatic logic [279:0] fp_grid(input logic [31:0] x);
    logic [279:0] value;
    value = {256'd0, x[30:23] != 8'd0, x[22:0]};
    if (x[30:23] > 8'd1)
      value = value << (x[30:23] - 8'd1);
    return value;
  endfunction

  function automatic logic is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 23'd0;
  endfunction

  function automatic logic is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 23'd0;
  endfunction

  logic reference_tie;
  logic reference_carry;

  function automatic logic [31:0] fp_add_ref(input logic [31:0] x, input logic [31:0] y);
    logic [279:0] grid_x;
    logic [279:0] grid_y;
    logic [279:0] total;
    logic [279:0] kept;
    logic [279:0] rest;
    logic [279:0] half;
    logic         sign;
    int           top;
    int           drop;

    reference_tie = 1'b0;
    reference_carry = 1'b0;
    if (is_nan(x) || is_nan(y))
      return QUIET_NAN;
    if (is_inf(x) && is_inf(y) && x[31] != y[31])
      return QUIET_NAN;
    if (is_inf(x))
      return x;
    if (is_inf(y))
      return y;

    grid_x = fp_grid(x);
    grid_y = fp_grid(y);
    if (x[31] == y[31]) begin
      total = grid_x + grid_y;
      sign = x[31];
    end else if (grid_x >= grid_y) begin
      total = grid_x - grid_y;
      sign = x[31];
    end else begin
      total = grid_y - grid_x;
      sign = y[31];
    end

    if (total == 280'd0)
      return {x[31] & y[31], 31'd0};
    if (total < 280'h1000000)
      return {sign, total[30:0]};

    top = 0;
    for (int k = 279; k > 0; k--) begin
      if (total[k]) begin
        top = k;
        break;
      end
    end
    drop = top - 23;
    kept = total >> drop;
    rest = total - (kept << drop);
    half = 280'd1 << (drop - 1);
    reference_tie = rest == half;
    if (rest > half || (rest == half && kept[0]))
      kept = kept + 280'd1;
    if (kept[24]) begin
      reference_carry = 1'b1;
      kept = kept >> 1;
      drop = drop + 1;
    end
    if (drop + 1 >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, 8'(drop + 1), kept[22:0]};
  endfunction

  function automatic real fp_value(input logic [31:0] x);
    real magnitude;
    if (x[30:23] == 8'd0)
      magnitude = real'(x[22:0]) * $pow(2.0, -149.0);
    else
      magnitude = real'({1'b1, x[22:0]}) * $pow(2.0, real'(x[30:23]) - 150.0);
    return x[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic fp_below(input logic [31:0] x, input logic [31:0] y);
    real value_x;
    real value_y;
    value_x = fp_value(x);
    value_y = fp_value(y);
    if (value_x == value_y)
      return x[31] && !y[31];
    return value_x < value_y;
  endfunction

  function automatic logic [31:0] reference(input logic [1:0] op, input logic fp, input logic [31:0] x, input logic [31:0] y);
    if (fp) begin
      if (op == OP_SUM)
        return fp_add_ref(x, y);
      if (is_nan(x) || is_nan(y))
        return QUIET_NAN;
      if (op == OP_MIN)
        return fp_below(y, x) ? y : x;
      return fp_below(x, y) ? y : x;
    end
    if (op == OP_SUM)
      return x + y;
    if (op == OP_MIN)
      return $signed(y) < $signed(x) ? y : x;
    return $signed(x) < $signed(y) ? y : x;
  endfunction

  // operand generators
  function automatic logic [31:0] pick_special(input logic [3:0] index);
    case (index)
      4'd0: return 32'h00000000;
      4'd1: return 32'h80000000;
      4'd2: return 32'h7F800000;
      4'd3: return 32'hFF800000;
      4'd4: return 32'h7FC00000;
      4'd5: return 32'hFF812345;
      4'd6: return 32'h7F800001;
      4'd7: return 32'h7F7FFFFF;
      4'd8: return 32'hFF7FFFFF;
      4'd9: return 32'h00800000;
      4'd10: return 32'h80800000;
      4'd11: return 32'h00000001;
      4'd12: return 32'h807FFFFF;
      4'd13: return 32'h3F800000;
      4'd14: return 32'hBF800000;
      default: return 32'h4B800000;
    endcase
  endfunction

  function automatic logic [7:0] clamp_exponent(input int value);
    if (value < 0)
      return 8'd0;
    if (value > 254)
      return 8'd254;
    return 8'(value);
  endfunction

  function automatic logic [31:0] random_fp(input logic [31:0] other);
    logic [31:0] control;
    logic [31:0] bits;
    logic [23:0] mant;
    int          gap;
    control = next_random();
    bits = next_random();
    case (control[3:0])
      4'd0, 4'd1, 4'd2, 4'd3:
        return bits;
      4'd4, 4'd5:
        return {bits[31], clamp_exponent(int'(other[30:23]) + int'(control[7:4] % 7) - 3), bits[22:0]};
      4'd6:
        return {~other[31], other[30:23], other[22:0] ^ (bits[22:0] >> control[8:4])};
      4'd7:
        return {bits[31], 8'd0, bits[22:0] >> (control[8:4] % 23)};
      4'd8:
        return pick_special(control[7:4]);
      4'd9:
        return {bits[31], 8'd253 + 8'(control[4]), bits[22:0]};
      4'd10:
        return {bits[31], clamp_exponent(int'(other[30:23]) - 20 - int'(control[7:4] % 10)), bits[22:0]};
      4'd11, 4'd12: begin
        gap = 1 + int'(control[8:4] % 24);
        mant = {1'b1, bits[22:0]};
        mant = (mant >> gap << gap) | (24'd1 << (gap - 1));
        return {bits[31], clamp_exponent(int'(other[30:23]) - gap), mant[22:0]};
      end
      4'd13:
        return other;
      4'd14:
        return {~other[31], other[30:0]};
      default:
        return {bits[31], bits[30:23] & 8'h87, bits[22:0]};
    endcase
  endfunction

  function automatic logic [31:0] random_int(input logic [31:0] other);
    logic [31:0] control;
    logic [31:0] bits;
    control = next_random();
    bits = next_random();
    case (control[2:0])
      3'd0, 3'd1, 3'd2:
        return bits;
      3'd3:
        return {{27{bits[4]}}, bits[4:0]};
      3'd4:
        return control[4] ? 32'h80000000 + 32'(control[6:5]) : 32'h7FFFFFFF - 32'(control[6:5]);
      3'd5:
        return other;
      3'd6:
        return other + {{28{bits[3]}}, bits[3:0]};
      default:
        return ~other;
    endcase
  endfunction

  function automatic logic [31:0] random_operand(input logic fp, input logic [31:0] other);
    return fp ? random_fp(other) : random_int(other);
  endfunction

  // pipeline model and scoreboard
  logic        model_valid [4];
  logic [31:0] model_sum [4];
  logic [31:0] model_a [4];
  logic [31:0] model_b [4];
  logic [1:0]  model_op [4];
  logic        model_fp [4];
  logic        checking = 1'b0;
  int          errors = 0;
  int          checked = 0;
  int          kind_count [6];
  int          directed_count = 0;
  int          forward_count = 0;
  int          first_count = 0;
  int          class_count [8];

  initial begin
    for (int k = 0; k < 4; k++)
      model_valid[k] = 1'b0;
    for (int k = 0; k < 6; k++)
      kind_count[k] = 0;
    for (int k = 0; k < 8; k++)
      class_count[k] = 0;
  end

  // classes of fp sums seen: subnormal, zero, infinity, nan, tie, cancellation, far alignment, rounding carry
  task automatic count_classes(input logic [31:0] a, input logic [31:0] b, input logic [31:0] result);
    logic [7:0] larger;
    larger = a[30:23] > b[30:23] ? a[30:23] : b[30:23];
    if (result[30:23] == 8'd0 && result[22:0] != 23'd0)
      class_count[0]++;
    if (result[30:0] == 31'd0)
      class_count[1]++;
    if (is_inf(result))
      class_count[2]++;
    if (is_nan(result))
      class_count[3]++;
    if (reference_tie)
      class_count[4]++;
    if (a[31] != b[31] && result[30:0] != 31'd0 && int'(result[30:23]) + 2 < int'(larger))
      class_count[5]++;
    if (int'(a[30:23]) > int'(b[30:23]) + 25 || int'(b[30:23]) > int'(a[30:23]) + 25)
      class_count[6]++;
    if (reference_carry)
      class_count[7]++;
  endtask

  task automatic check_output();
    if (!checking)
      return;
    if (s4_valid !== model_valid[3]) begin
      errors++;
      if (errors <= 20)
        $display("mismatch s4_valid %b, expected %b at %0t", s4_valid, model_valid[3], $time);
    end else if (model_valid[3]) begin
      checked++;
      if (s4_sum !== model_sum[3]) begin
        errors++;
        if (errors <= 20)
          $display("mismatch op %0d fp %0d: a %h b %h gave %h, expected %h", model_op[3], model_fp[3], model_a[3], model_b[3], s4_sum, model_sum[3]);
      end
    end
  endtask

  // one cycle of checking S4, driving the next beat and advancing the model
  task automatic beat(input logic valid, input logic [1:0] op, input logic fp, input logic first, input logic forward,
                      input logic [31:0] a, input logic [31:0] b, input logic reset = 1'b0);
    logic [31:0] operand;
    logic [31:0] expected;
    @(negedge clk);
    check_output();
    if (valid && forward && !first && !model_valid[3]) begin
      errors++;
      $display("forward from an empty S4 at %0t", $time);
    end
    operand = forward ? model_sum[3] : b;
    expected = first ? a : reference(op, fp, a, operand);
    if (valid && !first && fp && op == OP_SUM)
      count_classes(a, operand, expected);
    rst = reset;
    in_valid = valid;
    in_op = op;
    in_fp = fp;
    in_first = first;
    in_fwd = forward;
    in_a = a;
    in_b = b;
    for (int k = 3; k > 0; k--) begin
      model_valid[k] = model_valid[k - 1] && !reset;
      model_sum[k] = model_sum[k - 1];
      model_a[k] = model_a[k - 1];
      model_b[k] = model_b[k - 1];
      model_op[k] = model_op[k - 1];
      model_fp[k] = model_fp[k - 1];
    end
    model_valid[0] = valid && !reset;
    model_sum[0] = expected;
    model_a[0] = a;
    model_b[0] = operand;
    model_op[0] = op;
    model_fp[0] = fp;
  endtask

  // bubbles carry random data, which the lane must ignore
  task automatic idle(input int count);
    logic [31:0] control;
    repeat (count) begin
      control = next_random();
      beat(1'b0, control[1:0], control[2], control[3], control[4], next_random(), next_random());
    end
  endtask

  // directed cases with known answers, which also test the reference
  logic [1:0]  case_op [$];
  logic        case_fp [$];
  logic [31:0] case_a [$];
  logic [31:0] case_b [$];

  task automatic known(input logic [1:0] op, input logic fp, input logic [31:0] a, input logic [31:0] b, input logic [31:0] answer);
    logic [31:0] got;
    got = reference(op, fp, a, b);
    if (got !== answer) begin
      errors++;
      $display("reference wrong: op %0d fp %0d a %h b %h gave %h, expected %h", op, fp, a, b, got, answer);
    end
    case_op.push_back(op);
    case_fp.push_back(fp);
    case_a.push_back(a);
    case_b.push_back(b);
  endtask

  // each case back to back with b from in_b, then through the loop with b from S4
  task automatic directed_cases();
    known_cases();
    for (int k = 0; k < case_a.size(); k++) begin
      beat(1'b1, case_op[k], case_fp[k], 1'b0, 1'b0, case_a[k], case_b[k]);
      directed_count++;
    end
    idle(4);
    for (int k = 0; k < case_a.size(); k += 4) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (k + slot < case_a.size())
          beat(1'b1, case_op[k + slot], case_fp[k + slot], 1'b1, 1'b0, case_b[k + slot], 32'd0);
        else
          idle(1);
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (k + slot < case_a.size()) begin
          beat(1'b1, case_op[k + slot], case_fp[k + slot], 1'b0, 1'b1, case_a[k + slot], next_random());
          directed_count++;
          forward_count++;
          first_count++;
        end else begin
          idle(1);
        end
      end
    end
    idle(4);
  endtask

  task automatic known_cases();
    // plain sums, carry into the exponent
    known(OP_SUM, 1, 32'h3F800000, 32'h3F800000, 32'h40000000);
    known(OP_SUM, 1, 32'h3FC00000, 32'h3FC00000, 32'h40400000);
    known(OP_SUM, 1, 32'h3FFFFFFF, 32'h3FFFFFFF, 32'h407FFFFF);
    known(OP_SUM, 1, 32'h3F7FFFFF, 32'h33800000, 32'h3F800000);
    known(OP_SUM, 1, 32'h40490FDB, 32'hC0490FDB, 32'h00000000);

    // rounding ties
    known(OP_SUM, 1, 32'h4B800000, 32'h3F800000, 32'h4B800000);
    known(OP_SUM, 1, 32'h4B800001, 32'h3F800000, 32'h4B800002);
    known(OP_SUM, 1, 32'h3F800000, 32'hB3000000, 32'h3F800000);
    known(OP_SUM, 1, 32'h3F800001, 32'hB3800000, 32'h3F800000);
    known(OP_SUM, 1, 32'h3F800001, 32'hB3000000, 32'h3F800001);
    known(OP_SUM, 1, 32'h3F800001, 32'h33800000, 32'h3F800002);
    known(OP_SUM, 1, 32'h3F800000, 32'h33800001, 32'h3F800001);
    known(OP_SUM, 1, 32'h3F800000, 32'h0DA24260, 32'h3F800000);

    // cancellation
    known(OP_SUM, 1, 32'h3F800001, 32'hBF800000, 32'h34000000);
    known(OP_SUM, 1, 32'h3F800000, 32'hB3800000, 32'h3F7FFFFF);
    known(OP_SUM, 1, 32'h4B800000, 32'hCB800000, 32'h00000000);
    known(OP_SUM, 1, 32'hBF800000, 32'h3F800000, 32'h00000000);
    known(OP_SUM, 1, 32'h00800000, 32'h80800000, 32'h00000000);

    // subnormals
    known(OP_SUM, 1, 32'h00000001, 32'h00000001, 32'h00000002);
    known(OP_SUM, 1, 32'h007FFFFF, 32'h00000001, 32'h00800000);
    known(OP_SUM, 1, 32'h00800000, 32'h80000001, 32'h007FFFFF);
    known(OP_SUM, 1, 32'h00400000, 32'h00400000, 32'h00800000);
    known(OP_SUM, 1, 32'h00C00000, 32'h80800001, 32'h003FFFFF);
    known(OP_SUM, 1, 32'h80000003, 32'h00000001, 32'h80000002);
    known(OP_SUM, 1, 32'h01000000, 32'h80800001, 32'h007FFFFF);

    // signed zeros
    known(OP_SUM, 1, 32'h80000000, 32'h80000000, 32'h80000000);
    known(OP_SUM, 1, 32'h00000000, 32'h80000000, 32'h00000000);
    known(OP_SUM, 1, 32'h80000000, 32'h00000000, 32'h00000000);
    known(OP_SUM, 1, 32'h00000000, 32'h00000000, 32'h00000000);
    known(OP_SUM, 1, 32'h80000000, 32'h3F800000, 32'h3F800000);
    known(OP_SUM, 1, 32'h80000001, 32'h80000000, 32'h80000001);
    known(OP_SUM, 1, 32'h80000001, 32'h00000001, 32'h00000000);

    // overflow and infinities
    known(OP_SUM, 1, 32'h7F7FFFFF, 32'h7F7FFFFF, 32'h7F800000);
    known(OP_SUM, 1, 32'hFF7FFFFF, 32'hFF7FFFFF, 32'hFF800000);
    known(OP_SUM, 1, 32'h7F7FFFFF, 32'h73000000, 32'h7F800000);
    known(OP_SUM, 1, 32'h7F7FFFFF, 32'h72FFFFFF, 32'h7F7FFFFF);
    known(OP_SUM, 1, 32'h7F000000, 32'h7F000000, 32'h7F800000);
    known(OP_SUM, 1, 32'h7F800000, 32'h3F800000, 32'h7F800000);
    known(OP_SUM, 1, 32'h3F800000, 32'hFF800000, 32'hFF800000);
    known(OP_SUM, 1, 32'h7F800000, 32'h7F800000, 32'h7F800000);
    known(OP_SUM, 1, 32'hFF800000, 32'hFF800000, 32'hFF800000);
    known(OP_SUM, 1, 32'h7F800000, 32'hFF800000, QUIET_NAN);
    known(OP_SUM, 1, 32'hFF800000, 32'h7F800000, QUIET_NAN);

    // nans
    known(OP_SUM, 1, 32'h7FC00000, 32'h3F800000, QUIET_NAN);
    known(OP_SUM, 1, 32'h3F800000, 32'hFFC12345, QUIET_NAN);
    known(OP_SUM, 1, 32'h7F800001, 32'h00000000, QUIET_NAN);
    known(OP_SUM, 1, 32'h7F800000, 32'h7FA00000, QUIET_NAN);
    known(OP_SUM, 1, 32'hFFFFFFFF, 32'hFFFFFFFF, QUIET_NAN);

    // fp min and max
    known(OP_MIN, 1, 32'h00000000, 32'h80000000, 32'h80000000);
    known(OP_MIN, 1, 32'h80000000, 32'h00000000, 32'h80000000);
    known(OP_MAX, 1, 32'h00000000, 32'h80000000, 32'h00000000);
    known(OP_MAX, 1, 32'h80000000, 32'h00000000, 32'h00000000);
    known(OP_MIN, 1, 32'h80000000, 32'h80000000, 32'h80000000);
    known(OP_MIN, 1, 32'hBF800000, 32'hC0000000, 32'hC0000000);
    known(OP_MAX, 1, 32'hBF800000, 32'hC0000000, 32'hBF800000);
    known(OP_MIN, 1, 32'h3F800000, 32'h40000000, 32'h3F800000);
    known(OP_MAX, 1, 32'h00000001, 32'h00000002, 32'h00000002);
    known(OP_MIN, 1, 32'h80000001, 32'h00000000, 32'h80000001);
    known(OP_MIN, 1, 32'hFF800000, 32'hFF7FFFFF, 32'hFF800000);
    known(OP_MAX, 1, 32'h7F800000, 32'h7F7FFFFF, 32'h7F800000);
    known(OP_MIN, 1, 32'h7FC00000, 32'h3F800000, QUIET_NAN);
    known(OP_MAX, 1, 32'h3F800000, 32'h7F800001, QUIET_NAN);
    known(OP_MIN, 1, 32'hFF800000, 32'hFFC00001, QUIET_NAN);
    known(OP_MAX, 1, 32'h7F800000, 32'h7FC00000, QUIET_NAN);

    // int32
    known(OP_SUM, 0, 32'h7FFFFFFF, 32'h00000001, 32'h80000000);
    known(OP_SUM, 0, 32'hFFFFFFFF, 32'h00000001, 32'h00000000);
    known(OP_SUM, 0, 32'h80000000, 32'h80000000, 32'h00000000);
    known(OP_MIN, 0, 32'h80000000, 32'h7FFFFFFF, 32'h80000000);
    known(OP_MAX, 0, 32'h80000000, 32'h7FFFFFFF, 32'h7FFFFFFF);
    known(OP_MIN, 0, 32'hFFFFFFFF, 32'h00000000, 32'hFFFFFFFF);
    known(OP_MAX, 0, 32'hFFFFFFFF, 32'h00000000, 32'h00000000);
    known(OP_MIN, 0, 32'h80000000, 32'h00000000, 32'h80000000);
    known(OP_MAX, 0, 32'h00000005, 32'h00000005, 32'h00000005);
  endtask

  task automatic first_cases();
    // the first contribution passes unchanged, nan payloads included
    beat(1'b1, OP_SUM, 1'b1, 1'b1, 1'b0, 32'h7F800123, 32'h3F800000);
    beat(1'b1, OP_MIN, 1'b1, 1'b1, 1'b0, 32'hFFC00001, 32'h7FC00000);
    beat(1'b1, OP_MAX, 1'b0, 1'b1, 1'b0, 32'h80000000, 32'h7FFFFFFF);
    beat(1'b1, OP_SUM, 1'b1, 1'b1, 1'b1, 32'h80000000, 32'h3F800000);
    first_count += 4;

    // an unwritten partial-sum row reads as unknown, and must not reach the result
    for (int op = 0; op < 3; op++) begin
      beat(1'b1, 2'(op), 1'b1, 1'b1, 1'b0, 32'h3F800000, 32'hxxxxxxxx);
      beat(1'b1, 2'(op), 1'b0, 1'b1, 1'b0, 32'h00000007, 32'hxxxxxxxx);
      first_count += 2;
    end
  endtask

  // every kind once in each group of six, in random order
  task automatic random_cases(input int groups);
    int order [6];
    int swap_with;
    int kind;
    logic [31:0] a;
    logic [31:0] b;
    for (int g = 0; g < groups; g++) begin
      for (int k = 0; k < 6; k++)
        order[k] = k;
      for (int k = 5; k > 0; k--) begin
        swap_with = int'(next_random() % (k + 1));
        kind = order[k];
        order[k] = order[swap_with];
        order[swap_with] = kind;
      end
      for (int k = 0; k < 6; k++) begin
        kind = order[k];
        b = random_operand(kind >= 3, next_random());
        a = random_operand(kind >= 3, b);
        beat(1'b1, 2'(kind % 3), kind >= 3, 1'b0, 1'b0, a, b);
        kind_count[kind]++;
      end
      if (next_random() % 64 == 0)
        idle(int'(next_random() % 3) + 1);
    end
  endtask

  // chains of one chunk in each of the four slots of the loop
  logic        chain_live [4];
  logic [1:0]  chain_op [4];
  logic        chain_fp [4];
  logic [31:0] chain_sum [4];

  task automatic forward_cases(input int cycles);
    int          slot;
    logic [31:0] control;
    logic [31:0] a;
    logic [31:0] partial;
    for (int k = 0; k < 4; k++)
      chain_live[k] = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      slot = c % 4;
      control = next_random();
      if (control[3:0] == 4'd0) begin
        chain_live[slot] = 1'b0;
        beat(1'b0, OP_SUM, 1'b0, 1'b0, 1'b0, next_random(), next_random());
      end else if (!chain_live[slot] || control[9:4] == 6'd0) begin
        chain_live[slot] = 1'b1;
        chain_op[slot] = 2'(control[11:10] % 3);
        chain_fp[slot] = control[12];
        a = random_operand(chain_fp[slot], next_random());
        chain_sum[slot] = a;
        beat(1'b1, chain_op[slot], chain_fp[slot], 1'b1, control[13], a, next_random());
        first_count++;
      end else begin
        partial = chain_sum[slot];
        a = random_operand(chain_fp[slot], partial);
        chain_sum[slot] = reference(chain_op[slot], chain_fp[slot], a, partial);
        if (model_sum[3] !== partial || !model_valid[3]) begin
          errors++;
          $display("chain of slot %0d lost its partial sum at %0t", slot, $time);
        end
        if (control[16:14] == 3'd0) begin
          beat(1'b1, chain_op[slot], chain_fp[slot], 1'b0, 1'b0, a, partial);
        end else begin
          beat(1'b1, chain_op[slot], chain_fp[slot], 1'b0, 1'b1, a, next_random());
          forward_count++;
        end
      end
    end
  endtask

  // the order of contributions matters
  task automatic order_cases();
    if (fp_add_ref(fp_add_ref(32'h4B800000, 32'hCB800000), 32'h3F800000) !== 32'h3F800000 ||
        fp_add_ref(fp_add_ref(32'h4B800000, 32'h3F800000), 32'hCB800000) !== 32'h00000000) begin
      errors++;
      $display("reference wrong on the order example");
    end
    beat(1'b1, OP_SUM, 1'b1, 1'b1, 1'b0, 32'h4B800000, 32'd0);
    idle(3);
    beat(1'b1, OP_SUM, 1'b1, 1'b0, 1'b1, 32'hCB800000, 32'd0);
    idle(3);
    beat(1'b1, OP_SUM, 1'b1, 1'b0, 1'b1, 32'h3F800000, 32'd0);
    idle(3);
    beat(1'b1, OP_SUM, 1'b1, 1'b1, 1'b0, 32'h4B800000, 32'd0);
    idle(3);
    beat(1'b1, OP_SUM, 1'b1, 1'b0, 1'b1, 32'h3F800000, 32'd0);
    idle(3);
    beat(1'b1, OP_SUM, 1'b1, 1'b0, 1'b1, 32'hCB800000, 32'd0);
    forward_count += 4;
  endtask

  // reset in flight and idle
  task automatic reset_cases();
    for (int k = 0; k < 6; k++)
      beat(1'b1, OP_SUM, 1'b1, 1'b0, 1'b0, random_fp(32'h3F800000), random_fp(32'h3F800000));
    beat(1'b1, OP_SUM, 1'b1, 1'b0, 1'b0, 32'h3F800000, 32'h3F800000, 1'b1);
    for (int k = 0; k < 6; k++)
      beat(1'b1, OP_MAX, 1'b0, 1'b0, 1'b0, next_random(), next_random());
    idle(24);
    scan_en = 1'b1;
    idle(4);
    scan_en = 1'b0;
    beat(1'b1, OP_MIN, 1'b1, 1'b0, 1'b0, 32'h80000000, 32'h00000000);
    idle(12);
    beat(1'b1, OP_SUM, 1'b1, 1'b0, 1'b0, 32'h3F800000, 32'h3F800000, 1'b1);
    beat(1'b1, OP_SUM, 1'b0, 1'b0, 1'b0, 32'h00000001, 32'h00000001, 1'b1);
    idle(8);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ 64'(seed);

    repeat (3) @(negedge clk);
    checking = 1'b1;
    repeat (4)
      beat(1'b0, OP_SUM, 1'b0, 1'b0, 1'b0, 32'd0, 32'd0, 1'b1);
    idle(4);

    directed_cases();
    first_cases();
    order_cases();
    idle(6);
    random_cases(ops);
    idle(6);
    forward_cases(ops);
    idle(6);
    reset_cases();

    $display("lane: %0d directed, %0d first, %0d forwarded, %0d checked results", directed_count, first_count, forward_count, checked);
    $display("lane: random fp sum %0d, min %0d, max %0d; int sum %0d, min %0d, max %0d",
             kind_count[3], kind_count[4], kind_count[5], kind_count[0], kind_count[1], kind_count[2]);
    $display("lane: fp sums with subnormal %0d, zero %0d, infinity %0d, nan %0d results", class_count[0], class_count[1], class_count[2], class_count[3]);
    $display("lane: fp sums with tie %0d, cancellation %0d, far alignment %0d, rounding carry %0d", class_count[4], class_count[5], class_count[6], class_count[7]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("lane bench failed");
    end
    $finish;
  end

endmodule
