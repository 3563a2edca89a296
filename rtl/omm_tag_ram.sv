module omm_tag_ram (
  input  logic       clk,
  input  logic       enable,
  input  logic       write,
  input  logic [6:0] address,
  input  logic [8:0] write_data,
  output logic [8:0] read_data
);

  // valid and tag in the low nine bits
  logic [63:0] macro_write;
  logic [63:0] macro_read;

  assign macro_write = {55'd0, write_data};

  fakeram7_128x64 u_macro (
    .rd_out (macro_read),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (macro_write),
    .clk    (clk),
    .ce_in  (enable)
  );

  assign read_data = macro_read[8:0];

endmodule
