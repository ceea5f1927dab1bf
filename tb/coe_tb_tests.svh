  // shared traffic

  setup_t work [8];
  int step_cpls_seen [64];
  bit stop_feeding = 0;

  always @(posedge core_clk) begin
    if (cpl_valid && cpl_ready && cpl_data[7:0] == 8'h01) step_cpls_seen[cpl_data[15:8] % 64]++;
  end

  task automatic setup_workload();
    int sizes [8] = '{29, 33, 30, 34, 31, 33, 32, 30};
    int ids [8] = '{3, 9, 17, 26, 34, 45, 51, 63};
    int ops [8] = '{OP_SUM, OP_SUM, OP_SUM, OP_SUM, OP_MIN, OP_MAX, OP_MIN, OP_MAX};
    bit fps [8] = '{1, 0, 1, 0, 1, 1, 0, 0};
    int base;
    base = 0;
    for (int k = 0; k < 8; k++) begin
      work[k] = stimulus::new_setup(ids[k], ops[k], fps[k], 1, 1, base, sizes[k]);
      base += sizes[k] + sizes[k] % 2;
      configure(work[k]);
      step_cpls_seen[ids[k]] = 0;
    end
  endtask

  // rx carries the child's packet in chunk order and lc the local one from mid-window,
  // so that the two never name one chunk within half a window
  task automatic push_packet(setup_t s, int step_offset);
    int half;
    half = s.size / 2;
    for (int k = 0; k < s.size; k++) begin
      push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, k, 1, 0, step_offset));
      push(INTAKE_LC, stimulus::beat_for(s, INTAKE_LC, (k + half) % s.size, 0, 0, step_offset));
    end
  endtask

  task automatic feed_workload(int rounds, int low_water = 48);
    stop_feeding = 0;
    for (int r = 0; r < rounds && !stop_feeding; r++) begin
      for (int k = 0; k < 8 && !stop_feeding; k++) begin
        while (feed[0].size() > low_water || feed[1].size() > low_water) @(posedge core_clk);
        while (step_cpls_seen[work[k].collective] < r && !stop_feeding) @(posedge core_clk);
        if (!stop_feeding) push_packet(work[k], r);
      end
    end
  endtask

  task automatic finish_workload_steps(int rounds);
    for (int k = 0; k < 8; k++) begin
      work[k].step = (work[k].step + rounds) % 256;
      check_progress(work[k].collective);
    end
  endtask

  function automatic longint total_accepted();
    return accepted[0] + accepted[1];
  endfunction

  task automatic measure_rate(int window, output longint rate, output longint idle_cycles);
    longint first;
    first = total_accepted();
    idle_cycles = 0;
    repeat (window) begin
      @(posedge core_clk);
      if (!rx_tvalid || !lc_tvalid) idle_cycles++;
    end
    rate = ((total_accepted() - first) * 1000) / window;
  endtask

  // latency of a last contribution at rx with nothing else in the engine
  task automatic probe_latency(setup_t s, int chunk);
    push(INTAKE_LC, stimulus::beat_for(s, INTAKE_LC, chunk));
    drain(200, "latency probe");
    latency_probe = 1;
    push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, chunk, 1));
    drain(200, "latency probe");
    latency_probe = 0;
  endtask

  task automatic read_lanes(output int lanes);
    bit [31:0] cap;
    reg_read(16'h0004, cap);
    lanes = int'(cap[7:0]);
  endtask

  // 1: sustained workload

  task automatic test_workload();
    int lanes;
    int rounds;
    longint rate;
    longint idle_cycles;
    rounds = 12;
    read_lanes(lanes);
    setup_workload();
    fork
      feed_workload(rounds);
      begin
        while (total_accepted() < 256) @(posedge core_clk);
        $display("FIGURE workload_start_ns %0d", longint'($realtime));
        measure_rate(4000, rate, idle_cycles);
        $display("FIGURE workload_end_ns %0d", longint'($realtime));
      end
    join
    if (idle_cycles != 0) fail($sformatf("the bench left an intake empty for %0d cycles of the window", idle_cycles));
    drain(4000, "workload");
    note($sformatf("loaded last-contribution latency at rx, at most %0d cycles", latency_rx_max));
    finish_workload_steps(rounds);

    for (int k = 0; k < 8; k++) probe_latency(work[k], k);
    check_error_counters();

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE beats_per_kcycle %0d", rate);
    $display("FIGURE last_to_send_cycles %0d", latency_probe_max);
    if (latency_probe_max > 9) fail($sformatf("last contribution to payload took %0d cycles", latency_probe_max));
    if (latency_probe_max < 0) fail("no latency probe reached tx");
  endtask

  // 2: backpressure

  // after a long stall the send queue holds nine entries and the completion queue ten, plus what waits in the intake buffers
  task automatic stall_outputs(int wr_percent, int tx_percent, int cpl_percent, int length,
                               int send_floor, int send_ceiling, int cpl_floor, int cpl_ceiling, string label);
    longint previous;
    ready_percent = '{wr_percent, tx_percent, cpl_percent};
    wait_cycles(length - 100);
    previous = total_accepted();
    wait_cycles(100);
    if (total_accepted() != previous) fail($sformatf("%s: intakes still accepting after %0d stalled cycles", label, length));
    if (sends.size() < send_floor || sends.size() > send_ceiling)
      fail($sformatf("%s: %0d sends held, expected %0d to %0d", label, sends.size(), send_floor, send_ceiling));
    if (cpls.size() < cpl_floor || cpls.size() > cpl_ceiling)
      fail($sformatf("%s: %0d completions held, expected %0d to %0d", label, cpls.size(), cpl_floor, cpl_ceiling));
    note($sformatf("%s: %0d sends and %0d completions held", label, sends.size(), cpls.size()));
    ready_percent = '{100, 100, 100};
    wait_cycles(150);
  endtask

  task automatic step_completion_waits(setup_t s, int step_offset, int wr_percent, int tx_percent);
    drain(400, "before step stall");
    ready_percent = '{wr_percent, tx_percent, 100};
    for (int k = 0; k < s.size; k++) push(INTAKE_LC, stimulus::beat_for(s, INTAKE_LC, k, 0, 0, step_offset));
    cpl_shown_flag = 0;
    wait_cycles(120);
    if (cpl_shown_flag) fail("step completion shown while its sends were held back");
    ready_percent = '{100, 100, 100};
    drain(400, "step stall");
  endtask

  task automatic test_backpressure();
    setup_t leaf;
    setup_t single;
    setup_workload();
    fork
      feed_workload(1000);
      begin
        while (total_accepted() < 200) @(posedge core_clk);
        stall_outputs(0, 100, 100, 300, 9, 13, 0, 14, "wr_ready low");
        stall_outputs(100, 0, 100, 300, 9, 13, 0, 14, "tx_tready low");
        stall_outputs(0, 0, 0, 300, 9, 13, 0, 14, "all outputs low");
        for (int k = 0; k < 6; k++) begin
          ready_percent = '{k % 2 ? 100 : 0, k % 3 ? 100 : 0, 100};
          wait_cycles(30 + 7 * k);
          ready_percent = '{100, 100, 100};
          wait_cycles(20);
        end
        ready_percent = '{50, 50, 50};
        wait_cycles(2000);
        ready_percent = '{30, 80, 60};
        wait_cycles(1500);
        ready_percent = '{90, 20, 90};
        wait_cycles(1000);
        ready_percent = '{100, 100, 100};
        stop_feeding = 1;
      end
    join
    drain(3000, "backpressure");

    // completion queue full: every lc beat ends a step and every rx beat is rejected
    set_enable(work[0].collective, 0);
    leaf = stimulus::new_setup(20, OP_SUM, 1, 0, 1, 0, 1);
    configure(leaf);
    for (int k = 0; k < 400; k++) begin
      push(INTAKE_LC, stimulus::beat_for(leaf, INTAKE_LC, 0, 0, 0, k));
      push(INTAKE_RX, stimulus::beat_for(work[0], INTAKE_RX, 0, 1, 0, 77));
    end
    wait_cycles(60);
    stall_outputs(100, 100, 0, 300, 0, 13, 10, 14, "cpl_ready low");
    stall_outputs(100, 100, 0, 300, 0, 13, 10, 14, "cpl_ready low again");
    drain(3000, "completion stall");
    leaf.step = (leaf.step + 400) % 256;
    check_progress(leaf.collective);

    // a completion waits for the sends of its step
    single = stimulus::new_setup(21, OP_SUM, 0, 0, 1, 4, 4);
    configure(single);
    step_completion_waits(single, 0, 0, 100);
    step_completion_waits(single, 1, 100, 0);
    step_completion_waits(single, 2, 0, 0);

    // every stored completion counts the held sends ahead of it down as they leave
    ready_percent = '{0, 100, 100};
    for (int k = 0; k < single.size; k++) push(INTAKE_LC, stimulus::beat_for(single, INTAKE_LC, k, 0, 0, 3));
    wait_cycles(30);
    for (int k = 0; k < 12; k++) push(INTAKE_RX, stimulus::make_beat(stimulus::bad_tag(single, single, 1, k), stimulus::random_data(0)));
    wait_cycles(100);
    ready_percent = '{100, 100, 100};
    drain(600, "completions behind held sends");
    check_progress(single.collective);
    check_error_counters();
  endtask

  // 3: rejects

  task automatic test_rejects();
    setup_t a;
    setup_t b;
    setup_t off;
    setup_t mixed;
    bit [63:0] tag;
    int chunk;
    int spacing;
    bit [2:0] given [64];
    setup_t wide;
    bit [15:0] stranger;
    bit clash;

    a = stimulus::new_setup(5, OP_SUM, 0, 2, 1, 100, 45);
    a.topology[3] = 16'h7A5E;
    b = stimulus::new_setup(12, OP_SUM, 0, 1, 0, 10, 4);
    off = stimulus::new_setup(40, OP_SUM, 1, 1, 1, 20, 8);
    configure(a);
    configure(b);
    configure(off, 0);
    a.topology[3] = 16'h7A5E;
    reg_write(16'h2000 + 16'(32 * a.collective + 4), {a.topology[3], a.topology[2]});

    // every class at rx, one at a time
    for (int bit_index = 0; bit_index < 24; bit_index++) push(INTAKE_RX, stimulus::make_beat(stimulus::bad_tag(a, off, 1, bit_index), stimulus::random_data(0), 2));
    for (int k = 0; k < 4; k++) push(INTAKE_RX, stimulus::make_beat(stimulus::bad_tag(a, off, 2, k), stimulus::random_data(0), 2));
    push(INTAKE_RX, stimulus::make_beat(make_tag(a.collective, a.step, a.size, a.topology[1]), stimulus::random_data(0), 2));
    push(INTAKE_RX, stimulus::make_beat(make_tag(a.collective, a.step, 255, a.topology[1]), stimulus::random_data(0), 2));
    push(INTAKE_RX, stimulus::make_beat(make_tag(a.collective, a.step + 1, 0, a.topology[1]), stimulus::random_data(0), 2));
    push(INTAKE_RX, stimulus::make_beat(make_tag(a.collective, a.step - 1, 0, a.topology[1]), stimulus::random_data(0), 2));
    for (int k = 0; k < 4; k++) push(INTAKE_RX, stimulus::make_beat(stimulus::bad_tag(a, off, 5, k), stimulus::random_data(0), 2));

    // the first failing check gives the class
    tag = make_tag(70, a.step + 3, 250, 1);
    tag[50] = 1;
    push(INTAKE_RX, stimulus::make_beat(tag, stimulus::random_data(0), 2));
    push(INTAKE_RX, stimulus::make_beat(make_tag(off.collective, 0, 250, 1), stimulus::random_data(0), 2));
    push(INTAKE_RX, stimulus::make_beat(make_tag(a.collective, a.step + 9, 250, 1), stimulus::random_data(0), 2));
    push(INTAKE_RX, stimulus::make_beat(make_tag(a.collective, a.step + 9, 3, a.rank), stimulus::random_data(0), 2));

    // lc: local flag clear, wrong rank, and the shared classes
    push(INTAKE_LC, stimulus::make_beat(make_tag(b.collective, b.step, 0, b.rank), stimulus::random_data(0), 2));
    push(INTAKE_LC, stimulus::make_beat(make_tag(a.collective, a.step, 0, a.topology[1]), stimulus::random_data(0), 2));
    push(INTAKE_LC, stimulus::make_beat(make_tag(a.collective, a.step, 0, 16'(a.rank + 1)), stimulus::random_data(0), 2));
    for (int c = 1; c <= 4; c++) push(INTAKE_LC, stimulus::make_beat(stimulus::bad_tag(a, off, c, c), stimulus::random_data(0), 2));
    drain(2000, "single rejects");
    check_error_counters();

    // a burst on both intakes
    for (int k = 0; k < 80; k++) begin
      push(INTAKE_RX, stimulus::make_beat(stimulus::bad_tag(a, off, int'($urandom_range(5, 1)), k), stimulus::random_data(0)));
      push(INTAKE_LC, stimulus::make_beat(stimulus::bad_tag(a, off, int'($urandom_range(4, 1)), k), stimulus::random_data(0)));
    end
    drain(2000, "reject burst");
    check_error_counters();

    // good packets with rejected beats mixed in; a step starts once the last one has completed
    mixed = stimulus::new_setup(13, OP_SUM, 1, 1, 1, 160, 64);
    configure(mixed);
    for (int step = 0; step < 3; step++) begin
      for (int k = 0; k < mixed.size; k++) begin
        push(INTAKE_RX, stimulus::beat_for(mixed, INTAKE_RX, k, 1, 0, step));
        push(INTAKE_LC, stimulus::beat_for(mixed, INTAKE_LC, (k + 32) % mixed.size, 0, 0, step));
        if ($urandom_range(2, 0) == 0)
          push(INTAKE_RX, stimulus::make_beat(stimulus::bad_tag(mixed, off, int'($urandom_range(5, 1)), k), stimulus::random_data(1)));
        if ($urandom_range(2, 0) == 0)
          push(INTAKE_LC, stimulus::make_beat(stimulus::bad_tag(mixed, off, int'($urandom_range(4, 1)), k), stimulus::random_data(1)));
      end
      drain(2000, "good beats among rejected ones");
    end
    check_progress(mixed.collective);
    check_error_counters();

    // bad then good on one chunk, at every spacing
    foreach (given[k]) given[k] = 0;
    for (int variant = 0; variant < 5; variant++) begin
      for (spacing = 0; spacing <= 8; spacing++) begin
        chunk = variant * 9 + spacing;
        case (variant)
          0: begin
            push(INTAKE_RX, stimulus::make_beat(make_tag(a.collective, a.step + 1, chunk, a.topology[1]), stimulus::random_data(0)));
            if (spacing == 0) begin
              push(INTAKE_LC, stimulus::beat_for(a, INTAKE_LC, chunk));
              given[chunk][0] = 1;
            end else begin
              push(INTAKE_RX, stimulus::beat_for(a, INTAKE_RX, chunk, 1, spacing - 1));
              given[chunk][1] = 1;
            end
          end
          1: begin
            push(INTAKE_RX, stimulus::beat_for(a, INTAKE_RX, chunk, 1));
            push(INTAKE_RX, stimulus::make_beat(make_tag(a.collective, a.step + 1, chunk, a.topology[2]), stimulus::random_data(0)));
            given[chunk][1] = 1;
            if (spacing == 0) begin
              push(INTAKE_LC, stimulus::beat_for(a, INTAKE_LC, chunk, 0, 1));
              given[chunk][0] = 1;
            end else begin
              push(INTAKE_RX, stimulus::beat_for(a, INTAKE_RX, chunk, 2, spacing - 1));
              given[chunk][2] = 1;
            end
          end
          2: begin
            push(INTAKE_LC, stimulus::make_beat(make_tag(a.collective, a.step, chunk, a.topology[2]), stimulus::random_data(0)));
            push(INTAKE_RX, stimulus::beat_for(a, INTAKE_RX, chunk, 1, spacing));
            given[chunk][1] = 1;
          end
          3: begin
            tag = make_tag(a.collective, a.step, chunk, a.topology[1]);
            tag[63] = 1'b1;
            push(INTAKE_RX, stimulus::make_beat(tag, stimulus::random_data(0)));
            push(INTAKE_LC, stimulus::beat_for(a, INTAKE_LC, chunk, 0, spacing));
            given[chunk][0] = 1;
          end
          default: begin
            push(INTAKE_LC, stimulus::beat_for(a, INTAKE_LC, chunk));
            given[chunk][0] = 1;
            push(INTAKE_RX, stimulus::make_beat(make_tag(a.collective, a.step, chunk, a.topology[3]), stimulus::random_data(0), 1));
            push(INTAKE_RX, stimulus::beat_for(a, INTAKE_RX, chunk, 1, spacing > 0 ? spacing - 1 : 0));
            given[chunk][1] = 1;
          end
        endcase
        drain(300, $sformatf("bad then good, variant %0d spacing %0d", variant, spacing));
      end
    end

    // complete every chunk of the step
    for (chunk = 0; chunk < a.size; chunk++) begin
      if (!given[chunk][0]) push(INTAKE_LC, stimulus::beat_for(a, INTAKE_LC, chunk));
      if (!given[chunk][1]) push(INTAKE_RX, stimulus::beat_for(a, INTAKE_RX, chunk, 1));
      if (!given[chunk][2]) push(INTAKE_RX, stimulus::beat_for(a, INTAKE_RX, chunk, 2));
    end
    drain(2000, "completing the window");
    check_progress(a.collective);
    check_error_counters();

    // fifteen children: every slot is a source, and a rank in none of them is refused
    wide = stimulus::new_setup(14, OP_SUM, 0, 15, 0, 230, 2);
    do begin
      stranger = 16'($urandom);
      clash = 0;
      foreach (wide.topology[j]) if (wide.topology[j] == stranger) clash = 1;
    end while (clash);
    configure(wide);
    for (int child = 1; child <= 15; child++) begin
      for (chunk = 0; chunk < 2; chunk++) push(INTAKE_RX, stimulus::beat_for(wide, INTAKE_RX, chunk, child));
      push(INTAKE_RX, stimulus::make_beat(make_tag(wide.collective, wide.step, child % 2, stranger), stimulus::random_data(0)));
    end
    push(INTAKE_RX, stimulus::make_beat(make_tag(wide.collective, wide.step + 1, 0, wide.topology[0]), stimulus::random_data(0)));
    drain(1000, "fifteen children");
    check_progress(wide.collective);
    check_error_counters();
  endtask

  // 4: register map

  bit [15:0] map_seeded [$];

  task automatic seed_map();
    int collectives [6] = '{0, 1, 16, 32, 62, 63};
    int templates [5] = '{0, 1, 127, 128, 255};
    map_seeded.delete();
    reg_write(16'h0008, $urandom);
    map_seeded.push_back(16'h0008);
    foreach (collectives[k]) begin
      for (int w = 0; w < 4; w++) begin
        reg_write(16'h0800 + 16'(32 * collectives[k] + 4 * w), $urandom & ~32'h3);
        map_seeded.push_back(16'h0800 + 16'(32 * collectives[k] + 4 * w));
      end
      map_seeded.push_back(16'h0800 + 16'(32 * collectives[k]) + 16'h14);
      for (int w = 0; w < 8; w++) begin
        reg_write(16'h2000 + 16'(32 * collectives[k] + 4 * w), $urandom);
        map_seeded.push_back(16'h2000 + 16'(32 * collectives[k] + 4 * w));
      end
    end
    foreach (templates[k]) begin
      for (int w = 0; w < 4; w++) begin
        reg_write(16'h4000 + 16'(16 * templates[k] + 4 * w), $urandom);
        map_seeded.push_back(16'h4000 + 16'(16 * templates[k] + 4 * w));
      end
    end
  endtask

  task automatic check_seeded();
    foreach (map_seeded[k]) reg_check(map_seeded[k]);
  endtask

  function automatic bit write_refused(bit [15:0] offset);
    case (model.region_of(offset))
      REGION_NONE: return 1;
      REGION_ENGINE: return offset != 16'h0008;
      REGION_COLLECTIVE: return offset[4:0] >= 5'h10 && offset[4:0] != 5'h14;
      default: return 0;
    endcase
  endfunction

  task automatic map_probes(output bit [15:0] refused [$]);
    bit [15:0] probes [$];
    bit [31:0] value;
    probes = '{
      16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h003C, 16'h0040, 16'h0044,
      16'h0048, 16'h004C, 16'h0050, 16'h0054, 16'h0080, 16'h00FC, 16'h0100, 16'h0104, 16'h0200,
      16'h0400, 16'h07FC, 16'h0800, 16'h0804, 16'h0808, 16'h080C, 16'h0810, 16'h0814, 16'h0818,
      16'h081C, 16'h0820, 16'h0830, 16'h0FE0, 16'h0FF0, 16'h0FF4, 16'h0FF8, 16'h0FFC, 16'h1000,
      16'h1004, 16'h1800, 16'h1808, 16'h1FFC, 16'h2000, 16'h2004, 16'h201C, 16'h2020, 16'h27E0,
      16'h27FC, 16'h2800, 16'h2808, 16'h3000, 16'h3FFC, 16'h4000, 16'h400C, 16'h4010, 16'h47F0,
      16'h4800, 16'h4FF0, 16'h4FFC, 16'h5000, 16'h5004, 16'h6000, 16'h7FFC, 16'h8000, 16'h8008,
      16'h8800, 16'hA000, 16'hC000, 16'hC008, 16'hE800, 16'hFFFC, 16'h0108, 16'h0208, 16'h0408,
      16'h0C08, 16'h1008, 16'h2008, 16'h4008, 16'h0A08, 16'h2808, 16'h6008, 16'h9008
    };
    refused.delete();
    foreach (probes[k]) begin
      reg_access(0, full_address(probes[k]), 0, value);
      if (write_refused(probes[k])) refused.push_back(probes[k]);
    end
  endtask

  task automatic map_other_bases();
    bit [31:0] value;
    for (int b = 16; b < 32; b++) begin
      reg_access(0, full_address(16'h0008) ^ (32'd1 << b), 0, value);
      reg_access(1, full_address(16'h0808) ^ (32'd1 << b), $urandom, value);
    end
    reg_access(0, full_address(16'h0800) + 32'h0001_0000, 0, value);
    reg_access(1, full_address(16'h0008) + 32'h0001_0000, $urandom, value);
    reg_access(0, {16'h0000, 16'h0008}, 0, value);
    reg_access(0, {~hbase, 16'h0008}, 0, value);
  endtask

  task automatic map_sizes_and_bursts();
    bit [31:0] value;
    bit [15:0] targets [3] = '{16'h0008, 16'h0808, 16'h4010};
    foreach (targets[k]) begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        reg_access(1, full_address(targets[k]), $urandom, value, 1, 3'(size));
        reg_access(0, full_address(targets[k]), 0, value, 1, 3'(size));
      end
      for (int low = 1; low < 4; low++) begin
        reg_access(1, full_address(targets[k]) + 32'(low), $urandom, value);
        reg_access(0, full_address(targets[k]) + 32'(low), 0, value);
        reg_access(0, full_address(targets[k]) + 32'(low), 0, value, 1, 3'd0);
      end
      reg_access(1, full_address(targets[k]) + 2, $urandom, value, 1, 3'd1);
      for (int burst = 1; burst < 8; burst++) begin
        reg_access(1, full_address(targets[k]), $urandom, value, 1, 3'd2, 3'(burst));
        reg_access(0, full_address(targets[k]), 0, value, 1, 3'd2, 3'(burst));
      end
      reg_check(targets[k]);
    end
  endtask

  task automatic map_transfer_kinds();
    ahb_t list [$];
    bit [31:0] value;
    bit [31:0] expected;

    // IDLE and BUSY answer OKAY at once and write nothing
    list = '{stimulus::xfer(1, full_address(16'h0008), 32'hDEAD_0001, 3'd2, 3'd0, 2'b00),
             stimulus::xfer(1, full_address(16'h0008), 32'hDEAD_0002, 3'd2, 3'd0, 2'b01),
             stimulus::xfer(1, full_address(16'h0808), 32'hDEAD_0003, 3'd2, 3'd0, 2'b00),
             stimulus::xfer(1, full_address(16'h0008), 32'hDEAD_0004, 3'd2, 3'd0, 2'b10, 1'b0),
             stimulus::xfer(0, full_address(16'h0100), 0, 3'd2, 3'd0, 2'b01)};
    @(posedge hclk);
    ahb_run(list);
    foreach (list[k]) begin
      if (list[k].error || list[k].waits != 0) fail($sformatf("transfer %0d of kind %0d did not get a zero-wait OKAY", k, list[k].trans));
    end
    reg_check(16'h0008);
    reg_check(16'h0808);

    // back to back: write then read of the same word, after an ERROR too
    value = $urandom;
    list = '{stimulus::xfer(1, full_address(16'h0008), value), stimulus::xfer(0, full_address(16'h0008)),
             stimulus::xfer(0, full_address(16'h0104)), stimulus::xfer(0, full_address(16'h0000)),
             stimulus::xfer(1, full_address(16'h4FFC), ~value), stimulus::xfer(0, full_address(16'h4FFC)),
             stimulus::xfer(1, full_address(16'h0004), value), stimulus::xfer(0, full_address(16'h0008))};
    @(posedge hclk);
    ahb_run(list);
    foreach (list[k]) begin
      if (model.access(list[k].write, list[k].address, list[k].size, list[k].burst, list[k].wdata, expected) == list[k].error)
        fail($sformatf("back-to-back transfer %0d to %08h answered %s", k, list[k].address, list[k].error ? "ERROR" : "OKAY"));
      else if (!list[k].write && !list[k].error && list[k].rdata != expected)
        fail($sformatf("back-to-back read of %08h gave %08h, expected %08h", list[k].address, list[k].rdata, expected));
    end

    // an address phase held by another slave's wait state is taken once hready rises
    value = $urandom;
    list = '{stimulus::xfer(1, full_address(16'h0008), value)};
    @(posedge hclk);
    #(bus_delay_ns);
    other_slave_wait = 1'b1;
    fork
      ahb_run(list);
      begin
        wait_hclk(3);
        #(bus_delay_ns);
        other_slave_wait = 1'b0;
      end
    join
    void'(model.access(1, full_address(16'h0008), 3'd2, 3'd0, value, expected));
    if (list[0].error) fail("a write held by another slave's wait state answered ERROR");
    reg_check(16'h0008);
  endtask

  task automatic map_field_rules();
    bit [31:0] value;
    bit [15:0] block;
    block = 16'h0800 + 16'(32 * 33);
    for (int w = 0; w < 8; w++) reg_write(16'h2000 + 16'(32 * 33 + 4 * w), $urandom);

    // reserved bits read as zero
    reg_write(block + 16'h00, 32'hFFFF_FFFC);
    reg_check(block + 16'h00);
    reg_write(block + 16'h04, 32'hFFFF_FFFF);
    reg_check(block + 16'h04);
    reg_write(block + 16'h08, 32'hFFFF_FFFF);
    reg_check(block + 16'h08);
    reg_write(block + 16'h0C, 32'hFFFF_FFFF);
    reg_check(block + 16'h0C);
    reg_write(block + 16'h00, 32'h0000_0003);
    reg_check(block + 16'h00);
    reg_write(block + 16'h00, 32'hFFFF_FFFF);
    reg_check(block + 16'h00);

    // enable refuses a bad window
    reg_write(block + 16'h08, {7'd0, 9'd0, 8'd0, 8'd10});
    reg_write(block + 16'h14, 1);
    reg_write(block + 16'h08, {7'd0, 9'd257, 8'd0, 8'd0});
    reg_write(block + 16'h14, 1);
    reg_write(block + 16'h08, {7'd0, 9'd57, 8'd0, 8'd200});
    reg_write(block + 16'h14, 32'hFFFF_FFFF);
    reg_check(block + 16'h14);
    reg_write(block + 16'h08, {7'd0, 9'd56, 8'd0, 8'd200});
    reg_write(block + 16'h14, 1);
    reg_check(block + 16'h14);
    reg_write(block + 16'h14, 0);
    reg_write(block + 16'h08, {7'd0, 9'd55, 8'd0, 8'd201});
    reg_write(block + 16'h14, 1);
    reg_check(block + 16'h14);
    // an odd base is refused, since a buffer row must belong to one collective
    reg_write(block + 16'h08, {7'd0, 9'd54, 8'd0, 8'd202});
    reg_write(block + 16'h14, 1);
    reg_check(block + 16'h14);

    // an enabled collective refuses configuration, but not templates or reads
    reg_write(block + 16'h00, 32'h0000_0001);
    reg_write(block + 16'h04, 32'h0000_1234);
    reg_write(block + 16'h08, {7'd0, 9'd4, 8'd0, 8'd0});
    reg_write(block + 16'h0C, 32'h0000_0009);
    reg_write(16'h2000 + 16'(32 * 33), $urandom);
    reg_write(16'h2000 + 16'(32 * 33) + 16'h1C, $urandom);
    reg_write(16'h4000 + 16'(16 * 200), $urandom);
    reg_write(block + 16'h14, 1);
    for (int w = 0; w < 6; w++) reg_check(block + 16'(4 * w));
    reg_check(16'h2000 + 16'(32 * 33));
    reg_write(block + 16'h14, 32'hFFFF_FFFE);
    reg_check(block + 16'h14);
    reg_write(block + 16'h08, {7'd0, 9'd256, 8'd0, 8'd0});
    reg_write(block + 16'h14, 1);
    reg_write(block + 16'h14, 0);

    // read-only words refuse writes and keep their value
    reg_write(16'h0000, 32'h0);
    reg_write(16'h0004, 32'h0);
    reg_write(16'h000C, 32'h3);
    for (int k = 0; k < 5; k++) reg_write(16'h0040 + 16'(4 * k), 32'h1);
    reg_write(block + 16'h10, 32'hFFFF_FFFF);
    reg_write(16'h0800 + 16'h10, 32'h1);
    reg_write(16'h0FF0, 32'h1);
    reg_check(16'h0000);
    reg_check(16'h0004);
    reg_check(block + 16'h10);
    check_error_counters();
  endtask

  // every collective's own window word, each holding a different value
  task automatic map_windows();
    ahb_t list [$];
    for (int c = 0; c < 64; c++) list.push_back(write_op(16'h0800 + 16'(32 * c) + 16'h08, $urandom));
    reg_batch(list);
    for (int c = 0; c < 64; c++) reg_check(16'h0800 + 16'(32 * c) + 16'h08);
  endtask

  task automatic test_map();
    bit [15:0] refused [$];
    bit [31:0] value;
    bit [15:0] second_base;

    seed_map();
    check_seeded();
    map_probes(refused);
    foreach (refused[k]) reg_access(1, full_address(refused[k]), 32'hC0DE_0000 | 32'(k), value);
    check_seeded();
    map_other_bases();
    map_sizes_and_bursts();
    map_transfer_kinds();
    map_field_rules();
    map_windows();
    check_seeded();

    // the same map at another base, changed under both resets; the configuration survives them
    second_base = ~hbase;
    @(posedge hclk);
    #(bus_delay_ns);
    hresetn = 1'b0;
    model.reset_fabric();
    core_rst_n = 1'b0;
    model.core_in_reset = 1;
    wait_cycles(40);
    hbase = second_base;
    model.hbase = second_base;
    @(posedge hclk);
    #(bus_delay_ns);
    hresetn = 1'b1;
    reg_access(0, {~second_base, 16'h0000}, 0, value);
    reg_check(16'h0000);
    reg_check(16'h0008);
    reg_check(16'h000C);
    reg_check(16'h0808);
    #(0.21);
    core_rst_n = 1'b1;
    wait_core_ready();
    reg_access(0, {~second_base, 16'h0008}, 0, value);
    reg_access(0, {~second_base, 16'h0800}, 0, value);
    check_seeded();
    map_probes(refused);
    map_other_bases();
    map_transfer_kinds();
  endtask

  // 5: barriers and roots

  // sustained rate of one-chunk windows taken in turn, so that every beat ends a step and no chunk
  // is named again for 48 beats: 24 collectives with one child on rx and 24 with the local rank on
  // lc, every third a barrier
  task automatic one_chunk_rate();
    setup_t leaf [48];
    int lanes;
    int rounds;
    longint rate;
    longint idle_cycles;
    longint first;
    rounds = 60;
    read_lanes(lanes);
    for (int k = 0; k < 48; k++) begin
      leaf[k] = stimulus::new_setup(k, OP_SUM, 1'(k % 2), k < 24 ? 1 : 0, k >= 24, 2 * k, 1);
      leaf[k].barrier = (k % 3 == 0);
      configure(leaf[k]);
    end
    first = total_accepted();
    for (int r = 0; r < rounds; r++) begin
      for (int k = 0; k < 24; k++) begin
        push(INTAKE_RX, stimulus::beat_for(leaf[k], INTAKE_RX, 0, 1, 0, r));
        push(INTAKE_LC, stimulus::beat_for(leaf[24 + k], INTAKE_LC, 0, 0, 0, r));
      end
    end
    while (total_accepted() < first + 200) @(posedge core_clk);
    measure_rate(1000, rate, idle_cycles);
    if (idle_cycles != 0) fail($sformatf("the bench left an intake empty for %0d cycles of the window", idle_cycles));
    drain(4000, "one-chunk windows");
    for (int k = 0; k < 48; k++) begin
      leaf[k].step = (leaf[k].step + rounds) % 256;
      check_progress(leaf[k].collective);
    end
    check_error_counters();

    $display("FIGURE beats_per_kcycle %0d", rate);
    if (rate * 16 < 950 * lanes) fail($sformatf("beats that each end a step reduced at %0d per 1000 cycles", rate));
  endtask

  task automatic test_barrier();
    setup_t barrier;
    setup_t lone;
    setup_t root;
    setup_t inner;

    barrier = stimulus::new_setup(22, OP_SUM, 0, 3, 1, 252, 1);
    barrier.barrier = 1;
    configure(barrier);
    lone = stimulus::new_setup(23, OP_MAX, 1, 0, 1, 254, 1);
    lone.barrier = 1;
    lone.root = 1;
    configure(lone);
    root = stimulus::new_setup(33, OP_SUM, 1, 2, 1, 76, 8);
    root.root = 1;
    root.template_word[127:64] = 64'hFFFF_FFFF_FFFF_FF00;
    configure(root);
    inner = stimulus::new_setup(34, OP_MIN, 0, 2, 1, 8, 8);
    inner.template_word[127:64] = 64'h0000_0040_0000_0000 | 64'($urandom);
    configure(inner);

    // barrier steps: children on rx, the local rank on lc, data ignored
    for (int step = 0; step < 6; step++) begin
      for (int child = 1; child <= 3; child++) push(INTAKE_RX, stimulus::beat_for(barrier, INTAKE_RX, 0, child, 0, step));
      push(INTAKE_LC, stimulus::beat_for(barrier, INTAKE_LC, 0, 0, 2, step));
      drain(400, "barrier step");
    end
    for (int step = 0; step < 12; step++) push(INTAKE_LC, stimulus::beat_for(lone, INTAKE_LC, 0, 0, 0, step));
    drain(400, "root barrier");

    // root and inner collectives interleaved beat by beat, with other window bases
    for (int step = 0; step < 3; step++) begin
      for (int chunk = 0; chunk < 8; chunk++) begin
        for (int child = 1; child <= 2; child++) begin
          push(INTAKE_RX, stimulus::beat_for(root, INTAKE_RX, chunk, child, 0, step));
          push(INTAKE_RX, stimulus::beat_for(inner, INTAKE_RX, chunk, child, 0, step));
        end
      end
      for (int chunk = 0; chunk < 8; chunk++) begin
        push(INTAKE_LC, stimulus::beat_for(inner, INTAKE_LC, chunk, 0, 0, step));
        push(INTAKE_LC, stimulus::beat_for(root, INTAKE_LC, chunk, 0, 0, step));
      end
      drain(800, "root and inner step");
    end

    check_progress(barrier.collective);
    check_progress(lone.collective);
    check_progress(root.collective);
    check_progress(inner.collective);
    for (int w = 0; w < 4; w++) reg_check(16'h4000 + 16'(16 * root.template_index + 4 * w));
    check_error_counters();

    one_chunk_rate();
  endtask

  // 6: abort and re-enable

  task automatic full_step(setup_t s);
    for (int chunk = 0; chunk < s.size; chunk++) begin
      for (int child = 1; child <= s.children; child++) push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, chunk, child));
      if (s.local_rank) push(INTAKE_LC, stimulus::beat_for(s, INTAKE_LC, chunk));
    end
    drain(1000, "full step");
    check_progress(s.collective);
  endtask

  task automatic test_abort();
    setup_t s;
    setup_t leaf;
    setup_t filler;
    setup_t late;
    bit [15:0] block;
    int first_group;
    longint previous;
    int outcome;
    int rejected;
    bit seen_reject;
    longint okay_cycle;
    longint last_send_cycle;
    setup_t wide;
    setup_t other;
    bit enable_done;
    bit [63:0] tag;

    s = stimulus::new_setup(7, OP_SUM, 1, 2, 1, 40, 8);
    configure(s);
    block = 16'h0800 + 16'(32 * s.collective);

    // part of a step: chunks 0 and 1 complete, 2 and 3 have two arrivals, the rest one
    for (int chunk = 0; chunk < 8; chunk++) push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, chunk, 1));
    for (int chunk = 0; chunk < 4; chunk++) push(INTAKE_LC, stimulus::beat_for(s, INTAKE_LC, chunk, 0, 3));
    drain(400, "partial step");
    push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, 0, 2));
    push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, 1, 2));
    drain(400, "partial step");
    check_progress(s.collective);

    // configuration of an enabled collective is refused; enabling again changes nothing
    reg_write(block + 16'h00, stimulus::cfg_word(s) ^ 32'h0000_0001);
    reg_write(block + 16'h04, 32'h0000_5555);
    reg_write(block + 16'h08, {7'd0, 9'd4, 8'd0, 8'd40});
    reg_write(block + 16'h0C, 32'h0000_0042);
    reg_write(16'h2000 + 16'(32 * s.collective), 32'h1111_2222);
    reg_write(block + 16'h14, 1);
    check_progress(s.collective);
    push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, 2, 2));
    drain(400, "after second enable");
    check_progress(s.collective);

    // disable mid-step, reconfigure and enable: no stale count or chunks-completed survives
    set_enable(s.collective, 0);
    check_progress(s.collective);
    push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, 3, 2));
    drain(400, "beat after disable");
    s.op = OP_MAX;
    s.children = 1;
    s.topology[1] = 16'h0BAD;
    s.size = 6;
    s.step = 200;
    configure(s);
    check_progress(s.collective);
    full_step(s);
    s.step++;
    full_step(s);
    s.step++;

    // a core reset mid-step, then enable with the configuration kept
    for (int chunk = 0; chunk < 4; chunk++) push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, chunk, 1));
    drain(400, "before core reset");
    #(0.33);
    model.core_in_reset = 1;
    core_reset(32 * period_ns + 0.05);
    wait_core_ready();
    for (int w = 0; w < 6; w++) reg_check(block + 16'(4 * w));
    push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, 4, 1));
    drain(400, "beat after core reset");
    set_enable(s.collective, 1);
    check_progress(s.collective);
    full_step(s);
    s.step++;
    check_error_counters();

    // a disable against a stream of beats: each issues either previous it or after
    leaf = stimulus::new_setup(44, OP_SUM, 1, 0, 1, 120, 64);
    configure(leaf);
    first_group = 1000;
    previous = accepted[INTAKE_LC];
    for (int chunk = 0; chunk < 48; chunk++) begin
      beat_t item;
      item = stimulus::beat_for(leaf, INTAKE_LC, chunk, 0, 1);
      item.group = first_group + chunk;
      item.label = first_group + chunk;
      push(INTAKE_LC, item);
    end
    while (accepted[INTAKE_LC] < previous + 4) @(posedge core_clk);
    set_enable(leaf.collective, 0);
    okay_cycle = cycle;
    drain(600, "disable against traffic");
    rejected = 0;
    seen_reject = 0;
    last_send_cycle = 0;
    for (int chunk = 0; chunk < 48; chunk++) begin
      if (!group_outcome.exists(first_group + chunk)) begin
        fail($sformatf("beat %0d around the disable gave no output", chunk));
        continue;
      end
      outcome = group_outcome[first_group + chunk];
      if (outcome == 2) begin
        seen_reject = 1;
        rejected++;
      end else begin
        if (seen_reject) fail($sformatf("beat %0d was served after an earlier beat was refused by the disable", chunk));
        if (label_accept_cycle[first_group + chunk] > okay_cycle)
          fail($sformatf("beat %0d, accepted after the disable answered, was served", chunk));
        last_send_cycle = group_cycle[first_group + chunk];
      end
    end
    note($sformatf("disable against traffic: %0d of 48 beats refused", rejected));
    if (rejected == 0 || rejected == 48) fail("the disable did not fall inside the stream of beats");
    if (last_send_cycle > okay_cycle + 3) fail("a beat issued before the disable was sent after the disable answered");
    for (int k = 0; k < rejected; k++) model.count_error(2);
    model.chunks_done[leaf.collective] = 9'(48 - rejected);
    check_error_counters();

    // an enable against beats waiting in the intake buffers
    filler = stimulus::new_setup(45, OP_SUM, 0, 0, 1, 160, 16);
    configure(filler);
    late = stimulus::new_setup(46, OP_SUM, 0, 1, 0, 180, 8);
    configure(late, 0);
    ready_percent = '{0, 100, 100};
    for (int k = 0; k < 40; k++) push(INTAKE_LC, stimulus::beat_for(filler, INTAKE_LC, k % 16, 0, 0, k / 16));
    wait_cycles(80);
    defer_model[INTAKE_RX] = 1;
    for (int chunk = 0; chunk < 2; chunk++) push(INTAKE_RX, stimulus::beat_for(late, INTAKE_RX, chunk, 1));
    wait_cycles(20);
    if (deferred.size() != 2) fail($sformatf("%0d beats of the disabled collective held in the intake, expected 2", deferred.size()));
    set_enable(late.collective, 1);
    defer_model[INTAKE_RX] = 0;
    flush_deferred();
    ready_percent = '{100, 100, 100};
    drain(1000, "enable against held beats");
    check_progress(late.collective);
    check_error_counters();

    // beats that arrive while an enable clears its window: the collective's own beat waits,
    // while a rejected beat and the beat behind it at lc go through
    set_enable(s.collective, 0);
    set_enable(filler.collective, 0);
    set_enable(late.collective, 0);
    wide = stimulus::new_setup(47, OP_SUM, 0, 1, 1, 0, 250);
    configure(wide, 0);
    other = stimulus::new_setup(48, OP_SUM, 0, 0, 1, 250, 2);
    configure(other);
    enable_done = 0;
    fork
      begin
        set_enable(wide.collective, 1);
        enable_done = 1;
      end
      begin
        wait_cycles(40);
        defer_model[INTAKE_RX] = 1;
        push(INTAKE_RX, stimulus::beat_for(wide, INTAKE_RX, 3, 1));
        tag = make_tag(wide.collective, wide.step, 3, wide.rank);
        tag[47] = 1'b1;
        push(INTAKE_LC, stimulus::make_beat(tag, stimulus::random_data(0)));
        push(INTAKE_LC, stimulus::beat_for(other, INTAKE_LC, 0));
        wait_cycles(40);
        if (enable_done) fail("the enable answered before the beats arrived");
        if (deferred.size() != 1) fail($sformatf("%0d beats of the collective being enabled held in the intake, expected 1", deferred.size()));
        if (!nothing_expected()) fail("a rejected beat at lc, or the beat behind it, waited for the enable");
      end
    join
    defer_model[INTAKE_RX] = 0;
    flush_deferred();
    push(INTAKE_LC, stimulus::beat_for(wide, INTAKE_LC, 3));
    drain(600, "enable while clearing");
    check_progress(wide.collective);
    check_error_counters();

    enable_sweep();
  endtask

  // one beat of a disabled collective against an enable write, presented delay cycles after an hclk
  // edge in the given fifth of the core_clk period; the outcome is 1 for a send and 2 for a refusal
  task automatic enable_race(setup_t s, int delay, int phase, int group, bit enable, output int outcome,
                             output longint latency);
    beat_t item;
    item = stimulus::beat_for(s, INTAKE_RX, 0, 1);
    item.group = group;
    item.label = group;
    do @(posedge hclk);
    while (int'($floor(5.0 * ($realtime - core_edge_ns) / period_ns)) != phase);
    fork
      if (enable) set_enable(s.collective, 1);
      begin
        wait_cycles(delay);
        push(INTAKE_RX, item);
      end
    join
    drain(300, "enable race");
    outcome = group_outcome.exists(group) ? group_outcome[group] : 0;
    latency = outcome == 2 ? group_cycle[group] - label_accept_cycle[group] : -1;
    if (outcome == 2) model.count_error(2);
    else if (outcome == 1) model.chunks_done[s.collective] = 1;
    else fail($sformatf("enable race %0d gave no output", group));
  endtask

  // a refused beat must have issued before the enable write reached the core side; with nothing else
  // in the engine a beat waits at issue only for that write and must then see the collective enabled,
  // so a refusal that comes later than one with no write in flight is a beat that slipped past it
  task automatic enable_sweep();
    setup_t s;
    int outcome;
    longint latency;
    longint plain;
    int group;
    int refused;
    int sent;

    s = stimulus::new_setup(49, OP_SUM, 0, 1, 0, 252, 2);
    configure(s, 0);
    group = 3000;
    plain = -1;
    for (int phase = 0; phase < 5; phase++) begin
      enable_race(s, 0, phase, group, 0, outcome, latency);
      group++;
      if (outcome != 2) fail("a beat of a disabled collective was not refused");
      else if (plain >= 0 && latency != plain) fail($sformatf("refusal took %0d cycles, and %0d before", latency, plain));
      plain = latency;
    end

    refused = 0;
    sent = 0;
    for (int delay = 0; delay < 16; delay++) begin
      for (int phase = 0; phase < 5; phase++) begin
        enable_race(s, delay, phase, group, 1, outcome, latency);
        group++;
        if (outcome == 2) begin
          refused++;
          if (latency != plain)
            fail($sformatf("enable sweep, delay %0d, phase %0d: refused after %0d cycles where a refusal takes %0d, so it waited at issue for the enable write",
                           delay, phase, latency, plain));
        end else if (outcome == 1) begin
          sent++;
        end
        set_enable(s.collective, 0);
      end
    end
    note($sformatf("enable sweep: %0d beats refused, %0d sent", refused, sent));
    if (refused == 0 || sent == 0) fail("the enable sweep did not cross the enable write");
    check_progress(s.collective);
    check_error_counters();
  endtask

  // 7: interleaved traffic and the order of contributions

  task automatic test_interleave();
    setup_t pair;
    setup_t leaf;
    setup_t deep;
    setup_t order;
    setup_t first;
    setup_t second;
    setup_t single;
    longint start_cycle;
    longint start_count;
    longint rate;
    bit [511:0] big;
    bit [511:0] minus;
    bit [511:0] one;
    beat_t follower;

    pair = stimulus::new_setup(50, OP_SUM, 1, 2, 0, 0, 32);
    leaf = stimulus::new_setup(52, OP_MAX, 0, 0, 1, 64, 32);
    deep = stimulus::new_setup(53, OP_SUM, 0, 4, 0, 100, 16);
    order = stimulus::new_setup(51, OP_SUM, 1, 2, 1, 130, 4);
    first = stimulus::new_setup(54, OP_SUM, 0, 1, 0, 12, 8);
    second = stimulus::new_setup(55, OP_MIN, 1, 1, 0, 140, 8);
    single = stimulus::new_setup(56, OP_SUM, 1, 0, 1, 200, 1);
    configure(pair);
    configure(leaf);
    configure(deep);
    configure(order);
    configure(first);
    configure(second);
    configure(single);

    // two children alternating chunk by chunk on rx
    for (int step = 0; step < 3; step++) begin
      for (int chunk = 0; chunk < 32; chunk++) begin
        push(INTAKE_RX, stimulus::beat_for(pair, INTAKE_RX, chunk, 1, 0, step));
        push(INTAKE_RX, stimulus::beat_for(pair, INTAKE_RX, chunk, 2, 0, step));
      end
    end
    while (accepted[INTAKE_RX] < 16) @(posedge core_clk);
    start_cycle = cycle;
    start_count = accepted[INTAKE_RX];
    while (accepted[INTAKE_RX] < start_count + 150) @(posedge core_clk);
    rate = ((accepted[INTAKE_RX] - start_count) * 1000) / (cycle - start_cycle);
    $display("FIGURE interleave_beats_per_kcycle %0d", rate);
    drain(2000, "interleaved children");
    pair.step += 3;

    // the same with lc kept busy on another collective, which goes on while rx waits
    for (int step = 0; step < 2; step++) begin
      for (int chunk = 0; chunk < 32; chunk++) begin
        push(INTAKE_RX, stimulus::beat_for(pair, INTAKE_RX, chunk, 1, 0, step));
        push(INTAKE_RX, stimulus::beat_for(pair, INTAKE_RX, chunk, 2, 0, step));
      end
    end
    for (int step = 0; step < 8; step++) begin
      for (int chunk = 0; chunk < 32; chunk++) push(INTAKE_LC, stimulus::beat_for(leaf, INTAKE_LC, chunk, 0, 0, step));
    end
    while (accepted[INTAKE_RX] < 16 + 192 || accepted[INTAKE_LC] < 16) @(posedge core_clk);
    start_cycle = cycle;
    start_count = total_accepted();
    while (accepted[INTAKE_RX] < 192 + 100) @(posedge core_clk);
    rate = ((total_accepted() - start_count) * 1000) / (cycle - start_cycle);
    note($sformatf("interleaved rx with lc busy: %0d beats per 1000 cycles", rate));
    drain(3000, "interleaved with lc");
    pair.step += 2;
    leaf.step += 8;

    // four children on one chunk back to back
    for (int chunk = 0; chunk < 16; chunk++) begin
      for (int child = 1; child <= 4; child++) push(INTAKE_RX, stimulus::beat_for(deep, INTAKE_RX, chunk, child));
    end
    start_cycle = cycle;
    start_count = accepted[INTAKE_RX];
    drain(2000, "one chunk back to back");
    note($sformatf("one chunk back to back: %0d beats per 1000 cycles",
                   ((accepted[INTAKE_RX] - start_count) * 1000) / (cycle - start_cycle)));
    deep.step++;

    // two window bases interleaved beat by beat
    for (int step = 0; step < 2; step++) begin
      for (int chunk = 0; chunk < 8; chunk++) begin
        push(INTAKE_RX, stimulus::beat_for(first, INTAKE_RX, chunk, 1, 0, step));
        push(INTAKE_RX, stimulus::beat_for(second, INTAKE_RX, chunk, 1, 0, step));
      end
    end
    drain(800, "two bases");
    first.step += 2;
    second.step += 2;

    // acceptance order decides an FP32 sum: 2^24, then -2^24 at rx behind beats that wait
    // for their own chunk, then 1.0 at lc, which could overtake it
    big = stimulus::fill_words(32'h4B80_0000);
    minus = stimulus::fill_words(32'hCB80_0000);
    one = stimulus::fill_words(32'h3F80_0000);
    for (int chunk = 0; chunk < 4; chunk++) begin
      push(INTAKE_RX, stimulus::make_beat(make_tag(order.collective, order.step, chunk, order.topology[1]), big));
    end
    drain(200, "order set-up");
    for (int child = 1; child <= 3; child++) push(INTAKE_RX, stimulus::beat_for(deep, INTAKE_RX, 0, child));
    push(INTAKE_RX, stimulus::make_beat(make_tag(order.collective, order.step, 0, order.topology[2]), minus, 0, 7001));
    follower = stimulus::make_beat(make_tag(order.collective, order.step, 0, order.rank), one, 0, 7002);
    follower.after_label = 7001;
    push(INTAKE_LC, follower);
    drain(200, "order case");
    if (label_accept_cycle[7002] <= label_accept_cycle[7001]) fail("the order case did not get its beats in the intended order");
    push(INTAKE_RX, stimulus::beat_for(deep, INTAKE_RX, 0, 4));

    // the same with rx and lc accepted at one edge, then with lc first
    push(INTAKE_RX, stimulus::make_beat(make_tag(order.collective, order.step, 2, order.topology[2]), minus));
    push(INTAKE_LC, stimulus::make_beat(make_tag(order.collective, order.step, 2, order.rank), one));
    drain(200, "order tie");
    push(INTAKE_LC, stimulus::make_beat(make_tag(order.collective, order.step, 3, order.rank), one));
    push(INTAKE_RX, stimulus::make_beat(make_tag(order.collective, order.step, 3, order.topology[2]), minus, 1));
    drain(200, "order reversed");

    // and the other way round: -2^24 at lc behind beats of one chunk, then 1.0 at rx
    for (int step = 0; step < 3; step++) push(INTAKE_LC, stimulus::beat_for(single, INTAKE_LC, 0, 0, 0, step));
    push(INTAKE_LC, stimulus::make_beat(make_tag(order.collective, order.step, 1, order.rank), minus, 0, 7003));
    follower = stimulus::make_beat(make_tag(order.collective, order.step, 1, order.topology[2]), one, 0, 7004);
    follower.after_label = 7003;
    push(INTAKE_RX, follower);
    drain(200, "order case at lc");
    if (label_accept_cycle[7004] <= label_accept_cycle[7003]) fail("the order case at lc did not get its beats in the intended order");
    order.step++;
    check_progress(order.collective);
    check_progress(deep.collective);

    // both intakes able to issue in one cycle: rx first on a tie
    log_sends = 1;
    send_log_collective.delete();
    push(INTAKE_RX, stimulus::beat_for(first, INTAKE_RX, 0, 1));
    push(INTAKE_LC, stimulus::beat_for(leaf, INTAKE_LC, 0));
    drain(200, "tie");
    push(INTAKE_LC, stimulus::beat_for(leaf, INTAKE_LC, 1));
    push(INTAKE_RX, stimulus::beat_for(first, INTAKE_RX, 1, 1, 1));
    drain(200, "lc first");
    log_sends = 0;
    if (send_log_collective.size() != 4 || send_log_collective[0] != 8'(first.collective) ||
        send_log_collective[1] != 8'(leaf.collective) || send_log_collective[2] != 8'(leaf.collective) ||
        send_log_collective[3] != 8'(first.collective))
      fail("sends of beats accepted together, or one after the other, left out of acceptance order");
    check_error_counters();
  endtask

  // 8: resets

  // holds hresetn low for exactly length rising edges of hclk, ending on an edge
  task automatic fabric_reset(int length);
    @(posedge hclk);
    #(bus_delay_ns);
    hresetn = 1'b0;
    model.reset_fabric();
    wait_hclk(length);
  endtask

  // releases the fabric reset with the first address phase in the first cycle after it
  task automatic fabric_release(ref ahb_t list [$]);
    #(bus_delay_ns);
    hresetn = 1'b1;
    ahb_run(list);
  endtask

  task automatic expect_list(ahb_t list [$], string label);
    bit [31:0] expected;
    foreach (list[k]) begin
      if (!list[k].done) begin
        fail($sformatf("%s: transfer %0d not completed", label, k));
      end else if (model.access(list[k].write, list[k].address, list[k].size, list[k].burst, list[k].wdata, expected) == list[k].error) begin
        fail($sformatf("%s: transfer %0d to %08h answered %s", label, k, list[k].address, list[k].error ? "ERROR" : "OKAY"));
      end else if (!list[k].write && !list[k].error && list[k].rdata != expected) begin
        fail($sformatf("%s: read of %08h gave %08h, expected %08h", label, list[k].address, list[k].rdata, expected));
      end
    end
  endtask

  task automatic stream(setup_t rx_side, setup_t lc_side, int count);
    for (int k = 0; k < count; k++) begin
      push(INTAKE_RX, stimulus::beat_for(rx_side, INTAKE_RX, k % rx_side.size, 1, 0, k / rx_side.size));
      push(INTAKE_LC, stimulus::beat_for(lc_side, INTAKE_LC, k % lc_side.size, 0, 0, k / lc_side.size));
    end
  endtask

  // after a core reset in traffic the steps reached are not known, so they are written again
  task automatic restart(ref setup_t rx_side, ref setup_t lc_side);
    feed[0].delete();
    feed[1].delete();
    drain(600, "after reset");
    rx_side.step = int'($urandom_range(255, 0));
    lc_side.step = int'($urandom_range(255, 0));
    configure(rx_side);
    configure(lc_side);
  endtask

  task automatic core_sweep(int template_index, int longest);
    ahb_t t;
    bit [15:0] offset;
    bit [31:0] previous;
    bit [31:0] value;
    bit written;
    int refused;
    refused = 0;
    for (int delay = 0; delay <= longest; delay++) begin
      offset = 16'h4000 + 16'(16 * template_index + 4 * (delay % 4));
      previous = model.templates[template_index][32 * (delay % 4) +: 32];
      value = $urandom;
      t = stimulus::xfer(1, full_address(offset), value);
      fork
        ahb_single(t);
        begin
          wait_hclk(1);
          wait_cycles(delay);
          #(0.13);
          model.core_in_reset = 1;
          core_reset(32 * period_ns + 0.02);
        end
      join
      written = t.done && !t.error;
      if (t.error) refused++;
      wait_core_ready();
      t = stimulus::xfer(0, full_address(offset));
      ahb_single(t);
      if (t.error) fail($sformatf("core reset sweep %0d: read after the reset answered ERROR", delay));
      else if (written && t.rdata != value) fail($sformatf("core reset sweep %0d: write answered OKAY but the word is %08h", delay, t.rdata));
      else if (t.rdata != previous && t.rdata != value)
        fail($sformatf("core reset sweep %0d: word is %08h, neither %08h nor %08h", delay, t.rdata, previous, value));
      model.templates[template_index][32 * (delay % 4) +: 32] = t.rdata;
    end
    note($sformatf("core reset sweep: %0d of %0d writes answered ERROR", refused, longest + 1));
  endtask

  task automatic fabric_sweep(int template_index, int longest, setup_t known);
    ahb_t t;
    ahb_t list [$];
    bit [15:0] offset;
    bit [31:0] previous;
    bit [31:0] value;
    for (int delay = 0; delay <= longest; delay++) begin
      offset = 16'h4000 + 16'(16 * template_index + 4 * (delay % 4));
      previous = model.templates[template_index][32 * (delay % 4) +: 32];
      value = $urandom;
      t = stimulus::xfer(1, full_address(offset), value);
      list = '{stimulus::xfer(0, full_address(16'h0800 + 16'(32 * known.collective))), stimulus::xfer(0, full_address(16'h0008))};
      fork
        ahb_single(t);
        begin
          wait_hclk(delay);
          fabric_reset(8);
          fabric_release(list);
        end
      join
      expect_list(list, $sformatf("fabric reset sweep %0d", delay));
      t = stimulus::xfer(0, full_address(offset));
      ahb_single(t);
      if (t.error) fail($sformatf("fabric reset sweep %0d: read after the reset answered ERROR", delay));
      else if (t.rdata != previous && t.rdata != value)
        fail($sformatf("fabric reset sweep %0d: word is %08h, neither %08h nor %08h", delay, t.rdata, previous, value));
      model.templates[template_index][32 * (delay % 4) +: 32] = t.rdata;
    end
    reg_check(16'h000C);
  endtask

  task automatic measure_access(bit [15:0] offset, output int core_cycles, output int fabric_cycles);
    longint start_core;
    longint start_fabric;
    bit [31:0] value;
    start_core = cycle;
    start_fabric = hcycle;
    reg_read(offset, value);
    core_cycles = int'(cycle - start_core);
    fabric_cycles = int'(hcycle - start_fabric);
  endtask

  task automatic test_resets();
    setup_t rx_side;
    setup_t lc_side;
    ahb_t list [$];
    longint previous;
    int core_cycles;
    int fabric_cycles;

    rx_side = stimulus::new_setup(10, OP_SUM, 1, 1, 0, 0, 16);
    lc_side = stimulus::new_setup(11, OP_MAX, 0, 0, 1, 16, 16);
    configure(rx_side);
    configure(lc_side);
    write_template(90, {$urandom, $urandom, $urandom, $urandom});
    write_template(91, {$urandom, $urandom, $urandom, $urandom});
    write_template(77, {$urandom, $urandom, $urandom, $urandom});

    // core reset alone in mid-traffic; the register window keeps answering
    stream(rx_side, lc_side, 400);
    while (total_accepted() < 150) @(posedge core_clk);
    #(0.417);
    core_rst_n = 1'b0;
    model.core_in_reset = 1;
    wait_hclk(5);
    reg_write(16'h0008, 32'h5A5A_0001);
    reg_check(16'h0008);
    reg_check(16'h0000);
    reg_check(16'h000C);
    reg_check(16'h0800 + 16'(32 * rx_side.collective));
    reg_check(16'h0040);
    reg_write(16'h4000 + 16'(16 * 77), 32'h1);
    reg_write(16'h2000, 32'h1);
    wait_cycles(20);
    #(0.29);
    core_rst_n = 1'b1;
    wait_cycles(30);
    wait_core_ready();
    for (int w = 0; w < 3; w++) reg_check(16'h0800 + 16'(32 * rx_side.collective + 4 * w));
    reg_check(16'h4000 + 16'(16 * 77));
    restart(rx_side, lc_side);

    // fabric reset alone in mid-traffic: traffic goes on, and the first transfer after it is served
    stream(rx_side, lc_side, 300);
    while (total_accepted() < 100) @(posedge core_clk);
    previous = total_accepted();
    list = '{stimulus::xfer(1, full_address(16'h0008), 32'h1234_5678), stimulus::xfer(0, full_address(16'h0008))};
    fabric_reset(8);
    fabric_release(list);
    if (total_accepted() - previous < 8) fail("traffic stopped during a fabric reset");
    expect_list(list, "write in the first cycle after fabric reset");
    list = '{stimulus::xfer(0, full_address(16'h0100)), stimulus::xfer(0, full_address(16'h0008))};
    fabric_reset(8);
    fabric_release(list);
    expect_list(list, "unmapped read in the first cycle after fabric reset");
    list = '{stimulus::xfer(1, full_address(16'h4000 + 16'(16 * 77)), 32'hFACE_0001), stimulus::xfer(0, full_address(16'h4000 + 16'(16 * 77)))};
    fabric_reset(8);
    fabric_release(list);
    expect_list(list, "core-side write in the first cycle after fabric reset");
    drain(2000, "fabric reset traffic");
    check_progress(rx_side.collective);
    check_progress(lc_side.collective);

    // both at their minimum length: core alone, fabric alone, together, core first, fabric first
    for (int order = 0; order < 5; order++) begin
      reg_write(16'h0008, $urandom);
      push(INTAKE_RX, stimulus::make_beat(stimulus::bad_tag(rx_side, lc_side, 4, order), stimulus::random_data(0)));
      drain(200, "before minimum reset");
      stream(rx_side, lc_side, 40);
      wait_cycles(10);
      list = '{stimulus::xfer(0, full_address(16'h0008)), stimulus::xfer(0, full_address(16'h0000))};
      #(0.071 * (order + 1));
      if (order != 1) model.core_in_reset = 1;
      fork
        begin
          if (order == 4) wait_hclk(3);
          if (order != 1) core_reset(32 * period_ns + 0.01);
        end
        begin
          if (order == 3) wait_cycles(9);
          if (order != 0) begin
            fabric_reset(8);
            fabric_release(list);
          end
        end
      join
      if (order != 0) expect_list(list, $sformatf("first access after minimum resets, order %0d", order));
      wait_core_ready();
      restart(rx_side, lc_side);
      check_error_counters();
    end

    // beats waiting through a core reset transfer as soon as the intakes are ready; their collectives are disabled
    model.core_in_reset = 1;
    fork
      core_reset(32 * period_ns + 0.01);
      begin
        wait_cycles(6);
        push(INTAKE_RX, stimulus::beat_for(rx_side, INTAKE_RX, 0, 1));
        push(INTAKE_LC, stimulus::beat_for(lc_side, INTAKE_LC, 0));
      end
    join
    wait_core_ready();
    drain(300, "first beat after core reset");
    check_error_counters();
    configure(rx_side);
    configure(lc_side);

    // resets at random times in traffic, with register reads going on
    for (int round = 0; round < 4; round++) begin
      stream(rx_side, lc_side, 200);
      wait_cycles(int'($urandom_range(120, 20)));
      fork
        begin
          #(0.001 * $urandom_range(900, 0));
          if (round % 2 == 0) begin
            model.core_in_reset = 1;
            core_reset(period_ns * $urandom_range(80, 32) + 0.01);
          end else begin
            fabric_reset(int'($urandom_range(20, 8)));
            #(bus_delay_ns);
            hresetn = 1'b1;
          end
        end
        begin
          ahb_t t;
          repeat (6) begin
            t = stimulus::xfer(0, full_address(16'h0000));
            reg_op(t, 0);
            if (t.done && (t.error || t.rdata != ID_VALUE)) fail("ID read during a reset in traffic");
          end
        end
      join
      wait_core_ready();
      if (round % 2 == 0) restart(rx_side, lc_side);
      else drain(2000, "fabric reset in traffic");
      check_error_counters();
    end

    // a reset in every cycle of a core-side access
    @(posedge hclk);
    measure_access(16'h4000 + 16'(16 * 90), core_cycles, fabric_cycles);
    note($sformatf("a core-side read takes %0d core and %0d fabric cycles", core_cycles, fabric_cycles));
    core_sweep(90, core_cycles + 2);
    fabric_sweep(91, fabric_cycles + 1, rx_side);
    configure(rx_side);
    configure(lc_side);
    stream(rx_side, lc_side, 64);
    drain(1000, "traffic after the sweeps");

    // test mode bypasses the synchronizer, so the intakes follow core_rst_n within the cycle
    test_mode = 1'b1;
    wait_cycles(2);
    #(0.1);
    model.core_in_reset = 1;
    core_rst_n = 1'b0;
    #(0.05);
    if (rx_tready || lc_tready) fail("test mode: intakes still ready after core_rst_n fell");
    wait_cycles(5);
    #(0.1);
    core_rst_n = 1'b1;
    #(0.05);
    if (!(rx_tready && lc_tready)) fail("test mode: intakes not ready in the cycle core_rst_n rose");
    wait_cycles(3);
    test_mode = 1'b0;
    wait_core_ready();
    configure(rx_side);
    configure(lc_side);
    stream(rx_side, lc_side, 16);
    drain(600, "traffic after test mode");
  endtask

  // 9: idle

  task automatic test_idle();
    setup_t rx_side;
    setup_t lc_side;
    setup_t mixed;
    setup_t crowd;
    longint outputs_before;

    rx_side = stimulus::new_setup(30, OP_SUM, 1, 1, 0, 0, 8);
    lc_side = stimulus::new_setup(31, OP_SUM, 0, 0, 1, 8, 8);
    mixed = stimulus::new_setup(32, OP_MIN, 0, 1, 1, 16, 8);
    configure(rx_side);
    configure(lc_side);
    configure(mixed);
    push(INTAKE_RX, stimulus::beat_for(mixed, INTAKE_RX, 0, 1));
    push(INTAKE_LC, stimulus::beat_for(mixed, INTAKE_LC, 1));
    drain(200, "before idle");

    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    outputs_before = wr_transfers + tx_transfers + cpl_transfers;
    cpl_shown_flag = 0;
`ifdef COE_GATE_PROBE
    fork
      wait_cycles(3000);
      check_gates_closed(2900, "idle");
    join
`else
    wait_cycles(3000);
`endif
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (cpl_shown_flag || wr_transfers + tx_transfers + cpl_transfers != outputs_before) fail("output during idle");

    // the longest drain after the ports fall quiet: both intake buffers full of beats for one chunk,
    // which issue one every four cycles; a second local beat counts as another arrival
    crowd = stimulus::new_setup(33, OP_SUM, 0, 15, 1, 24, 2);
    configure(crowd);
    for (int k = 1; k <= 6; k++) begin
      push(INTAKE_RX, stimulus::beat_for(crowd, INTAKE_RX, 1, k));
      push(INTAKE_LC, stimulus::beat_for(crowd, INTAKE_LC, 1));
    end
    drain(200, "beats for one chunk");
`ifdef COE_GATE_PROBE
    check_gates_closed(64, "after beats for one chunk");
`endif

    // the first beat on each intake and the first access after idle
    push(INTAKE_RX, stimulus::beat_for(rx_side, INTAKE_RX, 0, 1));
    drain(100, "first rx beat after idle");
    wait_cycles(400);
    push(INTAKE_LC, stimulus::beat_for(lc_side, INTAKE_LC, 0));
    drain(100, "first lc beat after idle");
    wait_cycles(400);
    check_progress(mixed.collective);
    wait_cycles(400);
    reg_write(16'h0008, 32'h0BAD_CAFE);
    reg_check(16'h0008);
    push(INTAKE_RX, stimulus::beat_for(mixed, INTAKE_RX, 1, 1));
    push(INTAKE_LC, stimulus::beat_for(mixed, INTAKE_LC, 0, 0, 400));
    drain(600, "partial chunks after idle");

    // core reset while idle with a count pending, then a beat for that collective
    push(INTAKE_RX, stimulus::beat_for(mixed, INTAKE_RX, 2, 1));
    drain(100, "count before idle reset");
    wait_cycles(300);
    #(0.25);
    model.core_in_reset = 1;
    core_reset(32 * period_ns + 0.01);
    wait_core_ready();
    push(INTAKE_LC, stimulus::beat_for(mixed, INTAKE_LC, 2));
    drain(200, "beat after idle reset");
    check_error_counters();
    set_enable(mixed.collective, 1);
    push(INTAKE_LC, stimulus::beat_for(mixed, INTAKE_LC, 2));
    drain(200, "after re-enable");
    push(INTAKE_RX, stimulus::beat_for(mixed, INTAKE_RX, 2, 1));
    drain(200, "chunk after re-enable");
    check_progress(mixed.collective);
  endtask

  // 10: register accesses against back-to-back last beats

  int history_index [int];

  function automatic bit progress_seen(int collective, bit [31:0] value);
    for (int k = history_index[collective]; k < progress_history[collective].size(); k++) begin
      if (progress_history[collective][k] == value) begin
        history_index[collective] = k;
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic test_templates();
    setup_t lc_side;
    setup_t rx_side;
    setup_t idle_one;
    bit [31:0] value;
    bit [15:0] offset;
    int index;
    int beats;
    bit [127:0] version;

    lc_side = stimulus::new_setup(60, OP_SUM, 1, 0, 1, 200, 4);
    rx_side = stimulus::new_setup(61, OP_MAX, 1, 1, 0, 220, 4);
    idle_one = stimulus::new_setup(40, OP_SUM, 0, 3, 1, 0, 4);
    configure(lc_side);
    configure(rx_side);
    configure(idle_one, 0);
    for (int w = 0; w < 8; w++) reg_write(16'h2000 + 16'(32 * idle_one.collective + 4 * w), $urandom);
    progress_history[lc_side.collective] = '{model.progress(lc_side.collective)};
    progress_history[rx_side.collective] = '{model.progress(rx_side.collective)};
    history_index[lc_side.collective] = 0;
    history_index[rx_side.collective] = 0;
    template_versions[lc_side.template_index] = '{model.templates[lc_side.template_index]};
    template_floor[lc_side.template_index] = 0;

    beats = 2000;
    for (int k = 0; k < beats; k++) begin
      push(INTAKE_LC, stimulus::beat_for(lc_side, INTAKE_LC, k % 4, 0, 0, k / 4));
      push(INTAKE_RX, stimulus::beat_for(rx_side, INTAKE_RX, k % 4, 1, 0, k / 4));
    end
    while (total_accepted() < 40) @(posedge core_clk);

    while (feed[0].size() > 40) begin
      case ($urandom_range(5, 0))
        0: begin
          do index = int'($urandom_range(255, 0));
          while (index == lc_side.template_index || index == rx_side.template_index);
          offset = 16'h4000 + 16'(16 * index + 4 * $urandom_range(3, 0));
          reg_write(offset, $urandom);
          reg_check(offset);
        end
        1: begin
          reg_write(16'h2000 + 16'(32 * idle_one.collective + 4 * $urandom_range(7, 0)), $urandom);
          reg_check(16'h2000 + 16'(32 * rx_side.collective));
          reg_write(16'h2000 + 16'(32 * rx_side.collective), $urandom);
        end
        2: begin
          reg_read(16'h0800 + 16'(32 * lc_side.collective) + 16'h10, value, 0);
          if (!progress_seen(lc_side.collective, value))
            fail($sformatf("PROGRESS %08h of collective %0d is not a state it passed through", value, lc_side.collective));
          reg_read(16'h0800 + 16'(32 * rx_side.collective) + 16'h10, value, 0);
          if (!progress_seen(rx_side.collective, value))
            fail($sformatf("PROGRESS %08h of collective %0d is not a state it passed through", value, rx_side.collective));
        end
        3: begin
          version = template_versions[lc_side.template_index][$];
          value = $urandom;
          index = int'($urandom_range(3, 0));
          version[32 * index +: 32] = value;
          template_versions[lc_side.template_index].push_back(version);
          reg_write(16'h4000 + 16'(16 * lc_side.template_index + 4 * index), value);
        end
        4: begin
          reg_check(16'h0800 + 16'(32 * rx_side.collective));
          reg_check(16'h0800 + 16'(32 * idle_one.collective) + 16'h08);
        end
        default: begin
          reg_write(16'h0800 + 16'(32 * idle_one.collective) + 16'h0C, $urandom);
          reg_write(16'h0800 + 16'(32 * lc_side.collective) + 16'h0C, $urandom);
        end
      endcase
    end
    drain(4000, "templates under traffic");
    check_progress(lc_side.collective);
    check_progress(rx_side.collective);
    for (int w = 0; w < 4; w++) reg_check(16'h4000 + 16'(16 * lc_side.template_index + 4 * w));
    for (int w = 0; w < 8; w++) reg_check(16'h2000 + 16'(32 * idle_one.collective + 4 * w));
    progress_history.delete();
    template_versions.delete();
    check_error_counters();
  endtask

  // 11: comparator and normalize corners in every lane

  // the contribution at rx comes first in a step; together puts both at the ports in one
  // cycle, so the lc one issues into the forward slot, and apart makes it read the buffer
  task automatic lane_step(setup_t s, int step_offset, bit together, bit [511:0] rx_data [$], bit [511:0] lc_data [$]);
    for (int chunk = 0; chunk < s.size; chunk++) begin
      push(INTAKE_RX, stimulus::make_beat(make_tag(s.collective, (s.step + step_offset) % 256, chunk, s.topology[1]), rx_data[chunk]));
      if (together) push(INTAKE_LC, stimulus::make_beat(make_tag(s.collective, (s.step + step_offset) % 256, chunk, s.rank), lc_data[chunk]));
    end
    if (!together) begin
      drain(600, "first contributions");
      for (int chunk = 0; chunk < s.size; chunk++) begin
        push(INTAKE_LC, stimulus::make_beat(make_tag(s.collective, (s.step + step_offset) % 256, chunk, s.rank), lc_data[chunk]));
      end
    end
    drain(600, "second contributions");
  endtask

  task automatic test_lanes();
    setup_t set [6];
    int ops [6] = '{OP_MIN, OP_MAX, OP_MIN, OP_MAX, OP_SUM, OP_SUM};
    bit fps [6] = '{0, 0, 1, 1, 1, 1};
    bit [511:0] first [$];
    bit [511:0] second [$];
    bit [511:0] high_data;
    bit [511:0] low_data;
    bit [31:0] high;
    bit [31:0] low;
    int bit_index;

    for (int k = 0; k < 6; k++) begin
      set[k] = stimulus::new_setup(24 + k, ops[k], fps[k], 1, 1, 32 * k, 31);
      configure(set[k]);
    end

    // four steps each: apart and together, then both again with the words swapped
    for (int k = 0; k < 6; k++) begin
      for (int step = 0; step < 4; step++) begin
        first.delete();
        second.delete();
        for (int chunk = 0; chunk < 31; chunk++) begin
          for (int w = 0; w < 16; w++) begin
            bit_index = (chunk + w) % 31;
            if (k < 5) begin
              stimulus::close_pair(fps[k], bit_index, high, low);
              // the sums take both signs, so half of them subtract
              if (k == 4 && $urandom_range(1, 0) == 1) low[31] = ~low[31];
            end else begin
              stimulus::cancel_pair(chunk < 25 ? (chunk + w) % 25 : int'($urandom_range(23, 1)), chunk >= 25, high, low);
            end
            high_data[32*w +: 32] = high;
            low_data[32*w +: 32] = low;
          end
          first.push_back(step < 2 ? high_data : low_data);
          second.push_back(step < 2 ? low_data : high_data);
        end
        lane_step(set[k], step, step % 2, first, second);
      end
      set[k].step = (set[k].step + 4) % 256;
      check_progress(set[k].collective);
    end
    check_error_counters();
  endtask
