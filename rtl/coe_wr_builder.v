module coe_wr_builder (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         s3_lookup,
  input  wire [7:0]   s3_template,

  input  wire         tpl_req,
  input  wire         tpl_write,
  input  wire [7:0]   tpl_index,
  input  wire [1:0]   tpl_word,
  input  wire [31:0]  tpl_wdata,
  output wire [31:0]  tpl_rdata,
  output wire         tpl_done,

  input  wire         wb_send,
  input  wire [7:0]   wb_collective,
  input  wire [7:0]   wb_step,
  input  wire [7:0]   wb_chunk,
  input  wire [15:0]  wb_rank,
  input  wire [15:0]  wb_parent,
  input  wire         wb_barrier,
  input  wire         wb_root,
  input  wire [511:0] wb_payload,
  input  wire         wb_cpl,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] wb_cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   sq_count,
  output wire [3:0]   cq_count,

  output wire         wr_valid,
  input  wire         wr_ready,
  output wire [127:0] wr_desc,

  output wire         tx_tvalid,
  input  wire         tx_tready,
  output wire [511:0] tx_tdata,
  output wire [63:0]  tx_tuser,
  output wire         tx_tlast,

  output wire         cpl_valid,
  input  wire         cpl_ready,
  output wire [127:0] cpl_data
);

  localparam STORE = 8;
  localparam CPL_STORE = 9;

  // send entry: payload, rank, payload flag and the descriptor less its zero bits
  localparam SEND_WIDTH = 512 + 16 + 1 + 121;
  // completion entry: bits 1:0 and 56:8, the others are zero in both kinds
  localparam CPL_WIDTH = 51;

  // control clock
  wire ctl_clk;

  coe_clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // template port phases
  reg  tpl_second;
  wire tpl_first = tpl_req & ~tpl_second;
  wire tpl_merge = tpl_req & tpl_second;

  always @(posedge ctl_clk) begin
    if (rst) begin
      tpl_second <= 1'b0;
    end else begin
      tpl_second <= tpl_first;
    end
  end

  // template macro
  wire         tpl_clk;
  wire [127:0] template_row;
  reg  [127:0] merged_row;

  coe_clock_gate u_template_gate (
    .clk         (clk),
    .enable      (s3_lookup | tpl_req | rst),
    .test_enable (scan_en),
    .gated_clk   (tpl_clk)
  );

  always @(*) begin
    merged_row = template_row;
    case (tpl_word)
      2'd0: merged_row[31:0] = tpl_wdata;
      2'd1: merged_row[63:32] = tpl_wdata;
      2'd2: merged_row[95:64] = tpl_wdata;
      default: merged_row[127:96] = tpl_wdata;
    endcase
  end

  coe_sram_sp_256x128 u_template (
    .clk          (tpl_clk),
    .enable       (s3_lookup | tpl_first | (tpl_merge & tpl_write)),
    .write_enable (tpl_merge & tpl_write),
    .address      (tpl_req ? tpl_index : s3_template),
    .write_data   (merged_row),
    .read_data    (template_row)
  );

  // old word back to the register window
  wire        tpl_result_clk;
  reg  [31:0] tpl_old_word;
  reg         tpl_answered;

  coe_clock_gate u_tpl_result_gate (
    .clk         (clk),
    .enable      (tpl_merge | rst),
    .test_enable (scan_en),
    .gated_clk   (tpl_result_clk)
  );

  always @(posedge tpl_result_clk) begin
    case (tpl_word)
      2'd0: tpl_old_word <= template_row[31:0];
      2'd1: tpl_old_word <= template_row[63:32];
      2'd2: tpl_old_word <= template_row[95:64];
      default: tpl_old_word <= template_row[127:96];
    endcase
  end

  always @(posedge ctl_clk) begin
    if (rst) begin
      tpl_answered <= 1'b0;
    end else begin
      tpl_answered <= tpl_merge;
    end
  end

  assign tpl_rdata = tpl_old_word;
  assign tpl_done = tpl_answered;

  // descriptor from the template
  wire [8:0]  address_low = {1'b0, template_row[77:70]} + {1'b0, wb_chunk};
  wire [49:0] address_high = template_row[127:78];
  wire [49:0] ones_below;

  // the carry into the upper bits is applied last, because the template
  // arrives late in the cycle and an incrementer behind the sum is too slow
  assign ones_below[0] = 1'b1;

  genvar b;
  generate
    for (b = 1; b < 50; b = b + 1) begin : address_bit
      assign ones_below[b] = &address_high[b-1:0];
    end
  endgenerate

  wire [49:0] address_carried = address_high ^ (ones_below & {50{address_low[8]}});
  wire [63:0] send_address = {address_carried, address_low[7:0], template_row[69:64]};
  wire [15:0] destination = wb_root ? template_row[55:40] : wb_parent;

  wire [120:0] new_descriptor = {send_address, template_row[63:56], destination, wb_chunk, wb_step, wb_collective, wb_root, template_row[7:0]};
  wire [SEND_WIDTH-1:0] new_send = {wb_payload, wb_rank, ~wb_barrier, new_descriptor};
  wire [CPL_WIDTH-1:0] new_cpl = {wb_cpl_data[56:8], wb_cpl_data[1:0]};

  // each queue is a head entry, which drives the ports, and its stored entries
  // the completion queue stores one more, because a completion that follows a send is presented only after
  // the send has transferred, so it holds its entry for two cycles at the full rate
  reg [STORE-1:0] send_write_sel;
  reg [STORE-1:0] send_read_sel;
  reg [3:0]       send_stored;
  reg [3:0]       send_count;
  reg             desc_pending;
  reg             payload_pending;
  reg [CPL_STORE-1:0] cpl_write_sel;
  reg [CPL_STORE-1:0] cpl_read_sel;
  reg [3:0]       cpl_stored;
  reg [3:0]       cpl_count;
  reg             cpl_held;
  reg             cpl_pending;
  reg [3:0]       cpl_head_ahead;

  // send queue control
  wire send_store_empty = send_stored == 4'd0;
  wire send_head_free = (~desc_pending | wr_ready) & (~payload_pending | tx_tready);
  wire send_retire = (desc_pending | payload_pending) & send_head_free;
  wire send_pop = send_head_free & ~send_store_empty;
  wire send_bypass = send_head_free & send_store_empty & wb_send;
  wire send_push = wb_send & ~send_bypass;
  wire send_head_load = send_pop | send_bypass;

  wire [3:0] send_count_next = send_count + {3'd0, wb_send} - {3'd0, send_retire};

  // stored send entries
  wire [STORE*SEND_WIDTH-1:0] send_masked;
  wire [CPL_STORE*CPL_WIDTH-1:0] cpl_masked;

  genvar i;
  generate
    for (i = 0; i < STORE; i = i + 1) begin : send_entry
      wire entry_clk;
      reg  [SEND_WIDTH-1:0] entry;

      coe_clock_gate u_gate (
        .clk         (clk),
        .enable      ((send_push & send_write_sel[i]) | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= new_send;
      end

      assign send_masked[i*SEND_WIDTH +: SEND_WIDTH] = entry & {SEND_WIDTH{send_read_sel[i]}};
    end
  endgenerate

  reg [SEND_WIDTH-1:0] send_oldest;
  integer j;

  always @(*) begin
    send_oldest = {SEND_WIDTH{1'b0}};
    for (j = 0; j < STORE; j = j + 1) begin
      send_oldest = send_oldest | send_masked[j*SEND_WIDTH +: SEND_WIDTH];
    end
  end

  wire [SEND_WIDTH-1:0] send_head_next = send_store_empty ? new_send : send_oldest;

  // send head entry
  wire                  send_head_clk;
  reg  [SEND_WIDTH-1:0] send_head;

  coe_clock_gate u_send_head_gate (
    .clk         (clk),
    .enable      (send_head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (send_head_clk)
  );

  always @(posedge send_head_clk) begin
    send_head <= send_head_next;
  end

  always @(posedge ctl_clk) begin
    if (rst) begin
      send_write_sel <= {{(STORE-1){1'b0}}, 1'b1};
      send_read_sel <= {{(STORE-1){1'b0}}, 1'b1};
      send_stored <= 4'd0;
      send_count <= 4'd0;
      desc_pending <= 1'b0;
      payload_pending <= 1'b0;
    end else begin
      if (send_push) begin
        send_write_sel <= {send_write_sel[STORE-2:0], send_write_sel[STORE-1]};
      end
      if (send_pop) begin
        send_read_sel <= {send_read_sel[STORE-2:0], send_read_sel[STORE-1]};
      end
      send_stored <= send_stored + {3'd0, send_push} - {3'd0, send_pop};
      send_count <= send_count_next;
      if (send_head_load) begin
        desc_pending <= 1'b1;
        payload_pending <= send_head_next[121];
      end else begin
        desc_pending <= desc_pending & ~wr_ready;
        payload_pending <= payload_pending & ~tx_tready;
      end
    end
  end

  assign wr_valid = desc_pending & ~rst;
  assign tx_tvalid = payload_pending & ~rst;

  // completion queue control
  wire cpl_store_empty = cpl_stored == 4'd0;
  wire cpl_head_free = ~cpl_held | (cpl_pending & cpl_ready);
  wire cpl_retire = cpl_pending & cpl_ready;
  wire cpl_pop = cpl_head_free & ~cpl_store_empty;
  wire cpl_bypass = cpl_head_free & cpl_store_empty & wb_cpl;
  wire cpl_push = wb_cpl & ~cpl_bypass;
  wire cpl_head_load = cpl_pop | cpl_bypass;

  // sends still ahead of each stored completion
  reg [3:0] sends_ahead [0:CPL_STORE-1];
  reg [3:0] oldest_ahead;
  integer k;

  always @(*) begin
    oldest_ahead = 4'd0;
    for (k = 0; k < CPL_STORE; k = k + 1) begin
      oldest_ahead = oldest_ahead | (sends_ahead[k] & {4{cpl_read_sel[k]}});
    end
  end

  always @(posedge ctl_clk) begin
    for (k = 0; k < CPL_STORE; k = k + 1) begin
      if (rst) begin
        sends_ahead[k] <= 4'd0;
      end else if (cpl_push & cpl_write_sel[k]) begin
        sends_ahead[k] <= send_count_next;
      end else if (send_retire & (sends_ahead[k] != 4'd0)) begin
        sends_ahead[k] <= sends_ahead[k] - 4'd1;
      end
    end
  end

  wire [3:0] oldest_ahead_next = oldest_ahead - {3'd0, send_retire & (oldest_ahead != 4'd0)};
  wire [3:0] head_ahead_kept = cpl_head_ahead - {3'd0, send_retire & (cpl_head_ahead != 4'd0)};
  wire [3:0] head_ahead_next = cpl_head_load ? (cpl_store_empty ? send_count_next : oldest_ahead_next) : head_ahead_kept;
  wire       cpl_held_next = cpl_head_load | (cpl_held & ~cpl_retire);

  // stored completion entries
  generate
    for (i = 0; i < CPL_STORE; i = i + 1) begin : cpl_entry
      wire entry_clk;
      reg  [CPL_WIDTH-1:0] entry;

      coe_clock_gate u_gate (
        .clk         (clk),
        .enable      ((cpl_push & cpl_write_sel[i]) | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= new_cpl;
      end

      assign cpl_masked[i*CPL_WIDTH +: CPL_WIDTH] = entry & {CPL_WIDTH{cpl_read_sel[i]}};
    end
  endgenerate

  reg [CPL_WIDTH-1:0] cpl_oldest;

  always @(*) begin
    cpl_oldest = {CPL_WIDTH{1'b0}};
    for (j = 0; j < CPL_STORE; j = j + 1) begin
      cpl_oldest = cpl_oldest | cpl_masked[j*CPL_WIDTH +: CPL_WIDTH];
    end
  end

  // completion head entry
  wire                 cpl_head_clk;
  reg  [CPL_WIDTH-1:0] cpl_head;

  coe_clock_gate u_cpl_head_gate (
    .clk         (clk),
    .enable      (cpl_head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (cpl_head_clk)
  );

  always @(posedge cpl_head_clk) begin
    cpl_head <= cpl_store_empty ? new_cpl : cpl_oldest;
  end

  always @(posedge ctl_clk) begin
    if (rst) begin
      cpl_write_sel <= {{(CPL_STORE-1){1'b0}}, 1'b1};
      cpl_read_sel <= {{(CPL_STORE-1){1'b0}}, 1'b1};
      cpl_stored <= 4'd0;
      cpl_count <= 4'd0;
      cpl_held <= 1'b0;
      cpl_pending <= 1'b0;
      cpl_head_ahead <= 4'd0;
    end else begin
      if (cpl_push) begin
        cpl_write_sel <= {cpl_write_sel[CPL_STORE-2:0], cpl_write_sel[CPL_STORE-1]};
      end
      if (cpl_pop) begin
        cpl_read_sel <= {cpl_read_sel[CPL_STORE-2:0], cpl_read_sel[CPL_STORE-1]};
      end
      cpl_stored <= cpl_stored + {3'd0, cpl_push} - {3'd0, cpl_pop};
      cpl_count <= cpl_count + {3'd0, wb_cpl} - {3'd0, cpl_retire};
      cpl_held <= cpl_held_next;
      cpl_pending <= cpl_held_next & (head_ahead_next == 4'd0);
      cpl_head_ahead <= head_ahead_next;
    end
  end

  assign cpl_valid = cpl_pending & ~rst;

  assign sq_count = send_count;
  assign cq_count = cpl_count;

  // port fields
  wire [63:0] head_address = send_head[120:57];
  wire [7:0]  head_key = send_head[56:49];
  wire [15:0] head_destination = send_head[48:33];
  wire [7:0]  head_chunk = send_head[32:25];
  wire [7:0]  head_step = send_head[24:17];
  wire [7:0]  head_collective = send_head[16:9];
  wire        head_root = send_head[8];
  wire [7:0]  head_command = send_head[7:0];
  wire        head_payload = send_head[121];
  wire [15:0] head_rank = send_head[137:122];

  assign wr_desc = {head_address, head_key, head_destination, head_chunk, head_step, head_collective, 6'd0, head_root, head_payload, head_command};
  assign tx_tdata = send_head[SEND_WIDTH-1:138];
  assign tx_tuser = {24'd0, head_rank, head_chunk, head_step, head_collective};
  assign tx_tlast = 1'b1;
  assign cpl_data = {71'd0, cpl_head[50:2], 6'd0, cpl_head[1:0]};

endmodule
