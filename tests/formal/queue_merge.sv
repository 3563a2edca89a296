module queue_merge (
  input logic         clk,
  input logic         reset,
  input logic         in_valid,
  input logic [14:0]  in_block,
  input logic [143:0] in_rays,
  input logic         grant_enable,
  input logic [11:0]  read_entries,
  input logic         compare_valid,
  input logic [11:0]  compare_entries,
  input logic         compare_hit,
  input logic         compare_replay,
  input logic         compare_wait,
  input logic [1:0]   compare_miss_entry,
  input logic         release_valid,
  input logic [1:0]   release_entry
);

  logic         grant_valid;
  logic [14:0]  grant_block;
  logic [11:0]  grant_entries;
  logic [143:0] read_rays;
  logic         entries_busy;

  omm_req_queue #(.RAYS_PER_READ(8)) dut (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (1'b0),
    .in_valid          (in_valid),
    .in_block          (in_block),
    .in_rays           (in_rays),
    .grant_enable      (grant_enable),
    .grant_valid       (grant_valid),
    .grant_block       (grant_block),
    .grant_entries     (grant_entries),
    .read_entries      (read_entries),
    .read_rays         (read_rays),
    .compare_valid     (compare_valid),
    .compare_entries   (compare_entries),
    .compare_hit       (compare_hit),
    .compare_replay    (compare_replay),
    .compare_wait      (compare_wait),
    .compare_miss_entry(compare_miss_entry),
    .release_valid     (release_valid),
    .release_entry     (release_entry),
    .entries_busy      (entries_busy)
  );

  // the queue only copies and compares block addresses, so 16 addresses stand for all of them
  always_comb begin
    assume (in_block[14:4] == 11'd0);
  end

  // checks start once a reset has been taken
  logic reset_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_taken <= 1'b1;
    end
  end

  // relations of two valid entries against their payloads
  logic relations_hold;

  always_comb begin
    relations_hold = 1'b1;
    for (int k = 1; k < 12; k++) begin
      for (int j = 0; j < k; j++) begin
        if (dut.valid[k] && dut.valid[j]) begin
          if (dut.same_block[k][j] != (dut.block[k] == dut.block[j])) begin
            relations_hold = 1'b0;
          end
          if (dut.conflict[k][j] != ((dut.block[k] == dut.block[j]) && |(dut.slots[k] & dut.slots[j]))) begin
            relations_hold = 1'b0;
          end
        end
      end
    end
  end

  // a ready entry of the leader's block, clear of every older ready entry of that block, is granted with it
  logic merges_hold;

  always_comb begin
    merges_hold = 1'b1;
    for (int k = 0; k < 12; k++) begin
      logic leader_block;
      logic clear_of_older;

      leader_block   = 1'b0;
      clear_of_older = 1'b1;
      for (int j = 0; j < 12; j++) begin
        if (dut.leader[j] && dut.block[j] == dut.block[k]) begin
          leader_block = 1'b1;
        end
        if (dut.ready[j] && dut.older_full[k][j] && dut.block[j] == dut.block[k] && |(dut.slots[j] & dut.slots[k])) begin
          clear_of_older = 1'b0;
        end
      end
      if (grant_enable && dut.ready[k] && leader_block && clear_of_older && !grant_entries[k]) begin
        merges_hold = 1'b0;
      end
    end
  end

  always_comb begin
    if (reset_taken) begin
      assert (relations_hold);
      assert (merges_hold);
    end
  end

endmodule
