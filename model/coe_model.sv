package coe_model_pkg;

  localparam bit [31:0] FP32_QNAN = 32'h7FC0_0000;

  localparam int OP_SUM = 0;
  localparam int OP_MIN = 1;
  localparam int OP_MAX = 2;

  localparam int INTAKE_RX = 0;
  localparam int INTAKE_LC = 1;

  localparam bit [31:0] ID_VALUE = 32'h434F_4501;
  localparam bit [31:0] CFG_MASK = 32'h00FF_1F1F;
  localparam bit [31:0] WINDOW_MASK = 32'h01FF_00FF;

  typedef enum int {
    REGION_NONE,
    REGION_ENGINE,
    REGION_COLLECTIVE,
    REGION_TOPOLOGY,
    REGION_TEMPLATE
  } region_t;

  // fp32 helpers

  function automatic bit fp32_is_nan(bit [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(bit [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic bit [31:0] fp32_add(bit [31:0] a, bit [31:0] b);
    bit [31:0] swap;
    bit [63:0] mag_a;
    bit [63:0] mag_b;
    bit [63:0] total;
    bit [63:0] lost;
    bit [63:0] half;
    bit [63:0] sig;
    int exp_a;
    int exp_b;
    int exp_r;
    int shift;
    int lead;

    if (fp32_is_nan(a) || fp32_is_nan(b)) return FP32_QNAN;
    if (fp32_is_inf(a) && fp32_is_inf(b)) return (a[31] == b[31]) ? a : FP32_QNAN;
    if (fp32_is_inf(a)) return a;
    if (fp32_is_inf(b)) return b;
    if (a[30:0] == 0 && b[30:0] == 0) return {a[31] & b[31], 31'd0};
    if (a[30:0] == 0) return b;
    if (b[30:0] == 0) return a;

    // larger magnitude in a
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end

    exp_a = (a[30:23] == 0) ? 1 : int'(a[30:23]);
    exp_b = (b[30:23] == 0) ? 1 : int'(b[30:23]);
    mag_a = {40'd0, a[30:23] != 0, a[22:0]} << 30;
    mag_b = {40'd0, b[30:23] != 0, b[22:0]} << 30;

    // align with a sticky bit below the guard bits
    shift = exp_a - exp_b;
    if (shift >= 63) begin
      mag_b = 64'd1;
    end else if (shift > 0) begin
      lost = mag_b & ((64'd1 << shift) - 64'd1);
      mag_b = (mag_b >> shift) | {63'd0, lost != 0};
    end

    total = (a[31] == b[31]) ? mag_a + mag_b : mag_a - mag_b;
    if (total == 0) return 32'h0000_0000;

    lead = 63;
    while (!total[lead]) lead--;

    // value is total * 2^(exp_a - 180); the result exponent never goes below 1
    exp_r = exp_a - 30 + lead - 23;
    if (exp_r < 1) exp_r = 1;
    shift = exp_r + 30 - exp_a;

    if (shift <= 0) begin
      sig = total << (-shift);
    end else begin
      lost = total & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      sig = total >> shift;
      if (lost > half || (lost == half && sig[0])) sig = sig + 64'd1;
    end

    if (sig >= 64'h100_0000) begin
      sig = sig >> 1;
      exp_r++;
    end

    if (exp_r >= 255) return {a[31], 8'hFF, 23'd0};
    if (sig < 64'h80_0000) return {a[31], 8'd0, sig[22:0]};
    return {a[31], 8'(exp_r), sig[22:0]};
  endfunction

  // -0 orders below +0
  function automatic longint fp32_order(bit [31:0] x);
    if (x[31]) return -longint'(x[30:0]) - 1;
    return longint'(x[30:0]);
  endfunction

  function automatic bit [31:0] fp32_min(bit [31:0] a, bit [31:0] b);
    if (fp32_is_nan(a) || fp32_is_nan(b)) return FP32_QNAN;
    return (fp32_order(b) < fp32_order(a)) ? b : a;
  endfunction

  function automatic bit [31:0] fp32_max(bit [31:0] a, bit [31:0] b);
    if (fp32_is_nan(a) || fp32_is_nan(b)) return FP32_QNAN;
    return (fp32_order(b) > fp32_order(a)) ? b : a;
  endfunction

  function automatic bit [31:0] combine_word(int op, bit fp, bit [31:0] partial, bit [31:0] value);
    if (fp) begin
      case (op)
        OP_MIN: return fp32_min(partial, value);
        OP_MAX: return fp32_max(partial, value);
        default: return fp32_add(partial, value);
      endcase
    end
    case (op)
      OP_MIN: return ($signed(value) < $signed(partial)) ? value : partial;
      OP_MAX: return ($signed(value) > $signed(partial)) ? value : partial;
      default: return partial + value;
    endcase
  endfunction

  function automatic bit [511:0] combine_beat(int op, bit fp, bit [511:0] partial, bit [511:0] value);
    bit [511:0] result;
    for (int w = 0; w < 16; w++) begin
      result[32*w +: 32] = combine_word(op, fp, partial[32*w +: 32], value[32*w +: 32]);
    end
    return result;
  endfunction

  // known answers, typed in from IEEE 754 binary32 arithmetic
  function automatic int self_test();
    bit [31:0] vectors [][4] = '{
      '{32'h3F80_0000, 32'h3F80_0000, OP_SUM, 32'h4000_0000},
      '{32'h4B80_0000, 32'h3F80_0000, OP_SUM, 32'h4B80_0000},
      '{32'h4B80_0000, 32'h4040_0000, OP_SUM, 32'h4B80_0002},
      '{32'h4B80_0001, 32'h3F80_0000, OP_SUM, 32'h4B80_0002},
      '{32'h4B80_0000, 32'hCB80_0000, OP_SUM, 32'h0000_0000},
      '{32'h0000_0000, 32'h3F80_0000, OP_SUM, 32'h3F80_0000},
      '{32'h8000_0000, 32'h8000_0000, OP_SUM, 32'h8000_0000},
      '{32'h8000_0000, 32'h0000_0000, OP_SUM, 32'h0000_0000},
      '{32'h3F80_0000, 32'hBF80_0000, OP_SUM, 32'h0000_0000},
      '{32'h0000_0001, 32'h0000_0001, OP_SUM, 32'h0000_0002},
      '{32'h0080_0000, 32'h8000_0001, OP_SUM, 32'h007F_FFFF},
      '{32'h007F_FFFF, 32'h0000_0001, OP_SUM, 32'h0080_0000},
      '{32'h0040_0000, 32'h0040_0000, OP_SUM, 32'h0080_0000},
      '{32'h7F7F_FFFF, 32'h7F7F_FFFF, OP_SUM, 32'h7F80_0000},
      '{32'h7F7F_FFFF, 32'h7300_0000, OP_SUM, 32'h7F80_0000},
      '{32'h7F7F_FFFF, 32'h72FF_FFFF, OP_SUM, 32'h7F7F_FFFF},
      '{32'hFF7F_FFFF, 32'hFF7F_FFFF, OP_SUM, 32'hFF80_0000},
      '{32'h7F80_0000, 32'hFF80_0000, OP_SUM, 32'h7FC0_0000},
      '{32'h7F80_0000, 32'h3F80_0000, OP_SUM, 32'h7F80_0000},
      '{32'hFF80_0000, 32'h7F7F_FFFF, OP_SUM, 32'hFF80_0000},
      '{32'h7F80_0001, 32'h3F80_0000, OP_SUM, 32'h7FC0_0000},
      '{32'h3F80_0000, 32'hFFC1_2345, OP_SUM, 32'h7FC0_0000},
      '{32'h3F80_0000, 32'h3380_0000, OP_SUM, 32'h3F80_0000},
      '{32'h3F80_0000, 32'h3380_0001, OP_SUM, 32'h3F80_0001},
      '{32'h3F80_0001, 32'h3380_0000, OP_SUM, 32'h3F80_0002},
      '{32'h3F80_0000, 32'hB300_0000, OP_SUM, 32'h3F80_0000},
      '{32'h3F80_0000, 32'hB380_0000, OP_SUM, 32'h3F7F_FFFF},
      '{32'h3F80_0000, 32'h0000_0001, OP_SUM, 32'h3F80_0000},
      '{32'h4049_0FDB, 32'hC048_F5C3, OP_SUM, 32'h3AD0_C000},
      '{32'h3DCC_CCCD, 32'h3E4C_CCCD, OP_SUM, 32'h3E99_999A},
      '{32'h3F80_0000, 32'h8000_0000, OP_MIN, 32'h8000_0000},
      '{32'h8000_0000, 32'h0000_0000, OP_MIN, 32'h8000_0000},
      '{32'h0000_0000, 32'h8000_0000, OP_MAX, 32'h0000_0000},
      '{32'hBF80_0000, 32'h3F80_0000, OP_MAX, 32'h3F80_0000},
      '{32'hBF80_0000, 32'hC000_0000, OP_MAX, 32'hBF80_0000},
      '{32'hFF80_0000, 32'h0000_0001, OP_MIN, 32'hFF80_0000},
      '{32'h7F80_0000, 32'h7F7F_FFFF, OP_MAX, 32'h7F80_0000},
      '{32'h7FC0_0001, 32'h3F80_0000, OP_MIN, 32'h7FC0_0000},
      '{32'h3F80_0000, 32'hFF80_0001, OP_MAX, 32'h7FC0_0000},
      '{32'h0000_0002, 32'h0000_0001, OP_MIN, 32'h0000_0001},
      '{32'h8000_0002, 32'h8000_0001, OP_MIN, 32'h8000_0002}
    };
    int failures = 0;
    bit [31:0] result;
    foreach (vectors[i]) begin
      result = combine_word(int'(vectors[i][2]), 1'b1, vectors[i][0], vectors[i][1]);
      if (result != vectors[i][3]) begin
        $display("model self-test %0d: %08h op %0d %08h gave %08h, expected %08h",
                 i, vectors[i][0], vectors[i][2], vectors[i][1], result, vectors[i][3]);
        failures++;
      end
    end
    if (combine_word(OP_SUM, 1'b0, 32'h7FFF_FFFF, 32'h0000_0001) != 32'h8000_0000) failures++;
    if (combine_word(OP_MIN, 1'b0, 32'h8000_0000, 32'h7FFF_FFFF) != 32'h8000_0000) failures++;
    if (combine_word(OP_MAX, 1'b0, 32'hFFFF_FFFF, 32'h0000_0000) != 32'h0000_0000) failures++;
    if (combine_word(OP_MIN, 1'b0, 32'hFFFF_FFFE, 32'hFFFF_FFFF) != 32'hFFFF_FFFE) failures++;
    return failures;
  endfunction

  // tags, descriptors and completions

  function automatic bit [63:0] make_tag(int collective, int step, int chunk, int source);
    return {24'd0, 16'(source), 8'(chunk), 8'(step), 8'(collective)};
  endfunction

  function automatic bit [127:0] step_completion(int collective, int step, int size);
    return {71'd0, 9'(size), 8'd0, 8'(step), 8'(collective), 8'h01};
  endfunction

  function automatic bit [127:0] error_completion(bit [63:0] tag, int error_class, int intake);
    return {71'd0, 1'(intake), 8'(error_class), tag[39:24], tag[23:16], tag[15:8], tag[7:0], 8'h02};
  endfunction

  function automatic bit [127:0] make_descriptor(bit [127:0] template_word, int collective, int step,
                                                 int chunk, bit barrier, bit root, bit [15:0] parent);
    bit [15:0] destination;
    destination = root ? template_word[55:40] : parent;
    return {template_word[127:64] + 64'(chunk) * 64'd64, template_word[63:56], destination,
            8'(chunk), 8'(step), 8'(collective), 6'd0, root, !barrier, template_word[7:0]};
  endfunction

  typedef struct packed {
    bit rejected;
    int error_class;
    bit [127:0] error_cpl;
    bit send;
    bit [127:0] desc;
    bit [511:0] payload;
    bit [63:0] user;
    bit has_payload;
    int collective;
    int step;
    int chunk;
    int template_index;
    bit step_done;
    bit [127:0] step_cpl;
  } beat_result_t;

  // engine state as software and traffic see it
  class coe_model;
    bit [15:0] hbase;
    bit [31:0] scratch;
    bit core_in_reset;
    bit request_in_flight;

    bit [31:0] cfg [64];
    bit [15:0] rank [64];
    bit [7:0] base [64];
    bit [8:0] size [64];
    bit [7:0] step [64];
    bit enabled [64];
    bit progress_known [64];
    bit [8:0] chunks_done [64];
    bit [7:0] steps_done [64];
    bit [15:0] topology [64][16];
    bit [127:0] templates [256];

    bit [511:0] psum [256];
    int arrivals [256];
    int errcnt [6];

    function new();
      hbase = 16'h0000;
      scratch = 0;
      core_in_reset = 0;
      request_in_flight = 0;
      foreach (cfg[c]) begin
        cfg[c] = 0;
        rank[c] = 0;
        base[c] = 0;
        size[c] = 0;
        step[c] = 0;
        enabled[c] = 0;
        progress_known[c] = 0;
        chunks_done[c] = 0;
        steps_done[c] = 0;
        for (int j = 0; j < 16; j++) topology[c][j] = 0;
      end
      foreach (templates[t]) templates[t] = 0;
      foreach (psum[k]) begin
        psum[k] = 0;
        arrivals[k] = 0;
      end
      foreach (errcnt[k]) errcnt[k] = 0;
    endfunction

    function int op(int c);
      return int'(cfg[c][1:0]);
    endfunction

    function bit fp(int c);
      return cfg[c][2];
    endfunction

    function bit barrier(int c);
      return cfg[c][3];
    endfunction

    function bit root(int c);
      return cfg[c][4];
    endfunction

    function int child_count(int c);
      return int'(cfg[c][11:8]);
    endfunction

    function bit local_rank(int c);
      return cfg[c][12];
    endfunction

    function int template_index(int c);
      return int'(cfg[c][23:16]);
    endfunction

    function int contributions(int c);
      return child_count(c) + int'(local_rank(c));
    endfunction

    function bit [31:0] progress(int c);
      return {steps_done[c], 7'd0, chunks_done[c], step[c]};
    endfunction

    function bit [127:0] descriptor(int c, int step_value, int chunk);
      return make_descriptor(templates[template_index(c)], c, step_value, chunk,
                             barrier(c), root(c), topology[c][0]);
    endfunction

    // chunks and steps completed are only known again after an enable
    function void reset_core();
      foreach (enabled[c]) begin
        enabled[c] = 0;
        progress_known[c] = 0;
      end
      foreach (arrivals[k]) arrivals[k] = 0;
      foreach (errcnt[k]) errcnt[k] = 0;
    endfunction

    function void reset_fabric();
      scratch = 0;
    endfunction

    function void count_error(int error_class);
      if (errcnt[error_class] < 16'hFFFF) errcnt[error_class]++;
    endfunction

    function int check_class(int intake, bit [63:0] tag);
      int c;
      int source;
      bit child_found;
      c = int'(tag[7:0]);
      source = int'(tag[39:24]);
      if (tag[63:40] != 0) return 1;
      if (c > 63) return 2;
      if (!enabled[c]) return 2;
      if (int'(tag[23:16]) >= int'(size[c])) return 3;
      if (tag[15:8] != step[c]) return 4;
      if (intake == INTAKE_RX) begin
        child_found = 0;
        for (int j = 1; j <= child_count(c); j++) begin
          if (topology[c][j] == 16'(source)) child_found = 1;
        end
        if (!child_found) return 5;
      end else begin
        if (!local_rank(c) || rank[c] != 16'(source)) return 5;
      end
      return 0;
    endfunction

    // one beat, in the order in which the engine combines it
    function beat_result_t beat(int intake, bit [63:0] tag, bit [511:0] data);
      beat_result_t result;
      int c;
      int chunk;
      int absolute;
      result = '0;
      c = int'(tag[7:0]);
      chunk = int'(tag[23:16]);
      result.collective = c;
      result.step = int'(tag[15:8]);
      result.chunk = chunk;
      result.error_class = check_class(intake, tag);

      if (result.error_class != 0) begin
        result.rejected = 1;
        result.error_cpl = error_completion(tag, result.error_class, intake);
        count_error(result.error_class);
        return result;
      end

      absolute = (int'(base[c]) + chunk) % 256;
      if (arrivals[absolute] == 0) psum[absolute] = data;
      else psum[absolute] = combine_beat(op(c), fp(c), psum[absolute], data);
      arrivals[absolute]++;
      if (arrivals[absolute] < contributions(c)) return result;

      arrivals[absolute] = 0;
      result.send = 1;
      result.template_index = template_index(c);
      result.desc = descriptor(c, step[c], chunk);
      result.has_payload = !barrier(c);
      result.payload = barrier(c) ? '0 : psum[absolute];
      result.user = {24'd0, rank[c], 8'(chunk), step[c], 8'(c)};

      chunks_done[c]++;
      if (chunks_done[c] == size[c]) begin
        result.step_done = 1;
        result.step_cpl = step_completion(c, step[c], size[c]);
        chunks_done[c] = 0;
        step[c]++;
        steps_done[c]++;
      end
      return result;
    endfunction

    // register map, written as ranges of the documented map
    function region_t region_of(bit [15:0] offset);
      if (offset < 16'h0100) return REGION_ENGINE;
      if (offset >= 16'h0800 && offset < 16'h1000) return REGION_COLLECTIVE;
      if (offset >= 16'h2000 && offset < 16'h2800) return REGION_TOPOLOGY;
      if (offset >= 16'h4000 && offset < 16'h5000) return REGION_TEMPLATE;
      return REGION_NONE;
    endfunction

    function bit core_side(bit [15:0] offset);
      region_t region;
      region = region_of(offset);
      if (region == REGION_ENGINE) return offset >= 16'h0040 && offset <= 16'h0050;
      return region != REGION_NONE;
    endfunction

    // returns 1 for OKAY; a write that answers OKAY is applied
    function bit access(bit write, bit [31:0] address, bit [2:0] hsize, bit [2:0] hburst,
                        bit [31:0] wdata, output bit [31:0] rdata);
      bit [15:0] offset;
      int c;
      int word;
      rdata = 0;
      offset = address[15:0];
      if (address[31:16] != hbase || hsize != 3'd2 || address[1:0] != 0 || hburst != 3'd0) return 0;
      if (core_in_reset && core_side(offset)) return 0;

      case (region_of(offset))
        REGION_ENGINE: begin
          case (offset)
            16'h0000: begin
              rdata = ID_VALUE;
              return !write;
            end
            16'h0004: begin
              rdata = {16'd256, 8'd64, 8'd16};
              return !write;
            end
            16'h0008: begin
              if (write) scratch = wdata;
              rdata = scratch;
              return 1;
            end
            16'h000C: begin
              rdata = {30'd0, request_in_flight, core_in_reset};
              return !write;
            end
            16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050: begin
              rdata = 32'(errcnt[(offset - 16'h0040) / 4 + 1]);
              return !write;
            end
            default: return 0;
          endcase
        end

        REGION_COLLECTIVE: begin
          c = (int'(offset) - 'h0800) / 32;
          word = (int'(offset) % 32) / 4;
          case (word)
            0: begin
              rdata = cfg[c];
              if (!write) return 1;
              if (enabled[c] || wdata[1:0] == 2'd3) return 0;
              cfg[c] = wdata & CFG_MASK;
              return 1;
            end
            1: begin
              rdata = {16'd0, rank[c]};
              if (!write) return 1;
              if (enabled[c]) return 0;
              rank[c] = wdata[15:0];
              return 1;
            end
            2: begin
              rdata = {7'd0, size[c], 8'd0, base[c]};
              if (!write) return 1;
              if (enabled[c]) return 0;
              base[c] = wdata[7:0];
              size[c] = wdata[24:16];
              return 1;
            end
            3: begin
              rdata = {24'd0, step[c]};
              if (!write) return 1;
              if (enabled[c]) return 0;
              step[c] = wdata[7:0];
              return 1;
            end
            4: begin
              rdata = progress(c);
              return !write;
            end
            5: begin
              rdata = {31'd0, enabled[c]};
              if (!write) return 1;
              if (!wdata[0]) begin
                enabled[c] = 0;
                return 1;
              end
              if (enabled[c]) return 1;
              if (base[c][0] || size[c] == 0 || size[c] > 256 || int'(base[c]) + int'(size[c]) > 256) return 0;
              for (int k = 0; k < int'(size[c]); k++) arrivals[int'(base[c]) + k] = 0;
              chunks_done[c] = 0;
              steps_done[c] = 0;
              enabled[c] = 1;
              progress_known[c] = 1;
              return 1;
            end
            default: return 0;
          endcase
        end

        REGION_TOPOLOGY: begin
          c = (int'(offset) - 'h2000) / 32;
          word = (int'(offset) % 32) / 4;
          rdata = {topology[c][2 * word + 1], topology[c][2 * word]};
          if (!write) return 1;
          if (enabled[c]) return 0;
          topology[c][2 * word] = wdata[15:0];
          topology[c][2 * word + 1] = wdata[31:16];
          return 1;
        end

        REGION_TEMPLATE: begin
          c = (int'(offset) - 'h4000) / 16;
          word = (int'(offset) % 16) / 4;
          rdata = templates[c][32 * word +: 32];
          if (write) templates[c][32 * word +: 32] = wdata;
          return 1;
        end

        default: return 0;
      endcase
    endfunction
  endclass

endpackage
