module omm_req_queue #(
  parameter int RAYS_PER_READ = omm_pkg::RAYS_PER_READ
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_mode,

  input  logic                          in_valid,
  input  logic [14:0]                   in_block,
  input  logic [18*RAYS_PER_READ-1:0]   in_rays,

  input  logic                          grant_enable,
  output logic                          grant_valid,
  output logic [14:0]                   grant_block,
  output logic [11:0]                   grant_entries,

  input  logic [11:0]                   read_entries,
  output logic [18*RAYS_PER_READ-1:0]   read_rays,

  input  logic                          compare_valid,
  input  logic [11:0]                   compare_entries,
  input  logic                          compare_hit,
  input  logic                          compare_replay,
  input  logic                          compare_wait,
  input  logic [1:0]                    compare_miss_entry,

  input  logic                          release_valid,
  input  logic [1:0]                    release_entry,

  output logic                          entries_busy
);

  localparam int ENTRIES = 12;
  localparam int RAY_BITS = 18 * RAYS_PER_READ;

  localparam logic [1:0] READY     = 2'd0;
  localparam logic [1:0] IN_FLIGHT = 2'd1;
  localparam logic [1:0] PARKED    = 2'd2;
  localparam logic [1:0] WAITING   = 2'd3;

  // entry control
  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0][1:0]  state;
  logic [ENTRIES-1:0]       released;
  logic [ENTRIES-1:0][1:0]  miss_entry;

  // entry payload, loaded on a gated clock
  logic [ENTRIES-1:0][14:0]         block;
  logic [ENTRIES-1:0][RAY_BITS-1:0] rays;
  logic [ENTRIES-1:0][RAYS_PER_READ-1:0] slots;

  // pair relations, lower triangle only: [k][j] with j < k
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_block;
  logic [ENTRIES-1:0][ENTRIES-1:0] conflict;

  // full views of the relations: [k][j] for every j
  logic [ENTRIES-1:0][ENTRIES-1:0] older_full;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_full;
  logic [ENTRIES-1:0][ENTRIES-1:0] conflict_full;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < k) begin
          older_full[k][j]    = older[k][j];
          same_full[k][j]     = same_block[k][j];
          conflict_full[k][j] = conflict[k][j];
        end
        else if (j > k) begin
          older_full[k][j]    = ~older[j][k];
          same_full[k][j]     = same_block[j][k];
          conflict_full[k][j] = conflict[j][k];
        end
        else begin
          older_full[k][j]    = 1'b0;
          same_full[k][j]     = 1'b0;
          conflict_full[k][j] = 1'b0;
        end
      end
    end
  end

  // slot valid bits
  logic [RAYS_PER_READ-1:0] in_slots;

  always_comb begin
    for (int s = 0; s < RAYS_PER_READ; s++) begin
      in_slots[s] = in_rays[18*s+17];
      for (int k = 0; k < ENTRIES; k++) begin
        slots[k][s] = rays[k][18*s+17];
      end
    end
  end

  // incoming request against every entry
  logic [ENTRIES-1:0] in_same;
  logic [ENTRIES-1:0] in_conflict;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      in_same[k]     = in_block == block[k];
      in_conflict[k] = in_same[k] & |(in_slots & slots[k]);
    end
  end

  // free entry for the incoming request
  logic [ENTRIES-1:0] allocate;

  always_comb begin
    allocate = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (!valid[k]) begin
        allocate = '0;
        allocate[k] = in_valid;
      end
    end
  end

  // leader: oldest ready entry, released entries first
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] urgent;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] leader;
  logic               in_leader;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      ready[k] = valid[k] & (state[k] == READY);
    end
    urgent = ready & released;
    candidates = (|urgent) ? urgent : ready;
    for (int k = 0; k < ENTRIES; k++) begin
      leader[k] = candidates[k] & ~|(candidates & older_full[k]);
    end
    in_leader = in_valid & ~|ready;
  end

  // followers: same block as the leader, no slot clash with an older ready entry
  // a leader younger than a follower has been released, and its first grant came ahead of
  // that follower only because their slots were apart, so the pair needs no check
  logic [ENTRIES-1:0] follows;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] taken;
  logic               in_follows;
  logic               in_blocked;
  logic               in_taken;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      follows[k] = |(leader & same_full[k]);
      blocked[k] = |(ready & older_full[k] & conflict_full[k]);
      taken[k]   = grant_enable & ready[k] & (leader[k] | (follows[k] & ~blocked[k]));
    end
    in_follows = |(leader & in_same);
    in_blocked = |(ready & in_conflict);
    in_taken   = grant_enable & in_valid & (in_leader | (in_follows & ~in_blocked));
  end

  // grant
  always_comb begin
    grant_block = in_leader ? in_block : '0;
    for (int k = 0; k < ENTRIES; k++) begin
      grant_block = grant_block | (leader[k] ? block[k] : 15'd0);
    end
  end

  assign grant_valid   = grant_enable & (in_valid | |ready);
  assign grant_entries = taken | (in_taken ? allocate : '0);

  // entry control updates
  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (reset) begin
        valid[k] <= 1'b0;
      end
      else if (allocate[k]) begin
        valid[k]    <= 1'b1;
        state[k]    <= in_taken ? IN_FLIGHT : READY;
        released[k] <= 1'b0;
      end
      else if (taken[k]) begin
        state[k]    <= IN_FLIGHT;
        released[k] <= 1'b0;
      end
      else if (compare_valid && compare_entries[k]) begin
        if (compare_hit) begin
          valid[k] <= 1'b0;
        end
        else if (compare_replay) begin
          state[k]    <= READY;
          released[k] <= 1'b1;
        end
        else if (compare_wait) begin
          state[k] <= WAITING;
        end
        else begin
          state[k]      <= PARKED;
          miss_entry[k] <= compare_miss_entry;
        end
      end
      else if (release_valid && (state[k] == WAITING || (state[k] == PARKED && miss_entry[k] == release_entry))) begin
        state[k]    <= READY;
        released[k] <= 1'b1;
      end
    end
  end

  // relations of a newly written entry
  always_ff @(posedge clk) begin
    for (int k = 1; k < ENTRIES; k++) begin
      for (int j = 0; j < k; j++) begin
        if (allocate[k]) begin
          older[k][j]      <= 1'b1;
          same_block[k][j] <= in_same[j];
          conflict[k][j]   <= in_conflict[j];
        end
        else if (allocate[j]) begin
          older[k][j]      <= 1'b0;
          same_block[k][j] <= in_same[k];
          conflict[k][j]   <= in_conflict[k];
        end
      end
    end
  end

  // payload
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic                entry_clk;
    logic [14:0]         entry_block;
    logic [RAY_BITS-1:0] entry_rays;

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate[k]),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_block <= in_block;
      entry_rays  <= in_rays;
    end

    assign block[k] = entry_block;
    assign rays[k]  = entry_rays;
  end

  // rays of the entries read together; their slots never overlap
  always_comb begin
    read_rays = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      for (int s = 0; s < RAYS_PER_READ; s++) begin
        if (read_entries[k] && slots[k][s]) begin
          read_rays[18*s +: 18] = read_rays[18*s +: 18] | rays[k][18*s +: 18];
        end
      end
    end
  end

  assign entries_busy = |valid;

endmodule
