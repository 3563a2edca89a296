module omm_grouper #(
  parameter int RAYS_PER_READ = omm_pkg::RAYS_PER_READ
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
  output logic [31:0]  issue_entry,
  output logic [95:0]  entry_slice,
  output logic [287:0] entry_offset,
  output logic [2:0]   issue_warp
);

  // entry e = 8 * beat + position of the issuing table; its ray slot is fixed by position and beat
  function automatic int slot_of(input int e);
    return ((e % 8) + 2 * (e / 8)) % RAYS_PER_READ;
  endfunction

  // warp tables
  logic [95:0][2:0]  table_slice;
  logic [95:0][14:0] table_local;
  logic [95:0][8:0]  table_offset;
  logic [95:0]       pending;
  logic [2:0][2:0]   warp_of;
  logic [2:0]        complete;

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
          table_slice[32 * t + 8 * b + p]  <= lane_slice[3 * p +: 3];
          table_local[32 * t + 8 * b + p]  <= lane_local[15 * p +: 15];
          table_offset[32 * t + 8 * b + p] <= lane_offset[9 * p +: 9];
        end
      end
    end
  end

  // first block of each slice in each table, in lane order, kept as the beats are written
  logic [7:0]       beat_has;
  logic [7:0][14:0] beat_first;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      beat_has[s]   = 1'b0;
      beat_first[s] = 15'd0;
      for (int p = 7; p >= 0; p--) begin
        if (lane_lookup[p] && lane_slice[3 * p +: 3] == s) begin
          beat_has[s]   = 1'b1;
          beat_first[s] = lane_local[15 * p +: 15];
        end
      end
    end
  end

  logic [2:0][7:0]       first_valid;
  logic [2:0][7:0][14:0] first_block;

  for (genvar t = 0; t < 3; t++) begin : g_first
    for (genvar s = 0; s < 8; s++) begin : g_slice
      logic write;
      logic first_clk;

      assign write = lane_valid & (lane_table == t) & beat_has[s] & ((lane_beat == 2'd0) | ~first_valid[t][s]);

      omm_clock_gate u_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(test_mode),
        .gated_clk  (first_clk)
      );

      always_ff @(posedge first_clk) begin
        first_block[t][s] <= beat_first[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
    end
    else if (lane_valid) begin
      first_valid[lane_table] <= beat_has | ((lane_beat == 2'd0) ? 8'd0 : first_valid[lane_table]);
    end
  end

  // issuing table: the head of the rotation, once it is loaded
  logic [1:0] head;
  logic [1:0] head_next;
  logic       active;

  assign head_next = (head == 2'd2) ? 2'd0 : head + 2'd1;

  // the table select is registered one-hot for each group of four entries, and
  // a group without lookups stays unselected; this keeps the copies apart through
  // synthesis, so that no flop drives the whole view, and leaves the issue unchanged
  // because such entries are never pending
  logic [7:0][2:0] view_select;
  logic [7:0][2:0] send_select;
  logic [2:0][7:0] group_used;
  logic [2:0][7:0] group_used_new;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int g = 0; g < 8; g++) begin
        if (lane_valid && lane_table == t && lane_beat == g / 2) begin
          group_used_new[t][g] = |lane_lookup[4 * (g % 2) +: 4];
        end
        else begin
          group_used_new[t][g] = group_used[t][g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_used <= group_used_new;
  end

  // view of the issuing table
  logic [31:0]       view_pending;
  logic [31:0][2:0]  view_slice;
  logic [31:0][14:0] view_local;
  logic [31:0][7:0]  view_slice_hot;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      view_pending[e] = 1'b0;
      view_slice[e]   = 3'd0;
      view_local[e]   = 15'd0;
      for (int t = 0; t < 3; t++) begin
        view_pending[e] = view_pending[e] | (view_select[e / 4][t] & pending[32 * t + e]);
        view_slice[e]   = view_slice[e] | ({3{view_select[e / 4][t]}} & table_slice[32 * t + e]);
        view_local[e]   = view_local[e] | ({15{view_select[e / 4][t]}} & table_local[32 * t + e]);
      end
      for (int s = 0; s < 8; s++) begin
        view_slice_hot[e][s] = view_slice[e] == s;
      end
    end
  end

  // chosen block of each slice, and its credits
  logic [7:0]       chosen_valid;
  logic [7:0][14:0] chosen_block;
  logic [7:0][3:0]  credit;
  logic [7:0]       credit_ok;
  logic [7:0]       send_slice;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ok[s]   = credit[s] != 4'd0;
      send_slice[s]  = chosen_valid[s] & credit_ok[s];
    end
  end

  // pending hits of the chosen blocks, one a ray slot, the oldest first
  logic [31:0] match;
  logic [31:0] ready;
  logic [31:0] blocked;
  logic [31:0] send_entry;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      match[e] = view_pending[e] & chosen_valid[view_slice[e]] & (view_local[e] == chosen_block[view_slice[e]]);
      ready[e] = match[e] & credit_ok[view_slice[e]];
    end
    for (int e = 0; e < 32; e++) begin
      blocked[e] = 1'b0;
      for (int r = 0; r < e; r++) begin
        if (slot_of(r) == slot_of(e)) begin
          blocked[e] = blocked[e] | (ready[r] & (view_slice[r] == view_slice[e]));
        end
      end
      send_entry[e] = ready[e] & ~blocked[e];
    end
  end

  // next block of each slice: the oldest pending hit outside the chosen block
  logic [7:0][31:0] member;
  logic [7:0][31:0] candidate;
  logic [7:0][31:0] lower;
  logic [7:0]       next_valid;
  logic [7:0][14:0] next_block;
  logic [7:0]       keep;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 32; e++) begin
        member[s][e]    = view_slice_hot[e][s];
        candidate[s][e] = view_pending[e] & ~match[e] & member[s][e];
      end
      lower[s][0] = 1'b0;
      for (int e = 1; e < 32; e++) begin
        lower[s][e] = lower[s][e - 1] | candidate[s][e - 1];
      end
      next_valid[s] = |candidate[s];
      next_block[s] = 15'd0;
      for (int e = 0; e < 32; e++) begin
        next_block[s] = next_block[s] | ({15{candidate[s][e] & ~lower[s][e]}} & view_local[e]);
      end
      keep[s] = |(match & ~send_entry & member[s]);
    end
  end

  // table switch: the head is done once its last pending hit issues
  logic       done;
  logic [2:0] eligible;
  logic       load;
  logic [1:0] load_table;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      eligible[t] = complete[t] | (lane_valid & (lane_table == t) & (lane_beat == 2'd3));
    end
  end

  assign done       = active & ~|(view_pending & ~send_entry);
  assign load_table = active ? head_next : head;
  assign load       = (done | ~active) & eligible[load_table];

  // first blocks of the table being loaded, with its last beat if that is being written now
  logic [7:0]       load_valid;
  logic [7:0][14:0] load_block;
  logic             load_bypass;

  assign load_bypass = lane_valid & (lane_table == load_table);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (first_valid[load_table][s]) begin
        load_valid[s] = 1'b1;
        load_block[s] = first_block[load_table][s];
      end
      else begin
        load_valid[s] = load_bypass & beat_has[s];
        load_block[s] = beat_first[s];
      end
    end
  end

  logic [1:0] head_new;
  logic       active_new;

  assign head_new   = done ? head_next : head;
  assign active_new = (done | ~active) ? load : active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_select <= '0;
    end
    else begin
      for (int g = 0; g < 8; g++) begin
        for (int t = 0; t < 3; t++) begin
          view_select[g][t] <= active_new & (head_new == t) & group_used_new[t][g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= 2'd0;
      active        <= 1'b0;
      complete      <= 3'd0;
      table_release <= 3'd0;
      chosen_valid  <= 8'd0;
      pending       <= 96'd0;
      for (int s = 0; s < 8; s++) begin
        credit[s] <= 4'd12;
      end
    end
    else begin
      for (int t = 0; t < 3; t++) begin
        table_release[t] <= done & (head == t);
      end
      if (done) begin
        head            <= head_next;
        complete[head]  <= 1'b0;
      end
      if (done || !active) begin
        active <= load;
      end
      if (lane_valid && lane_beat == 2'd3) begin
        complete[lane_table] <= 1'b1;
      end

      for (int s = 0; s < 8; s++) begin
        if (load) begin
          chosen_valid[s] <= load_valid[s];
        end
        else if (send_slice[s] && !keep[s]) begin
          chosen_valid[s] <= next_valid[s];
        end
        credit[s] <= credit[s] - {3'd0, send_slice[s]} + req_credit[4 * s +: 4];
      end

      for (int e = 0; e < 32; e++) begin
        if (send_entry[e]) begin
          pending[32 * head + e] <= 1'b0;
        end
      end
      if (lane_valid) begin
        for (int p = 0; p < 8; p++) begin
          pending[32 * lane_table + 8 * lane_beat + p] <= lane_lookup[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (load) begin
        chosen_block[s] <= load_block[s];
      end
      else if (send_slice[s] && !keep[s]) begin
        chosen_block[s] <= next_block[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid && lane_beat == 2'd0) begin
      warp_of[lane_table] <= lane_warp;
    end
  end

  // issue register toward the request crossbar, which builds the requests a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slice <= 8'd0;
    end
    else begin
      issue_slice <= send_slice;
    end
  end

  always_ff @(posedge clk) begin
    issue_entry <= send_entry;
    issue_warp  <= warp_of[head];
    send_select <= view_select;
  end

  for (genvar s = 0; s < 8; s++) begin : g_issue
    logic block_clk;

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (send_slice[s]),
      .test_enable(test_mode),
      .gated_clk  (block_clk)
    );

    always_ff @(posedge block_clk) begin
      issue_block[15 * s +: 15] <= chosen_block[s];
    end
  end

  // the table that issued last cycle stays written for several cycles after its release
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      entry_slice[3 * e +: 3]  = 3'd0;
      entry_offset[9 * e +: 9] = 9'd0;
      for (int t = 0; t < 3; t++) begin
        entry_slice[3 * e +: 3]  = entry_slice[3 * e +: 3] | ({3{send_select[e / 4][t]}} & table_slice[32 * t + e]);
        entry_offset[9 * e +: 9] = entry_offset[9 * e +: 9] | ({9{send_select[e / 4][t]}} & table_offset[32 * t + e]);
      end
    end
  end

endmodule
