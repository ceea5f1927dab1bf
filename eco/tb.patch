--- a/tb/coe_tb.sv
+++ b/tb/coe_tb.sv
@@ -237,6 +237,12 @@
   longint tx_transfers = 0;
   longint cpl_transfers = 0;
 
+  // rejected beats in acceptance order, and a total for each class; the queues are flat, because
+  // a push_back inside a function into one queue of an array of queues is lost in Verilator 5.046
+  int reject_class [$];
+  real reject_ns [$];
+  int reject_total [6];
+
   function automatic void expect_beat(int intake, longint seq, longint at_cycle, beat_t beat);
     beat_result_t result;
     send_t record;
@@ -246,6 +252,9 @@
       progress_history[result.collective].push_back(model.progress(result.collective));
     end
     if (result.rejected) begin
+      reject_class.push_back(result.error_class);
+      reject_ns.push_back($realtime);
+      reject_total[result.error_class]++;
       entry = '{data: result.error_cpl, intake: intake, seq: seq, is_step: 0,
                 collective: result.collective, step: result.step, group: 0};
       cpls.push_back(entry);
@@ -729,9 +738,11 @@
           list[data_index].rdata = hrdata;
           list[data_index].waits = waits;
           list[data_index].done = 1;
+          list[data_index].done_ns = $realtime;
         end
         waits = 0;
         data_index = address_index;
+        if (data_index >= 0) list[data_index].address_ns = $realtime;
         if (address_index >= 0 && address_index + 1 < list.size()) begin
           address_index++;
           ahb_address(list[address_index]);
@@ -1069,6 +1080,7 @@
       "idle": test_idle();
       "templates": test_templates();
       "lanes": test_lanes();
+      "errclear": test_errclear();
       default: fail($sformatf("no run named %s", test));
     endcase
     drain(3000, "end of run");
--- a/tb/coe_tb_pkg.svh
+++ b/tb/coe_tb_pkg.svh
@@ -24,6 +24,8 @@
     bit [31:0] rdata;
     int waits;
     bit done;
