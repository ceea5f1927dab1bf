module coe_cdc_handshake (
  input  wire        hclk,
  input  wire        hrst,
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        scan_en,

  input  wire        fab_req,
  input  wire        fab_write,
  input  wire [15:2] fab_addr,
  input  wire [31:0] fab_wdata,
  output wire        fab_done,
  output wire [31:0] fab_rdata,
  output wire        fab_error,
  output wire        fab_busy,

  output wire        core_req_valid,
  output wire        core_req_write,
  output wire [15:2] core_req_addr,
  output wire [31:0] core_req_wdata,
  input  wire        core_req_done,
  input  wire [31:0] core_resp_rdata,
  input  wire        core_resp_error
);

  // fabric side clocks
  wire fab_ctl_clk;
  wire fab_req_clk;
  wire fab_resp_clk;

  reg        req_flag;
  reg        done_pulse;
  wire       ack_seen;
  wire       open_seen;
  reg        ack_flag;
  reg        open_flag;
  reg [31:0] core_rdata_held;
  reg        core_error_held;

  wire fab_start = fab_req & ~fab_busy & ~hrst;
  wire fab_capture = req_flag & ack_seen;

  coe_clock_gate u_fab_ctl_gate (
    .clk         (hclk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (fab_ctl_clk)
  );

  // the data gates take no reset term, so a reset on either side never
  // changes fields that the other side may be sampling
  coe_clock_gate u_fab_req_gate (
    .clk         (hclk),
    .enable      (fab_start),
    .test_enable (scan_en),
    .gated_clk   (fab_req_clk)
  );

  coe_clock_gate u_fab_resp_gate (
    .clk         (hclk),
    .enable      (fab_capture),
    .test_enable (scan_en),
    .gated_clk   (fab_resp_clk)
  );

  // fabric side handshake
  wire [1:0] core_state_seen;

  coe_sync #(
    .WIDTH (2)
  ) u_fab_sync (
    .clk (fab_ctl_clk),
    .d   ({open_flag, ack_flag}),
    .q   (core_state_seen)
  );

  assign ack_seen = core_state_seen[0];
  assign open_seen = core_state_seen[1];

  // a dropped fab_req retracts an unanswered request, which only happens
  // while the core side is held in reset or while hrst is asserted
  always @(posedge fab_ctl_clk) begin
    if (hrst) begin
      req_flag <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      if (fab_start) begin
        req_flag <= 1'b1;
      end else if (fab_capture | ~fab_req) begin
        req_flag <= 1'b0;
      end

      done_pulse <= fab_capture;
    end
  end

  assign fab_busy = req_flag | ack_seen | open_seen;
  assign fab_done = done_pulse;

  // request fields held for the core side
  reg        held_write;
  reg [15:2] held_addr;
  reg [31:0] held_wdata;

  always @(posedge fab_req_clk) begin
    held_write <= fab_write;
    held_addr <= fab_addr;
    held_wdata <= fab_wdata;
  end

  // response taken from the core side
  reg [31:0] resp_rdata;
  reg        resp_error;

  always @(posedge fab_resp_clk) begin
    resp_rdata <= core_rdata_held;
    resp_error <= core_error_held;
  end

  assign fab_rdata = resp_rdata;
  assign fab_error = resp_error;

  // core side clocks
  wire core_ctl_clk;
  wire core_req_clk;
  wire core_resp_clk;

  reg  pending;
  wire req_seen;

  wire core_capture = req_seen & ~open_flag & ~core_rst;
  wire core_answer = core_req_done & pending & ~core_rst;

  coe_clock_gate u_core_ctl_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (core_ctl_clk)
  );

  coe_clock_gate u_core_req_gate (
    .clk         (core_clk),
    .enable      (core_capture),
    .test_enable (scan_en),
    .gated_clk   (core_req_clk)
  );

  coe_clock_gate u_core_resp_gate (
    .clk         (core_clk),
    .enable      (core_answer),
    .test_enable (scan_en),
    .gated_clk   (core_resp_clk)
  );

  // core side handshake
  coe_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (core_ctl_clk),
    .d   (req_flag),
    .q   (req_seen)
  );

  always @(posedge core_ctl_clk) begin
    if (core_rst) begin
      pending <= 1'b0;
      ack_flag <= 1'b0;
      open_flag <= 1'b0;
    end else begin
      if (core_capture) begin
        pending <= 1'b1;
      end else if (core_answer) begin
        pending <= 1'b0;
      end

      if (core_answer) begin
        ack_flag <= 1'b1;
      end else if (~req_seen) begin
        ack_flag <= 1'b0;
      end

      if (core_capture) begin
        open_flag <= 1'b1;
      end else if (ack_flag & ~req_seen) begin
        open_flag <= 1'b0;
      end
    end
  end

  // request as seen by the core side
  reg        core_write_held;
  reg [15:2] core_addr_held;
  reg [31:0] core_wdata_held;

  always @(posedge core_req_clk) begin
    core_write_held <= held_write;
    core_addr_held <= held_addr;
    core_wdata_held <= held_wdata;
  end

  assign core_req_valid = pending;
  assign core_req_write = core_write_held;
  assign core_req_addr = core_addr_held;
  assign core_req_wdata = core_wdata_held;

  // response held until the fabric side has taken it
  always @(posedge core_resp_clk) begin
    core_rdata_held <= core_resp_rdata;
    core_error_held <= core_resp_error;
  end

endmodule
