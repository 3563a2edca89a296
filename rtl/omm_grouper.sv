module omm_grouper #(
  parameter int RAYS_PER_READ = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         lane_valid,
  input  logic [1:0]   lane_beat,
  input  logic [1:0]   lane_table,
  input  logic [2:0]   lane_warp,
  input  logic [7:0]   lane_lookup,
  input  logic [23:0]  lane_slice,
  input  logic [119:0] lane_local,
  input  logic [71:0]  lane_offset,
  input  logic [31:0]  req_credit,
  output logic [2:0]   table_release,
  output logic [7:0]   issue_slice,
  output logic [119:0] issue_block,
  output logic [95:0]  issue_entry,
  output logic [287:0] entry_slice,
  output logic [863:0] entry_offset,
  output logic [8:0]   table_warp
);

  localparam int ENTRIES = 96;

  // entry q = 32 * table + 8 * beat + position; its ray slot is fixed by position and beat
  function automatic int slot_of(input int q);
    return ((q % 8) + 2 * ((q % 32) / 8)) % RAYS_PER_READ;
  endfunction

  // warp tables
  logic [ENTRIES-1:0][2:0]  entry_slice_q;
  logic [ENTRIES-1:0][14:0] entry_local_q;
  logic [ENTRIES-1:0][8:0]  entry_offset_q;
  logic [95:0] pending;
  logic [2:0][2:0]          warp_of;
  logic [2:0]  complete;
  logic [2:0][2:0]          older;

  for (genvar t = 0; t < 3; t++) begin : g_table
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic write;
      logic beat_clk;

      assign write = lane_valid & (lane_table == t) & (lane_beat == b);

      omm_clock_gate u_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(test_mode),
        .gated_clk  (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        for (int p = 0; p < 8; p++) begin
          entry_slice_q[32 * t + 8 * b + p]  <= lane_slice[3 * p +: 3];
          entry_local_q[32 * t + 8 * b + p]  <= lane_local[15 * p +: 15];
          entry_offset_q[32 * t + 8 * b + p] <= lane_offset[9 * p +: 9];
        end
      end
    end
  end

  // chosen block of each slice, and its credits
  logic [7:0]  chosen_valid;
  logic [7:0][14:0] chosen_block;
  logic [7:0][3:0]  credit;
  logic [7:0]  credit_ok;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ok[s]   = credit[s] != 4'd0;
      issue_slice[s] = chosen_valid[s] & credit_ok[s];
    end
  end

  // entries of the chosen blocks
  logic [95:0] match;
  logic [95:0] ready;

  always_comb begin
    for (int q = 0; q < ENTRIES; q++) begin
      match[q] = pending[q] & chosen_valid[entry_slice_q[q]] & (entry_local_q[q] == chosen_block[entry_slice_q[q]]);
      ready[q] = match[q] & credit_ok[entry_slice_q[q]];
    end
  end

  // one entry a ray slot: the oldest ready entry of the same slice and slot
  localparam int SHARE = 8 / RAYS_PER_READ;

  logic [95:0] ready_in  [8];
  logic [95:0] blocked   [8];
  logic [2:0]  slot_busy [8][RAYS_PER_READ];

  for (genvar sl = 0; sl < 8; sl++) begin : g_slot_pick
    always_comb begin
      for (int q = 0; q < ENTRIES; q++) begin
        ready_in[sl][q] = ready[q] & (entry_slice_q[q] == sl);
      end
      for (int j = 0; j < RAYS_PER_READ; j++) begin
        for (int t = 0; t < 3; t++) begin
          slot_busy[sl][j][t] = 1'b0;
          for (int e = 0; e < 32; e++) begin
            if (slot_of(e) == j) begin
              slot_busy[sl][j][t] = slot_busy[sl][j][t] | ready_in[sl][32 * t + e];
            end
          end
        end
      end
      for (int q = 0; q < ENTRIES; q++) begin
        blocked[sl][q] = 1'b0;
        for (int u = 0; u < 3; u++) begin
          if (u != q / 32) begin
            blocked[sl][q] = blocked[sl][q] | (slot_busy[sl][slot_of(q)][u] & older[u][q / 32]);
          end
        end
        for (int r = 32 * (q / 32); r < q; r++) begin
          if (slot_of(r) == slot_of(q)) begin
            blocked[sl][q] = blocked[sl][q] | ready_in[sl][r];
          end
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < ENTRIES; q++) begin
      issue_entry[q] = ready[q] & ~blocked[entry_slice_q[q]][q];
    end
  end

  // eligible tables: the whole warp is written by the time a chosen block reaches the compare
  logic [2:0] eligible;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      eligible[t] = complete[t] | (lane_valid & (lane_table == t) & (lane_beat == 2'd3));
    end
  end

  // next block of each slice: the oldest pending entry outside the block being issued
  logic [31:0] candidate [8][3];
  logic [31:0] lower     [8][3];
  logic [31:0] first     [8][3];
  logic [2:0]  present   [8];
  logic [2:0]  oldest    [8];
  logic [7:0]  next_valid;
  logic [14:0] next_block [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 3; t++) begin
        for (int e = 0; e < 32; e++) begin
          candidate[s][t][e] = pending[32 * t + e] & ~match[32 * t + e] & eligible[t] & (entry_slice_q[32 * t + e] == s);
        end
        lower[s][t][0] = 1'b0;
        for (int e = 1; e < 32; e++) begin
          lower[s][t][e] = lower[s][t][e - 1] | candidate[s][t][e - 1];
        end
        first[s][t]   = candidate[s][t] & ~lower[s][t];
        present[s][t] = |candidate[s][t];
      end

      for (int t = 0; t < 3; t++) begin
        oldest[s][t] = present[s][t];
        for (int u = 0; u < 3; u++) begin
          if (u != t && present[s][u] && older[u][t]) begin
            oldest[s][t] = 1'b0;
          end
        end
      end

      next_valid[s] = |present[s];
      next_block[s] = 15'd0;
      for (int t = 0; t < 3; t++) begin
        for (int e = 0; e < 32; e++) begin
          if (oldest[s][t] && first[s][t][e]) begin
            next_block[s] = next_block[s] | entry_local_q[32 * t + e];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        credit[s] <= 4'd12;
      end
    end
    else begin
      for (int s = 0; s < 8; s++) begin
        if (issue_slice[s] || !chosen_valid[s]) begin
          chosen_valid[s] <= next_valid[s];
        end
        credit[s] <= credit[s] - {3'd0, issue_slice[s]} + req_credit[4 * s +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (issue_slice[s] || !chosen_valid[s]) begin
        chosen_block[s] <= next_block[s];
      end
    end
  end

  // pending hits, table age and release
  // a table is released in the cycle after its last issue, so that with three tables
  // the intake can take a warp every four cycles
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      table_release[t] = complete[t] & ~|pending[32 * t +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= 96'd0;
      complete <= 3'd0;
      for (int t = 0; t < 3; t++) begin
        older[t] <= 3'd0;
      end
    end
    else begin
      pending  <= pending & ~issue_entry;
      complete <= complete & ~table_release;
      if (lane_valid) begin
        for (int p = 0; p < 8; p++) begin
          pending[32 * lane_table + 8 * lane_beat + p] <= lane_lookup[p];
        end
        if (lane_beat == 2'd3) begin
          complete[lane_table] <= 1'b1;
        end
        if (lane_beat == 2'd0) begin
          for (int t = 0; t < 3; t++) begin
            older[t][lane_table] <= (t != lane_table);
            older[lane_table][t] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid && lane_beat == 2'd0) begin
      warp_of[lane_table] <= lane_warp;
    end
  end

  // table contents toward the request crossbar
  always_comb begin
    for (int q = 0; q < ENTRIES; q++) begin
      entry_slice[3 * q +: 3]  = entry_slice_q[q];
      entry_offset[9 * q +: 9] = entry_offset_q[q];
    end
    for (int s = 0; s < 8; s++) begin
      issue_block[15 * s +: 15] = chosen_block[s];
    end
    for (int t = 0; t < 3; t++) begin
      table_warp[3 * t +: 3] = warp_of[t];
    end
  end

endmodule
