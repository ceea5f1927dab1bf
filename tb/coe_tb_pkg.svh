package coe_tb_pkg;

  import coe_model_pkg::*;

  typedef struct {
    bit [63:0] tag;
    bit [511:0] data;
    bit last;
    int gap;
    int group;
    int label;
    int after_label;
  } beat_t;

  typedef struct {
    bit sel;
    bit [1:0] trans;
    bit write;
    bit [31:0] address;
    bit [2:0] size;
    bit [2:0] burst;
    bit [31:0] wdata;
    bit error;
    bit [31:0] rdata;
    int waits;
    bit done;
  } ahb_t;

  typedef struct {
    int collective;
    int op;
    bit fp;
    bit barrier;
    bit root;
    int children;
    bit local_rank;
    int template_index;
    bit [15:0] rank;
    int base;
    int size;
    int step;
    bit [15:0] topology [16];
    bit [127:0] template_word;
  } setup_t;

  // helpers are class methods, which the simulator compiles once instead of at every call
  class stimulus;

    static function ahb_t xfer(bit write, bit [31:0] address, bit [31:0] wdata = 0,
                               bit [2:0] size = 3'd2, bit [2:0] burst = 3'd0,
                               bit [1:0] trans = 2'b10, bit sel = 1'b1);
      ahb_t t;
      t.sel = sel;
      t.trans = trans;
      t.write = write;
      t.address = address;
      t.size = size;
      t.burst = burst;
      t.wdata = wdata;
      t.error = 0;
      t.rdata = 0;
      t.waits = 0;
      t.done = 0;
      return t;
    endfunction

    static function setup_t new_setup(int collective, int op, bit fp, int children, bit local_rank,
                                      int base, int size);
      setup_t s;
      s.collective = collective;
      s.op = op;
      s.fp = fp;
      s.barrier = 0;
      s.root = 0;
      s.children = children;
      s.local_rank = local_rank;
      s.template_index = (collective * 3 + 17) % 256;
      s.rank = 16'($urandom);
      s.base = base;
      s.size = size;
      s.step = int'($urandom_range(255, 0));
      for (int j = 0; j < 16; j++) s.topology[j] = 16'($urandom);
      s.template_word = {$urandom, $urandom, $urandom, $urandom};
      return s;
    endfunction

    static function bit [31:0] cfg_word(setup_t s);
      return {8'd0, 8'(s.template_index), 3'd0, s.local_rank, 4'(s.children), 3'd0, s.root, s.barrier,
              s.fp, 2'(s.op)};
    endfunction

    static function bit [31:0] random_fp32();
      int pick;
      bit [31:0] value;
      pick = int'($urandom_range(99, 0));
      value = $urandom;
      if (pick < 70) return {value[31], 8'(int'($urandom_range(150, 100))), value[22:0]};
      if (pick < 80) return {value[31], 8'd0, value[22:0]};
      if (pick < 85) return {value[31], 31'd0};
      if (pick < 90) return {value[31], 8'(int'($urandom_range(254, 240))), value[22:0]};
      if (pick < 93) return {value[31], 8'hFF, 23'd0};
      if (pick < 95) return {value[31], 8'hFF, value[22:1], 1'b1};
      return value;
    endfunction

    static function bit [511:0] random_data(bit fp);
      bit [511:0] data;
      for (int w = 0; w < 16; w++) data[32*w +: 32] = fp ? random_fp32() : $urandom;
      return data;
    endfunction

    static function bit [511:0] fill_words(bit [31:0] value);
      bit [511:0] data;
      for (int w = 0; w < 16; w++) data[32*w +: 32] = value;
      return data;
    endfunction

    // two words equal above bit k, where below it the word with bit k set holds zeros and the other
    // ones, so a comparator bit stuck either way flips their order (FP32 exponents stay below all ones)
    static function void close_pair(bit fp, int k, output bit [31:0] high, output bit [31:0] low);
      bit [31:0] top;
      bit [31:0] below;
      top = $urandom;
      if (fp && k < 30) top[30] = 1'b0;
      below = (32'd1 << k) - 32'd1;
      top = top & ~below & ~(32'd1 << k);
      high = top | (32'd1 << k);
      low = top | below;
    endfunction

    // FP32 operands of opposite sign whose sum is normalized by exactly shift places (1 to 24), or
    // of one sign for shift 0, where a tiny exponent lets the normalize limit cut the shift short
    static function void cancel_pair(int shift, bit tiny, output bit [31:0] first, output bit [31:0] second);
      bit sign;
      int exponent;
      bit [23:0] difference;
      bit [23:0] rest;
      sign = 1'($urandom);
      exponent = int'($urandom_range(200, 40));
      if (tiny) exponent = int'($urandom_range(shift, 1));
      if (shift == 0) begin
        first = {sign, 8'(exponent), 23'($urandom)};
        second = {sign, 8'(exponent - 1), 23'($urandom)};
      end else if (shift == 24) begin
        first = {sign, 8'(exponent), 23'd0};
        second = {~sign, 8'(exponent - 1), 23'h7F_FFFF};
      end else begin
        difference = 24'd1 << (23 - shift);
        rest = 24'($urandom % (32'h80_0000 - 32'(difference)));
        first = {sign, 8'(exponent), 23'(rest + difference)};
        second = {~sign, 8'(exponent), 23'(rest)};
      end
    endfunction

    static function beat_t make_beat(bit [63:0] tag, bit [511:0] data, int gap = 0, int label = 0);
      beat_t b;
      b.tag = tag;
      b.data = data;
      b.last = 1'($urandom);
      b.gap = gap;
      b.group = 0;
      b.label = label;
      b.after_label = 0;
      return b;
    endfunction

    static function beat_t beat_for(setup_t s, int intake, int chunk, int child = 1, int gap = 0,
                                    int step_offset = 0);
      bit [15:0] source;
      source = (intake == INTAKE_RX) ? s.topology[child] : s.rank;
      return make_beat(make_tag(s.collective, (s.step + step_offset) % 256, chunk, source),
                       random_data(s.fp), gap);
    endfunction

    static function bit [63:0] bad_tag(setup_t good, setup_t disabled, int error_class, int pick);
      bit [63:0] tag;
      tag = make_tag(good.collective, good.step, int'($urandom_range(good.size - 1, 0)), good.topology[1]);
      case (error_class)
        1: tag[40 + pick % 24] = 1'b1;
        2: begin
          case (pick % 4)
            0: tag[7:0] = 8'(64 + $urandom_range(191, 0));
            1: tag[7:0] = 8'(disabled.collective);
            2: tag[7:0] = 8'd62;
            default: tag[7:0] = 8'hFF;
          endcase
        end
        3: tag[23:16] = 8'(good.size + $urandom_range(255 - good.size, 0));
        4: tag[15:8] = 8'(good.step + 1 + $urandom_range(254, 0));
        default: begin
          case (pick % 4)
            0: tag[39:24] = good.rank;
            1: tag[39:24] = good.topology[0];
            2: tag[39:24] = good.topology[good.children + 1];
            default: tag[39:24] = 16'(good.topology[1] ^ 16'h0100);
          endcase
        end
      endcase
      return tag;
    endfunction

  endclass

`ifdef COE_GATE_PROBE
  // root clock gates, each seen through a probe bound into its gate cell
  string gate_names [$];
  longint gate_edges [$];
  real gate_last_ns [$];

  function automatic int add_gate(string name);
    gate_names.push_back(name);
    gate_edges.push_back(0);
    gate_last_ns.push_back(0.0);
    return gate_names.size() - 1;
  endfunction
`endif

endpackage
