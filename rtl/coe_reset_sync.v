module coe_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire test_mode,
  output wire rst
);

  wire rst_n_synced;

  // plain flops without reset, so assertion also waits two edges
  coe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_synced)
  );

  // scan controls the reset directly in test mode
  assign rst = test_mode ? ~rst_n_async : ~rst_n_synced;

endmodule
