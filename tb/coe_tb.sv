`timescale 1ns/1ps

`include "coe_tb_pkg.svh"

module coe_tb;

  import coe_model_pkg::*;
  import coe_tb_pkg::*;

  // clocks and resets

  real period_ns = 0.909;
  real core_high_ns = 0.454;
  real core_low_ns = 0.455;
  real hclk_half_ns = 1.0;
  real hclk_phase_ns = 0.3737;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(hclk_phase_ns);
    forever begin
      #(hclk_half_ns) hclk = 1'b1;
      #(hclk_half_ns) hclk = 1'b0;
    end
  end

  // ports

  logic rx_tvalid = 1'b0;
  wire rx_tready;
  logic [511:0] rx_tdata = '0;
  logic [63:0] rx_tuser = '0;
  logic rx_tlast = 1'b0;

  logic lc_tvalid = 1'b0;
  wire lc_tready;
  logic [511:0] lc_tdata = '0;
  logic [63:0] lc_tuser = '0;
  logic lc_tlast = 1'b0;

  wire wr_valid;
  logic wr_ready = 1'b1;
  wire [127:0] wr_desc;

  wire tx_tvalid;
  logic tx_tready = 1'b1;
  wire [511:0] tx_tdata;
  wire [63:0] tx_tuser;
  wire tx_tlast;

  wire cpl_valid;
  logic cpl_ready = 1'b1;
  wire [127:0] cpl_data;

  logic [15:0] hbase = 16'hA5C3;
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'd3;
  logic hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic other_slave_wait = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // a single slave on the bus, with waits of another slave on request
  assign hready = hreadyout & !other_slave_wait;

  coe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .rx_tdata(rx_tdata),
    .rx_tuser(rx_tuser),
    .rx_tlast(rx_tlast),
    .lc_tvalid(lc_tvalid),
    .lc_tready(lc_tready),
    .lc_tdata(lc_tdata),
    .lc_tuser(lc_tuser),
    .lc_tlast(lc_tlast),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_desc(wr_desc),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .tx_tdata(tx_tdata),
    .tx_tuser(tx_tuser),
    .tx_tlast(tx_tlast),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .hbase(hbase),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out()
  );

  // failures

  int errors = 0;
  longint cycle = 0;
  longint hcycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  coe_model model;

  // intake feeds

  beat_t feed [2][$];
  beat_t staged [2];
  beat_t shown [2];
  bit is_staged [2] = '{0, 0};
  bit is_shown [2] = '{0, 0};
  int gap_left [2] = '{0, 0};

  longint accepted [2] = '{0, 0};
  longint accept_seq = 0;
  longint label_accept_cycle [int];

  // beats held back from the model until a test applies a register change
  bit defer_model [2] = '{0, 0};
  typedef struct {
    int intake;
    longint seq;
    longint at_cycle;
    beat_t beat;
  } deferred_t;
  deferred_t deferred [$];

  // expected outputs

  typedef struct {
    int intake;
    longint seq;
    longint accept_cycle;
    int collective;
    int step;
    int chunk;
    int template_index;
    bit barrier;
    bit root;
    bit [15:0] parent;
    bit [127:0] desc;
    bit [511:0] payload;
    bit [63:0] user;
    bit has_payload;
    bit wr_done;
    bit tx_done;
    int group;
  } send_t;

  typedef struct {
    bit [127:0] data;
    int intake;
    longint seq;
    bit is_step;
    int collective;
    int step;
    int group;
  } cpl_t;

  send_t sends [$];
  cpl_t cpls [$];

  longint wr_payload_count = 0;
  longint tx_count = 0;
  longint last_send_seq [2] = '{-1, -1};
  longint last_cpl_seq [2] = '{-1, -1};

  int group_outcome [int];
  longint group_cycle [int];

  bit [127:0] template_versions [int][$];
  int template_floor [int];

  bit [7:0] send_log_collective [$];
  bit log_sends = 0;

  bit [31:0] progress_history [int][$];

  longint latency_rx_max = 0;
  longint latency_probe_max = -1;
  bit latency_probe = 0;

  longint wr_transfers = 0;
  longint tx_transfers = 0;
  longint cpl_transfers = 0;

  function automatic void expect_beat(int intake, longint seq, longint at_cycle, beat_t beat);
    beat_result_t result;
    send_t record;
    cpl_t entry;
    result = model.beat(intake, beat.tag, beat.data);
    if (progress_history.exists(result.collective)) begin
      progress_history[result.collective].push_back(model.progress(result.collective));
    end
    if (result.rejected) begin
      entry = '{data: result.error_cpl, intake: intake, seq: seq, is_step: 0,
                collective: result.collective, step: result.step, group: 0};
      cpls.push_back(entry);
      return;
    end
    if (result.send) begin
      record.intake = intake;
      record.seq = seq;
      record.accept_cycle = at_cycle;
      record.collective = result.collective;
      record.step = result.step;
      record.chunk = result.chunk;
      record.template_index = result.template_index;
      record.barrier = model.barrier(result.collective);
      record.root = model.root(result.collective);
      record.parent = model.topology[result.collective][0];
      record.desc = result.desc;
      record.payload = result.payload;
      record.user = result.user;
      record.has_payload = result.has_payload;
      record.wr_done = 0;
      record.tx_done = 0;
      record.group = 0;
      sends.push_back(record);
    end
    if (result.step_done) begin
      entry = '{data: result.step_cpl, intake: intake, seq: seq, is_step: 1,
                collective: result.collective, step: result.step, group: 0};
      cpls.push_back(entry);
    end
  endfunction

  // a beat of a single-contribution collective that may land on either side of a disable
  function automatic void expect_either(int intake, longint seq, longint at_cycle, beat_t beat);
    send_t record;
    cpl_t entry;
    int c;
    c = int'(beat.tag[7:0]);
    record.intake = intake;
    record.seq = seq;
    record.accept_cycle = at_cycle;
    record.collective = c;
    record.step = int'(beat.tag[15:8]);
    record.chunk = int'(beat.tag[23:16]);
    record.template_index = model.template_index(c);
    record.barrier = model.barrier(c);
    record.root = model.root(c);
    record.parent = model.topology[c][0];
    record.desc = model.descriptor(c, record.step, record.chunk);
    record.payload = beat.data;
    record.user = {24'd0, model.rank[c], beat.tag[23:0]};
    record.has_payload = !model.barrier(c);
    record.wr_done = 0;
    record.tx_done = 0;
    record.group = beat.group;
    sends.push_back(record);
    entry = '{data: error_completion(beat.tag, 2, intake), intake: intake, seq: seq, is_step: 0,
              collective: c, step: record.step, group: beat.group};
    cpls.push_back(entry);
  endfunction

  function automatic void flush_deferred();
    while (deferred.size() > 0) begin
      expect_beat(deferred[0].intake, deferred[0].seq, deferred[0].at_cycle, deferred[0].beat);
      void'(deferred.pop_front());
    end
  endfunction

  function automatic void resolve_group(int group, int outcome);
    group_outcome[group] = outcome;
    group_cycle[group] = cycle;
    for (int k = sends.size() - 1; k >= 0; k--) begin
      if (sends[k].group == group) sends.delete(k);
    end
    for (int k = cpls.size() - 1; k >= 0; k--) begin
      if (cpls[k].group == group) cpls.delete(k);
    end
  endfunction

  function automatic void accept(int intake, beat_t beat);
    accept_seq++;
    accepted[intake]++;
    if (beat.label != 0) label_accept_cycle[beat.label] = cycle;
    if (beat.group != 0) expect_either(intake, accept_seq, cycle, beat);
    else if (defer_model[intake]) deferred.push_back('{intake, accept_seq, cycle, beat});
    else expect_beat(intake, accept_seq, cycle, beat);
  endfunction

  function automatic bit descriptor_matches(int k, bit [127:0] desc);
    int index;
    bit [127:0] candidate;
    index = sends[k].template_index;
    if (!template_versions.exists(index)) return desc == sends[k].desc;
    for (int v = template_floor[index]; v < template_versions[index].size(); v++) begin
      candidate = make_descriptor(template_versions[index][v], sends[k].collective, sends[k].step,
                                  sends[k].chunk, sends[k].barrier, sends[k].root, sends[k].parent);
      if (candidate == desc) begin
        template_floor[index] = v;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int find_send(bit [7:0] collective, bit [7:0] step, bit [7:0] chunk, bit for_tx);
    for (int k = 0; k < sends.size(); k++) begin
      if (sends[k].collective == collective && sends[k].step == step && sends[k].chunk == chunk) begin
        if (!for_tx && !sends[k].wr_done) return k;
        if (for_tx && sends[k].has_payload && !sends[k].tx_done) return k;
      end
    end
    return -1;
  endfunction

  function automatic void retire_send(int k);
    if (sends[k].wr_done && (sends[k].tx_done || !sends[k].has_payload)) begin
      if (sends[k].group != 0) resolve_group(sends[k].group, 1);
      else sends.delete(k);
    end
  endfunction

  function automatic void on_descriptor(bit [127:0] desc);
    int k;
    wr_transfers++;
    k = find_send(desc[23:16], desc[31:24], desc[39:32], 0);
    if (k < 0) begin
      fail($sformatf("unexpected descriptor %032h (collective %0d step %0d chunk %0d)",
                     desc, desc[23:16], desc[31:24], desc[39:32]));
      return;
    end
    if (!descriptor_matches(k, desc)) begin
      fail($sformatf("descriptor %032h, expected %032h", desc, sends[k].desc));
    end
    if (sends[k].seq < last_send_seq[sends[k].intake]) begin
      fail($sformatf("descriptor of collective %0d chunk %0d overtook an earlier send of its intake",
                     sends[k].collective, sends[k].chunk));
    end
    last_send_seq[sends[k].intake] = sends[k].seq;
    if (log_sends) begin
      send_log_collective.push_back(desc[23:16]);
    end
    if (sends[k].has_payload) begin
      wr_payload_count++;
      if (!sends[k].tx_done && tx_tvalid && tx_tuser[23:0] != desc[39:16]) begin
        fail($sformatf("payload of another entry (tag %06h) shown beside descriptor of chunk %0d",
                       tx_tuser[23:0], desc[39:32]));
      end
    end
    sends[k].wr_done = 1;
    retire_send(k);
  endfunction

  function automatic void on_payload(bit [511:0] data, bit [63:0] user, bit last);
    int k;
    longint latency;
    tx_transfers++;
    if (!last) fail("tx_tlast is low on a payload beat");
    k = find_send(user[7:0], user[15:8], user[23:16], 1);
    if (k < 0) begin
      fail($sformatf("unexpected payload beat with tag %016h", user));
      return;
    end
    if (data != sends[k].payload) begin
      for (int w = 0; w < 16; w++) begin
        if (data[32*w +: 32] != sends[k].payload[32*w +: 32]) begin
          fail($sformatf("collective %0d step %0d chunk %0d word %0d is %08h, expected %08h",
                         user[7:0], user[15:8], user[23:16], w, data[32*w +: 32],
                         sends[k].payload[32*w +: 32]));
        end
      end
    end
    if (user != sends[k].user) fail($sformatf("tx_tuser %016h, expected %016h", user, sends[k].user));
    if (!sends[k].wr_done && !(wr_valid && wr_desc[39:16] == user[23:0])) begin
      fail($sformatf("payload of chunk %0d transferred while its descriptor was not shown", user[23:16]));
    end
    if (sends[k].intake == INTAKE_RX) begin
      latency = cycle - sends[k].accept_cycle;
      if (latency > latency_rx_max) latency_rx_max = latency;
      if (latency_probe && latency > latency_probe_max) latency_probe_max = latency;
    end
    tx_count++;
    sends[k].tx_done = 1;
    retire_send(k);
  endfunction

  function automatic int find_cpl(bit [127:0] data);
    for (int k = 0; k < cpls.size(); k++) begin
      if (cpls[k].data == data) return k;
    end
    return -1;
  endfunction

  function automatic void on_cpl_shown(bit [127:0] data);
    int k;
    k = find_cpl(data);
    if (k < 0) begin
      fail($sformatf("unexpected completion %032h", data));
      return;
    end
    for (int j = 0; j < sends.size(); j++) begin
      if ((sends[j].intake == cpls[k].intake && sends[j].seq <= cpls[k].seq && sends[j].group == 0) ||
          (cpls[k].is_step && sends[j].collective == cpls[k].collective && sends[j].step == cpls[k].step)) begin
        fail($sformatf("completion %032h shown before the send of collective %0d step %0d chunk %0d",
                       data, sends[j].collective, sends[j].step, sends[j].chunk));
        break;
      end
    end
  endfunction

  function automatic void on_cpl(bit [127:0] data);
    int k;
    cpl_transfers++;
    k = find_cpl(data);
    if (k < 0) return;
    if (cpls[k].seq < last_cpl_seq[cpls[k].intake]) begin
      fail($sformatf("completion %032h overtook an earlier completion of its intake", data));
    end
    last_cpl_seq[cpls[k].intake] = cpls[k].seq;
    if (cpls[k].group != 0) resolve_group(cpls[k].group, 2);
    else cpls.delete(k);
  endfunction

  function automatic void purge_expected();
    sends.delete();
    cpls.delete();
    deferred.delete();
    wr_payload_count = 0;
    tx_count = 0;
  endfunction

  // output readiness

  int ready_percent [3] = '{100, 100, 100};

  function automatic bit draw_ready(int output_index);
    if (ready_percent[output_index] >= 100) return 1'b1;
    if (ready_percent[output_index] <= 0) return 1'b0;
    return $urandom_range(99, 0) < ready_percent[output_index];
  endfunction

  // core side monitor and drivers

  bit wr_held = 0;
  bit tx_held = 0;
  bit cpl_held = 0;
  bit [127:0] wr_desc_held;
  bit [511:0] tx_data_held;
  bit [63:0] tx_user_held;
  bit [127:0] cpl_data_held;

  int core_reset_edges = 0;
  int core_release_edges = -1;
  bit ready_seen_after_reset = 1;
  bit core_reset_done = 0;
  bit cpl_shown_flag = 0;
  bit outputs_judged = 0;

  real core_edge_ns = 0.0;

`ifdef COE_GATE_PROBE
  // the last core_clk edge at or before which the engine was busy
  longint busy_cycle = 0;
  real busy_edge_ns = 0.0;
`endif

  always @(posedge core_clk) begin
    cycle++;
    core_edge_ns = $realtime;
`ifdef COE_GATE_PROBE
    if (rx_tvalid || lc_tvalid || wr_valid || tx_tvalid || cpl_valid || !core_rst_n) begin
      busy_cycle = cycle;
      busy_edge_ns = core_edge_ns;
    end
`endif

    // intake transfers, rx first
    if (rx_tvalid && rx_tready) begin
      accept(INTAKE_RX, shown[0]);
      is_shown[0] = 0;
    end
    if (lc_tvalid && lc_tready) begin
      accept(INTAKE_LC, shown[1]);
      is_shown[1] = 0;
    end

    // outputs are judged once the first reset has acted
    if (outputs_judged) begin
      // output handshake rules
      if (wr_held && !(wr_valid && wr_desc == wr_desc_held)) fail("wr_valid or wr_desc changed before wr_ready");
      if (tx_held && !(tx_tvalid && tx_tdata == tx_data_held && tx_tuser == tx_user_held && tx_tlast))
        fail("tx_tvalid or payload changed before tx_tready");
      if (cpl_held && !(cpl_valid && cpl_data == cpl_data_held)) fail("cpl_valid or cpl_data changed before cpl_ready");
      if (wr_payload_count > tx_count && wr_valid) fail("next descriptor shown before the payload of the previous entry");
      if (tx_count > wr_payload_count && tx_tvalid) fail("next payload shown before the descriptor of the previous entry");
      if (core_reset_done && core_rst_n) begin
        assert (!$isunknown({rx_tready, lc_tready, wr_valid, tx_tvalid, cpl_valid}))
          else $error("unknown control output");
        if (wr_valid) assert (!$isunknown(wr_desc)) else $error("unknown wr_desc");
        if (tx_tvalid) assert (!$isunknown({tx_tdata, tx_tuser, tx_tlast})) else $error("unknown payload");
        if (cpl_valid) assert (!$isunknown(cpl_data)) else $error("unknown cpl_data");
      end

      // output transfers
      if (wr_valid && wr_ready) on_descriptor(wr_desc);
      if (tx_tvalid && tx_tready) on_payload(tx_tdata, tx_tuser, tx_tlast);
      if (cpl_valid && !cpl_held) begin
        cpl_shown_flag = 1;
        on_cpl_shown(cpl_data);
      end
      if (cpl_valid && cpl_ready) on_cpl(cpl_data);

      wr_held = wr_valid && !wr_ready;
      tx_held = tx_tvalid && !tx_tready;
      cpl_held = cpl_valid && !cpl_ready;
      wr_desc_held = wr_desc;
      tx_data_held = tx_tdata;
      tx_user_held = tx_tuser;
      cpl_data_held = cpl_data;
    end

    // core reset: synchronized after two edges, outputs low from the fourth
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = -1;
      if (core_reset_edges == 4) begin
        outputs_judged = 1;
        purge_expected();
        model.reset_core();
        wr_held = 0;
        tx_held = 0;
        cpl_held = 0;
      end
      if (core_reset_edges >= (core_reset_done ? 4 : 8) && {rx_tready, lc_tready, wr_valid, tx_tvalid, cpl_valid} !== 5'b00000)
        fail("a core port is active during core reset");
    end else begin
      if (core_reset_edges > 0) begin
        core_release_edges = 0;
        ready_seen_after_reset = 0;
      end
      core_reset_edges = 0;
      if (core_release_edges >= 0) begin
        core_release_edges++;
        if (rx_tready && lc_tready) ready_seen_after_reset = 1;
        if (core_release_edges == 4) begin
          if (!ready_seen_after_reset) fail("rx_tready and lc_tready not high within four cycles of core reset");
          core_release_edges = -1;
        end
      end
    end

    // intake drivers
    for (int i = 0; i < 2; i++) begin
      if (!is_shown[i]) begin
        if (!is_staged[i] && feed[i].size() > 0 &&
            (feed[i][0].after_label == 0 || label_accept_cycle.exists(feed[i][0].after_label))) begin
          staged[i] = feed[i].pop_front();
          is_staged[i] = 1;
          gap_left[i] = staged[i].gap;
        end
        if (is_staged[i]) begin
          if (gap_left[i] > 0) begin
            gap_left[i]--;
          end else begin
            shown[i] = staged[i];
            is_staged[i] = 0;
            is_shown[i] = 1;
          end
        end
      end
    end
    rx_tvalid <= is_shown[0];
    lc_tvalid <= is_shown[1];
    if (is_shown[0]) begin
      rx_tdata <= shown[0].data;
      rx_tuser <= shown[0].tag;
      rx_tlast <= shown[0].last;
    end
    if (is_shown[1]) begin
      lc_tdata <= shown[1].data;
      lc_tuser <= shown[1].tag;
      lc_tlast <= shown[1].last;
    end

    wr_ready <= draw_ready(0);
    tx_tready <= draw_ready(1);
    cpl_ready <= draw_ready(2);
  end

  // register window monitor

  // chunks and steps completed are undefined until a collective is first enabled
  function automatic bit [31:0] known_mask(bit [31:0] address);
    int c;
    c = (int'(address[15:0]) - 'h0800) / 32;
    if (model.region_of(address[15:0]) == REGION_COLLECTIVE && address[4:0] == 5'h10 && !model.progress_known[c])
      return 32'h00FE_00FF;
    return 32'hFFFF_FFFF;
  endfunction

  bit ahb_in_data_phase = 0;
  bit ahb_data_read = 0;
  bit [31:0] ahb_data_address = 0;
  bit ahb_error_first = 0;

  always @(posedge hclk) begin
    hcycle++;
`ifdef COE_GATE_PROBE
    if (!hresetn || ahb_in_data_phase || (hsel && htrans[1])) begin
      busy_cycle = cycle;
      busy_edge_ns = core_edge_ns;
    end
`endif
    if (!hresetn) begin
      ahb_in_data_phase = 0;
      ahb_error_first = 0;
    end else begin
      assert (!$isunknown({hreadyout, hresp})) else $error("unknown hreadyout or hresp");
      if (ahb_error_first && !(hresp && hreadyout)) fail("ERROR response not completed in its second cycle");
      if (hresp && hreadyout && !ahb_error_first) fail("ERROR response without its first cycle");
      if (!ahb_in_data_phase && !(hreadyout && !hresp)) fail("wait state or ERROR with no transfer in progress");
      if (hready && ahb_in_data_phase && ahb_data_read && !hresp)
        assert (!$isunknown(hrdata & known_mask(ahb_data_address))) else $error("unknown hrdata %h read from %08h", hrdata, ahb_data_address);
      ahb_error_first = hresp && !hreadyout;
      if (hready) begin
        ahb_in_data_phase = hsel && htrans[1];
        ahb_data_read = !hwrite;
        ahb_data_address = haddr;
      end
    end
  end

  // register window master

  // tasks drive the bus a little after the edge, because a nonblocking drive from a task
  // right after the edge would reach the design at that same edge in the simulator
  real bus_delay_ns = 0.1;

  task automatic ahb_address(ahb_t t);
    #(bus_delay_ns);
    hsel = t.sel;
    htrans = t.trans;
    hwrite = t.write;
    haddr = t.address;
    hsize = t.size;
    hburst = t.burst;
    hprot = 4'($urandom);
    hmastlock = 1'($urandom);
  endtask

  task automatic ahb_idle();
    #(bus_delay_ns);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'($urandom);
    haddr = $urandom;
    hburst = 3'd0;
    hsize = 3'd2;
  endtask

  int ahb_wait_limit = 400;

  // transfers run back to back, starting right after a rising edge of hclk
  task automatic ahb_run(ref ahb_t list [$]);
    int address_index;
    int data_index;
    int waits;
    address_index = 0;
    data_index = -1;
    waits = 0;
    if (list.size() == 0) return;
    ahb_address(list[0]);
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_idle();
        return;
      end
      if (hready) begin
        if (data_index >= 0) begin
          list[data_index].error = hresp;
          list[data_index].rdata = hrdata;
          list[data_index].waits = waits;
          list[data_index].done = 1;
        end
        waits = 0;
        data_index = address_index;
        if (address_index >= 0 && address_index + 1 < list.size()) begin
          address_index++;
          ahb_address(list[address_index]);
        end else begin
          address_index = -1;
          ahb_idle();
        end
        if (data_index < 0) return;
        hwdata = list[data_index].wdata;
      end else begin
        waits++;
        if (waits > ahb_wait_limit) begin
          fail($sformatf("register access still waiting after %0d hclk cycles", waits));
          ahb_idle();
          return;
        end
      end
    end
  endtask

  // register accesses go through one server process, so that each call site stays small,
  // because the simulator inlines every task where it is called
  ahb_t op_queue [$];
  int op_check [$];
  int op_id [$];
  ahb_t op_result [int];
  int op_next = 0;

  function automatic void check_op(ahb_t t, int check);
    bit okay;
    bit [31:0] expected;
    bit [31:0] mask;
    int c;
    if (!t.done || check == 0) return;
    okay = model.access(t.write, t.address, t.size, t.burst, t.wdata, expected);
    mask = 32'hFFFF_FFFF;
    c = (int'(t.address[15:0]) - 'h0800) / 32;
    if (model.region_of(t.address[15:0]) == REGION_COLLECTIVE && t.address[4:0] == 5'h10 && !model.progress_known[c])
      mask = 32'h0000_00FF;
    if (t.error == okay) begin
      fail($sformatf("%s %08h (data %08h, size %0d, burst %0d) answered %s, expected %s",
                     t.write ? "write" : "read", t.address, t.wdata, t.size, t.burst,
                     t.error ? "ERROR" : "OKAY", okay ? "OKAY" : "ERROR"));
    end else if (!t.write && okay && check == 1 && (t.rdata & mask) != (expected & mask)) begin
      fail($sformatf("read %08h gave %08h, expected %08h", t.address, t.rdata, expected));
    end
  endfunction

  initial begin
    ahb_t list [$];
    forever begin
      while (op_queue.size() == 0) @(posedge hclk);
      list = '{op_queue[0]};
      ahb_run(list);
      check_op(list[0], op_check[0]);
      op_result[op_id[0]] = list[0];
      void'(op_queue.pop_front());
      void'(op_check.pop_front());
      void'(op_id.pop_front());
    end
  end

  function automatic int queue_op(ahb_t t, int check);
    op_queue.push_back(t);
    op_check.push_back(check);
    op_id.push_back(op_next);
    op_next++;
    return op_next - 1;
  endfunction

  // check 0 is raw, 1 compares response and data with the model, 2 the response alone
  task automatic reg_op(inout ahb_t t, input int check = 0);
    int id;
    id = queue_op(t, check);
    while (!op_result.exists(id)) @(posedge hclk);
    t = op_result[id];
    op_result.delete(id);
  endtask

  task automatic reg_batch(ahb_t list [$]);
    int first;
    int last;
    first = op_next;
    last = -1;
    foreach (list[k]) last = queue_op(list[k], 1);
    if (last < 0) return;
    while (!op_result.exists(last)) @(posedge hclk);
    for (int id = first; id <= last; id++) op_result.delete(id);
  endtask

  task automatic ahb_single(inout ahb_t t);
    reg_op(t, 0);
  endtask

  function automatic bit [31:0] full_address(bit [15:0] offset);
    return {hbase, offset};
  endfunction

  task automatic reg_access(bit write, bit [31:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            input bit compare = 1, input bit [2:0] size = 3'd2, input bit [2:0] burst = 3'd0);
    ahb_t t;
    t = stimulus::xfer(write, address, wdata, size, burst);
    reg_op(t, compare ? 1 : 2);
    rdata = t.rdata;
  endtask

  task automatic reg_write(bit [15:0] offset, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, full_address(offset), value, unused);
  endtask

  task automatic reg_read(bit [15:0] offset, output bit [31:0] value, input bit compare = 1);
    reg_access(0, full_address(offset), 0, value, compare);
  endtask

  task automatic reg_check(bit [15:0] offset);
    bit [31:0] value;
    reg_access(0, full_address(offset), 0, value, 1);
  endtask

  // collective set-up

  function automatic ahb_t write_op(bit [15:0] offset, bit [31:0] value);
    return stimulus::xfer(1, full_address(offset), value);
  endfunction

  task automatic write_template(int index, bit [127:0] value);
    ahb_t list [$];
    for (int k = 0; k < 4; k++) list.push_back(write_op(16'h4000 + 16'(16 * index + 4 * k), value[32*k +: 32]));
    reg_batch(list);
  endtask

  task automatic configure(setup_t s, bit enable = 1);
    ahb_t list [$];
    bit [15:0] block;
    block = 16'h0800 + 16'(32 * s.collective);
    list.push_back(write_op(block + 16'h14, 0));
    list.push_back(write_op(block, stimulus::cfg_word(s)));
    list.push_back(write_op(block + 16'h04, {16'd0, s.rank}));
    list.push_back(write_op(block + 16'h08, {7'd0, 9'(s.size), 8'd0, 8'(s.base)}));
    list.push_back(write_op(block + 16'h0C, {24'd0, 8'(s.step)}));
    for (int w = 0; w <= s.children / 2; w++) begin
      list.push_back(write_op(16'h2000 + 16'(32 * s.collective + 4 * w), {s.topology[2 * w + 1], s.topology[2 * w]}));
    end
    for (int k = 0; k < 4; k++) begin
      list.push_back(write_op(16'h4000 + 16'(16 * s.template_index + 4 * k), s.template_word[32*k +: 32]));
    end
    if (enable) list.push_back(write_op(block + 16'h14, 1));
    reg_batch(list);
  endtask

  task automatic set_enable(int collective, bit value);
    reg_write(16'h0800 + 16'(32 * collective) + 16'h14, {31'd0, value});
  endtask

  task automatic check_progress(int collective);
    reg_check(16'h0800 + 16'(32 * collective) + 16'h10);
  endtask

  task automatic check_error_counters();
    for (int k = 0; k < 5; k++) reg_check(16'h0040 + 16'(4 * k));
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic bit feeds_empty();
    return feed[0].size() == 0 && feed[1].size() == 0 && !is_staged[0] && !is_staged[1] &&
           !is_shown[0] && !is_shown[1];
  endfunction

  function automatic bit nothing_expected();
    return sends.size() == 0 && cpls.size() == 0;
  endfunction

  task automatic drain(int limit = 3000, string where = "");
    int waited;
    waited = 0;
    while (!(feeds_empty() && nothing_expected() && deferred.size() == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: outputs missing after %0d cycles (%0d sends, %0d completions, %0d beats unsent)",
                       where, limit, sends.size(), cpls.size(), feed[0].size() + feed[1].size()));
        for (int k = 0; k < sends.size() && k < 4; k++) begin
          note($sformatf("missing send: collective %0d step %0d chunk %0d (wr %0d tx %0d)",
                         sends[k].collective, sends[k].step, sends[k].chunk, sends[k].wr_done,
                         sends[k].tx_done));
        end
        for (int k = 0; k < cpls.size() && k < 4; k++) note($sformatf("missing completion %032h", cpls[k].data));
        purge_expected();
        break;
      end
    end
    wait_cycles(12);
  endtask

  task automatic push(int intake, beat_t beat);
    feed[intake].push_back(beat);
  endtask

  // resets

  task automatic core_reset(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(int limit = 60);
    ahb_t t;
    int tries;
    tries = 0;
    forever begin
      t = stimulus::xfer(0, full_address(16'h000C));
      ahb_single(t);
      if (!t.error && !t.rdata[0]) break;
      tries++;
      if (tries > limit) begin
        fail("STATUS still shows the core side in reset");
        break;
      end
    end
    model.core_in_reset = 0;
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    model.core_in_reset = 1;
    wait_hclk(10);
    #(bus_delay_ns);
    hresetn = 1'b1;
    wait_cycles(40);
    #(0.137);
    core_rst_n = 1'b1;
    core_reset_done = 1;
    wait_cycles(6);
    wait_core_ready();
    reg_check(16'h0000);
    reg_check(16'h0004);
  endtask

`ifdef COE_GATE_PROBE
  // clock gates of an idle engine

  // The gate cells are seen through coe_tb_gate_probe, bound into every instance of the kit's gate
  // cell, so this check reaches inside dut and is built only with COE_GATE_PROBE. A model whose gate
  // cells were flattened away leaves nothing to bind to, and the check then fails.
  int gate_total = 65;
  int gate_always_open = 8;
  int gate_close_cycles = 32;

  task automatic check_gates_closed(int window, string where);
    longint quiet_from;
    longint edges [$];
    int open;
    int closing;
    int latest;
    string names;
    if (coe_tb_pkg::gate_names.size() != gate_total) begin
      fail($sformatf("%s: %0d root clock gates found, expected %0d", where, coe_tb_pkg::gate_names.size(), gate_total));
      return;
    end
    quiet_from = busy_cycle;
    while (cycle < quiet_from + gate_close_cycles) @(posedge core_clk);
    #(period_ns / 4);
    edges = coe_tb_pkg::gate_edges;
    wait_cycles(window);
    #(period_ns / 4);
    if (busy_cycle != quiet_from) begin
      fail($sformatf("%s: the engine did not stay idle for the gate check", where));
      return;
    end
    open = 0;
    latest = 0;
    names = "";
    foreach (coe_tb_pkg::gate_edges[g]) begin
      if (coe_tb_pkg::gate_edges[g] != edges[g]) begin
        open++;
        names = {names, " ", coe_tb_pkg::gate_names[g]};
      end else begin
        closing = int'((coe_tb_pkg::gate_last_ns[g] - busy_edge_ns) / period_ns);
        if (closing > latest) latest = closing;
      end
    end
    if (open != gate_always_open)
      fail($sformatf("%s: %0d root clock gates still open %0d cycles after the engine fell idle, expected the %0d always-open ones:%s",
                     where, open, gate_close_cycles, gate_always_open, names));
    else
      note($sformatf("%s: the gated clocks stopped %0d cycles after the engine fell idle", where, latest));
  endtask
`endif

  `include "coe_tb_tests.svh"

  // run selection

  longint watchdog_ns = 150000;

  initial begin
    string test;
    int seed;
    model = new();
    model.hbase = hbase;
    if (self_test() != 0) fail("model self-test");
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run %s still going after %0d ns", test, watchdog_ns));
        $finish;
      end
    join_none

    start_up();
    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "rejects": test_rejects();
      "map": test_map();
      "barrier": test_barrier();
      "abort": test_abort();
      "interleave": test_interleave();
      "resets": test_resets();
      "idle": test_idle();
      "templates": test_templates();
      "lanes": test_lanes();
      default: fail($sformatf("no run named %s", test));
    endcase
    drain(3000, "end of run");
`ifdef COE_GATE_PROBE
    check_gates_closed(64, "end of run");
`endif

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  end

endmodule

`ifdef COE_GATE_PROBE
// counts the edges that one clock gate passes
module coe_tb_gate_probe (
  input wire gated_clk
);

  int index = -1;

  initial index = coe_tb_pkg::add_gate($sformatf("%m"));

  always @(posedge gated_clk) begin
    if (index >= 0) begin
      coe_tb_pkg::gate_edges[index]++;
      coe_tb_pkg::gate_last_ns[index] = $realtime;
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L coe_tb_gate_probe gate_probe (.gated_clk(GCLK));
`endif
