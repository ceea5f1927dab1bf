module coe_arrival_counters (
  input  wire       clk,
  input  wire       rst,
  input  wire       scan_en,

  input  wire [7:0] read_chunk,
  output wire [4:0] read_count,

  input  wire       write_enable,
  input  wire [7:0] write_chunk,
  input  wire [4:0] write_count,

  input  wire       clear_enable,
  input  wire [7:0] clear_chunk
);

  wire gated_clk;

  coe_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable | clear_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  wire [1279:0] counts;

  genvar i;
  generate
    for (i = 0; i < 256; i = i + 1) begin : counter
      reg [4:0] value;

      always @(posedge gated_clk) begin
        if (rst)
          value <= 5'd0;
        else if (clear_enable & (clear_chunk == i))
          value <= 5'd0;
        else if (write_enable & (write_chunk == i))
          value <= write_count;
      end

      assign counts[5*i+4:5*i] = value;
    end
  endgenerate

  assign read_count = counts[5*read_chunk +: 5];

endmodule
