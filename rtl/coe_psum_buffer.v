module coe_psum_buffer (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          rd_en,
  input  wire [6:0]    rd_row,
  output wire [1023:0] rd_data,

  input  wire          wr_en,
  input  wire [6:0]    wr_row,
  input  wire          wr_half,
  input  wire [511:0]  wr_data
);

  // one gate per group of four macros, placed with its group
  wire [3:0] group_clk;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : group
      coe_clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_en | wr_en | rst),
        .test_enable (scan_en),
        .gated_clk   (group_clk[g])
      );
    end
  endgenerate

  // chunk 2r in the low half of row r, chunk 2r+1 in the high half
  wire [63:0] write_mask = wr_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : word
      coe_sram_1r1w_128x64 u_macro (
        .clk           (group_clk[w / 4]),
        .read_enable   (rd_en),
        .read_address  (rd_row),
        .read_data     (rd_data[64*w+63:64*w]),
        .write_enable  (wr_en),
        .write_address (wr_row),
        .write_data    ({wr_data[32*w+31:32*w], wr_data[32*w+31:32*w]}),
        .write_mask    (write_mask)
      );
    end
  endgenerate

endmodule
