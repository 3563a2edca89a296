module omm_ret_xbar #(
  parameter int RAYS_PER_READ = omm_pkg::RAYS_PER_READ
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [7:0]                    ret_valid,
  input  logic [8*11*RAYS_PER_READ-1:0] ret_rays,
  output logic [255:0]                  field_write,
  output logic [511:0]                  field_state
);

  localparam int SLOTS = RAYS_PER_READ;

  // field f = 32 * warp + 8 * beat + position, answered only by its fixed ray slot
  function automatic int slot_of(input int f);
    return ((f % 8) + 2 * ((f % 32) / 8)) % RAYS_PER_READ;
  endfunction

  // return registers
  logic [7:0]          valid_q;
  logic [7:0][11*SLOTS-1:0] rays_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 8'd0;
    end
    else begin
      valid_q <= ret_valid;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic slice_clk;

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (ret_valid[s]),
      .test_enable(test_mode),
      .gated_clk  (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      rays_q[s] <= ret_rays[11 * SLOTS * s +: 11 * SLOTS];
    end
  end

  // steer each ray to its reorder-buffer field
  // a slot only ever carries lanes of its own slot, so the warp, the beat and, below
  // eight rays, the half of the beat are enough to find the field
  logic [7:0]       ray_warp  [8][SLOTS];
  logic [3:0]       ray_beat  [8][SLOTS];
  logic [1:0]       ray_half  [8][SLOTS];
  logic [1:0]       ray_state [8][SLOTS];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < SLOTS; j++) begin
        for (int w = 0; w < 8; w++) begin
          ray_warp[s][j][w] = valid_q[s] & rays_q[s][11 * j + 10] & (rays_q[s][11 * j + 7 +: 3] == w);
        end
        for (int b = 0; b < 4; b++) begin
          ray_beat[s][j][b] = rays_q[s][11 * j + 5 +: 2] == b;
        end
        ray_half[s][j][0] = (SLOTS == 8) | ~rays_q[s][11 * j + 4];
        ray_half[s][j][1] = (SLOTS == 8) | rays_q[s][11 * j + 4];
        ray_state[s][j]   = rays_q[s][11 * j +: 2];
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 256; f++) begin
      field_write[f]          = 1'b0;
      field_state[2 * f +: 2] = 2'd0;
      for (int s = 0; s < 8; s++) begin
        if (ray_warp[s][slot_of(f)][f / 32] && ray_beat[s][slot_of(f)][(f / 8) % 4] && ray_half[s][slot_of(f)][(f % 8) / 4]) begin
          field_write[f]          = 1'b1;
          field_state[2 * f +: 2] = field_state[2 * f +: 2] | ray_state[s][slot_of(f)];
        end
      end
    end
  end

endmodule
