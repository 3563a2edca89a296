// read with read_verilog, since read_slang gives no access to the solver's global clock
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
