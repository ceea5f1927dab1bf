module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open_latch;

  // transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & open_latch;

endmodule
