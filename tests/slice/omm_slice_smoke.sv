`timescale 1ns/1ps

module omm_slice_smoke;

  parameter int RAYS = 8;

  localparam int REQ_BITS = 18 * RAYS;
  localparam int RET_BITS = 11 * RAYS;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                cfg_format = 1'b1;
  logic                walk_start = 1'b0;
  logic                busy;
  logic                req_valid = 1'b0;
  logic [14:0]         req_block = '0;
  logic [REQ_BITS-1:0] req_rays = '0;
  logic [3:0]          req_credit;
  logic                ret_valid;
  logic [RET_BITS-1:0] ret_rays;
  logic                fill_req_valid;
  logic                fill_req_ready = 1'b0;
  logic [14:0]         fill_req_block;
  logic [1:0]          fill_req_entry;
  logic                fill_link_up = 1'b0;
  logic                fill_valid = 1'b0;
  logic [1:0]          fill_entry = '0;
  logic [1:0]          fill_beat = '0;
  logic [127:0]        fill_word = '0;
  logic [3:0]          scan_out;

  always #0.5 clk = ~clk;

  omm_slice #(
    .RAYS_PER_READ(RAYS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .cfg_format    (cfg_format),
    .walk_start    (walk_start),
    .busy          (busy),
    .req_valid     (req_valid),
    .req_block     (req_block),
    .req_rays      (req_rays),
    .req_credit    (req_credit),
    .ret_valid     (ret_valid),
    .ret_rays      (ret_rays),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_block(fill_req_block),
    .fill_req_entry(fill_req_entry),
    .fill_link_up  (fill_link_up),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_beat     (fill_beat),
    .fill_word     (fill_word)
  );

  int cycle = 0;
  int errors = 0;

  function automatic void fail(string text);
    $display("SMOKE FAIL at cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 20) begin
      $display("SMOKE FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // block contents held by the l1
  function automatic logic [511:0] block_data(logic [14:0] block);
    logic [31:0] x;
    x = {17'd0, block} * 32'h9e3779b1 + 32'h7f4a7c15;
    for (int i = 0; i < 16; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      block_data[32*i +: 32] = x;
    end
  endfunction

  function automatic logic [1:0] expected_state(logic [14:0] block, logic [8:0] offset, logic four_state);
    logic [511:0] data;
    data = block_data(block);
    if (four_state) begin
      return data[2*offset[7:0] +: 2];
    end
    return {1'b0, data[offset]};
  endfunction

  // planned requests
  logic [14:0]        plan_block [$];
  logic [RAYS-1:0]    plan_slots [$];
  logic [9*RAYS-1:0]  plan_offsets [$];

  function automatic void plan(logic [14:0] block, logic [RAYS-1:0] slots);
    plan_block.push_back(block);
    plan_slots.push_back(slots);
    plan_offsets.push_back({RAYS{9'($urandom)}} ^ (9*RAYS)'({$urandom, $urandom, $urandom}));
  endfunction

  // rays in flight, by {warp, lane}
  logic [255:0] pending = '0;
  logic [1:0]   expected [256];
  int           issued_at [256];
  int           outstanding = 0;
  int           credits = 12;
  int           id_next = 0;
  int           last_latency = 0;
  int           issue_percent = 100;
  int           returned_rays = 0;

  // fill side: the top's one-entry buffer and the l1
  logic         link_target = 1'b1;
  int           link_low = 0;
  int           link_down_left = 0;
  int           drop_after_beat = -1;
  logic         buffer_valid = 1'b0;
  logic [14:0]  buffer_block;
  logic [1:0]   buffer_entry;
  int           buffer_left = 0;
  logic [14:0]  owed_block [$];
  logic [1:0]   owed_entry [$];
  int           owed_time [$];
  int           l1_latency_min = 4;
  int           l1_latency_max = 30;
  int           gap_percent = 30;
  logic         answer_active = 1'b0;
  logic [14:0]  answer_block;
  logic [1:0]   answer_entry;
  int           answer_beat = 0;
  logic [3:0]   live = '0;
  logic [3:0]   dropped = '0;
  logic [14:0]  live_block [4];
  int           fill_count [32768];
  int           fill_requests = 0;
  logic         last_offer = 1'b0;
  logic [14:0]  last_offer_block;
  logic [1:0]   last_offer_entry;
  logic         last_link = 1'b0;
  logic         after_take = 1'b0;
  logic [15:0]  resident [128];

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      req_valid <= 1'b0;
      fill_valid <= 1'b0;
      fill_req_ready <= 1'b0;
      last_offer = 1'b0;
    end
    else begin
      // credits
      credits += int'(req_credit);
      if (credits > 12) begin
        fail($sformatf("credit count %0d above 12", credits));
      end

      // returns
      if (ret_valid != |{ret_rays[RET_BITS-1:0] & {RAYS{11'h400}}}) begin
        fail("ret_valid disagrees with the slot valid bits");
      end
      for (int s = 0; s < RAYS; s++) begin
        logic [10:0] field;
        int id;
        field = ret_rays[11*s +: 11];
        id = int'(field[9:2]);
        if (field[10]) begin
          if (!pending[id]) begin
            fail($sformatf("return for id %0d that is not pending", id));
          end
          else if (field[1:0] != expected[id]) begin
            fail($sformatf("id %0d state %0d, expected %0d", id, field[1:0], expected[id]));
          end
          pending[id] = 1'b0;
          outstanding--;
          returned_rays++;
          last_latency = cycle - issued_at[id];
        end
        else if (field != '0) begin
          fail("invalid return slot not all zero");
        end
      end

      // request port
      req_valid <= 1'b0;
      if (credits > 0 && plan_block.size() > 0 && $urandom_range(99) < issue_percent) begin
        logic [14:0]         block;
        logic [RAYS-1:0]     slots;
        logic [9*RAYS-1:0]   offsets;
        logic [REQ_BITS-1:0] rays;
        block = plan_block.pop_front();
        slots = plan_slots.pop_front();
        offsets = plan_offsets.pop_front();
        rays = '0;
        for (int s = 0; s < RAYS; s++) begin
          if (slots[s]) begin
            while (pending[id_next]) begin
              id_next = (id_next + 1) % 256;
            end
            pending[id_next] = 1'b1;
            expected[id_next] = expected_state(block, offsets[9*s +: 9], cfg_format);
            issued_at[id_next] = cycle;
            outstanding++;
            rays[18*s +: 18] = {1'b1, 8'(id_next), offsets[9*s +: 9]};
            id_next = (id_next + 1) % 256;
          end
          else begin
            rays[18*s +: 18] = {1'b0, 17'($urandom)};
          end
        end
        req_valid <= 1'b1;
        req_block <= block;
        req_rays <= rays;
        credits--;
      end

      // fill requests: held stable until taken, none while the link is down
      if (link_low >= 2 && fill_req_valid) begin
        fail("fill request offered while the link is down");
      end
      if (last_offer && last_link && fill_link_up) begin
        if (!fill_req_valid || fill_req_block != last_offer_block || fill_req_entry != last_offer_entry) begin
          fail("fill request changed before it was taken");
        end
      end
      // the cycle after a transfer still shows the request taken, with ready low
      last_offer = fill_req_valid && !fill_req_ready && !after_take;
      after_take = fill_req_valid && fill_req_ready;
      last_offer_block = fill_req_block;
      last_offer_entry = fill_req_entry;
      last_link = fill_link_up;

      if (fill_req_valid && fill_req_ready) begin
        int e;
        e = int'(fill_req_entry);
        if (live[e] && !dropped[e]) begin
          fail($sformatf("miss entry %0d requested while its answer is owed", e));
        end
        if (live[e] && dropped[e] && live_block[e] != fill_req_block) begin
          fail("resent request changed its block");
        end
        for (int f = 0; f < 4; f++) begin
          if (f != e && live[f] && live_block[f] == fill_req_block) begin
            fail($sformatf("block %0h requested twice", fill_req_block));
          end
        end
        if (resident[fill_req_block[6:0]] == {1'b1, fill_req_block}) begin
          fail($sformatf("block %0h requested while resident", fill_req_block));
        end
        live[e] = 1'b1;
        dropped[e] = 1'b0;
        live_block[e] = fill_req_block;
        fill_count[fill_req_block]++;
        fill_requests++;
        buffer_valid = 1'b1;
        buffer_block = fill_req_block;
        buffer_entry = fill_req_entry;
        buffer_left = $urandom_range(3);
      end
      else if (buffer_valid) begin
        if (buffer_left == 0) begin
          owed_block.push_back(buffer_block);
          owed_entry.push_back(buffer_entry);
          owed_time.push_back(cycle + $urandom_range(l1_latency_max, l1_latency_min));
          buffer_valid = 1'b0;
        end
        else begin
          buffer_left--;
        end
      end

      // answers, four beats each, gaps allowed
      fill_valid <= 1'b0;
      if (!answer_active) begin
        for (int i = 0; i < owed_time.size(); i++) begin
          if (!answer_active && owed_time[i] <= cycle) begin
            answer_active = 1'b1;
            answer_block = owed_block[i];
            answer_entry = owed_entry[i];
            answer_beat = 0;
            owed_block.delete(i);
            owed_entry.delete(i);
            owed_time.delete(i);
          end
        end
      end
      if (answer_active && $urandom_range(99) >= gap_percent) begin
        logic [511:0] data;
        data = block_data(answer_block);
        fill_valid <= 1'b1;
        fill_entry <= answer_entry;
        fill_beat <= 2'(answer_beat);
        fill_word <= data[128*answer_beat +: 128];
        if (answer_beat == drop_after_beat) begin
          drop_after_beat = -1;
          link_target = 1'b0;
          link_down_left = 20;
        end
        if (answer_beat == 3 && link_target) begin
          resident[answer_block[6:0]] = {1'b1, answer_block};
        end
        if (answer_beat == 3) begin
          answer_active = 1'b0;
          live[answer_entry] = 1'b0;
        end
        answer_beat++;
      end
      else begin
        fill_word <= 128'($urandom);
      end

      // link drop: the l1 drops what it owes and the top's buffer empties
      if (link_down_left > 0) begin
        link_down_left--;
        if (link_down_left == 0) begin
          link_target = 1'b1;
        end
      end
      if (!link_target) begin
        answer_active = 1'b0;
        buffer_valid = 1'b0;
        owed_block.delete();
        owed_entry.delete();
        owed_time.delete();
        dropped = live;
      end
      link_low = fill_link_up ? 0 : link_low + 1;
      fill_link_up <= link_target;
      fill_req_ready <= !buffer_valid && link_target;
    end
  end

  // cases seen inside the slice
  int replays = 0;
  int waits = 0;
  int joins = 0;
  int merges = 0;
  int in_merges = 0;

  always @(posedge clk) begin
    if (dut.data_valid && !dut.hit && dut.stale) begin
      replays++;
    end
    if (dut.data_valid && !dut.hit && !dut.stale && dut.miss_full) begin
      waits++;
    end
    if (dut.data_valid && !dut.hit && !dut.stale && |dut.u_miss.match) begin
      joins++;
    end
    if (dut.read_valid) begin
      logic [RAYS-1:0] used;
      used = '0;
      for (int k = 0; k < 12; k++) begin
        if (dut.read_entries[k]) begin
          if ((used & dut.u_queue.slots[k]) != '0) begin
            fail("one read carries two requests on the same slot");
          end
          if (dut.u_queue.block[k] != dut.read_block) begin
            fail("one read carries two blocks");
          end
          used = used | dut.u_queue.slots[k];
        end
      end
    end
    if (dut.grant_valid && $countones(dut.grant_entries) > 1) begin
      merges++;
    end
    if (dut.grant_valid && dut.u_queue.in_taken && !dut.u_queue.in_leader) begin
      in_merges++;
    end
  end

  // watchdog
  initial begin
    #400000;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (plan_block.size() > 0 || outstanding > 0 || credits != 12 || busy || fill_req_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("not drained: %0d rays outstanding, %0d credits", outstanding, credits));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic walk();
    @(posedge clk);
    for (int i = 0; i < 128; i++) begin
      resident[i] = '0;
    end
    walk_start <= 1'b1;
    @(posedge clk);
    walk_start <= 1'b0;
    wait_drained();
  endtask

  function automatic logic [RAYS-1:0] random_slots();
    logic [RAYS-1:0] slots;
    slots = RAYS'($urandom);
    if ($urandom_range(3) == 0) begin
      slots = '1;
    end
    if (slots == '0) begin
      slots[$urandom_range(RAYS - 1)] = 1'b1;
    end
    return slots;
  endfunction

  task automatic random_traffic(int count, int pool);
    logic [14:0] block;
    block = 15'h100;
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(2) != 0) begin
        int pick;
        pick = $urandom_range(pool - 1);
        block = 15'd8 * 15'(pick % 16) + 15'd3 + 15'd128 * 15'(pick / 16);
      end
      plan(block, random_slots());
      if (plan_block.size() > 20) begin
        while (plan_block.size() > 4) begin
          @(posedge clk);
        end
      end
    end
    wait_drained();
  endtask

  int walk_cycles;
  int fetches_before;

  initial begin
    for (int b = 0; b < 32768; b++) begin
      fill_count[b] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      resident[i] = '0;
    end

    // reset and the walk that follows it
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    walk_cycles = 0;
    @(posedge clk);
    while (busy) begin
      @(posedge clk);
      walk_cycles++;
    end
    $display("walk after reset: busy for %0d cycles", walk_cycles);
    if (walk_cycles < 128) begin
      fail("walk shorter than 128 cycles");
    end

    // latency of a resident block
    plan(15'h0005, 'b1);
    wait_drained();
    plan(15'h0005, '1);
    wait_drained();
    $display("resident latency: %0d cycles from the request register", last_latency);
    if (last_latency != 6) begin
      fail("resident latency is not 6 cycles (4 edges from the slice input register)");
    end

    // a miss while a miss on the same block is outstanding
    l1_latency_min = 60;
    l1_latency_max = 60;
    for (int i = 0; i < 3; i++) begin
      plan(15'h0033, random_slots());
      repeat (8) @(posedge clk);
    end
    wait_drained();
    if (fill_count[15'h0033] != 1) begin
      fail($sformatf("block 33 fetched %0d times", fill_count[15'h0033]));
    end
    l1_latency_min = 4;
    l1_latency_max = 30;

    // two blocks in one set evict each other
    plan(15'h0049, random_slots());
    wait_drained();
    plan(15'h00c9, random_slots());
    wait_drained();
    plan(15'h0049, random_slots());
    wait_drained();
    if (fill_count[15'h0049] != 2 || fill_count[15'h00c9] != 1) begin
      fail("set conflict did not evict");
    end

    // link drop with half an answer received
    drop_after_beat = 2;
    gap_percent = 0;
    plan(15'h0a17, random_slots());
    plan(15'h0a17, random_slots());
    wait_drained();
    gap_percent = 30;
    if (fill_count[15'h0a17] != 2) begin
      fail($sformatf("block a17 requested %0d times across the link drop", fill_count[15'h0a17]));
    end

    // more misses than miss entries, queue full
    for (int i = 0; i < 24; i++) begin
      plan(15'h1000 + 15'(i), random_slots());
    end
    wait_drained();

    // replays after fills, merges, evictions
    random_traffic(1500, 48);

    // link drops in traffic
    fork
      random_traffic(600, 40);
      begin
        repeat (5) begin
          repeat (150) @(posedge clk);
          drop_after_beat = $urandom_range(3);
        end
      end
    join
    drop_after_beat = -1;
    wait_drained();

    // invalidation walk
    plan(15'h0005, random_slots());
    wait_drained();
    fetches_before = fill_count[15'h0005];
    walk();
    plan(15'h0005, random_slots());
    wait_drained();
    if (fill_count[15'h0005] != fetches_before + 1) begin
      fail("block still resident after the walk");
    end

    // two-state format
    cfg_format <= 1'b0;
    walk();
    random_traffic(1500, 48);

    // core reset in traffic
    fork
      random_traffic(200, 48);
      begin
        repeat (120) @(posedge clk);
        rst_n <= 1'b0;
        repeat (10) @(posedge clk);
        plan_block.delete();
        plan_slots.delete();
        plan_offsets.delete();
        pending = '0;
        outstanding = 0;
        credits = 12;
        live = '0;
        dropped = '0;
        for (int i = 0; i < 128; i++) begin
          resident[i] = '0;
        end
        buffer_valid = 1'b0;
        answer_active = 1'b0;
        owed_block.delete();
        owed_entry.delete();
        owed_time.delete();
        rst_n <= 1'b1;
      end
    join
    wait_drained();
    random_traffic(300, 48);

    $display("rays returned %0d, fill requests %0d", returned_rays, fill_requests);
    $display("replays %0d, waits for a miss entry %0d, joins %0d, merged reads %0d, incoming merged %0d", replays, waits, joins, merges, in_merges);
    if (replays == 0 || waits == 0 || joins == 0 || merges == 0 || in_merges == 0) begin
      fail("a slice case was not reached");
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end
    else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