+    real address_ns;
+    real done_ns;
   } ahb_t;
 
   typedef struct {
@@ -61,6 +63,8 @@
       t.rdata = 0;
       t.waits = 0;
       t.done = 0;
+      t.address_ns = 0.0;
+      t.done_ns = 0.0;
       return t;
     endfunction
 
@@ -199,6 +203,16 @@
       return tag;
     endfunction
 
+    // a beat that fails exactly the given check; at lc a wrong rank gives the source class
+    static function beat_t reject_beat(setup_t good, setup_t disabled, int error_class, int intake, int gap = 0);
+      bit [63:0] tag;
+      if (error_class == 5 && intake == INTAKE_LC)
+        tag = make_tag(good.collective, good.step, int'($urandom_range(good.size - 1, 0)), 16'(good.rank + 1));
+      else
+        tag = bad_tag(good, disabled, error_class, int'($urandom_range(255, 0)));
+      return make_beat(tag, fill_words($urandom), gap);
+    endfunction
+
   endclass
 
 `ifdef COE_GATE_PROBE
--- a/tb/coe_tb_tests.svh
+++ b/tb/coe_tb_tests.svh
@@ -402,7 +402,7 @@
   function automatic bit write_refused(bit [15:0] offset);
     case (model.region_of(offset))
       REGION_NONE: return 1;
-      REGION_ENGINE: return offset != 16'h0008;
+      REGION_ENGINE: return offset != 16'h0008 && (offset < 16'h0040 || offset > 16'h0050);
       REGION_COLLECTIVE: return offset[4:0] >= 5'h10 && offset[4:0] != 5'h14;
       default: return 0;
     endcase
@@ -578,13 +578,15 @@
     reg_write(16'h0000, 32'h0);
     reg_write(16'h0004, 32'h0);
     reg_write(16'h000C, 32'h3);
-    for (int k = 0; k < 5; k++) reg_write(16'h0040 + 16'(4 * k), 32'h1);
     reg_write(block + 16'h10, 32'hFFFF_FFFF);
     reg_write(16'h0800 + 16'h10, 32'h1);
     reg_write(16'h0FF0, 32'h1);
     reg_check(16'h0000);
     reg_check(16'h0004);
     reg_check(block + 16'h10);
+
+    // an error counter takes a write of any value
+    for (int k = 0; k < 5; k++) reg_write(16'h0040 + 16'(4 * k), 32'h1 << (7 * k));
     check_error_counters();
   endtask
 
@@ -1261,6 +1263,7 @@
     reg_check(16'h000C);
     reg_check(16'h0800 + 16'(32 * rx_side.collective));
     reg_check(16'h0040);
+    reg_write(16'h0044, 32'h0);
     reg_write(16'h4000 + 16'(16 * 77), 32'h1);
     reg_write(16'h2000, 32'h1);
     wait_cycles(20);
@@ -1640,3 +1643,470 @@
     end
     check_error_counters();
   endtask
+
+  // 12: clearing the error counters
+
+  real error_cpl_ns = 0.0;
+
+  always @(posedge core_clk) begin
+    if (cpl_valid && cpl_ready && cpl_data[7:0] == 8'h02) error_cpl_ns = $realtime;
+  end
+
+  // the last clearing write of each counter that no read has judged yet
+  bit clear_open [6];
+  real clear_address_ns [6];
+  real clear_done_ns [6];
+
+  function automatic bit [15:0] errcnt_offset(int error_class);
+    return 16'h0040 + 16'(4 * (error_class - 1));
+  endfunction
+
+  function automatic int rejects_after(int error_class, real from_ns, bit inclusive);
+    int total;
+    total = 0;
+    for (int k = reject_ns.size() - 1; k >= 0; k--) begin
+      if (reject_ns[k] < from_ns || (!inclusive && reject_ns[k] == from_ns)) break;
+      if (reject_class[k] == error_class) total++;
+    end
+    return total;
+  endfunction
+
+  function automatic void clear_answered(int error_class, ahb_t t, string where);
+    if (!t.done) begin
+      fail($sformatf("%s: write to ERRCNT%0d not completed", where, error_class));
+    end else if (t.error) begin
+      fail($sformatf("%s: write to ERRCNT%0d answered ERROR", where, error_class));
+    end else begin
+      clear_open[error_class] = 1;
+      clear_address_ns[error_class] = t.address_ns;
+      clear_done_ns[error_class] = t.done_ns;
+    end
+  endfunction
+
+  task automatic clear_counter(int error_class, bit [31:0] value, string where);
+    ahb_t t;
+    t = stimulus::xfer(1, full_address(errcnt_offset(error_class)), value);
+    reg_op(t, 0);
+    clear_answered(error_class, t, where);
+  endtask
+
+  // Read with nothing in flight. After a clear, a beat accepted before the write's address phase was
+  // counted and cleared, one accepted after its answer counts from zero, and one in between may fall
+  // on either side, so the count lies between those two.
+  task automatic read_counter(int error_class, output int value, input string where);
+    ahb_t t;
+    int low;
+    int high;
+    t = stimulus::xfer(0, full_address(errcnt_offset(error_class)));
+    reg_op(t, 0);
+    value = int'(t.rdata);
+    if (clear_open[error_class]) begin
+      low = rejects_after(error_class, clear_done_ns[error_class], 0);
+      high = rejects_after(error_class, clear_address_ns[error_class], 1);
+    end else begin
+      low = model.errcnt[error_class];
+      high = low;
+    end
+    if (low > 'hFFFF) low = 'hFFFF;
+    if (high > 'hFFFF) high = 'hFFFF;
+    clear_open[error_class] = 0;
+    if (!t.done || t.error) begin
+      fail($sformatf("%s: read of ERRCNT%0d answered ERROR", where, error_class));
+      return;
+    end
+    if (value < low || value > high) begin
+      if (low == high) fail($sformatf("%s: ERRCNT%0d reads %0d, expected %0d", where, error_class, value, low));
+      else fail($sformatf("%s: ERRCNT%0d reads %0d, expected %0d to %0d", where, error_class, value, low, high));
+    end
+    model.errcnt[error_class] = value;
+  endtask
+
+  task automatic read_counters(string where);
+    int value;
+    for (int c = 1; c <= 5; c++) read_counter(c, value, where);
+  endtask
+
+  task automatic push_rejects(setup_t good, setup_t disabled, int error_class, int count, int gap = 0);
+    for (int k = 0; k < count; k++) push(k % 2, stimulus::reject_beat(good, disabled, error_class, k % 2, gap));
+  endtask
+
+  // one rejected beat of a class against a clear of its counter: the write starts three hclk cycles after
+  // an edge in the given fifth of the core_clk period, and the beat is pushed delay core cycles after that edge
+  task automatic clear_race(setup_t good, setup_t disabled, int error_class, int intake, int phase, int delay,
+                            output int outcome, output int latency);
+    ahb_t list [$];
+    beat_t item;
+    int known;
+    int value;
+    string where;
+    where = $sformatf("clear race, class %0d, phase %0d, delay %0d", error_class, phase, delay);
+
+    // two counted first, so a counter that the write did not clear reads 2 or more; every other
+    // time they are read, which shows the count going on from the last outcome
+    known = reject_total[error_class];
+    push_rejects(good, disabled, error_class, 2);
+    if (delay % 2 == 1) begin
+      drain(200, where);
+      read_counter(error_class, value, where);
+    end
+
+    item = stimulus::reject_beat(good, disabled, error_class, intake);
+    list = '{stimulus::xfer(1, full_address(errcnt_offset(error_class)), $urandom)};
+    do @(posedge hclk);
+    while (int'($floor(5.0 * ($realtime - core_edge_ns) / period_ns)) != phase);
+    fork
+      begin
+        wait_hclk(3);
+        ahb_run(list);
+      end
+      begin
+        wait_cycles(delay);
+        push(intake, item);
+      end
+    join
+    clear_answered(error_class, list[0], where);
+    drain(300, where);
+    latency = -1;
+    if (reject_total[error_class] != known + 3) fail($sformatf("%s: the beat was not rejected in its class", where));
+    else latency = int'($floor((error_cpl_ns - reject_ns[$]) / period_ns + 0.5));
+    read_counter(error_class, outcome, where);
+    if (outcome != 0 && outcome != 1) fail($sformatf("%s: ERRCNT%0d reads %0d, expected 0 or 1", where, error_class, outcome));
+  endtask
+
+  task automatic clear_sweep(setup_t good, setup_t disabled);
+    int plain [2];
+    int outcome;
+    int latency;
+    int span;
+    int first_delay;
+    int last_delay;
+    int phase;
+    int zeros;
+    int ones;
+    int intake;
+
+    // a rejected beat's own latency at each intake, and the length of a clear
+    for (int i = 0; i < 2; i++) begin
+      push(i, stimulus::reject_beat(good, disabled, 1, i));
+      drain(200, "plain reject");
+      plain[i] = int'($floor((error_cpl_ns - reject_ns[$]) / period_ns + 0.5));
+    end
+    clear_counter(1, $urandom, "clear length");
+    span = int'($ceil((clear_done_ns[1] - clear_address_ns[1]) / period_ns));
+    read_counters("clear length");
+
+    // a beat pushed at delay is accepted two cycles later, and the address phase ends four hclk
+    // cycles after the start, so the delays run from three cycles before it to two after the answer
+    first_delay = int'($floor(8.0 * hclk_half_ns / period_ns)) - 5;
+    last_delay = int'($ceil(8.0 * hclk_half_ns / period_ns)) + span;
+    note($sformatf("clear sweep: a rejected beat takes %0d cycles at rx and %0d at lc, a clear %0d; delays %0d to %0d",
+                   plain[0], plain[1], span, first_delay, last_delay));
+
+    // each class at three of the five phases, each phase for three classes
+    for (int error_class = 1; error_class <= 5; error_class++) begin
+      zeros = 0;
+      ones = 0;
+      for (int step = 0; step < 3; step++) begin
+        phase = (error_class + 2 * step) % 5;
+        intake = (error_class + step) % 2;
+        for (int delay = first_delay; delay <= last_delay; delay++) begin
+          clear_race(good, disabled, error_class, intake, phase, delay, outcome, latency);
+          if (outcome == 0) zeros++;
+          if (outcome == 1) ones++;
+          if (latency >= 0 && latency != plain[intake] && latency != plain[intake] + 1)
+            fail($sformatf("clear race, class %0d, phase %0d, delay %0d: the rejected beat took %0d cycles, alone %0d",
+                           error_class, phase, delay, latency, plain[intake]));
+        end
+      end
+      note($sformatf("clear sweep, class %0d: %0d beats cleared, %0d counted after the clear", error_class, zeros, ones));
+      if (zeros == 0 || ones == 0) fail($sformatf("the clear sweep of class %0d did not cross the write", error_class));
+    end
+    read_counters("after the clear sweep");
+  endtask
+
+  // every counter cleared and then given its own count, none of them zero
+  task automatic load_counters(setup_t quiet, setup_t off, string where);
+    int order [5];
+    order = '{1, 2, 3, 4, 5};
+    order.shuffle();
+    for (int c = 1; c <= 5; c++) clear_counter(c, $urandom, where);
+    foreach (order[k]) push_rejects(quiet, off, order[k], 2 * k + 3);
+    drain(600, where);
+    read_counters(where);
+  endtask
+
+  task automatic refused_write(bit [31:0] address, bit [2:0] size, bit [2:0] burst, string where);
+    ahb_t t;
+    t = stimulus::xfer(1, address, $urandom, size, burst);
+    reg_op(t, 0);
+    if (!t.done) fail($sformatf("%s: write to %08h not completed", where, address));
+    else if (!t.error) fail($sformatf("%s: write to %08h (size %0d, burst %0d) answered OKAY, expected ERROR",
+                                      where, address, size, burst));
+    read_counters(where);
+  endtask
+
+  task automatic check_shadow(int collective, string where);
+    bit [31:0] value;
+    reg_read(16'h0800 + 16'(32 * collective) + 16'h10, value, 0);
+    if (value != model.progress(collective))
+      fail($sformatf("%s: PROGRESS of collective %0d reads %08h, expected %08h", where, collective, value,
+                     model.progress(collective)));
+  endtask
+
+  // one contribution per chunk, so every beat completes its chunk and writes the progress word
+  task automatic shadow_beats(setup_t s, inout int sent, input int count);
+    for (int k = 0; k < count; k++) begin
+      push(INTAKE_RX, stimulus::beat_for(s, INTAKE_RX, sent % s.size, 1, 0, sent / s.size));
+      sent++;
+    end
+  endtask
+
+  // The counter words decode as collective 2 in the tracker, and a clear takes that collective's
+  // progress bubble. Collective 2 is kept in mid-step, and each counter is cleared once with the
+  // collective at rest and once with its beats issuing on both sides of the bubble.
+  task automatic clears_beside_shadow(setup_t quiet, setup_t off, setup_t shadow);
+    int sent;
+    int count;
+    int lead;
+    longint accepted_from;
+    string where;
+
+    sent = 0;
+    shadow_beats(shadow, sent, 2 * shadow.size + 3);
+    drain(400, "collective 2 into mid-step");
+    if (model.chunks_done[shadow.collective] == 0 || model.steps_done[shadow.collective] == 0)
+      fail("collective 2 is not in mid-step");
+    check_shadow(shadow.collective, "collective 2 in mid-step");
+
+    // at rest
+    load_counters(quiet, off, "counters beside collective 2");
+    for (int c = 1; c <= 5; c++) begin
+      where = $sformatf("ERRCNT%0d cleared with collective 2 at rest", c);
+      clear_counter(c, $urandom, where);
+      check_shadow(shadow.collective, where);
+      read_counters(where);
+    end
+
+    // beats in flight, each stream ending in mid-step
+    load_counters(quiet, off, "counters beside collective 2");
+    for (int c = 1; c <= 5; c++) begin
+      where = $sformatf("ERRCNT%0d cleared across beats of collective 2", c);
+      count = 6 * shadow.size + int'($urandom_range(shadow.size - 1, 0));
+      if ((sent + count) % shadow.size == 0) count++;
+      lead = int'($urandom_range(8, 2));
+      accepted_from = accepted[INTAKE_RX];
+      shadow_beats(shadow, sent, count);
+      while (accepted[INTAKE_RX] < accepted_from + lead) @(posedge core_clk);
+      clear_counter(c, $urandom, where);
+      if (accepted[INTAKE_RX] >= accepted_from + count) fail($sformatf("%s: the beats ran out before the answer", where));
+      drain(600, where);
+      check_shadow(shadow.collective, where);
+      read_counters(where);
+    end
+
+    // the step finishes, one more runs, and the collective is left in mid-step again
+    shadow_beats(shadow, sent, 2 * shadow.size - sent % shadow.size + 3);
+    drain(400, "collective 2 after the clears");
+    check_shadow(shadow.collective, "collective 2 after the clears");
+  endtask
+
+  // the reserved words next to the counters refuse writes, and the outer counters clear only themselves
+  task automatic clears_at_map_edges(setup_t quiet, setup_t off);
+    bit [15:0] outside [2] = '{16'h003C, 16'h0054};
+    foreach (outside[k]) begin
+      load_counters(quiet, off, "map edges");
+      refused_write(full_address(outside[k]), 3'd2, 3'd0, $sformatf("write to %04h", outside[k]));
+      reg_check(outside[k]);
+    end
+    load_counters(quiet, off, "map edges");
+    clear_counter(1, $urandom, "write to 0040");
+    read_counters("write to 0040");
+    load_counters(quiet, off, "map edges");
+    clear_counter(5, $urandom, "write to 0050");
+    read_counters("write to 0050");
+  endtask
+
+  // narrow, unaligned, burst and other-base writes at the counters answer ERROR and clear nothing
+  task automatic clears_refused_by_format(setup_t quiet, setup_t off);
+    load_counters(quiet, off, "format probes");
+    refused_write(full_address(16'h0044), 3'd0, 3'd0, "byte write to ERRCNT2");
+    refused_write(full_address(16'h0047), 3'd0, 3'd0, "byte write to ERRCNT2");
+    refused_write(full_address(16'h0044), 3'd1, 3'd0, "halfword write to ERRCNT2");
+    refused_write(full_address(16'h0046), 3'd1, 3'd0, "halfword write to ERRCNT2");
+    refused_write(full_address(16'h0041), 3'd2, 3'd0, "unaligned write to ERRCNT1");
+    refused_write(full_address(16'h0046), 3'd2, 3'd0, "unaligned write to ERRCNT2");
+    refused_write(full_address(16'h0044), 3'd2, 3'd1, "INCR write to ERRCNT2");
+    refused_write(full_address(16'h0044), 3'd2, 3'd3, "INCR4 write to ERRCNT2");
+    refused_write({16'(hbase + 16'd1), 16'h0044}, 3'd2, 3'd0, "ERRCNT2 write at another base");
+    refused_write({16'(hbase ^ 16'h8000), 16'h0044}, 3'd2, 3'd0, "ERRCNT2 write at another base");
+  endtask
+
+  task automatic test_errclear();
+    setup_t quiet;
+    setup_t off;
+    setup_t busy;
+    setup_t shadow;
+    ahb_t list [$];
+    bit [31:0] value;
+    bit [31:0] data [5];
+    int order [5];
+    int first_class;
+    int count;
+    int tries;
+    int saturated;
+    int early;
+    bit okay;
+
+    quiet = stimulus::new_setup(36, OP_SUM, 0, 1, 1, 64, 8);
+    off = stimulus::new_setup(37, OP_SUM, 0, 1, 1, 72, 8);
+    busy = stimulus::new_setup(38, OP_SUM, 1, 1, 1, 0, 32);
+    configure(quiet);
+    configure(off, 0);
+    configure(busy);
+
+    // the new ID, and the read-only words still refuse writes
+    reg_read(16'h0000, value);
+    if (value != 32'h434F_4502) fail($sformatf("ID reads %08h, expected 434f4502", value));
+    reg_write(16'h0000, $urandom);
+    reg_write(16'h0004, $urandom);
+    reg_write(16'h000C, 32'h3);
+    reg_write(16'h0800 + 16'(32 * quiet.collective) + 16'h10, $urandom);
+    reg_check(16'h0000);
+    reg_check(16'h0004);
+    reg_check(16'h000C);
+    check_progress(quiet.collective);
+
+    // each counter holds its own count; a clear zeroes one and leaves the others, which stay nonzero
+    for (int c = 1; c <= 5; c++) push_rejects(quiet, off, c, 2 * c + 1);
+    drain(600, "loading the counters");
+    check_error_counters();
+    data = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0001_0000, $urandom};
+    order = '{1, 2, 3, 4, 5};
+    order.shuffle();
+    foreach (order[k]) begin
+      clear_counter(order[k], data[k], "clear alone");
+      read_counters("clear alone");
+      push_rejects(quiet, off, order[k], order[k] + 1);
+      drain(300, "counting after a clear");
+      read_counters("counting after a clear");
+    end
+
+    // back to back: two clears, their reads, and a clear of a counter already at zero
+    list = '{stimulus::xfer(1, full_address(errcnt_offset(order[0])), $urandom),
+             stimulus::xfer(1, full_address(errcnt_offset(order[4])), $urandom),
+             stimulus::xfer(0, full_address(errcnt_offset(order[0]))),
+             stimulus::xfer(0, full_address(errcnt_offset(order[4]))),
+             stimulus::xfer(0, full_address(errcnt_offset(order[2]))),
+             stimulus::xfer(1, full_address(errcnt_offset(order[0])), $urandom),
+             stimulus::xfer(0, full_address(errcnt_offset(order[0]))),
+             stimulus::xfer(0, full_address(16'h0000))};
+    @(posedge hclk);
+    ahb_run(list);
+    expect_list(list, "clears back to back");
+    read_counters("clears back to back");
+
+    // clears among good beats and rejects of every class
+    for (int step = 0; step < 3; step++) begin
+      for (int chunk = 0; chunk < busy.size; chunk++) begin
+        push(INTAKE_RX, stimulus::beat_for(busy, INTAKE_RX, chunk, 1, 0, step));
+        push(INTAKE_LC, stimulus::beat_for(busy, INTAKE_LC, (chunk + 16) % busy.size, 0, 0, step));
+        if ($urandom_range(2, 0) == 0) push(chunk % 2, stimulus::reject_beat(quiet, off, int'($urandom_range(5, 1)), chunk % 2));
+      end
+      repeat (4) begin
+        clear_counter(int'($urandom_range(5, 1)), $urandom, "clears in traffic");
+        wait_cycles(int'($urandom_range(12, 0)));
+      end
+      drain(1000, "clears in traffic");
+      read_counters("clears in traffic");
+    end
+    check_progress(busy.collective);
+
+    clear_sweep(quiet, off);
+
+    // collective 2 in mid-step beside the counter words
+    shadow = stimulus::new_setup(2, OP_SUM, 0, 1, 0, 128, 8);
+    configure(shadow);
+    clears_beside_shadow(quiet, off, shadow);
+    clears_at_map_edges(quiet, off);
+    clears_refused_by_format(quiet, off);
+    check_shadow(shadow.collective, "collective 2 after the probes");
+    set_enable(shadow.collective, 0);
+
+    // a saturated counter clears to zero and counts again
+    saturated = int'($urandom_range(5, 1));
+    count = 'hFFFF + 2 - model.errcnt[saturated];
+    for (int k = 0; k < count; k++) begin
+      while (feed[0].size() + feed[1].size() > 32) @(posedge core_clk);
+      push(k % 2, stimulus::reject_beat(quiet, off, saturated, k % 2));
+    end
+    drain(2000, "saturating");
+    read_counters("saturated");
+    clear_counter(saturated, $urandom, "clear at saturation");
+    read_counters("clear at saturation");
+    for (int k = 1; k <= 2; k++) begin
+      push_rejects(quiet, off, saturated, 1);
+      drain(200, "counting after saturation");
+      read_counters("counting after saturation");
+    end
+
+    // during a core reset a clear answers ERROR and changes nothing
+    for (int c = 1; c <= 5; c++) push_rejects(quiet, off, c, c);
+    drain(300, "before core reset");
+    read_counters("before core reset");
+    reg_write(16'h0008, $urandom);
+    #(0.29);
+    model.core_in_reset = 1;
+    core_rst_n = 1'b0;
+    wait_hclk(6);
+    for (int c = 1; c <= 5; c++) reg_write(errcnt_offset(c), $urandom);
+    reg_check(errcnt_offset(1));
+    reg_check(16'h0000);
+    reg_check(16'h0008);
+    reg_check(16'h000C);
+    wait_cycles(40);
+
+    // rejects wait at the intakes through the reset; from the first cycle in which STATUS shows the
+    // core side out of reset, a clear behind it must be served, and it clears the rejects before it
+    first_class = int'($urandom_range(2, 1));
+    tries = 0;
+    okay = 0;
+    early = 0;
+    fork
+      begin
+        wait_hclk(5);
+        #(0.21);
+        core_rst_n = 1'b1;
+        count = reject_total[first_class];
+        for (int k = 0; k < 4; k++) push(k % 2, stimulus::reject_beat(quiet, off, 1 + k / 2, k % 2));
+      end
+      begin
+        @(posedge hclk);
+        do begin
+          list = '{stimulus::xfer(0, full_address(16'h000C)),
+                   stimulus::xfer(1, full_address(errcnt_offset(first_class)), $urandom)};
+          ahb_run(list);
+          tries++;
+          if (!list[0].done || list[0].error) fail("STATUS read after the core reset answered ERROR");
+          else if (!list[0].rdata[0] && list[1].error) fail("the first clear after the core reset answered ERROR");
+          if (list[0].rdata[0] && list[1].error) early++;
+          okay = list[1].done && !list[1].error;
+        end while (!okay && tries < 40);
+      end
+    join
+    if (early == 0) fail("no clear was refused while the core side was in reset");
+    if (okay) clear_answered(first_class, list[1], "first clear after the core reset");
+    else fail("no clear served after the core reset");
+    wait_core_ready();
+    drain(300, "after core reset");
+    note($sformatf("first clear after the core reset: %0d refused before it, %0d rejects of class %0d accepted before it",
+                   early, reject_total[first_class] - count - rejects_after(first_class, clear_address_ns[first_class], 1),
+                   first_class));
+    read_counters("after core reset");
+    push_rejects(quiet, off, first_class, 2);
+    drain(300, "counting after core reset");
+    read_counters("counting after core reset");
+    reg_check(16'h0008);
+    reg_check(16'h0000);
+    for (int w = 0; w < 6; w++) reg_check(16'h0800 + 16'(32 * quiet.collective + 4 * w));
+    for (int w = 0; w < 4; w++) reg_check(16'h4000 + 16'(16 * quiet.template_index + 4 * w));
+  endtask
