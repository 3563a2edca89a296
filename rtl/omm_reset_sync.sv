module omm_reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n,
  output logic port_rst_n
);

  logic first;
  logic synced;

  always_ff @(posedge clk) begin
    first  <= rst_n_async;
    synced <= first;
  end

  // test mode holds the reset inactive so that scan shifts every flop
  // with the port copy, the second stage gates hit_ready and result_valid
  // beside their pins, and the rest of the domain takes the reset from a
  // register after it, a cycle later, so that the wide tree of the reset is a
  // path of its own and the port gates are off it
  if (PORT_COPY) begin : g_port
    logic held;

    always_ff @(posedge clk) begin
      held <= synced;
    end

    assign port_rst_n = synced | test_mode;
    assign rst_n      = held | test_mode;
  end
  else begin : g_plain
    assign port_rst_n = synced | test_mode;
    assign rst_n      = synced | test_mode;
  end

endmodule
