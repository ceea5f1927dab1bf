`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int CHECKED_CYCLES = 200;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  wire         rx_tready;
  wire         lc_tready;
  wire         wr_valid;
  wire [127:0] wr_desc;
  wire         tx_tvalid;
  wire [511:0] tx_tdata;
  wire [63:0]  tx_tuser;
  wire         tx_tlast;
  wire         cpl_valid;
  wire [127:0] cpl_data;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  wire [35:0]  scan_out;

  coe dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .rx_tvalid  (1'b0),
    .rx_tready  (rx_tready),
    .rx_tdata   (512'd0),
    .rx_tuser   (64'd0),
    .rx_tlast   (1'b0),
    .lc_tvalid  (1'b0),
    .lc_tready  (lc_tready),
    .lc_tdata   (512'd0),
    .lc_tuser   (64'd0),
    .lc_tlast   (1'b0),
    .wr_valid   (wr_valid),
    .wr_ready   (1'b1),
    .wr_desc    (wr_desc),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (1'b1),
    .tx_tdata   (tx_tdata),
    .tx_tuser   (tx_tuser),
    .tx_tlast   (tx_tlast),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'b1),
    .cpl_data   (cpl_data),
    .hbase      (16'd0),
    .hsel       (1'b0),
    .haddr      (32'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hmastlock  (1'b0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (36'd0),
    .scan_out   (scan_out)
  );

  wire [6:0] controls = {rx_tready, lc_tready, wr_valid, tx_tvalid, cpl_valid, hreadyout, hresp};
  string names [7] = '{"rx_tready", "lc_tready", "wr_valid", "tx_tvalid", "cpl_valid", "hreadyout", "hresp"};

  int unknown_count = 0;

  // both resets at their minimum length
  initial begin
    fork
      begin
        fork
          repeat (8) @(posedge hclk);
          repeat (16) @(posedge core_clk);
        join
        #0.1 hresetn = 1'b1;
      end
      begin
        fork
          repeat (8) @(posedge hclk);
          repeat (32) @(posedge core_clk);
        join
        #0.1 core_rst_n = 1'b1;
      end
    join
    wait (core_rst_n && hresetn);

    // every cycle after both releases
    repeat (CHECKED_CYCLES) begin
      @(negedge core_clk);
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if ($isunknown(controls[6 - bit_index])) begin
          unknown_count++;
          $display("four-state: %s is %b at %0t", names[bit_index], controls[6 - bit_index], $time);
        end
      end
    end

    if (unknown_count == 0) begin
      $display("four-state: PASS, no control output unknown in %0d cycles after reset", CHECKED_CYCLES);
      $finish;
    end else begin
      $display("four-state: FAIL, %0d unknown control samples in %0d cycles after reset", unknown_count, CHECKED_CYCLES);
      $fatal(1, "four-state check failed");
    end
  end

endmodule
