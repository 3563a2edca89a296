module omm_req_xbar #(
  parameter int RAYS_PER_READ = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [7:0]                      issue_slice,
  input  logic [119:0]                    issue_block,
  input  logic [95:0]                     issue_entry,
  input  logic [287:0]                    entry_slice,
  input  logic [863:0]                    entry_offset,
  input  logic [8:0]                      table_warp,
  output logic [7:0]                      req_valid,
  output logic [119:0]                    req_block,
  output logic [8*18*RAYS_PER_READ-1:0]   req_rays
);

  localparam int SLOTS = RAYS_PER_READ;

  function automatic int slot_of(input int q);
    return ((q % 8) + 2 * ((q % 32) / 8)) % RAYS_PER_READ;
  endfunction

  // ray slots of each slice's request
  logic [7:0][18*SLOTS-1:0] rays;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      rays[s] = '0;
      for (int q = 0; q < 96; q++) begin
        if (issue_entry[q] && entry_slice[3 * q +: 3] == s) begin
          rays[s][18 * slot_of(q) +: 18] = rays[s][18 * slot_of(q) +: 18] | {1'b1, table_warp[3 * (q / 32) +: 3], 5'(q % 32), entry_offset[9 * q +: 9]};
        end
      end
    end
  end

  // request registers toward the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 8'd0;
    end
    else begin
      req_valid <= issue_slice;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic slice_clk;

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (issue_slice[s]),
      .test_enable(test_mode),
      .gated_clk  (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      req_block[15 * s +: 15]                   <= issue_block[15 * s +: 15];
      req_rays[18 * SLOTS * s +: 18 * SLOTS]    <= rays[s];
    end
  end

endmodule
