module coe_intake #(
  parameter OTHER_FIRST_ON_TIE = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         s_tvalid,
  output wire         s_tready,
  input  wire [511:0] s_tdata,
  input  wire [63:0]  s_tuser,

  input  wire         pop,
  output wire         head_valid,
  output wire         head_slot,
  output wire [511:0] head_data,
  output wire [39:0]  head_tag,
  output wire         head_reserved_bad,
  output wire         head_collective_bad,

  output wire [1:0]   slot_valid,
  output wire [27:0]  slot_key,
  output wire [1:0]   slot_bad,
  output wire [1:0]   push_slot,
  output wire [1:0]   order_before,
  input  wire [1:0]   other_slot_valid,
  input  wire [1:0]   other_push_slot
);

  reg         ready;
  reg  [1:0]  valid;
  reg         write_pointer;
  reg         read_pointer;
  reg  [1:0]  other_older_0;
  reg  [1:0]  other_older_1;

  reg  [511:0] data_0;
  reg  [511:0] data_1;
  reg  [39:0]  tag_0;
  reg  [39:0]  tag_1;
  reg          reserved_bad_0;
  reg          reserved_bad_1;
  reg          collective_bad_0;
  reg          collective_bad_1;

  // port transfer
  assign s_tready = ready & ~rst;

  wire transfer = s_tvalid & s_tready;

  assign push_slot = {transfer & write_pointer, transfer & ~write_pointer};

  wire [1:0] pop_slot = {pop & read_pointer, pop & ~read_pointer};
  wire [1:0] valid_next = (valid | push_slot) & ~pop_slot;

  // clock gates
  wire control_clk;
  wire slot_0_clk;
  wire slot_1_clk;

  coe_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  coe_clock_gate u_gate_slot_0 (
    .clk         (clk),
    .enable      (push_slot[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_0_clk)
  );

  coe_clock_gate u_gate_slot_1 (
    .clk         (clk),
    .enable      (push_slot[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_1_clk)
  );

  // buffer control
  always @(posedge control_clk) begin
    if (rst) begin
      ready <= 1'b1;
      valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready <= ~&valid_next;
      valid <= valid_next;
      write_pointer <= write_pointer ^ transfer;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // acceptance order against the other intake
  // a bit is set when the other intake's slot held a beat before this slot's
  // beat was accepted; ties count as the other first only in the lc copy
  wire [1:0] older_at_push = other_slot_valid | (OTHER_FIRST_ON_TIE ? other_push_slot : 2'b00);

  always @(posedge control_clk) begin
    if (rst) begin
      other_older_0 <= 2'b00;
      other_older_1 <= 2'b00;
    end else begin
      if (push_slot[0])
        other_older_0 <= older_at_push;
      else
        other_older_0 <= other_older_0 & ~other_push_slot;
      if (push_slot[1])
        other_older_1 <= older_at_push;
      else
        other_older_1 <= other_older_1 & ~other_push_slot;
    end
  end

  // slot storage and tag decode
  always @(posedge slot_0_clk) begin
    data_0 <= s_tdata;
    tag_0 <= s_tuser[39:0];
    reserved_bad_0 <= |s_tuser[63:40];
    collective_bad_0 <= |s_tuser[7:6];
  end

  always @(posedge slot_1_clk) begin
    data_1 <= s_tdata;
    tag_1 <= s_tuser[39:0];
    reserved_bad_1 <= |s_tuser[63:40];
    collective_bad_1 <= |s_tuser[7:6];
  end

  // head and slot views
  assign head_slot = read_pointer;
  assign head_valid = read_pointer ? valid[1] : valid[0];
  assign head_data = read_pointer ? data_1 : data_0;
  assign head_tag = read_pointer ? tag_1 : tag_0;
  assign head_reserved_bad = read_pointer ? reserved_bad_1 : reserved_bad_0;
  assign head_collective_bad = read_pointer ? collective_bad_1 : collective_bad_0;
  assign order_before = read_pointer ? other_older_1 : other_older_0;

  assign slot_valid = valid;
  assign slot_key = {tag_1[5:0], tag_1[23:16], tag_0[5:0], tag_0[23:16]};
  assign slot_bad = {reserved_bad_1 | collective_bad_1, reserved_bad_0 | collective_bad_0};

endmodule
