`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 36;
  localparam int CYCLES = 1400;
  localparam int LONGEST = CYCLES / 2;

  logic clock = 1'b0;
  always #5.0 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];

  coe dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .hclk       (clock),
    .hresetn    (1'b1),
    .rx_tvalid  (1'b0),
    .rx_tready  (),
    .rx_tdata   (512'd0),
    .rx_tuser   (64'd0),
    .rx_tlast   (1'b0),
    .lc_tvalid  (1'b0),
    .lc_tready  (),
    .lc_tdata   (512'd0),
    .lc_tuser   (64'd0),
    .lc_tlast   (1'b0),
    .wr_valid   (),
    .wr_ready   (1'b0),
    .wr_desc    (),
    .tx_tvalid  (),
    .tx_tready  (1'b0),
    .tx_tdata   (),
    .tx_tuser   (),
    .tx_tlast   (),
    .cpl_valid  (),
    .cpl_ready  (1'b0),
    .cpl_data   (),
    .hbase      (16'd0),
    .hsel       (1'b0),
    .haddr      (32'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hmastlock  (1'b0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int failures = 0;
  int total = 0;
  int expected_flops = 0;

  initial begin
    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      $fatal(1, "scan shift: +scan_flops=N not given");
    end

    // shift a random pattern, one bit a cycle into every chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      shifted_out[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      shifted_in[cycle] = scan_in;
    end

    // each chain: the one length and polarity that explain its output
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = 0;
      automatic int inverted = 0;
      for (int delay = 1; delay <= LONGEST && length == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length == 0; polarity++) begin
          automatic bit matched = 1'b1;
          for (int cycle = LONGEST; cycle < CYCLES && matched; cycle++) begin
            if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ polarity[0])) begin
              matched = 1'b0;
            end
          end
          if (matched) begin
            length = delay;
            inverted = polarity;
          end
        end
      end
      if (length == 0) begin
        failures++;
        $display("scan shift: chain %0d does not shift (last output %b)", chain, shifted_out[CYCLES - 1][chain]);
      end else begin
        total += length;
        $display("scan shift: chain %0d length %0d%s", chain, length, inverted ? " inverted" : "");
      end
    end

    if (failures == 0 && total != expected_flops) begin
      failures++;
      $display("scan shift: the chains hold %0d flops, the netlist %0d", total, expected_flops);
    end

    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains shift, %0d flops", CHAINS, total);
      $finish;
    end else begin
      $display("scan shift: FAIL, %0d faults", failures);
      $fatal(1, "scan shift check failed");
    end
  end

endmodule
