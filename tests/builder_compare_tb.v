`timescale 1ns/100ps

module builder_compare_tb;

  localparam DEPTH = 7;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus
  reg          rst = 1'b1;
  reg          scan_en = 1'b0;
  reg          s3_lookup = 1'b0;
  reg  [7:0]   s3_template = 8'd0;
  reg          tpl_req = 1'b0;
  reg          tpl_write = 1'b0;
  reg  [7:0]   tpl_index = 8'd0;
  reg  [1:0]   tpl_word = 2'd0;
  reg  [31:0]  tpl_wdata = 32'd0;
  reg          wb_send = 1'b0;
  reg  [7:0]   wb_collective = 8'd0;
  reg  [7:0]   wb_step = 8'd0;
  reg  [7:0]   wb_chunk = 8'd0;
  reg  [15:0]  wb_rank = 16'd0;
  reg  [15:0]  wb_parent = 16'd0;
  reg          wb_barrier = 1'b0;
  reg          wb_root = 1'b0;
  reg  [511:0] wb_payload = 512'd0;
  reg          wb_cpl = 1'b0;
  reg  [127:0] wb_cpl_data = 128'd0;
  reg          wr_ready = 1'b0;
  reg          tx_tready = 1'b0;
  reg          cpl_ready = 1'b0;

  // outputs of both versions
  wire [31:0]  old_tpl_rdata, new_tpl_rdata;
  wire         old_tpl_done, new_tpl_done;
  wire [3:0]   old_sq_count, new_sq_count;
  wire [3:0]   old_cq_count, new_cq_count;
  wire         old_wr_valid, new_wr_valid;
  wire [127:0] old_wr_desc, new_wr_desc;
  wire         old_tx_tvalid, new_tx_tvalid;
  wire [511:0] old_tx_tdata, new_tx_tdata;
  wire [63:0]  old_tx_tuser, new_tx_tuser;
  wire         old_tx_tlast, new_tx_tlast;
  wire         old_cpl_valid, new_cpl_valid;
  wire [127:0] old_cpl_data, new_cpl_data;

  wrb_rel11 u_old (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .s3_lookup (s3_lookup), .s3_template (s3_template),
    .tpl_req (tpl_req), .tpl_write (tpl_write), .tpl_index (tpl_index), .tpl_word (tpl_word),
    .tpl_wdata (tpl_wdata), .tpl_rdata (old_tpl_rdata), .tpl_done (old_tpl_done),
    .wb_send (wb_send), .wb_collective (wb_collective), .wb_step (wb_step), .wb_chunk (wb_chunk),
    .wb_rank (wb_rank), .wb_parent (wb_parent), .wb_barrier (wb_barrier), .wb_root (wb_root),
    .wb_payload (wb_payload), .wb_cpl (wb_cpl), .wb_cpl_data (wb_cpl_data),
    .sq_count (old_sq_count), .cq_count (old_cq_count),
    .wr_valid (old_wr_valid), .wr_ready (wr_ready), .wr_desc (old_wr_desc),
    .tx_tvalid (old_tx_tvalid), .tx_tready (tx_tready), .tx_tdata (old_tx_tdata),
    .tx_tuser (old_tx_tuser), .tx_tlast (old_tx_tlast),
    .cpl_valid (old_cpl_valid), .cpl_ready (cpl_ready), .cpl_data (old_cpl_data)
  );

  wrb_bin1200 u_new (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .s3_lookup (s3_lookup), .s3_template (s3_template),
    .tpl_req (tpl_req), .tpl_write (tpl_write), .tpl_index (tpl_index), .tpl_word (tpl_word),
    .tpl_wdata (tpl_wdata), .tpl_rdata (new_tpl_rdata), .tpl_done (new_tpl_done),
    .wb_send (wb_send), .wb_collective (wb_collective), .wb_step (wb_step), .wb_chunk (wb_chunk),
    .wb_rank (wb_rank), .wb_parent (wb_parent), .wb_barrier (wb_barrier), .wb_root (wb_root),
    .wb_payload (wb_payload), .wb_cpl (wb_cpl), .wb_cpl_data (wb_cpl_data),
    .sq_count (new_sq_count), .cq_count (new_cq_count),
    .wr_valid (new_wr_valid), .wr_ready (wr_ready), .wr_desc (new_wr_desc),
    .tx_tvalid (new_tx_tvalid), .tx_tready (tx_tready), .tx_tdata (new_tx_tdata),
    .tx_tuser (new_tx_tuser), .tx_tlast (new_tx_tlast),
    .cpl_valid (new_cpl_valid), .cpl_ready (cpl_ready), .cpl_data (new_cpl_data)
  );

  wire [1023:0] old_outputs = {old_tpl_rdata, old_tpl_done, old_sq_count, old_cq_count, old_wr_valid, old_wr_desc,
                               old_tx_tvalid, old_tx_tdata, old_tx_tuser, old_tx_tlast, old_cpl_valid, old_cpl_data};
  wire [1023:0] new_outputs = {new_tpl_rdata, new_tpl_done, new_sq_count, new_cq_count, new_wr_valid, new_wr_desc,
                               new_tx_tvalid, new_tx_tdata, new_tx_tuser, new_tx_tlast, new_cpl_valid, new_cpl_data};

  // control registers and heads, which both versions must hold alike
  wire [255:0] old_control = {u_old.send_write_sel, u_old.send_read_sel, u_old.send_stored, u_old.send_count,
                              u_old.desc_pending, u_old.payload_pending, u_old.cpl_write_sel, u_old.cpl_read_sel,
                              u_old.cpl_stored, u_old.cpl_count, u_old.cpl_held, u_old.cpl_pending,
                              u_old.cpl_head_ahead, u_old.cpl_head, u_old.tpl_second, u_old.tpl_answered,
                              u_old.sends_ahead[0], u_old.sends_ahead[1], u_old.sends_ahead[2], u_old.sends_ahead[3],
                              u_old.sends_ahead[4], u_old.sends_ahead[5], u_old.sends_ahead[6], u_old.sends_ahead[7]};
  wire [255:0] new_control = {u_new.send_write_sel, u_new.send_read_sel, u_new.send_stored, u_new.send_count,
                              u_new.desc_pending, u_new.payload_pending, u_new.cpl_write_sel, u_new.cpl_read_sel,
                              u_new.cpl_stored, u_new.cpl_count, u_new.cpl_held, u_new.cpl_pending,
                              u_new.cpl_head_ahead, u_new.cpl_head, u_new.tpl_second, u_new.tpl_answered,
                              u_new.sends_ahead[0], u_new.sends_ahead[1], u_new.sends_ahead[2], u_new.sends_ahead[3],
                              u_new.sends_ahead[4], u_new.sends_ahead[5], u_new.sends_ahead[6], u_new.sends_ahead[7]};

  // stored entries: a live entry must match, a free one may not
  wire [7:0] send_entry_differs;
  wire [7:0] cpl_entry_differs;
  wire [7:0] send_entry_live;
  wire [7:0] cpl_entry_live;

  function live;
    input [7:0] read_sel;
    input [3:0] stored;
    input [2:0] index;
    integer n;
    reg [2:0] read_index;
    begin
      read_index = 3'd0;
      for (n = 0; n < 8; n = n + 1) begin
        if (read_sel[n]) begin
          read_index = n;
        end
      end
      live = (stored >= 4'd8) | ({1'b0, index - read_index} < stored);
    end
  endfunction

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : entry_check
      assign send_entry_differs[g] = u_old.send_entry[g].entry !== u_new.send_entry[g].entry;
      assign cpl_entry_differs[g] = u_old.cpl_entry[g].entry !== u_new.cpl_entry[g].entry;
      assign send_entry_live[g] = live(u_old.send_read_sel, u_old.send_stored, g);
      assign cpl_entry_live[g] = live(u_old.cpl_read_sel, u_old.cpl_stored, g);
    end
  endgenerate

  // run settings
  integer seed;
  integer first_seed;
  integer cycles;
  integer credit;
  integer r;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first_seed = seed;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("credit=%d", credit)) credit = 1;
  end

  // mode of the current segment, in percent
  integer segment_left = 0;
  integer wr_percent, tx_percent, cpl_ready_percent, issue_percent, send_percent, cpl_percent;
  integer scan_segment;
  integer reset_left = 0;

  function integer pick;
    input integer value;
    input integer choice;
    begin
      case (choice)
        0: pick = 100;
        1: pick = 95;
        2: pick = 50;
        3: pick = 10;
        default: pick = 0;
      endcase
    end
  endfunction

  // pipeline between issue and write-back
  reg [DEPTH-1:0] line_valid = 0;
  reg [DEPTH-1:0] line_send = 0;
  reg [DEPTH-1:0] line_cpl = 0;
  reg             issue_pending = 1'b0;
  reg             issue_send = 1'b0;
  reg             issue_cpl = 1'b0;
  reg             rst_seen = 1'b0;
  integer         in_flight;
  integer         n;

  // results
  integer cycle = 0;
  integer compared = 0;
  integer output_mismatches = 0;
  integer control_mismatches = 0;
  integer live_entry_mismatches = 0;
  integer free_entry_differences = 0;
  integer send_bypass_cycles = 0, cpl_bypass_cycles = 0;
  integer send_push_pop = 0, cpl_push_pop = 0;
  integer send_full = 0, cpl_full = 0;
  integer send_nine = 0, cpl_nine = 0;
  integer send_cpl_together = 0;
  integer resets_in_traffic = 0;
  integer scan_cycles = 0;
  integer wr_low_run = 0, wr_low_longest = 0;
  integer cpl_low_run = 0, cpl_low_longest = 0;
  integer cpl_waiting = 0;
  integer loaded_bins [0:7];
  integer kept_bins [0:3];
  integer write_bins [0:3];
  integer combos [0:255];
  integer distinct;
  integer empty_bins;

  // same template contents in both copies, so that descriptor fields are never unknown
  integer row;
  reg [127:0] template_value;

  initial begin
    #1;
    for (row = 0; row < 256; row = row + 1) begin
      template_value = {$random(seed), $random(seed), $random(seed), $random(seed)};
      u_old.u_template.u_macro.mem[row] = template_value;
      u_new.u_template.u_macro.mem[row] = template_value;
    end
  end

  initial begin
    for (n = 0; n < 8; n = n + 1) loaded_bins[n] = 0;
    for (n = 0; n < 4; n = n + 1) kept_bins[n] = 0;
    for (n = 0; n < 4; n = n + 1) write_bins[n] = 0;
    for (n = 0; n < 256; n = n + 1) combos[n] = 0;
  end

  // check just ahead of each rising edge, after the inputs of the cycle have settled
  always @(negedge clk) begin
    #4;
    if (cycle > 8) begin
      compared = compared + 1;
      if (old_outputs !== new_outputs) begin
        output_mismatches = output_mismatches + 1;
        if (output_mismatches <= 5) begin
          $display("cycle %0d: outputs differ: wr_valid %b/%b tx_tvalid %b/%b cpl_valid %b/%b sq %0d/%0d cq %0d/%0d desc %0h/%0h",
                   cycle, old_wr_valid, new_wr_valid, old_tx_tvalid, new_tx_tvalid, old_cpl_valid, new_cpl_valid,
                   old_sq_count, new_sq_count, old_cq_count, new_cq_count, old_wr_desc, new_wr_desc);
        end
      end
      if (old_control !== new_control) begin
        control_mismatches = control_mismatches + 1;
        if (control_mismatches <= 3) $display("cycle %0d: control registers differ", cycle);
      end
      if (((send_entry_differs & send_entry_live) != 0) || ((cpl_entry_differs & cpl_entry_live) != 0)) begin
        live_entry_mismatches = live_entry_mismatches + 1;
      end
      if (((send_entry_differs & ~send_entry_live) != 0) || ((cpl_entry_differs & ~cpl_entry_live) != 0)) begin
        free_entry_differences = free_entry_differences + 1;
      end

      // coverage, read from the 1.1 copy
      if (!rst) begin
        if (u_old.send_bypass) send_bypass_cycles = send_bypass_cycles + 1;
        if (u_old.cpl_bypass) cpl_bypass_cycles = cpl_bypass_cycles + 1;
        if (u_old.send_push & u_old.send_pop) send_push_pop = send_push_pop + 1;
        if (u_old.cpl_push & u_old.cpl_pop) cpl_push_pop = cpl_push_pop + 1;
        if (u_old.send_stored == 4'd8) send_full = send_full + 1;
        if (u_old.cpl_stored == 4'd8) cpl_full = cpl_full + 1;
        if (u_old.send_count == 4'd9) send_nine = send_nine + 1;
        if (u_old.cpl_count == 4'd9) cpl_nine = cpl_nine + 1;
        if (wb_send & wb_cpl) send_cpl_together = send_cpl_together + 1;
        if (u_old.cpl_held & ~u_old.cpl_pending) cpl_waiting = cpl_waiting + 1;
        if (u_old.cpl_head_load) begin
          loaded_bins[{u_old.send_retire, u_old.cpl_store_empty,
                       (u_old.cpl_store_empty ? u_old.send_count_next : u_old.oldest_ahead) != 4'd0}] =
            loaded_bins[{u_old.send_retire, u_old.cpl_store_empty,
                         (u_old.cpl_store_empty ? u_old.send_count_next : u_old.oldest_ahead) != 4'd0}] + 1;
        end else begin
          kept_bins[{u_old.send_retire, u_old.cpl_head_ahead != 4'd0}] =
            kept_bins[{u_old.send_retire, u_old.cpl_head_ahead != 4'd0}] + 1;
        end
        if (u_old.cpl_push) begin
          write_bins[{wb_send, u_old.send_retire}] = write_bins[{wb_send, u_old.send_retire}] + 1;
        end
        combos[{u_old.send_push, u_old.send_pop, u_old.send_bypass, u_old.send_retire,
                u_old.cpl_push, u_old.cpl_pop, u_old.cpl_bypass, u_old.cpl_retire}] =
          combos[{u_old.send_push, u_old.send_pop, u_old.send_bypass, u_old.send_retire,
                  u_old.cpl_push, u_old.cpl_pop, u_old.cpl_bypass, u_old.cpl_retire}] + 1;
        if (u_old.desc_pending & ~wr_ready) begin
          wr_low_run = wr_low_run + 1;
          if (wr_low_run > wr_low_longest) wr_low_longest = wr_low_run;
        end else begin
          wr_low_run = 0;
        end
        if (u_old.cpl_pending & ~cpl_ready) begin
          cpl_low_run = cpl_low_run + 1;
          if (cpl_low_run > cpl_low_longest) cpl_low_longest = cpl_low_run;
        end else begin
          cpl_low_run = 0;
        end
      end
      if (scan_en) scan_cycles = scan_cycles + 1;
    end
  end

  // new inputs after each falling edge
  always @(negedge clk) begin
    cycle = cycle + 1;

    // segment mode
    if (segment_left == 0) begin
      r = $random(seed);
      segment_left = 20 + ({r} % 1500);
      wr_percent = pick(0, {$random(seed)} % 5);
      tx_percent = pick(0, {$random(seed)} % 5);
      cpl_ready_percent = pick(0, {$random(seed)} % 5);
      issue_percent = pick(0, {$random(seed)} % 5);
      r = {$random(seed)} % 3;
      send_percent = (r == 0) ? 100 : ((r == 1) ? 50 : 25);
      r = {$random(seed)} % 3;
      cpl_percent = (r == 0) ? 50 : ((r == 1) ? 20 : 5);
      scan_segment = ({$random(seed)} % 15) == 0;
    end
    segment_left = segment_left - 1;

    // resets, the first one and rare ones in traffic
    if (cycle <= 5) begin
      rst = 1'b1;
    end else if (reset_left > 0) begin
      reset_left = reset_left - 1;
      rst = reset_left != 0;
    end else if (({$random(seed)} % 2500) == 0) begin
      reset_left = 1 + ({$random(seed)} % 40);
      rst = 1'b1;
      if ((u_old.send_count != 4'd0) || (u_old.cpl_count != 4'd0)) resets_in_traffic = resets_in_traffic + 1;
    end else begin
      rst = 1'b0;
    end

    // the tracker clears its pipeline one edge into a reset
    if (rst_seen) begin
      line_valid = 0;
      issue_pending = 1'b0;
    end
    line_valid = {line_valid[DEPTH-2:0], issue_pending};
    line_send = {line_send[DEPTH-2:0], issue_send};
    line_cpl = {line_cpl[DEPTH-2:0], issue_cpl};
    rst_seen = rst;

    wb_send = line_valid[DEPTH-1] & line_send[DEPTH-1];
    wb_cpl = line_valid[DEPTH-1] & line_cpl[DEPTH-1];
    s3_lookup = line_valid[DEPTH-2] & line_send[DEPTH-2];
    s3_template = $random(seed);

    // issue under the credit rule of the tracker
    in_flight = 0;
    for (n = 0; n < DEPTH; n = n + 1) in_flight = in_flight + line_valid[n];
    issue_pending = ({$random(seed)} % 100) < issue_percent;
    if (credit != 0) begin
      issue_pending = issue_pending & (u_old.send_count + in_flight <= 8) & (u_old.cpl_count + in_flight <= 8) & ~rst;
    end
    issue_send = ({$random(seed)} % 100) < send_percent;
    issue_cpl = ({$random(seed)} % 100) < cpl_percent;

    // write-back fields
    wb_collective = $random(seed);
    wb_step = $random(seed);
    wb_chunk = $random(seed);
    wb_rank = $random(seed);
    wb_parent = $random(seed);
    wb_barrier = ({$random(seed)} % 4) == 0;
    wb_root = $random(seed);
    for (n = 0; n < 16; n = n + 1) wb_payload[32*n +: 32] = $random(seed);
    for (n = 0; n < 4; n = n + 1) wb_cpl_data[32*n +: 32] = $random(seed);

    // template port, two cycles a request
    if (tpl_req & ~u_old.tpl_second) begin
      tpl_req = 1'b1;
    end else if (({$random(seed)} % 200) == 0) begin
      tpl_req = 1'b1;
      tpl_write = $random(seed);
      tpl_index = $random(seed);
      tpl_word = $random(seed);
      tpl_wdata = $random(seed);
    end else begin
      tpl_req = 1'b0;
    end

    // ports
    wr_ready = ({$random(seed)} % 100) < wr_percent;
    tx_tready = ({$random(seed)} % 100) < tx_percent;
    cpl_ready = ({$random(seed)} % 100) < cpl_ready_percent;
    scan_en = scan_segment ? $random(seed) : 1'b0;

    if (cycle == cycles) begin
      #6;
      distinct = 0;
      for (n = 0; n < 256; n = n + 1) if (combos[n] != 0) distinct = distinct + 1;
      empty_bins = 0;
      for (n = 0; n < 8; n = n + 1) if (loaded_bins[n] == 0) empty_bins = empty_bins + 1;
      for (n = 0; n < 4; n = n + 1) if (kept_bins[n] == 0) empty_bins = empty_bins + 1;
      for (n = 0; n < 4; n = n + 1) if (write_bins[n] == 0) empty_bins = empty_bins + 1;
      $display("seed %0d credit %0d: %0d cycles compared, %0d with outputs differing",
               first_seed, credit, compared, output_mismatches);
      $display("stats compared=%0d output_mismatches=%0d control_mismatches=%0d live_entry_mismatches=%0d free_entry_differences=%0d",
               compared, output_mismatches, control_mismatches, live_entry_mismatches, free_entry_differences);
      $display("stats send_bypass=%0d send_push_pop=%0d send_stored_8=%0d send_count_9=%0d cpl_bypass=%0d cpl_push_pop=%0d cpl_stored_8=%0d cpl_count_9=%0d",
               send_bypass_cycles, send_push_pop, send_full, send_nine, cpl_bypass_cycles, cpl_push_pop, cpl_full, cpl_nine);
      $display("stats send_with_cpl=%0d cpl_held_for_sends=%0d resets_in_traffic=%0d scan_en_cycles=%0d combinations=%0d empty_count_bins=%0d",
               send_cpl_together, cpl_waiting, resets_in_traffic, scan_cycles, distinct, empty_bins);
      $display("longest wr_ready_low=%0d cpl_ready_low=%0d", wr_low_longest, cpl_low_longest);
      for (n = 0; n < 8; n = n + 1) begin
        $display("stats head_loaded_retire%0d_empty%0d_nonzero%0d=%0d", n[2], n[1], n[0], loaded_bins[n]);
      end
      for (n = 0; n < 4; n = n + 1) begin
        $display("stats head_kept_retire%0d_nonzero%0d=%0d", n[1], n[0], kept_bins[n]);
        $display("stats stored_write_send%0d_retire%0d=%0d", n[1], n[0], write_bins[n]);
      end
      if (output_mismatches != 0 || control_mismatches != 0 || live_entry_mismatches != 0) begin
        $fatal(1, "COMPARE FAIL");
      end else if (send_bypass_cycles == 0 || cpl_bypass_cycles == 0 || send_push_pop == 0 || cpl_push_pop == 0 ||
                   send_full == 0 || cpl_full == 0 || resets_in_traffic == 0 || scan_cycles == 0 || empty_bins != 0) begin
        $fatal(1, "COMPARE FAIL: a case was never reached");
      end else begin
        $display("COMPARE PASS");
        $finish;
      end
    end
  end

endmodule
