module omm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic synced;

  omm_sync u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (synced)
  );

  // test mode holds the reset inactive so that scan shifts every flop
  assign rst_n = synced | test_mode;

endmodule
