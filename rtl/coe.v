module coe #(
  parameter LANES = 16,
  parameter SCAN_CHAINS = 36
) (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          hclk,
  input  wire          hresetn,

  input  wire          rx_tvalid,
  output wire          rx_tready,
  input  wire [511:0]  rx_tdata,
  input  wire [63:0]   rx_tuser,
  input  wire          rx_tlast,

  input  wire          lc_tvalid,
  output wire          lc_tready,
  input  wire [511:0]  lc_tdata,
  input  wire [63:0]   lc_tuser,
  input  wire          lc_tlast,

  output wire          wr_valid,
  input  wire          wr_ready,
  output wire [127:0]  wr_desc,

  output wire          tx_tvalid,
  input  wire          tx_tready,
  output wire [511:0]  tx_tdata,
  output wire [63:0]   tx_tuser,
  output wire          tx_tlast,

  output wire          cpl_valid,
  input  wire          cpl_ready,
  output wire [127:0]  cpl_data,

  input  wire [15:0]   hbase,
  input  wire          hsel,
  input  wire [31:0]   haddr,
  input  wire [1:0]    htrans,
  input  wire          hwrite,
  input  wire [2:0]    hsize,
  input  wire [2:0]    hburst,
  input  wire [3:0]    hprot,
  input  wire          hmastlock,
  input  wire [31:0]   hwdata,
  input  wire          hready,
  output wire [31:0]   hrdata,
  output wire          hreadyout,
  output wire          hresp,

  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [SCAN_CHAINS-1:0] scan_in,
  output wire [SCAN_CHAINS-1:0] scan_out
);

  // only the 16-lane engine is built; any other count names a missing module
  // and stops elaboration
  generate
    if (LANES != 16) begin : lane_count_check
      coe_lanes_other_than_16_are_not_built u_stop ();
    end
  endgenerate

  // chains are stitched in the layout
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // core reset
  wire reset_clk;
  wire core_rst;

  coe_clock_gate u_gate_reset (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (reset_clk)
  );

  coe_reset_sync u_reset_sync (
    .clk         (reset_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  // intakes
  wire         rx_pop;
  wire         rx_head_valid;
  wire [511:0] rx_head_data;
  wire [39:0]  rx_head_tag;
  wire         rx_head_reserved_bad;
  wire         rx_head_collective_bad;
  wire [1:0]   rx_slot_valid;
  wire [27:0]  rx_slot_key;
  wire [1:0]   rx_slot_bad;
  wire [1:0]   rx_push_slot;
  wire [1:0]   rx_order_before;

  wire         lc_pop;
  wire         lc_head_valid;
  wire         lc_head_slot;
  wire [511:0] lc_head_data;
  wire [39:0]  lc_head_tag;
  wire         lc_head_reserved_bad;
  wire         lc_head_collective_bad;
  wire [1:0]   lc_slot_valid;
  wire [27:0]  lc_slot_key;
  wire [1:0]   lc_slot_bad;
  wire [1:0]   lc_push_slot;
  wire [1:0]   lc_order_before;

  coe_intake #(
    .OTHER_FIRST_ON_TIE (0)
  ) u_rx_intake (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .s_tvalid            (rx_tvalid),
    .s_tready            (rx_tready),
    .s_tdata             (rx_tdata),
    .s_tuser             (rx_tuser),
    .pop                 (rx_pop),
    .head_valid          (rx_head_valid),
    .head_slot           (),
    .head_data           (rx_head_data),
    .head_tag            (rx_head_tag),
    .head_reserved_bad   (rx_head_reserved_bad),
    .head_collective_bad (rx_head_collective_bad),
    .slot_valid          (rx_slot_valid),
    .slot_key            (rx_slot_key),
    .slot_bad            (rx_slot_bad),
    .push_slot           (rx_push_slot),
    .order_before        (rx_order_before),
    .other_slot_valid    (lc_slot_valid),
    .other_push_slot     (lc_push_slot)
  );

  // an rx beat accepted at the same edge as an lc beat counts as the earlier
  coe_intake #(
    .OTHER_FIRST_ON_TIE (1)
  ) u_lc_intake (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .s_tvalid            (lc_tvalid),
    .s_tready            (lc_tready),
    .s_tdata             (lc_tdata),
    .s_tuser             (lc_tuser),
    .pop                 (lc_pop),
    .head_valid          (lc_head_valid),
    .head_slot           (lc_head_slot),
    .head_data           (lc_head_data),
    .head_tag            (lc_head_tag),
    .head_reserved_bad   (lc_head_reserved_bad),
    .head_collective_bad (lc_head_collective_bad),
    .slot_valid          (lc_slot_valid),
    .slot_key            (lc_slot_key),
    .slot_bad            (lc_slot_bad),
    .push_slot           (lc_push_slot),
    .order_before        (lc_order_before),
    .other_slot_valid    (rx_slot_valid),
    .other_push_slot     (rx_push_slot)
  );

  // step tracker
  wire          psum_rd_en;
  wire [6:0]    psum_rd_row;
  wire [1023:0] psum_rd_data;
  wire          psum_wr_en;
  wire [6:0]    psum_wr_row;
  wire          psum_wr_half;

  wire [15:0]   lane_valid;
  wire [31:0]   lane_op;
  wire [15:0]   lane_fp;
  wire [15:0]   lane_first;
  wire [15:0]   lane_fwd;
  wire [511:0]  lane_a;
  wire [511:0]  lane_b;
  wire [511:0]  lane_sum;

  wire          s3_lookup;
  wire [7:0]    s3_template;
  wire          tpl_req;
  wire          tpl_write;
  wire [7:0]    tpl_index;
  wire [1:0]    tpl_word;
  wire [31:0]   tpl_wdata;
  wire [31:0]   tpl_rdata;
  wire          tpl_done;

  wire          wb_send;
  wire [7:0]    wb_collective;
  wire [7:0]    wb_step;
  wire [7:0]    wb_chunk;
  wire [15:0]   wb_rank;
  wire [15:0]   wb_parent;
  wire          wb_barrier;
  wire          wb_root;
  wire          wb_cpl;
  wire [127:0]  wb_cpl_data;
  wire [3:0]    sq_count;
  wire [3:0]    cq_count;

  wire          core_req_valid;
  wire          core_req_write;
  wire [15:2]   core_req_addr;
  wire [31:0]   core_req_wdata;
  wire          core_req_done;
  wire [31:0]   core_resp_rdata;
  wire          core_resp_error;

  coe_step_tracker u_tracker (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .rx_head_valid          (rx_head_valid),
    .rx_head_data           (rx_head_data),
    .rx_head_tag            (rx_head_tag),
    .rx_head_reserved_bad   (rx_head_reserved_bad),
    .rx_head_collective_bad (rx_head_collective_bad),
    .rx_slot_valid          (rx_slot_valid),
    .rx_slot_key            (rx_slot_key),
    .rx_slot_bad            (rx_slot_bad),
    .rx_order_before        (rx_order_before),
    .rx_pop                 (rx_pop),
    .lc_head_valid          (lc_head_valid),
    .lc_head_slot           (lc_head_slot),
    .lc_head_data           (lc_head_data),
    .lc_head_tag            (lc_head_tag),
    .lc_head_reserved_bad   (lc_head_reserved_bad),
    .lc_head_collective_bad (lc_head_collective_bad),
    .lc_slot_valid          (lc_slot_valid),
    .lc_slot_key            (lc_slot_key),
    .lc_slot_bad            (lc_slot_bad),
    .lc_order_before        (lc_order_before),
    .lc_pop                 (lc_pop),
    .psum_rd_en             (psum_rd_en),
    .psum_rd_row            (psum_rd_row),
    .psum_rd_data           (psum_rd_data),
    .psum_wr_en             (psum_wr_en),
    .psum_wr_row            (psum_wr_row),
    .psum_wr_half           (psum_wr_half),
    .lane_valid             (lane_valid),
    .lane_op                (lane_op),
    .lane_fp                (lane_fp),
    .lane_first             (lane_first),
    .lane_fwd               (lane_fwd),
    .lane_a                 (lane_a),
    .lane_b                 (lane_b),
    .s3_lookup              (s3_lookup),
    .s3_template            (s3_template),
    .tpl_req                (tpl_req),
    .tpl_write              (tpl_write),
    .tpl_index              (tpl_index),
    .tpl_word               (tpl_word),
    .tpl_wdata              (tpl_wdata),
    .tpl_rdata              (tpl_rdata),
    .tpl_done               (tpl_done),
    .wb_send                (wb_send),
    .wb_collective          (wb_collective),
    .wb_step                (wb_step),
    .wb_chunk               (wb_chunk),
    .wb_rank                (wb_rank),
    .wb_parent              (wb_parent),
    .wb_barrier             (wb_barrier),
    .wb_root                (wb_root),
    .wb_cpl                 (wb_cpl),
    .wb_cpl_data            (wb_cpl_data),
    .sq_count               (sq_count),
    .cq_count               (cq_count),
    .core_req_valid         (core_req_valid),
    .core_req_write         (core_req_write),
    .core_req_addr          (core_req_addr),
    .core_req_wdata         (core_req_wdata),
    .core_req_done          (core_req_done),
    .core_resp_rdata        (core_resp_rdata),
    .core_resp_error        (core_resp_error)
  );

  // partial sums
  coe_psum_buffer u_psum (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .rd_en   (psum_rd_en),
    .rd_row  (psum_rd_row),
    .rd_data (psum_rd_data),
    .wr_en   (psum_wr_en),
    .wr_row  (psum_wr_row),
    .wr_half (psum_wr_half),
    .wr_data (lane_sum)
  );

  // reduce lanes
  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : lane
      coe_reduce_lane u_lane (
        .clk      (core_clk),
        .rst      (core_rst),
        .scan_en  (scan_en),
        .in_valid (lane_valid[i]),
        .in_op    (lane_op[2*i+1:2*i]),
        .in_fp    (lane_fp[i]),
        .in_first (lane_first[i]),
        .in_fwd   (lane_fwd[i]),
        .in_a     (lane_a[32*i+31:32*i]),
        .in_b     (lane_b[32*i+31:32*i]),
        .s4_valid (),
        .s4_sum   (lane_sum[32*i+31:32*i])
      );
    end
  endgenerate

  // work-request builder
  coe_wr_builder u_builder (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .s3_lookup     (s3_lookup),
    .s3_template   (s3_template),
    .tpl_req       (tpl_req),
    .tpl_write     (tpl_write),
    .tpl_index     (tpl_index),
    .tpl_word      (tpl_word),
    .tpl_wdata     (tpl_wdata),
    .tpl_rdata     (tpl_rdata),
    .tpl_done      (tpl_done),
    .wb_send       (wb_send),
    .wb_collective (wb_collective),
    .wb_step       (wb_step),
    .wb_chunk      (wb_chunk),
    .wb_rank       (wb_rank),
    .wb_parent     (wb_parent),
    .wb_barrier    (wb_barrier),
    .wb_root       (wb_root),
    .wb_payload    (lane_sum),
    .wb_cpl        (wb_cpl),
    .wb_cpl_data   (wb_cpl_data),
    .sq_count      (sq_count),
    .cq_count      (cq_count),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_desc       (wr_desc),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (tx_tready),
    .tx_tdata      (tx_tdata),
    .tx_tuser      (tx_tuser),
    .tx_tlast      (tx_tlast),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data)
  );

  // register window and crossing
  wire        fab_req;
  wire        fab_write;
  wire [15:2] fab_addr;
  wire [31:0] fab_wdata;
  wire        fab_done;
  wire [31:0] fab_rdata;
  wire        fab_error;
  wire        fab_busy;

  coe_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .core_rst  (core_rst),
    .hbase     (hbase),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .fab_req   (fab_req),
    .fab_write (fab_write),
    .fab_addr  (fab_addr),
    .fab_wdata (fab_wdata),
    .fab_done  (fab_done),
    .fab_rdata (fab_rdata),
    .fab_error (fab_error),
    .fab_busy  (fab_busy)
  );

  coe_cdc_handshake u_cdc (
    .hclk            (hclk),
    .hrst            (~hresetn),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .fab_req         (fab_req),
    .fab_write       (fab_write),
    .fab_addr        (fab_addr),
    .fab_wdata       (fab_wdata),
    .fab_done        (fab_done),
    .fab_rdata       (fab_rdata),
    .fab_error       (fab_error),
    .fab_busy        (fab_busy),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_req_done   (core_req_done),
    .core_resp_rdata (core_resp_rdata),
    .core_resp_error (core_resp_error)
  );

endmodule
