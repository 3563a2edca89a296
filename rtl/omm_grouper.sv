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
  logic [95:0][4:0]  table_leader;
  logic [95:0]       table_is_leader;
  logic [95:0]       table_first;
  logic [95:0]       pending;
  logic [2:0][2:0]   warp_of;
  logic [2:0]        complete;

  // entries already written in the table being written, beats 0 to 2
  // the beats of a warp come on consecutive cycles into one table, so the table
  // select of the last cycle serves; it is registered one-hot for each group of
  // four entries that has lookups, like the issue side's view select, so that
  // no flop drives every entry
  logic [5:0][2:0]   stored_select;
  logic [23:0][2:0]  stored_slice;
  logic [23:0][14:0] stored_local;
  logic [23:0]       stored_lookup;

  always_comb begin
    for (int r = 0; r < 24; r++) begin
      stored_slice[r]  = 3'd0;
      stored_local[r]  = 15'd0;
      stored_lookup[r] = 1'b0;
      for (int t = 0; t < 3; t++) begin
        stored_slice[r]  = stored_slice[r] | ({3{stored_select[r / 4][t]}} & table_slice[32 * t + r]);
        stored_local[r]  = stored_local[r] | ({15{stored_select[r / 4][t]}} & table_local[32 * t + r]);
        stored_lookup[r] = stored_lookup[r] | (stored_select[r / 4][t] & pending[32 * t + r]);
      end
      stored_lookup[r] = stored_lookup[r] & (r / 8 < lane_beat);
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

  // block leaders: each hit is compared with the earlier hits of its table as
  // its beat is written, so that the issue side groups hits by a 5-bit entry
  // number instead of comparing block addresses in its one-cycle loop
  logic [7:0][30:0] same_block;
  logic [7:0][30:0] oldest_match;
  logic [7:0][4:0]  lane_leader;
  logic [7:0]       lane_is_leader;
  logic [7:0][14:0] oldest_block;
  logic [7:0]       lane_first;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      same_block[p] = 31'd0;
      for (int r = 0; r < 24; r++) begin
        same_block[p][r] = stored_lookup[r] & (stored_slice[r] == lane_slice[3 * p +: 3]) & (stored_local[r] == lane_local[15 * p +: 15]);
      end
      for (int q = 0; q < p; q++) begin
        same_block[p][24 + q] = lane_lookup[q] & (lane_slice[3 * q +: 3] == lane_slice[3 * p +: 3]) & (lane_local[15 * q +: 15] == lane_local[15 * p +: 15]);
      end

      // every bit of the oldest match is found at once rather than through a
      // chain of selects, which set this path at placement
      lane_leader[p] = {5{~|same_block[p]}} & {lane_beat, 3'(p)};
      for (int i = 0; i < 31; i++) begin
        oldest_match[p][i] = same_block[p][i] & ~|(same_block[p] & ((31'd1 << i) - 31'd1));
        lane_leader[p]     = lane_leader[p] | ({5{oldest_match[p][i]}} & ((i < 24) ? 5'(i) : {lane_beat, 3'(i - 24)}));
      end
      lane_is_leader[p] = lane_lookup[p] & ~|same_block[p];
    end
  end

  // a hit is in its slice's first group when it has the block of its slice's
  // oldest hit in the table: the first-block registers hold that block once an
  // earlier beat had one, and the beat's own lanes give it otherwise
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      oldest_block[s] = beat_first[s];
      for (int t = 0; t < 3; t++) begin
        if (lane_table == t && lane_beat != 2'd0 && first_valid[t][s]) begin
          oldest_block[s] = first_block[t][s];
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      lane_first[p] = lane_lookup[p] & (oldest_block[lane_slice[3 * p +: 3]] == lane_local[15 * p +: 15]);
    end
  end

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
          table_slice[32 * t + 8 * b + p]     <= lane_slice[3 * p +: 3];
          table_local[32 * t + 8 * b + p]     <= lane_local[15 * p +: 15];
          table_offset[32 * t + 8 * b + p]    <= lane_offset[9 * p +: 9];
          table_leader[32 * t + 8 * b + p]    <= lane_leader[p];
          table_is_leader[32 * t + 8 * b + p] <= lane_is_leader[p];
          table_first[32 * t + 8 * b + p]     <= lane_first[p];
        end
      end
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_select <= '0;
    end
    else begin
      for (int g = 0; g < 6; g++) begin
        for (int t = 0; t < 3; t++) begin
          stored_select[g][t] <= lane_valid & (lane_table == t) & (lane_beat != 2'd3) & group_used_new[t][g];
        end
      end
    end
  end

  // view of the issuing table
  logic [31:0]       view_pending;
  logic [31:0][2:0]  view_slice;
  logic [31:0][14:0] view_local;
  logic [31:0][4:0]  view_leader;
  logic [31:0][7:0]  view_slice_hot;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      view_pending[e] = 1'b0;
      view_slice[e]   = 3'd0;
      view_local[e]   = 15'd0;
      view_leader[e]  = 5'd0;
      for (int t = 0; t < 3; t++) begin
        view_pending[e] = view_pending[e] | (view_select[e / 4][t] & pending[32 * t + e]);
        view_slice[e]   = view_slice[e] | ({3{view_select[e / 4][t]}} & table_slice[32 * t + e]);
        view_local[e]   = view_local[e] | ({15{view_select[e / 4][t]}} & table_local[32 * t + e]);
        view_leader[e]  = view_leader[e] | ({5{view_select[e / 4][t]}} & table_leader[32 * t + e]);
      end
      for (int s = 0; s < 8; s++) begin
        view_slice_hot[e][s] = view_slice[e] == s;
      end
    end
  end

  // issue state: for each slice, the group being sent and the next group, as
  // masks over the issuing table's entries, and the leaders not yet grouped
  logic [31:0]      group;
  logic [31:0]      next;
  logic [31:0]      remaining;
  logic [7:0][14:0] group_block;
  logic [7:0][14:0] next_block;
  logic [7:0][3:0]  credit;
  logic [7:0]       credit_ok;
  logic [7:0]       group_any;
  logic [7:0]       next_any;
  logic [7:0]       next_free;
  logic [7:0]       send_slice;
  logic [7:0][14:0] send_block;
  logic [7:0][31:0] member;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 32; e++) begin
        member[s][e] = view_slice_hot[e][s];
      end
      credit_ok[s]  = credit[s] != 4'd0;
      group_any[s]  = |(group & member[s]);
      next_any[s]   = |(next & member[s]);
      next_free[s]  = ~group_any[s] | ~next_any[s];
      send_slice[s] = (group_any[s] | next_any[s]) & credit_ok[s];
      send_block[s] = group_any[s] ? group_block[s] : next_block[s];
    end
  end

  // hits sent this cycle: the source group of each slice, one a ray slot, the oldest first
  logic [31:0] source;
  logic [31:0] ready;
  logic [31:0] blocked;
  logic [31:0] send_entry;
  logic [31:0] rest;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      source[e] = |(view_slice_hot[e] & group_any) ? group[e] : next[e];
      ready[e]  = source[e] & |(view_slice_hot[e] & credit_ok);
    end
    for (int e = 0; e < 32; e++) begin
      blocked[e] = 1'b0;
      for (int r = 0; r < e; r++) begin
        if (slot_of(r) == slot_of(e)) begin
          blocked[e] = blocked[e] | (ready[r] & (view_slice[r] == view_slice[e]));
        end
      end
      send_entry[e] = ready[e] & ~blocked[e];
      rest[e]       = source[e] & ~send_entry[e];
    end
  end

  // next group of each slice whose next group is free: every hit whose leader
  // is the oldest leader left in that slice
  logic [7:0][31:0] candidates;
  logic [7:0][31:0] oldest;
  logic [31:0]      chosen;
  logic [31:0]      formed;
  logic [7:0][14:0] formed_block;

  always_comb begin
    chosen = 32'd0;
    for (int s = 0; s < 8; s++) begin
      candidates[s] = remaining & member[s];
      for (int e = 0; e < 32; e++) begin
        oldest[s][e] = candidates[s][e] & ~|(candidates[s] & ((32'd1 << e) - 32'd1));
      end
      formed_block[s] = 15'd0;
      for (int e = 0; e < 32; e++) begin
        formed_block[s] = formed_block[s] | ({15{oldest[s][e]}} & view_local[e]);
      end
      if (next_free[s]) begin
        chosen = chosen | oldest[s];
      end
    end
    for (int e = 0; e < 32; e++) begin
      formed[e] = view_pending[e] & chosen[view_leader[e]];
    end
  end

  // table switch: the head is done once its last pending hit issues
  logic       done;
  logic [2:0] eligible;
  logic [1:0] load_table;
  logic       load;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      eligible[t] = complete[t] | (lane_valid & (lane_table == t) & (lane_beat == 2'd3));
    end
  end

  assign done       = active & ~|(view_pending & ~send_entry);
  assign load_table = active ? head_next : head;
  assign load       = (done | ~active) & eligible[load_table];

  // first groups of the table being loaded, with its last beat if that is being written now
  logic        load_bypass;
  logic [31:0] load_first;
  logic [31:0] load_leaders;
  logic [7:0][14:0] load_block;

  assign load_bypass = lane_valid & (lane_table == load_table);

  always_comb begin
    load_first   = 32'd0;
    load_leaders = 32'd0;
    for (int t = 0; t < 3; t++) begin
      if (load_table == t) begin
        load_first   = table_first[32 * t +: 32];
        load_leaders = table_is_leader[32 * t +: 32];
      end
    end
    if (load_bypass) begin
      load_first[31:24]   = lane_first;
      load_leaders[31:24] = lane_is_leader;
    end
    load_leaders = load_leaders & ~load_first;
    for (int s = 0; s < 8; s++) begin
      load_block[s] = first_valid[load_table][s] ? first_block[load_table][s] : beat_first[s];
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
      group         <= 32'd0;
      next          <= 32'd0;
      remaining     <= 32'd0;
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

      if (load) begin
        group     <= 32'd0;
        next      <= load_first;
        remaining <= load_leaders;
      end
      else begin
        group     <= rest;
        remaining <= remaining & ~chosen;
        for (int e = 0; e < 32; e++) begin
          if (|(view_slice_hot[e] & next_free)) begin
            next[e] <= formed[e];
          end
        end
      end

      for (int s = 0; s < 8; s++) begin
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
        next_block[s] <= load_block[s];
      end
      else begin
        if (!group_any[s]) begin
          group_block[s] <= next_block[s];
        end
        if (next_free[s]) begin
          next_block[s] <= formed_block[s];
        end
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
      issue_block[15 * s +: 15] <= send_block[s];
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
