module omm_req_xbar #(
  parameter int RAYS_PER_READ = omm_pkg::RAYS_PER_READ
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [7:0]                      issue_slice,
  input  logic [119:0]                    issue_block,
  input  logic [31:0]                     issue_entry,
  input  logic [95:0]                     entry_slice,
  input  logic [287:0]                    entry_offset,
  input  logic [2:0]                      issue_warp,
  output logic [7:0]                      req_valid,
  output logic [119:0]                    req_block,
  output logic [8*18*RAYS_PER_READ-1:0]   req_rays
);

  localparam int SLOTS = RAYS_PER_READ;

  function automatic int slot_of(input int e);
    return ((e % 8) + 2 * (e / 8)) % RAYS_PER_READ;
  endfunction

  // ray slots of each slice's request; the grouper issues at most one entry a slot and slice
  logic [7:0][31:0]         issue_to;
  logic [7:0][18*SLOTS-1:0] rays;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 32; e++) begin
        issue_to[s][e] = issue_entry[e] & (entry_slice[3 * e +: 3] == s);
      end
      rays[s] = '0;
      for (int e = 0; e < 32; e++) begin
        rays[s][18 * slot_of(e) +: 18] = rays[s][18 * slot_of(e) +: 18] | ({18{issue_to[s][e]}} & {1'b1, issue_warp, 5'(e), entry_offset[9 * e +: 9]});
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
      req_block[15 * s +: 15]                <= issue_block[15 * s +: 15];
      req_rays[18 * SLOTS * s +: 18 * SLOTS] <= rays[s];
    end
  end

endmodule
