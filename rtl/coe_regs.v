module coe_regs #(
  parameter LANES = 16
) (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,
  input  wire        core_rst,

  input  wire [15:0] hbase,
  input  wire        hsel,
  input  wire [31:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [2:0]  hburst,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,

  output wire        fab_req,
  output wire        fab_write,
  output wire [15:2] fab_addr,
  output wire [31:0] fab_wdata,
  input  wire        fab_done,
  input  wire [31:0] fab_rdata,
  input  wire        fab_error,
  input  wire        fab_busy
);

  localparam [31:0] ID_VALUE = 32'h434F4501;
  localparam [31:0] CAP_VALUE = {16'd256, 8'd64, LANES[7:0]};

  wire hrst = ~hresetn;
  wire transfer = hsel & htrans[1] & hready;

  // clocks
  wire ctl_clk;
  wire addr_clk;

  coe_clock_gate u_ctl_gate (
    .clk         (hclk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  coe_clock_gate u_addr_gate (
    .clk         (hclk),
    .enable      (transfer | hrst),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  // core reset as seen here
  wire core_in_reset;

  coe_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (ctl_clk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // address decode
  wire [15:0] offset = haddr[15:0];
  wire [2:0]  word = offset[4:2];

  wire format_ok = (hsize == 3'b010) & (offset[1:0] == 2'b00) & (hburst == 3'b000) & (haddr[31:16] == hbase);

  wire engine_region = offset[15:8] == 8'h00;
  wire collective_region = offset[15:11] == 5'b00001;
  wire topology_region = offset[15:11] == 5'b00100;
  wire template_region = offset[15:12] == 4'b0100;

  wire id_word = engine_region & (offset[7:0] == 8'h00);
  wire cap_word = engine_region & (offset[7:0] == 8'h04);
  wire scratch_word = engine_region & (offset[7:0] == 8'h08);
  wire status_word = engine_region & (offset[7:0] == 8'h0C);
  wire errcnt_word = engine_region & (offset[7:6] == 2'b01) & (offset[5:2] <= 4'd4);

  wire collective_word = collective_region & (word <= 3'd5);
  wire progress_word = collective_region & (word == 3'd4);

  wire fabric_read_only = id_word | cap_word | status_word;
  wire fabric_mapped = fabric_read_only | scratch_word;
  wire core_mapped = errcnt_word | collective_word | topology_region | template_region;
  wire core_read_only = errcnt_word | progress_word;

  wire refused = ~format_ok | ~(fabric_mapped | core_mapped) | (hwrite & (fabric_read_only | core_read_only)) | (core_mapped & core_in_reset);

  // address phase
  reg        addr_write;
  reg [15:2] addr_word;

  always @(posedge addr_clk) begin
    addr_write <= hwrite;
    addr_word <= offset[15:2];
  end

  // fabric registers and response
  reg        ready_out;
  reg        error_out;
  reg        request_open;
  reg        scratch_write;
  reg [31:0] scratch;
  reg [31:0] read_data;

  wire error_first = error_out & ~ready_out;
  wire decode_slot = ~error_first & ~request_open & hready;
  wire core_abandon = request_open & core_in_reset;
  wire core_answer = request_open & fab_done;

  // a write in its data phase is forwarded to a read of SCRATCH in the next address phase
  wire [31:0] scratch_next = scratch_write ? hwdata : scratch;
  wire [31:0] status_value = {30'd0, fab_busy, core_in_reset};

  reg [31:0] fabric_value;

  always @(*) begin
    case (offset[3:2])
      2'd0: fabric_value = ID_VALUE;
      2'd1: fabric_value = CAP_VALUE;
      2'd2: fabric_value = scratch_next;
      default: fabric_value = status_value;
    endcase
  end

  always @(posedge ctl_clk) begin
    if (hrst) begin
      ready_out <= 1'b1;
      error_out <= 1'b0;
      request_open <= 1'b0;
      scratch_write <= 1'b0;
      scratch <= 32'd0;
    end else if (error_first) begin
      ready_out <= 1'b1;
    end else if (request_open) begin
      if (core_abandon) begin
        request_open <= 1'b0;
        error_out <= 1'b1;
      end else if (core_answer) begin
        request_open <= 1'b0;
        error_out <= fab_error;
        ready_out <= ~fab_error;
      end
    end else if (decode_slot) begin
      scratch <= scratch_next;
      scratch_write <= 1'b0;
      error_out <= 1'b0;
      ready_out <= 1'b1;
      if (transfer) begin
        if (refused) begin
          error_out <= 1'b1;
          ready_out <= 1'b0;
        end else if (core_mapped) begin
          request_open <= 1'b1;
          ready_out <= 1'b0;
        end else begin
          scratch_write <= hwrite;
        end
      end
    end
  end

  always @(posedge ctl_clk) begin
    if (decode_slot & transfer & ~refused & fabric_mapped & ~hwrite) begin
      read_data <= fabric_value;
    end else if (core_answer & ~core_abandon) begin
      read_data <= fab_rdata;
    end
  end

  assign hrdata = read_data;
  assign hreadyout = ready_out;
  assign hresp = error_out;

  // core side request
  assign fab_req = request_open;
  assign fab_write = addr_write;
  assign fab_addr = addr_word;
  assign fab_wdata = hwdata;

endmodule
