module coe_step_tracker (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          rx_head_valid,
  input  wire [511:0]  rx_head_data,
  input  wire [39:0]   rx_head_tag,
  input  wire          rx_head_reserved_bad,
  input  wire          rx_head_collective_bad,
  input  wire [1:0]    rx_slot_valid,
  input  wire [27:0]   rx_slot_key,
  input  wire [1:0]    rx_slot_bad,
  input  wire [1:0]    rx_order_before,
  output wire          rx_pop,

  input  wire          lc_head_valid,
  input  wire          lc_head_slot,
  input  wire [511:0]  lc_head_data,
  input  wire [39:0]   lc_head_tag,
  input  wire          lc_head_reserved_bad,
  input  wire          lc_head_collective_bad,
  input  wire [1:0]    lc_slot_valid,
  input  wire [27:0]   lc_slot_key,
  input  wire [1:0]    lc_slot_bad,
  input  wire [1:0]    lc_order_before,
  output wire          lc_pop,

  output wire          psum_rd_en,
  output wire [6:0]    psum_rd_row,
  input  wire [1023:0] psum_rd_data,
  output wire          psum_wr_en,
  output wire [6:0]    psum_wr_row,
  output wire          psum_wr_half,

  output wire [15:0]   lane_valid,
  output wire [31:0]   lane_op,
  output wire [15:0]   lane_fp,
  output wire [15:0]   lane_first,
  output wire [15:0]   lane_fwd,
  output wire [511:0]  lane_a,
  output wire [511:0]  lane_b,

  output wire          s3_lookup,
  output wire [7:0]    s3_template,
  output wire          tpl_req,
  output wire          tpl_write,
  output wire [7:0]    tpl_index,
  output wire [1:0]    tpl_word,
  output wire [31:0]   tpl_wdata,
  input  wire [31:0]   tpl_rdata,
  input  wire          tpl_done,

  output wire          wb_send,
  output wire [7:0]    wb_collective,
  output wire [7:0]    wb_step,
  output wire [7:0]    wb_chunk,
  output wire [15:0]   wb_rank,
  output wire [15:0]   wb_parent,
  output wire          wb_barrier,
  output wire          wb_root,
  output wire          wb_cpl,
  output wire [127:0]  wb_cpl_data,
  input  wire [3:0]    sq_count,
  input  wire [3:0]    cq_count,

  input  wire          core_req_valid,
  input  wire          core_req_write,
  input  wire [15:2]   core_req_addr,
  input  wire [31:0]   core_req_wdata,
  output wire          core_req_done,
  output wire [31:0]   core_resp_rdata,
  output wire          core_resp_error
);

  localparam [4:0] SERVICE_IDLE           = 5'd0;
  localparam [4:0] SERVICE_DECODE         = 5'd1;
  localparam [4:0] SERVICE_READ           = 5'd2;
  localparam [4:0] SERVICE_READ_WAIT      = 5'd3;
  localparam [4:0] SERVICE_PROGRESS       = 5'd4;
  localparam [4:0] SERVICE_PROGRESS_WAIT  = 5'd5;
  localparam [4:0] SERVICE_TOPOLOGY_READ  = 5'd6;
  localparam [4:0] SERVICE_TOPOLOGY_WRITE = 5'd7;
  localparam [4:0] SERVICE_TOPOLOGY_WAIT  = 5'd8;
  localparam [4:0] SERVICE_TEMPLATE_1     = 5'd9;
  localparam [4:0] SERVICE_TEMPLATE_2     = 5'd10;
  localparam [4:0] SERVICE_TEMPLATE_WAIT  = 5'd11;
  localparam [4:0] SERVICE_CLEAR          = 5'd12;
  localparam [4:0] SERVICE_ZERO           = 5'd13;
  localparam [4:0] SERVICE_DRAIN          = 5'd14;
  localparam [4:0] SERVICE_ANSWER         = 5'd15;
  localparam [4:0] SERVICE_RELEASE        = 5'd16;

  // stage valids and service bubbles
  reg          is_valid;
  reg          is_service_read;
  reg          is_service_progress;
  reg          is_service_topology;
  reg          is_service_template;
  reg          rd_valid;
  reg          rd_service_read;
  reg          rd_service_progress;
  reg          rd_service_template;
  reg          op_valid;
  reg          op_service_progress;
  reg          op_service_template;
  reg          s1_valid;
  reg          s1_service_template;
  reg          s2_valid;
  reg          s2_service_template;
  reg          s3_valid;
  reg          s3_service_template;
  reg          s4_valid;
  reg  [2:0]   in_flight;

  // IS register
  reg  [7:0]   is_collective;
  reg  [7:0]   is_step;
  reg  [7:0]   is_chunk;
  reg  [15:0]  is_source;
  reg          is_reserved_bad;
  reg          is_collective_bad;
  reg          is_local;
  reg          is_enabled;
  reg  [7:0]   is_absolute;
  reg          is_forward;
  reg  [511:0] is_data;

  // RD register
  reg  [7:0]   rd_collective;
  reg  [7:0]   rd_step;
  reg  [7:0]   rd_chunk;
  reg  [15:0]  rd_source;
  reg          rd_reserved_bad;
  reg          rd_collective_bad;
  reg          rd_local;
  reg          rd_enabled;
  reg  [7:0]   rd_absolute;
  reg          rd_forward;
  reg  [511:0] rd_data;
  reg  [4:0]   rd_count;
  reg          rd_chunk_bad;
  reg  [8:0]   rd_size;
  reg          rd_same_as_op;
  reg          rd_same_as_s1;

  // OP register, control part
  reg          op_good;
  reg          op_last;
  reg          op_step_done;
  reg  [2:0]   op_class;
  reg  [7:0]   op_collective;
  reg  [7:0]   op_step;
  reg  [7:0]   op_chunk;
  reg  [15:0]  op_source;
  reg  [15:0]  op_rank;
  reg  [15:0]  op_parent;
  reg          op_barrier;
  reg          op_root;
  reg  [7:0]   op_template_index;
  reg  [8:0]   op_size;
  reg          op_local;
  reg  [7:0]   op_absolute;
  reg          op_progress_write;
  reg  [31:0]  op_progress;
  reg          op_count_write;
  reg  [4:0]   op_count;

  // S1 to S4 control
  reg          s1_good;
  reg          s1_last;
  reg          s1_step_done;
  reg  [2:0]   s1_class;
  reg  [7:0]   s1_collective;
  reg  [7:0]   s1_step;
  reg  [7:0]   s1_chunk;
  reg  [15:0]  s1_source;
  reg  [15:0]  s1_rank;
  reg  [15:0]  s1_parent;
  reg          s1_barrier;
  reg          s1_root;
  reg  [7:0]   s1_template_index;
  reg  [8:0]   s1_size;
  reg          s1_local;
  reg  [7:0]   s1_absolute;
  reg          s1_progress_write;
  reg  [31:0]  s1_progress;

  reg          s2_good;
  reg          s2_last;
  reg          s2_step_done;
  reg  [2:0]   s2_class;
  reg  [7:0]   s2_collective;
  reg  [7:0]   s2_step;
  reg  [7:0]   s2_chunk;
  reg  [15:0]  s2_source;
  reg  [15:0]  s2_rank;
  reg  [15:0]  s2_parent;
  reg          s2_barrier;
  reg          s2_root;
  reg  [7:0]   s2_template_index;
  reg  [8:0]   s2_size;
  reg          s2_local;
  reg  [7:0]   s2_absolute;

  reg          s3_good;
  reg          s3_last;
  reg          s3_step_done;
  reg  [2:0]   s3_class;
  reg  [7:0]   s3_collective;
  reg  [7:0]   s3_step;
  reg  [7:0]   s3_chunk;
  reg  [15:0]  s3_source;
  reg  [15:0]  s3_rank;
  reg  [15:0]  s3_parent;
  reg          s3_barrier;
  reg          s3_root;
  reg  [7:0]   s3_template_index;
  reg  [8:0]   s3_size;
  reg          s3_local;
  reg  [7:0]   s3_absolute;

  reg          s4_good;
  reg          s4_last;
  reg          s4_step_done;
  reg  [2:0]   s4_class;
  reg  [7:0]   s4_collective;
  reg  [7:0]   s4_step;
  reg  [7:0]   s4_chunk;
  reg  [15:0]  s4_source;
  reg  [15:0]  s4_rank;
  reg  [15:0]  s4_parent;
  reg          s4_barrier;
  reg          s4_root;
  reg  [8:0]   s4_size;
  reg          s4_local;
  reg  [7:0]   s4_absolute;

  // collective table and error counters
  reg  [63:0]  enabled;
  reg  [511:0] window_base;
  reg  [575:0] window_size;

  // register service
  reg  [4:0]   service_state;
  reg          service_write;
  reg  [15:2]  service_address;
  reg  [31:0]  service_wdata;
  reg  [31:0]  service_rdata;
  reg          service_error;
  reg  [7:0]   clear_chunk;
  reg  [8:0]   clear_remaining;
  reg  [2:0]   drain_count;

  wire is_any = is_valid | is_service_read | is_service_progress | is_service_topology | is_service_template;
  wire rd_any = rd_valid | rd_service_read | rd_service_progress | rd_service_template;
  wire op_any = op_valid | op_service_progress | op_service_template;
  wire s1_any = s1_valid | s1_service_template;
  wire s2_any = s2_valid | s2_service_template;
  wire s3_any = s3_valid | s3_service_template;

  // service request decode
  wire [5:0] service_collective = service_address[10:5];
  wire [2:0] service_word = service_address[4:2];
  wire       region_errors = (service_address[15:8] == 8'h00) & (service_address[7:2] >= 6'h10) & (service_address[7:2] <= 6'h14);
  wire       region_collective = service_address[15:11] == 5'b00001;
  wire       region_topology = service_address[15:11] == 5'b00100;
  wire       region_template = service_address[15:12] == 4'b0100;

  wire       service_enabled = enabled[service_collective];
  wire [7:0] service_base = window_base[8*service_collective +: 8];
  wire [8:0] service_size = window_size[9*service_collective +: 9];
  wire [9:0] service_end = {2'b00, service_base} + {1'b0, service_size};
  wire       window_bad = (service_size == 9'd0) | (service_end > 10'd256) | service_base[0];

  wire       service_enable_set = region_collective & (service_word == 3'd5) & service_write & service_wdata[0];
  wire       service_step_write = region_collective & (service_word == 3'd3);

  wire in_decode = service_state == SERVICE_DECODE;
  wire in_clear = service_state == SERVICE_CLEAR;
  wire in_zero = service_state == SERVICE_ZERO;

  wire config_write = in_decode & service_write & region_collective & ~service_enabled & (((service_word == 3'd0) & (service_wdata[1:0] != 2'd3)) | (service_word == 3'd1));
  wire window_write = in_decode & service_write & region_collective & ~service_enabled & (service_word == 3'd2);
  wire collective_disable = in_decode & service_write & region_collective & service_enabled & (service_word == 3'd5) & ~service_wdata[0];

  // an enable write is seen one cycle before it is decoded, so issue stops
  // for that cycle to keep the collective's beats in the intakes
  wire enable_request = (service_state == SERVICE_IDLE) & core_req_valid & core_req_write & (core_req_addr[15:11] == 5'b00001) & (core_req_addr[4:2] == 3'd5) & core_req_wdata[0];

  wire bubble_read = (service_state == SERVICE_READ) | (service_state == SERVICE_TOPOLOGY_READ);
  wire bubble_progress = (service_state == SERVICE_PROGRESS) | in_zero;
  wire bubble_topology = service_state == SERVICE_TOPOLOGY_WRITE;
  wire bubble_template = (service_state == SERVICE_TEMPLATE_1) | (service_state == SERVICE_TEMPLATE_2);
  wire bubble = bubble_read | bubble_progress | bubble_topology | bubble_template;

  wire service_block = enable_request | bubble;
  wire hold_active = (in_decode & service_enable_set) | in_clear;

  // order keys
  wire [13:0] rx_key = {rx_head_tag[5:0], rx_head_tag[23:16]};
  wire [13:0] lc_key = {lc_head_tag[5:0], lc_head_tag[23:16]};
  wire        rx_tag_bad = rx_head_reserved_bad | rx_head_collective_bad;
  wire        lc_tag_bad = lc_head_reserved_bad | lc_head_collective_bad;

  wire [13:0] is_key = {is_collective[5:0], is_chunk};
  wire [13:0] rd_key = {rd_collective[5:0], rd_chunk};
  wire [13:0] op_key = {op_collective[5:0], op_chunk};
  wire [13:0] s1_key = {s1_collective[5:0], s1_chunk};
  wire [13:0] s2_key = {s2_collective[5:0], s2_chunk};
  wire [13:0] s3_key = {s3_collective[5:0], s3_chunk};

  // keys stand for absolute chunks because enabled windows never overlap;
  // beats already known to be rejected never write a sum
  wire is_live = is_valid & ~is_reserved_bad & ~is_collective_bad & is_enabled;
  wire rd_live = rd_valid & ~rd_reserved_bad & ~rd_collective_bad & rd_enabled;
  wire op_live = op_valid & op_good;
  wire s1_live = s1_valid & s1_good;
  wire s2_live = s2_valid & s2_good;
  wire s3_live = s3_valid & s3_good;

  // hazard check
  // stages are taken as they stand at the choice, one edge before IS, so a
  // beat now in S1 is in S4 when this one reaches OP and is forwarded
  wire rx_busy = (is_live & (is_key == rx_key)) | (rd_live & (rd_key == rx_key)) | (op_live & (op_key == rx_key)) | (s2_live & (s2_key == rx_key)) | (s3_live & (s3_key == rx_key));
  wire lc_busy = (is_live & (is_key == lc_key)) | (rd_live & (rd_key == lc_key)) | (op_live & (op_key == lc_key)) | (s2_live & (s2_key == lc_key)) | (s3_live & (s3_key == lc_key));
  // a beat six issues behind a write of the other half of its row would read
  // that row at the edge of the write, so it waits one cycle; bases are even,
  // so the other half of a row always belongs to the same collective
  wire s3_writes = s3_live & ~s3_last & ~s3_barrier;
  wire rx_row_busy = s3_writes & (s3_key == (rx_key ^ 14'd1));
  wire lc_row_busy = s3_writes & (s3_key == (lc_key ^ 14'd1));
  wire rx_forward = s1_live & (s1_key == rx_key);
  wire lc_forward = s1_live & (s1_key == lc_key);

  // order check
  wire rx_behind = (lc_slot_valid[0] & ~lc_slot_bad[0] & rx_order_before[0] & (lc_slot_key[13:0] == rx_key)) | (lc_slot_valid[1] & ~lc_slot_bad[1] & rx_order_before[1] & (lc_slot_key[27:14] == rx_key));
  wire lc_behind = (rx_slot_valid[0] & ~rx_slot_bad[0] & lc_order_before[0] & (rx_slot_key[13:0] == lc_key)) | (rx_slot_valid[1] & ~rx_slot_bad[1] & lc_order_before[1] & (rx_slot_key[27:14] == lc_key));

  // enable hold
  wire rx_held = hold_active & (rx_head_tag[5:0] == service_collective);
  wire lc_held = hold_active & (lc_head_tag[5:0] == service_collective);

  wire rx_ready = rx_head_valid & (rx_tag_bad | ~(rx_busy | rx_row_busy | rx_behind | rx_held));
  wire lc_ready = lc_head_valid & (lc_tag_bad | ~(lc_busy | lc_row_busy | lc_behind | lc_held));

  // credit check, nine send entries and ten completion entries
  wire [4:0] send_demand = {1'b0, sq_count} + {2'b00, in_flight};
  wire [4:0] completion_demand = {1'b0, cq_count} + {2'b00, in_flight};
  wire       credit_ok = (send_demand <= 5'd8) & (completion_demand <= 5'd9);

  // arbitration
  wire lc_earlier = lc_head_slot ? rx_order_before[1] : rx_order_before[0];
  wire issue_open = credit_ok & ~service_block;

  assign rx_pop = issue_open & rx_ready & ~(lc_ready & lc_earlier);
  assign lc_pop = issue_open & lc_ready & (~rx_ready | lc_earlier);

  wire issue = rx_pop | lc_pop;

  // window lookup for the absolute chunk
  wire [7:0] rx_base = window_base[8*rx_head_tag[5:0] +: 8];
  wire [7:0] lc_base = window_base[8*lc_head_tag[5:0] +: 8];
  wire [7:0] rx_absolute = rx_base + rx_head_tag[23:16];
  wire [7:0] lc_absolute = lc_base + lc_head_tag[23:16];
  wire       rx_enabled = enabled[rx_head_tag[5:0]];
  wire       lc_enabled = enabled[lc_head_tag[5:0]];

  // clock gates
  wire control_clk;
  wire issue_clk;
  wire pipe_clk;
  wire table_clk;
  wire service_clk;
  wire state_clk;
  wire topology_clk;

  wire progress_read = is_valid | is_service_read | is_service_progress;
  wire topology_enable = is_valid | is_service_read | is_service_topology;
  wire table_write = window_write | collective_disable | in_zero;

  coe_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  coe_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue | bubble | rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  coe_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (is_any | rd_any | op_any | s1_any | s2_any | s3_any | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  coe_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_write | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  coe_clock_gate u_gate_service (
    .clk         (clk),
    .enable      (core_req_valid | (service_state != SERVICE_IDLE) | rst),
    .test_enable (scan_en),
    .gated_clk   (service_clk)
  );

  coe_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (progress_read | op_progress_write | config_write | rst),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  coe_clock_gate u_gate_topology (
    .clk         (clk),
    .enable      (topology_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (topology_clk)
  );

  // stage valids
  always @(posedge control_clk) begin
    if (rst) begin
      is_valid <= 1'b0;
      is_service_read <= 1'b0;
      is_service_progress <= 1'b0;
      is_service_topology <= 1'b0;
      is_service_template <= 1'b0;
      rd_valid <= 1'b0;
      rd_service_read <= 1'b0;
      rd_service_progress <= 1'b0;
      rd_service_template <= 1'b0;
      op_valid <= 1'b0;
      op_service_progress <= 1'b0;
      op_service_template <= 1'b0;
      s1_valid <= 1'b0;
      s1_service_template <= 1'b0;
      s2_valid <= 1'b0;
      s2_service_template <= 1'b0;
      s3_valid <= 1'b0;
      s3_service_template <= 1'b0;
      s4_valid <= 1'b0;
      in_flight <= 3'd0;
    end else begin
      is_valid <= issue;
      is_service_read <= bubble_read;
      is_service_progress <= bubble_progress;
      is_service_topology <= bubble_topology;
      is_service_template <= bubble_template;
      rd_valid <= is_valid;
      rd_service_read <= is_service_read;
      rd_service_progress <= is_service_progress;
      rd_service_template <= is_service_template;
      op_valid <= rd_valid;
      op_service_progress <= rd_service_progress;
      op_service_template <= rd_service_template;
      s1_valid <= op_valid;
      s1_service_template <= op_service_template;
      s2_valid <= s1_valid;
      s2_service_template <= s1_service_template;
      s3_valid <= s2_valid;
      s3_service_template <= s2_service_template;
      s4_valid <= s3_valid;
      in_flight <= in_flight + {2'b00, issue} - {2'b00, s4_valid};
    end
  end

  // IS register
  always @(posedge issue_clk) begin
    is_collective <= bubble ? {2'b00, service_collective} : (lc_pop ? lc_head_tag[7:0] : rx_head_tag[7:0]);
    is_step <= lc_pop ? lc_head_tag[15:8] : rx_head_tag[15:8];
    is_chunk <= lc_pop ? lc_head_tag[23:16] : rx_head_tag[23:16];
    is_source <= lc_pop ? lc_head_tag[39:24] : rx_head_tag[39:24];
    is_reserved_bad <= lc_pop ? lc_head_reserved_bad : rx_head_reserved_bad;
    is_collective_bad <= lc_pop ? lc_head_collective_bad : rx_head_collective_bad;
    is_local <= lc_pop;
    is_enabled <= lc_pop ? lc_enabled : rx_enabled;
    is_absolute <= lc_pop ? lc_absolute : rx_absolute;
    is_forward <= lc_pop ? lc_forward : rx_forward;
    is_data <= lc_pop ? lc_head_data : rx_head_data;
  end

  // step-state and topology macros
  wire [63:0]  config_data;
  wire [63:0]  progress_data;
  wire [255:0] topology_data;
  wire [4:0]   arrival_count;

  wire [63:0] config_mask = (service_word == 3'd0) ? 64'h0000_0000_00FF_1F1F : 64'h0000_FFFF_0000_0000;

  coe_sram_1r1w_64x64 u_config (
    .clk           (state_clk),
    .read_enable   (progress_read),
    .read_address  (is_collective[5:0]),
    .read_data     (config_data),
    .write_enable  (config_write),
    .write_address (service_collective),
    .write_data    ({16'd0, service_wdata[15:0], service_wdata}),
    .write_mask    (config_mask)
  );

  coe_sram_1r1w_64x64 u_progress (
    .clk           (state_clk),
    .read_enable   (progress_read),
    .read_address  (is_collective[5:0]),
    .read_data     (progress_data),
    .write_enable  (op_progress_write),
    .write_address (op_collective[5:0]),
    .write_data    ({32'd0, op_progress}),
    .write_mask    (64'h0000_0000_FFFF_FFFF)
  );

  // the second bubble of a topology write finds the row of the first on the
  // macro output and writes it back with one word replaced
  reg [255:0] topology_merged;
  integer k;

  always @(*) begin
    topology_merged = topology_data;
    for (k = 0; k < 8; k = k + 1)
      if (service_word == k[2:0])
        topology_merged[32*k +: 32] = service_wdata;
  end

  coe_sram_sp_64x256 u_topology (
    .clk          (topology_clk),
    .enable       (topology_enable),
    .write_enable (is_service_topology),
    .address      (is_collective[5:0]),
    .write_data   (topology_merged),
    .read_data    (topology_data)
  );

  coe_arrival_counters u_counters (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_chunk   (is_absolute),
    .read_count   (arrival_count),
    .write_enable (op_count_write),
    .write_chunk  (op_absolute),
    .write_count  (op_count),
    .clear_enable (in_clear),
    .clear_chunk  (clear_chunk)
  );

  // partial-sum read
  assign psum_rd_en = is_valid;
  assign psum_rd_row = is_absolute[7:1];

  wire [8:0] is_size = window_size[9*is_collective[5:0] +: 9];

  // RD register
  always @(posedge pipe_clk) begin
    rd_collective <= is_collective;
    rd_step <= is_step;
    rd_chunk <= is_chunk;
    rd_source <= is_source;
    rd_reserved_bad <= is_reserved_bad;
    rd_collective_bad <= is_collective_bad;
    rd_local <= is_local;
    rd_enabled <= is_enabled;
    rd_absolute <= is_absolute;
    rd_forward <= is_forward;
    rd_data <= is_data;
    rd_count <= arrival_count;
    rd_chunk_bad <= {1'b0, is_chunk} >= is_size;
    rd_size <= is_size;
    rd_same_as_op <= is_collective[5:0] == rd_collective[5:0];
    rd_same_as_s1 <= is_collective[5:0] == op_collective[5:0];
  end

  // configuration fields
  wire [1:0]  config_op = config_data[1:0];
  wire        config_fp = config_data[2];
  wire        config_barrier = config_data[3];
  wire        config_root = config_data[4];
  wire [3:0]  config_children = config_data[11:8];
  wire        config_local = config_data[12];
  wire [7:0]  config_template = config_data[23:16];
  wire [15:0] config_rank = config_data[47:32];

  // the progress macro is written at e4, so a read at e2 misses the writes of
  // the two beats ahead and their write data replaces the macro word; the
  // collectives are compared a stage early to keep the compare off this path
  wire        forward_op = op_progress_write & rd_same_as_op;
  wire        forward_s1 = s1_progress_write & rd_same_as_s1;
  wire [31:0] progress = forward_op ? op_progress : (forward_s1 ? s1_progress : progress_data[31:0]);

  // source check
  reg child_match;
  integer j;

  always @(*) begin
    child_match = 1'b0;
    for (j = 1; j < 16; j = j + 1)
      if ((j <= config_children) & (topology_data[16*j +: 16] == rd_source))
        child_match = 1'b1;
  end

  wire source_bad = rd_local ? (~config_local | (rd_source != config_rank)) : ~child_match;
  wire step_bad = rd_step != progress[7:0];

  wire rd_good = rd_valid & ~rd_reserved_bad & ~rd_collective_bad & rd_enabled & ~rd_chunk_bad & ~step_bad & ~source_bad;

  reg [2:0] rd_class;

  always @(*) begin
    if (rd_reserved_bad)
      rd_class = 3'd1;
    else if (rd_collective_bad | ~rd_enabled)
      rd_class = 3'd2;
    else if (rd_chunk_bad)
      rd_class = 3'd3;
    else if (step_bad)
      rd_class = 3'd4;
    else if (source_bad)
      rd_class = 3'd5;
    else
      rd_class = 3'd0;
  end

  // first and last contribution
  wire [4:0] needed = {1'b0, config_children} + {4'd0, config_local};
  wire [4:0] count_next = rd_count + 5'd1;
  wire       rd_last = count_next >= needed;
  wire       rd_first = rd_count == 5'd0;

  // progress update
  wire [8:0]  chunks_next = progress[16:8] + 9'd1;
  wire        step_complete = chunks_next == rd_size;
  wire [7:0]  step_next = progress[7:0] + 8'd1;
  wire [7:0]  steps_done_next = progress[31:24] + 8'd1;
  wire [31:0] progress_advanced = step_complete ? {steps_done_next, 16'd0, step_next} : {progress[31:24], 7'd0, chunks_next, progress[7:0]};
  wire [31:0] progress_service = service_step_write ? {progress[31:8], service_wdata[7:0]} : {24'd0, progress[7:0]};

  // OP register, control part
  always @(posedge pipe_clk) begin
    if (rst) begin
      op_progress_write <= 1'b0;
      op_count_write <= 1'b0;
    end else begin
      op_progress_write <= (rd_good & rd_last) | rd_service_progress;
      op_count_write <= rd_good;
    end
  end

  always @(posedge pipe_clk) begin
    op_good <= rd_good;
    op_last <= rd_last;
    op_step_done <= rd_last & step_complete;
    op_class <= rd_class;
    op_collective <= rd_collective;
    op_step <= rd_step;
    op_chunk <= rd_chunk;
    op_source <= rd_source;
    op_rank <= config_rank;
    op_parent <= topology_data[15:0];
    op_barrier <= config_barrier;
    op_root <= config_root;
    op_template_index <= config_template;
    op_size <= rd_size;
    op_local <= rd_local;
    op_absolute <= rd_absolute;
    op_progress <= rd_service_progress ? progress_service : progress_advanced;
    op_count <= rd_last ? 5'd0 : count_next;
  end

  // OP register, one copy per lane
  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : lane
      reg        valid;
      reg [1:0]  op;
      reg        fp;
      reg        first;
      reg        forward;
      reg [31:0] a;
      reg [31:0] b;

      always @(posedge pipe_clk) begin
        if (rst)
          valid <= 1'b0;
        else
          valid <= rd_good & ~config_barrier;
      end

      always @(posedge pipe_clk) begin
        op <= config_op;
        fp <= config_fp;
        first <= rd_first;
        forward <= rd_forward;
        a <= rd_data[32*i+31:32*i];
        b <= rd_absolute[0] ? psum_rd_data[64*i+63:64*i+32] : psum_rd_data[64*i+31:64*i];
      end

      assign lane_valid[i] = valid;
      assign lane_op[2*i+1:2*i] = op;
      assign lane_fp[i] = fp;
      assign lane_first[i] = first;
      assign lane_fwd[i] = forward;
      assign lane_a[32*i+31:32*i] = a;
      assign lane_b[32*i+31:32*i] = b;
    end
  endgenerate

  // S1 to S4
  always @(posedge pipe_clk) begin
    if (rst)
      s1_progress_write <= 1'b0;
    else
      s1_progress_write <= op_progress_write;
  end

  always @(posedge pipe_clk) begin
    s1_good <= op_good;
    s1_last <= op_last;
    s1_step_done <= op_step_done;
    s1_class <= op_class;
    s1_collective <= op_collective;
    s1_step <= op_step;
    s1_chunk <= op_chunk;
    s1_source <= op_source;
    s1_rank <= op_rank;
    s1_parent <= op_parent;
    s1_barrier <= op_barrier;
    s1_root <= op_root;
    s1_template_index <= op_template_index;
    s1_size <= op_size;
    s1_local <= op_local;
    s1_absolute <= op_absolute;
    s1_progress <= op_progress;

    s2_good <= s1_good;
    s2_last <= s1_last;
    s2_step_done <= s1_step_done;
    s2_class <= s1_class;
    s2_collective <= s1_collective;
    s2_step <= s1_step;
    s2_chunk <= s1_chunk;
    s2_source <= s1_source;
    s2_rank <= s1_rank;
    s2_parent <= s1_parent;
    s2_barrier <= s1_barrier;
    s2_root <= s1_root;
    s2_template_index <= s1_template_index;
    s2_size <= s1_size;
    s2_local <= s1_local;
    s2_absolute <= s1_absolute;

    s3_good <= s2_good;
    s3_last <= s2_last;
    s3_step_done <= s2_step_done;
    s3_class <= s2_class;
    s3_collective <= s2_collective;
    s3_step <= s2_step;
    s3_chunk <= s2_chunk;
    s3_source <= s2_source;
    s3_rank <= s2_rank;
    s3_parent <= s2_parent;
    s3_barrier <= s2_barrier;
    s3_root <= s2_root;
    s3_template_index <= s2_template_index;
    s3_size <= s2_size;
    s3_local <= s2_local;
    s3_absolute <= s2_absolute;

    s4_good <= s3_good;
    s4_last <= s3_last;
    s4_step_done <= s3_step_done;
    s4_class <= s3_class;
    s4_collective <= s3_collective;
    s4_step <= s3_step;
    s4_chunk <= s3_chunk;
    s4_source <= s3_source;
    s4_rank <= s3_rank;
    s4_parent <= s3_parent;
    s4_barrier <= s3_barrier;
    s4_root <= s3_root;
    s4_size <= s3_size;
    s4_local <= s3_local;
    s4_absolute <= s3_absolute;
  end

  // error counters
  wire [79:0] error_count;

  genvar e;
  generate
    for (e = 0; e < 5; e = e + 1) begin : errors
      reg [15:0] count;

      always @(posedge pipe_clk) begin
        if (rst)
          count <= 16'd0;
        else if (op_valid & ~op_good & (op_class == e + 1) & ~&count)
          count <= count + 16'd1;
      end

      assign error_count[16*e+15:16*e] = count;
    end
  endgenerate

  // template lookup and template register port
  assign s3_lookup = s3_valid & s3_good & s3_last;
  assign s3_template = s3_template_index;
  assign tpl_req = s3_service_template;
  assign tpl_write = service_write;
  assign tpl_index = service_address[11:4];
  assign tpl_word = service_address[3:2];
  assign tpl_wdata = service_wdata;

  // write-back
  assign psum_wr_en = s4_valid & s4_good & ~s4_last & ~s4_barrier;
  assign psum_wr_row = s4_absolute[7:1];
  assign psum_wr_half = s4_absolute[0];

  assign wb_send = s4_valid & s4_good & s4_last;
  assign wb_collective = s4_collective;
  assign wb_step = s4_step;
  assign wb_chunk = s4_chunk;
  assign wb_rank = s4_rank;
  assign wb_parent = s4_parent;
  assign wb_barrier = s4_barrier;
  assign wb_root = s4_root;

  wire [127:0] step_completion = {72'd0, 8'd0, 7'd0, s4_size, 8'd0, s4_step, s4_collective, 8'h01};
  wire [127:0] error_completion = {71'd0, s4_local, 5'd0, s4_class, s4_source, s4_chunk, s4_step, s4_collective, 8'h02};

  assign wb_cpl = s4_valid & (~s4_good | s4_step_done);
  assign wb_cpl_data = s4_good ? step_completion : error_completion;

  // collective table
  always @(posedge table_clk) begin
    if (rst)
      enabled <= 64'd0;
    else if (in_zero)
      enabled[service_collective] <= 1'b1;
    else if (collective_disable)
      enabled[service_collective] <= 1'b0;
  end

  // The window entries are written as fixed slices in a loop. A variable
  // part-select as the target is elaborated by the mutation flow into a select
  // with a negative start, which its simulator reads as all zeros.
  integer w;

  always @(posedge table_clk) begin
    for (w = 0; w < 64; w = w + 1)
      if (window_write & (service_collective == w[5:0])) begin
        window_base[8*w +: 8] <= service_wdata[7:0];
        window_size[9*w +: 9] <= service_wdata[24:16];
      end
  end

  // words past ERRCNT5 are refused in decode
  wire [127:0] error_table = {48'd0, error_count};

  // register reads through a bubble
  reg [31:0] read_word;

  always @(*) begin
    if (region_topology)
      read_word = topology_data[32*service_word +: 32];
    else if (service_word == 3'd0)
      read_word = config_data[31:0] & 32'h00FF_1F1F;
    else if (service_word == 3'd1)
      read_word = {16'd0, config_data[47:32]};
    else if (service_word == 3'd3)
      read_word = {24'd0, progress[7:0]};
    else
      read_word = progress & 32'hFF01_FFFF;
  end

  // register service
  always @(posedge service_clk) begin
    if (rst) begin
      service_state <= SERVICE_IDLE;
      service_error <= 1'b0;
    end else begin
      case (service_state)
        SERVICE_IDLE: begin
          if (core_req_valid)
            service_state <= SERVICE_DECODE;
        end

        SERVICE_DECODE: begin
          service_error <= 1'b0;
          service_state <= SERVICE_ANSWER;
          if (region_collective) begin
            case (service_word)
              3'd0: begin
                if (~service_write)
                  service_state <= SERVICE_READ;
                else if (service_enabled | (service_wdata[1:0] == 2'd3))
                  service_error <= 1'b1;
              end
              3'd1: begin
                if (~service_write)
                  service_state <= SERVICE_READ;
                else if (service_enabled)
                  service_error <= 1'b1;
              end
              3'd2: begin
                if (service_write & service_enabled)
                  service_error <= 1'b1;
              end
              3'd3: begin
                if (~service_write)
                  service_state <= SERVICE_READ;
                else if (service_enabled)
                  service_error <= 1'b1;
                else
                  service_state <= SERVICE_PROGRESS;
              end
              3'd4: begin
                if (~service_write)
                  service_state <= SERVICE_READ;
                else
                  service_error <= 1'b1;
              end
              3'd5: begin
                if (service_write & service_wdata[0] & ~service_enabled) begin
                  if (window_bad)
                    service_error <= 1'b1;
                  else
                    service_state <= SERVICE_CLEAR;
                end
                if (collective_disable)
                  service_state <= SERVICE_DRAIN;
              end
              default: begin
                service_error <= 1'b1;
              end
            endcase
          end else if (region_topology) begin
            if (~service_write)
              service_state <= SERVICE_READ;
            else if (service_enabled)
              service_error <= 1'b1;
            else
              service_state <= SERVICE_TOPOLOGY_READ;
          end else if (region_template) begin
            service_state <= SERVICE_TEMPLATE_1;
          end else if (~region_errors | service_write) begin
            service_error <= 1'b1;
          end
        end

        SERVICE_READ: begin
          service_state <= SERVICE_READ_WAIT;
        end

        SERVICE_READ_WAIT: begin
          if (rd_service_read)
            service_state <= SERVICE_ANSWER;
        end

        SERVICE_PROGRESS: begin
          service_state <= SERVICE_PROGRESS_WAIT;
        end

        SERVICE_PROGRESS_WAIT: begin
          if (op_service_progress)
            service_state <= SERVICE_ANSWER;
        end

        SERVICE_TOPOLOGY_READ: begin
          service_state <= SERVICE_TOPOLOGY_WRITE;
        end

        SERVICE_TOPOLOGY_WRITE: begin
          service_state <= SERVICE_TOPOLOGY_WAIT;
        end

        SERVICE_TOPOLOGY_WAIT: begin
          service_state <= SERVICE_ANSWER;
        end

        SERVICE_TEMPLATE_1: begin
          service_state <= SERVICE_TEMPLATE_2;
        end

        SERVICE_TEMPLATE_2: begin
          service_state <= SERVICE_TEMPLATE_WAIT;
        end

        SERVICE_TEMPLATE_WAIT: begin
          if (tpl_done)
            service_state <= SERVICE_ANSWER;
        end

        SERVICE_CLEAR: begin
          if (clear_remaining == 9'd1)
            service_state <= SERVICE_ZERO;
        end

        SERVICE_ZERO: begin
          service_state <= SERVICE_PROGRESS_WAIT;
        end

        SERVICE_DRAIN: begin
          if (drain_count == 3'd0)
            service_state <= SERVICE_ANSWER;
        end

        SERVICE_ANSWER: begin
          service_state <= SERVICE_RELEASE;
        end

        SERVICE_RELEASE: begin
          if (~core_req_valid)
            service_state <= SERVICE_IDLE;
        end

        default: begin
          service_state <= SERVICE_IDLE;
        end
      endcase
    end
  end

  // request fields and answer data
  always @(posedge service_clk) begin
    if (service_state == SERVICE_IDLE) begin
      service_write <= core_req_write;
      service_address <= core_req_addr;
      service_wdata <= core_req_wdata;
    end

    if (in_decode) begin
      service_rdata <= 32'd0;
      if (region_collective & (service_word == 3'd2))
        service_rdata <= {7'd0, service_size, 8'd0, service_base};
      if (region_collective & (service_word == 3'd5))
        service_rdata <= {31'd0, service_enabled};
      if (region_errors)
        service_rdata <= {16'd0, error_table[16*service_word +: 16]};
      clear_chunk <= service_base;
      clear_remaining <= service_size;
      drain_count <= 3'd6;
    end

    if ((service_state == SERVICE_READ_WAIT) & rd_service_read & ~service_write)
      service_rdata <= read_word;

    if ((service_state == SERVICE_TEMPLATE_WAIT) & tpl_done & ~service_write)
      service_rdata <= tpl_rdata;

    if (in_clear) begin
      clear_chunk <= clear_chunk + 8'd1;
      clear_remaining <= clear_remaining - 9'd1;
    end

    if (service_state == SERVICE_DRAIN)
      drain_count <= drain_count - 3'd1;
  end

  assign core_req_done = service_state == SERVICE_ANSWER;
  assign core_resp_rdata = service_rdata;
  assign core_resp_error = service_error;

endmodule
