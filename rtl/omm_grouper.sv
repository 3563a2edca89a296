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
  output logic [3:0]   table_release,
  output logic [7:0]   issue_slice,
  output logic [119:0] issue_block,
  output logic [31:0]  issue_entry,
  output logic [95:0]  entry_slice,
  output logic [287:0] entry_offset,
  output logic [2:0]   issue_warp
);

  // write stage: the lanes stand over their hit positions along the south edge,
  // up to 400 um from the grouper, so their outputs cross the band in a cycle
  // of their own before the block compares
  logic         in_valid;
  logic [1:0]   in_beat;
  logic [1:0]   in_table;
  logic [2:0]   in_warp;
  logic [7:0]   in_lookup;
  logic [23:0]  in_slice;
  logic [119:0] in_local;
  logic [71:0]  in_offset;

  // the stage takes the lanes every cycle: they carry a beat in four cycles of
  // four, and a gate of its own delayed its registers, spread over the
  // grouper, by a subtree of the clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat   <= lane_beat;
    in_table  <= lane_table;
    in_warp   <= lane_warp;
    in_lookup <= lane_lookup;
    in_slice  <= lane_slice;
    in_local  <= lane_local;
    in_offset <= lane_offset;
  end

  // entry e = 8 * beat + position of the issuing table; its ray slot is fixed by position and beat
  function automatic int slot_of(input int e);
    return ((e % 8) + 2 * (e / 8)) % RAYS_PER_READ;
  endfunction

  // warp tables
  logic [127:0][2:0]  table_slice;
  logic [127:0][14:0] table_local;
  logic [127:0][8:0]  table_offset;
  logic [127:0][4:0]  table_leader;
  logic [127:0]       table_lookup;
  logic [127:0]       table_is_leader;
  logic [127:0]       table_first;
  logic [3:0][2:0]   warp_of;
  logic [3:0]        complete;

  // earlier beats of the warp being written
  // a warp's beats come on consecutive cycles, so beats 0 to 2 are kept here
  // as well as in their table, and the block compares read them from flops of
  // their own rather than through a select of the three tables
  logic [23:0][2:0]  earlier_slice;
  logic [23:0][14:0] earlier_local;
  logic [23:0]       earlier_is_leader;
  logic [23:0]       earlier_first;
  logic [23:0]       stored_leader;

  always_comb begin
    for (int r = 0; r < 24; r++) begin
      stored_leader[r] = earlier_is_leader[r] & (r / 8 < in_beat);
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
        if (in_lookup[p] && in_slice[3 * p +: 3] == s) begin
          beat_has[s]   = 1'b1;
          beat_first[s] = in_local[15 * p +: 15];
        end
      end
    end
  end

  logic [3:0][7:0]       first_valid;
  logic [3:0][7:0][14:0] first_block;

  for (genvar t = 0; t < 4; t++) begin : g_first
    for (genvar s = 0; s < 8; s++) begin : g_slice
      logic write;
      logic first_clk;

      assign write = in_valid & (in_table == t) & beat_has[s] & ((in_beat == 2'd0) | ~first_valid[t][s]);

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
    else if (in_valid) begin
      first_valid[in_table] <= beat_has | ((in_beat == 2'd0) ? 8'd0 : first_valid[in_table]);
    end
  end

  // block leaders: each hit is compared with the earlier hits of its table as
  // its beat is written, so that the issue side groups hits by a 5-bit entry
  // number instead of comparing block addresses in its one-cycle loop
  logic [7:0][23:0] same_earlier;
  logic [7:0][7:0]  same_lane;
  logic [7:0][4:0]  earlier_of;
  logic [7:0][4:0]  lane_leader;
  logic [7:0]       lane_is_leader;
  logic [7:0]       lane_head;
  logic [7:0]       seen;
  logic [7:0]       lane_first;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      same_lane[p] = 8'd0;
      for (int r = 0; r < 24; r++) begin
        same_earlier[p][r] = stored_leader[r] & (earlier_slice[r] == in_slice[3 * p +: 3]) & (earlier_local[r] == in_local[15 * p +: 15]);
      end
      for (int q = 0; q < p; q++) begin
        same_lane[p][q] = in_lookup[q] & (in_slice[3 * q +: 3] == in_slice[3 * p +: 3]) & (in_local[15 * q +: 15] == in_local[15 * p +: 15]);
      end

      // the oldest entry of a block is its leader and comes before every other
      // entry of the block, so a hit whose block is in an earlier beat meets
      // exactly one earlier leader, whose number is its entry number
      earlier_of[p] = 5'd0;
      for (int r = 0; r < 24; r++) begin
        earlier_of[p] = earlier_of[p] | ({5{same_earlier[p][r]}} & 5'(r));
      end
      lane_leader[p] = {in_beat, 3'(p)};
      for (int q = p - 1; q >= 0; q--) begin
        if (same_lane[p][q]) begin
          lane_leader[p] = {in_beat, 3'(q)};
        end
      end
      if (|same_earlier[p]) begin
        lane_leader[p] = earlier_of[p];
      end
      lane_is_leader[p] = in_lookup[p] & ~|same_earlier[p] & ~|same_lane[p];
    end
  end

  // a hit is in its slice's first group when it has the block of its slice's
  // oldest hit in the table: once an earlier beat had a hit in the slice, that
  // hit is an earlier leader, and the hit is first when the leader it meets is,
  // and otherwise it is first when it meets the beat's first lane of its slice
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      seen[s] = (in_beat != 2'd0) & first_valid[in_table][s];
    end
    for (int p = 0; p < 8; p++) begin
      lane_head[p] = in_lookup[p];
      for (int q = 0; q < p; q++) begin
        if (in_lookup[q] && in_slice[3 * q +: 3] == in_slice[3 * p +: 3]) begin
          lane_head[p] = 1'b0;
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (seen[in_slice[3 * p +: 3]]) begin
        lane_first[p] = in_lookup[p] & |(same_earlier[p] & earlier_first);
      end
      else begin
        lane_first[p] = in_lookup[p] & (lane_head[p] | |(same_lane[p] & lane_head));
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_table
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic write;
      logic beat_clk;

      assign write = in_valid & (in_table == t) & (in_beat == b);

      omm_clock_gate u_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(test_mode),
        .gated_clk  (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        for (int p = 0; p < 8; p++) begin
          table_slice[32 * t + 8 * b + p]     <= in_slice[3 * p +: 3];
          table_local[32 * t + 8 * b + p]     <= in_local[15 * p +: 15];
          table_offset[32 * t + 8 * b + p]    <= in_offset[9 * p +: 9];
          table_leader[32 * t + 8 * b + p]    <= lane_leader[p];
          table_lookup[32 * t + 8 * b + p]    <= in_lookup[p];
          table_is_leader[32 * t + 8 * b + p] <= lane_is_leader[p];
          table_first[32 * t + 8 * b + p]     <= lane_first[p];
        end
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_earlier
    logic write;
    logic earlier_clk;

    assign write = in_valid & (in_beat == b);

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(test_mode),
      .gated_clk  (earlier_clk)
    );

    always_ff @(posedge earlier_clk) begin
      for (int p = 0; p < 8; p++) begin
        earlier_slice[8 * b + p]     <= in_slice[3 * p +: 3];
        earlier_local[8 * b + p]     <= in_local[15 * p +: 15];
        earlier_is_leader[8 * b + p] <= lane_is_leader[p];
        earlier_first[8 * b + p]     <= lane_first[p];
      end
    end
  end

  // issuing table: the head of the rotation, once it is loaded
  logic [1:0] head;
  logic [1:0] head_next;
  logic       active;

  assign head_next = head + 2'd1;

  // view of the issuing table
  // the head table's entries are copied when it loads, so that the issue loop
  // starts from flops of its own; each entry's slice is kept one-hot
  logic [31:0]       view_pending;
  logic [31:0][7:0]  view_slice_hot;
  logic [31:0][14:0] view_local;
  logic [31:0][4:0]  view_leader;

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
          blocked[e] = blocked[e] | (ready[r] & |(view_slice_hot[r] & view_slice_hot[e]));
        end
      end
      send_entry[e] = ready[e] & ~blocked[e];
      rest[e]       = source[e] & ~send_entry[e];
    end
  end

  // next group of each slice whose next group is free: every hit whose leader
  // is the oldest leader left in that slice
  // a leader and its hits are in one slice, so the groups are formed for every
  // slice from registers alone, and whether a slice's next group is free, which
  // comes late in the cycle, only selects them
  logic [7:0][31:0] candidates;
  logic [7:0][31:0] oldest;
  logic [31:0]      oldest_any;
  logic [31:0]      chosen;
  logic [31:0]      formed;
  logic [7:0][14:0] formed_block;

  // each entry's leader decoded from the view, so that the oldest leaders,
  // which come late, meet an AND-OR instead of a select tree
  // a leader is never younger than its hits, so only l <= e is decoded
  logic [31:0][31:0] leader_hot;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      for (int l = 0; l < 32; l++) begin
        leader_hot[e][l] = (l <= e) && view_leader[e] == 5'(l);
      end
    end
  end

  always_comb begin
    oldest_any = 32'd0;
    for (int s = 0; s < 8; s++) begin
      candidates[s] = remaining & member[s];
      for (int e = 0; e < 32; e++) begin
        oldest[s][e] = candidates[s][e] & ~|(candidates[s] & ((32'd1 << e) - 32'd1));
      end
      formed_block[s] = 15'd0;
      for (int e = 0; e < 32; e++) begin
        formed_block[s] = formed_block[s] | ({15{oldest[s][e]}} & view_local[e]);
      end
      oldest_any = oldest_any | oldest[s];
    end
    for (int e = 0; e < 32; e++) begin
      formed[e] = view_pending[e] & |(oldest_any & leader_hot[e]);
      chosen[e] = oldest_any[e] & |(view_slice_hot[e] & next_free);
    end
  end

  // table switch: the head is done once its last pending hit issues
  // that is when every pending hit is ready and no two pending hits of a slice
  // share a ray slot, which the masks tell without the slot priority, and no
  // hit is pending while no table is active
  logic [31:0] conflict;
  logic       drained;
  logic       done;
  logic [3:0] eligible;
  logic [1:0] load_table;
  logic       load;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      eligible[t] = complete[t] | (in_valid & (in_table == t) & (in_beat == 2'd3));
    end
  end

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      conflict[e] = 1'b0;
      for (int r = 0; r < e; r++) begin
        if (slot_of(r) == slot_of(e)) begin
          conflict[e] = conflict[e] | (view_pending[r] & |(view_slice_hot[r] & view_slice_hot[e]));
        end
      end
    end
  end

  assign drained    = ~|(view_pending & ~(ready & ~conflict));
  assign done       = active & drained;
  assign load_table = active ? head_next : head;
  assign load       = drained & eligible[load_table];

  // the table being loaded, with its last beat if that is being written now
  logic              load_bypass;
  logic [31:0]       load_lookup;
  logic [31:0]       load_first;
  logic [31:0]       load_leaders;
  logic [31:0][2:0]  load_slice;
  logic [31:0][14:0] load_local;
  logic [31:0][4:0]  load_leader;
  logic [7:0][14:0]  load_block;

  assign load_bypass = in_valid & (in_table == load_table);

  // the table select of the copy, one-hot for each group of four entries, so
  // that no flop drives every entry's select: head + active, the loading
  // table, moves on by one at each load and at no other edge
  logic [7:0][3:0] load_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_select <= {8{4'b0001}};
    end
    else if (load) begin
      for (int g = 0; g < 8; g++) begin
        load_select[g] <= {load_select[g][2:0], load_select[g][3]};
      end
    end
  end

  always_comb begin
    load_lookup  = 32'd0;
    load_first   = 32'd0;
    load_leaders = 32'd0;
    load_slice   = '0;
    load_local   = '0;
    load_leader  = '0;
    for (int e = 0; e < 32; e++) begin
      for (int t = 0; t < 4; t++) begin
        load_lookup[e]  = load_lookup[e] | (load_select[e / 4][t] & table_lookup[32 * t + e]);
        load_first[e]   = load_first[e] | (load_select[e / 4][t] & table_first[32 * t + e]);
        load_leaders[e] = load_leaders[e] | (load_select[e / 4][t] & table_is_leader[32 * t + e]);
        load_slice[e]   = load_slice[e] | ({3{load_select[e / 4][t]}} & table_slice[32 * t + e]);
        load_local[e]   = load_local[e] | ({15{load_select[e / 4][t]}} & table_local[32 * t + e]);
        load_leader[e]  = load_leader[e] | ({5{load_select[e / 4][t]}} & table_leader[32 * t + e]);
      end
    end
    if (load_bypass) begin
      load_lookup[31:24]  = in_lookup;
      load_first[31:24]   = lane_first;
      load_leaders[31:24] = lane_is_leader;
      for (int p = 0; p < 8; p++) begin
        load_slice[24 + p]  = in_slice[3 * p +: 3];
        load_local[24 + p]  = in_local[15 * p +: 15];
        load_leader[24 + p] = lane_leader[p];
      end
    end
    load_leaders = load_leaders & ~load_first;
    for (int s = 0; s < 8; s++) begin
      load_block[s] = first_valid[load_table][s] ? first_block[load_table][s] : beat_first[s];
    end
  end

  // the copy of an entry is written whenever the entry has no pending hit left
  // after this cycle and a table could load, rather than at load, which comes
  // late and reached 121 gate copies over the whole view after the tree (top 41)
  // an entry that is not pending is in no mask of the issue state, so nothing
  // reads its copy until the next load, and at a load every entry is free
  logic waiting;

  assign waiting = |complete | (in_valid & (in_beat == 2'd3));

  for (genvar e = 0; e < 32; e++) begin : g_view
    logic free;
    logic view_clk;

    assign free = waiting & (~view_pending[e] | (ready[e] & ~conflict[e]));

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (free),
      .test_enable(test_mode),
      .gated_clk  (view_clk)
    );

    always_ff @(posedge view_clk) begin
      for (int s = 0; s < 8; s++) begin
        view_slice_hot[e][s] <= load_slice[e] == s;
      end
      view_local[e]  <= load_local[e];
      view_leader[e] <= load_leader[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= 2'd0;
      active        <= 1'b0;
      complete      <= 4'd0;
      table_release <= 4'd0;
      group         <= 32'd0;
      next          <= 32'd0;
      remaining     <= 32'd0;
      view_pending  <= 32'd0;
      for (int s = 0; s < 8; s++) begin
        credit[s] <= 4'd12;
      end
    end
    else begin
      for (int t = 0; t < 4; t++) begin
        table_release[t] <= done & (head == t);
      end
      if (done) begin
        head            <= head_next;
        complete[head]  <= 1'b0;
      end
      if (done || !active) begin
        active <= load;
      end
      if (in_valid && in_beat == 2'd3) begin
        complete[in_table] <= 1'b1;
      end

      // the head's groups are empty after its last send, so a load needs no
      // clear of its own
      group <= rest;
      if (load) begin
        next         <= load_first;
        remaining    <= load_leaders;
        view_pending <= load_lookup;
      end
      else begin
        remaining    <= remaining & ~chosen;
        view_pending <= view_pending & ~send_entry;
        for (int e = 0; e < 32; e++) begin
          if (|(view_slice_hot[e] & next_free)) begin
            next[e] <= formed[e];
          end
        end
      end

      for (int s = 0; s < 8; s++) begin
        credit[s] <= credit[s] - {3'd0, send_slice[s]} + req_credit[4 * s +: 4];
      end
    end
  end

  // a slice's group block is read only while its group holds hits, and a load
  // empties every group, so the load need not hold it
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!group_any[s]) begin
        group_block[s] <= next_block[s];
      end
      if (load) begin
        next_block[s] <= load_block[s];
      end
      else if (next_free[s]) begin
        next_block[s] <= formed_block[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_beat == 2'd0) begin
      warp_of[in_table] <= in_warp;
    end
  end

  // groups of four entries that hold lookups, for each table
  logic [3:0][7:0] group_used;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int g = 0; g < 8; g++) begin
        if (in_valid && in_table == t && in_beat == g / 2) begin
          group_used[t][g] <= |in_lookup[4 * (g % 2) +: 4];
        end
      end
    end
  end

  // issue register toward the request crossbar, which builds the requests a cycle later
  // the table select for the crossbar's entry read is registered one-hot for
  // each group of four entries, and a group without lookups stays unselected,
  // so that no flop drives every entry
  logic [7:0][3:0] send_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slice <= 8'd0;
      send_select <= '0;
    end
    else begin
      issue_slice <= send_slice;
      for (int g = 0; g < 8; g++) begin
        for (int t = 0; t < 4; t++) begin
          send_select[g][t] <= active & (head == t) & group_used[t][g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_entry <= send_entry;
    issue_warp  <= warp_of[head];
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
      for (int t = 0; t < 4; t++) begin
        entry_slice[3 * e +: 3]  = entry_slice[3 * e +: 3] | ({3{send_select[e / 4][t]}} & table_slice[32 * t + e]);
        entry_offset[9 * e +: 9] = entry_offset[9 * e +: 9] | ({9{send_select[e / 4][t]}} & table_offset[32 * t + e]);
      end
    end
  end

endmodule
