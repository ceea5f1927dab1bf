module coe_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire test_mode,
  output wire rst
);

  wire rst_n_synced;
  wire rst_async;
  wire rst_synced;
  wire functional;

  // plain flops without reset, so assertion also waits two edges
  coe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_synced)
  );

  // test-mode bypass from kit cells: a synthesized multiplexer gained a
  // consensus term that joined the raw reset to the core's registers in
  // functional mode, where only the synchronizer may see it
  INVx1_ASAP7_75t_L u_async_invert (
    .A (rst_n_async),
    .Y (rst_async)
  );

  INVx1_ASAP7_75t_L u_synced_invert (
    .A (rst_n_synced),
    .Y (rst_synced)
  );

  INVx1_ASAP7_75t_L u_mode_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (rst_async),
    .B1 (functional),
    .B2 (rst_synced),
    .Y  (rst)
  );

endmodule
