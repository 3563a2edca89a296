module omm_grouper_equiv_tb #(
  parameter int RAYS = 8
);

  logic         clk = 1'b0;
  logic         rst_n;
  logic         test_mode;
  logic         lane_valid;
  logic [1:0]   lane_beat;
  logic [1:0]   lane_table;
  logic [2:0]   lane_warp;
  logic [7:0]   lane_lookup;
  logic [23:0]  lane_slice;
  logic [119:0] lane_local;
  logic [71:0]  lane_offset;
  logic [31:0]  req_credit;

  always #1 clk = ~clk;

  // reference and design side by side
  logic [3:0]   before_release;
  logic [7:0]   before_issue_slice;
  logic [119:0] before_issue_block;
  logic [31:0]  before_issue_entry;
  logic [95:0]  before_entry_slice;
  logic [287:0] before_entry_offset;
  logic [2:0]   before_issue_warp;

  logic [3:0]   after_release;
  logic [7:0]   after_issue_slice;
  logic [119:0] after_issue_block;
  logic [31:0]  after_issue_entry;
  logic [95:0]  after_entry_slice;
  logic [287:0] after_entry_offset;
  logic [2:0]   after_issue_warp;

  omm_grouper_before #(.RAYS_PER_READ(RAYS)) u_before (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid),
    .lane_beat    (lane_beat),
    .lane_table   (lane_table),
    .lane_warp    (lane_warp),
    .lane_lookup  (lane_lookup),
    .lane_slice   (lane_slice),
    .lane_local   (lane_local),
    .lane_offset  (lane_offset),
    .req_credit   (req_credit),
    .table_release(before_release),
    .issue_slice  (before_issue_slice),
    .issue_block  (before_issue_block),
    .issue_entry  (before_issue_entry),
    .entry_slice  (before_entry_slice),
    .entry_offset (before_entry_offset),
    .issue_warp   (before_issue_warp)
  );

  omm_grouper #(.RAYS_PER_READ(RAYS)) u_after (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid),
    .lane_beat    (lane_beat),
    .lane_table   (lane_table),
    .lane_warp    (lane_warp),
    .lane_lookup  (lane_lookup),
    .lane_slice   (lane_slice),
    .lane_local   (lane_local),
    .lane_offset  (lane_offset),
    .req_credit   (req_credit),
    .table_release(after_release),
    .issue_slice  (after_issue_slice),
    .issue_block  (after_issue_block),
    .issue_entry  (after_issue_entry),
    .entry_slice  (after_entry_slice),
    .entry_offset (after_entry_offset),
    .issue_warp   (after_issue_warp)
  );

  // random source
  // xorshift64 of its own, so that a seed gives the same traffic on any simulator
  logic [63:0] rng;

  function automatic int unsigned draw();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int unsigned below(input int unsigned n);
    return (n == 0) ? 0 : draw() % n;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return below(100) < percent;
  endfunction

  // run settings
  longint cycles;
  longint seed;
  int     test_level;
  int     reset_rate;

  // warp offered at the port
  logic        warp_lookup [4][8];
  logic [2:0]  warp_slice  [4][8];
  logic [14:0] warp_local  [4][8];
  logic [8:0]  warp_offset [4][8];

  logic [2:0]  pool_slice [16];
  logic [14:0] pool_local [16];
  int          pool_size;

  function automatic int pick_block();
    return below(below(pool_size) + 1);
  endfunction

  task automatic place(input int b, input int p, input bit lookup, input int block);
    warp_lookup[b][p] = lookup;
    warp_slice[b][p]  = pool_slice[block];
    warp_local[b][p]  = pool_local[block];
  endtask

  // a block of the pool outside one slice, or -1
  function automatic int other_block(input logic [2:0] slice);
    int found;
    found = -1;
    for (int k = 0; k < pool_size; k++) begin
      if (pool_slice[k] != slice && (found < 0 || chance(50))) begin
        found = k;
      end
    end
    return found;
  endfunction

  // traffic counters
  longint count_warps;
  longint count_empty;
  longint count_aligned;
  longint count_late;
  longint count_releases;
  longint count_resets;
  longint count_loads;
  longint count_bypass;
  longint count_clash;
  longint count_starved;
  longint count_last_starved;
  longint count_late_first;
  longint count_empty_loads;

  task automatic new_warp();
    int profile;
    int density;
    int slices;
    logic [2:0] slice_set [4];
    bit small_local;
    int block;

    profile = below(100);
    count_warps++;

    // block pool
    if (!chance(25) || pool_size == 0) begin
      small_local = chance(50);
      if (profile < 15) begin
        pool_size = 1;
        slices    = 1;
      end
      else if (profile < 40) begin
        pool_size = 2 + below(3);
        slices    = 1 + below(2);
      end
      else if (profile < 65) begin
        pool_size = 5 + below(8);
        slices    = 1 + below(3);
      end
      else begin
        pool_size = 3 + below(14);
        slices    = 4;
      end
      for (int k = 0; k < 4; k++) begin
        slice_set[k] = 3'(below(8));
      end
      for (int k = 0; k < pool_size; k++) begin
        pool_slice[k] = (profile >= 65 && chance(50)) ? 3'(below(8)) : slice_set[below(slices)];
        pool_local[k] = small_local ? 15'(below(4)) : 15'(draw());
      end
    end

    // lookup density
    case (below(8))
      0, 1, 2: density = 100;
      3, 4:    density = 90;
      5:       density = 60;
      6:       density = 25;
      default: density = chance(30) ? 0 : 100;
    endcase
    if (density == 0) begin
      count_empty++;
    end

    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 8; p++) begin
        place(b, p, chance(density), pick_block());
        warp_offset[b][p] = 9'(draw());
        // positions without a lookup still carry the lane's address fields
        if (!warp_lookup[b][p] && chance(40)) begin
          warp_slice[b][p] = 3'(below(8));
          warp_local[b][p] = 15'(draw());
        end
      end
    end

    // every hit of one slice in one position
    if (chance(15)) begin
      int position;
      block    = below(pool_size);
      position = below(8);
      count_aligned++;
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 8; p++) begin
          if (warp_lookup[b][p] && warp_slice[b][p] == pool_slice[block] && p != position) begin
            if (other_block(pool_slice[block]) >= 0 && chance(70)) begin
              place(b, p, 1'b1, other_block(pool_slice[block]));
            end
            else begin
              warp_lookup[b][p] = 1'b0;
            end
          end
        end
      end
      place(below(4), position, 1'b1, block);
    end

    // first hit of a slice in beat 1 to 3
    else if (chance(20)) begin
      int first;
      block = below(pool_size);
      first = 1 + below(3);
      count_late++;
      for (int b = 0; b < first; b++) begin
        for (int p = 0; p < 8; p++) begin
          if (warp_lookup[b][p] && warp_slice[b][p] == pool_slice[block]) begin
            if (other_block(pool_slice[block]) >= 0 && chance(50)) begin
              place(b, p, 1'b1, other_block(pool_slice[block]));
            end
            else begin
              warp_lookup[b][p] = 1'b0;
            end
          end
        end
      end
      place(first, below(8), 1'b1, block);
    end
  endtask

  // intake model: port handshake, warp framing, table rotation and the three
  // register stages to the lane outputs
  int          gap;
  logic [1:0]  beat_count;
  logic [3:0]  table_busy;
  logic [1:0]  table_next;
  logic [1:0]  warp_table;
  logic [2:0]  warp_number;
  logic [2:0]  warp_next;
  logic        ready_q;

  logic        stage_valid [3];
  logic [1:0]  stage_beat  [3];
  logic [1:0]  stage_table [3];
  logic [2:0]  stage_warp  [3];
  logic [7:0]  stage_lookup [3];
  logic [23:0] stage_slice  [3];
  logic [119:0] stage_local [3];
  logic [71:0] stage_offset [3];

  function automatic int next_gap();
    case (below(20))
      0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10: return 0;
      11, 12, 13, 14:                   return 1 + below(3);
      15, 16, 17:                       return 4 + below(17);
      18:                               return 20 + below(80);
      default:                          return chance(20) ? 100 + below(300) : below(8);
    endcase
  endfunction

  // slice model: each request is answered by one credit after a latency, the
  // slice's own stalls hold every credit back, and a reset drops them all
  localparam int LATENCY_MIN = 6;
  localparam int LATENCY_MAX = 14;

  longint credit_due [8][16];
  int     credit_head [8];
  int     credit_count [8];
  longint stall_until [8];

  // reset schedule
  int reset_left;

  longint cycle;
  longint last_release;
  bit     checking;
  bit     failed;

  function automatic logic [1:0] burst();
    case (below(40))
      0:       return 2'd0;
      1, 2:    return 2'd2;
      3:       return 2'd3;
      default: return 2'd1;
    endcase
  endfunction

  task automatic intake_reset();
    beat_count  = 2'd0;
    table_busy  = 4'd0;
    table_next  = 2'd0;
    warp_table  = 2'd0;
    warp_number = 3'd0;
    warp_next   = 3'd0;
    ready_q     = 1'b0;
    for (int k = 0; k < 3; k++) begin
      stage_valid[k] = 1'b0;
    end
    gap = 131 + below(20);
    for (int s = 0; s < 8; s++) begin
      credit_head[s]  = 0;
      credit_count[s] = 0;
      stall_until[s]  = 0;
    end
  endtask

  task automatic drive();
    rst_n       = (reset_left == 0);
    lane_valid  = stage_valid[2];
    lane_beat   = stage_beat[2];
    lane_table  = stage_table[2];
    lane_warp   = stage_warp[2];
    lane_lookup = stage_lookup[2];
    lane_slice  = stage_slice[2];
    lane_local  = stage_local[2];
    lane_offset = stage_offset[2];

    for (int s = 0; s < 8; s++) begin
      logic [3:0] give;
      int         ready;
      give  = 4'd0;
      ready = 0;
      while (ready < credit_count[s] && credit_due[s][(credit_head[s] + ready) % 16] <= cycle) begin
        ready++;
      end
      if (cycle >= stall_until[s]) begin
        give = 4'(burst());
        if (int'(give) > ready) begin
          give = 4'(ready);
        end
      end
      credit_head[s]  = (credit_head[s] + int'(give)) % 16;
      credit_count[s] = credit_count[s] - int'(give);
      req_credit[4 * s +: 4] = give;
    end
  endtask

  task automatic advance();
    logic        hit_valid;
    logic        accept;
    logic        warp_start;
    logic        room;
    logic [7:0]  beat_lookup;
    logic [23:0] beat_slice;
    logic [119:0] beat_local;
    logic [71:0] beat_offset;

    // slices take the issued requests
    for (int s = 0; s < 8; s++) begin
      if (before_issue_slice[s]) begin
        longint due;
        due = cycle + LATENCY_MIN + below(LATENCY_MAX - LATENCY_MIN + 1);
        if (credit_count[s] > 0 && credit_due[s][(credit_head[s] + credit_count[s] - 1) % 16] > due) begin
          due = credit_due[s][(credit_head[s] + credit_count[s] - 1) % 16];
        end
        if (credit_count[s] == 12) begin
          $display("BENCH ERROR cycle=%0d slice %0d issued with 12 requests outstanding", cycle, s);
          failed = 1'b1;
        end
        else begin
          credit_due[s][(credit_head[s] + credit_count[s]) % 16] = due;
          credit_count[s]++;
        end
      end
      if (below(2500) == 0) begin
        stall_until[s] = cycle + 20 + below(280);
      end
    end
    if (below(6000) == 0) begin
      longint stall_end;
      stall_end = cycle + 50 + below(400);
      for (int s = 0; s < 8; s++) begin
        stall_until[s] = stall_end;
      end
    end

    if (|before_release) begin
      count_releases++;
      last_release = cycle;
    end

    if (!rst_n) begin
      intake_reset();
      reset_left--;
      return;
    end

    // port
    hit_valid  = (beat_count != 2'd0) | (gap == 0);
    accept     = hit_valid & ready_q;
    warp_start = accept & (beat_count == 2'd0);
    room       = ~(table_busy[table_next] & ~before_release[table_next]);

    if (gap > 0 && beat_count == 2'd0) begin
      gap--;
    end
    if (warp_start) begin
      new_warp();
    end
    for (int p = 0; p < 8; p++) begin
      beat_lookup[p]             = warp_lookup[beat_count][p];
      beat_slice[3 * p +: 3]     = warp_slice[beat_count][p];
      beat_local[15 * p +: 15]   = warp_local[beat_count][p];
      beat_offset[9 * p +: 9]    = warp_offset[beat_count][p];
    end

    // lane stages: fields move every cycle, data only behind a valid beat
    // unless test mode opens the lanes' clock gates
    stage_beat[2]  = stage_beat[1];
    stage_table[2] = stage_table[1];
    stage_warp[2]  = stage_warp[1];
    if (stage_valid[1] || test_mode) begin
      stage_lookup[2] = stage_lookup[1];
      stage_slice[2]  = stage_slice[1];
      stage_local[2]  = stage_local[1];
      stage_offset[2] = stage_offset[1];
    end
    stage_valid[2] = stage_valid[1];

    stage_beat[1]  = stage_beat[0];
    stage_table[1] = stage_table[0];
    stage_warp[1]  = stage_warp[0];
    if (stage_valid[0] || test_mode) begin
      stage_lookup[1] = stage_lookup[0];
      stage_slice[1]  = stage_slice[0];
      stage_local[1]  = stage_local[0];
      stage_offset[1] = stage_offset[0];
    end
    stage_valid[1] = stage_valid[0];

    stage_valid[0] = accept;
    stage_beat[0]  = beat_count;
    stage_table[0] = warp_start ? table_next : warp_table;
    stage_warp[0]  = warp_start ? warp_next : warp_number;
    if (accept) begin
      stage_lookup[0] = beat_lookup;
      stage_slice[0]  = beat_slice;
      stage_local[0]  = beat_local;
      stage_offset[0] = beat_offset;
    end
    else if (test_mode) begin
      stage_lookup[0] = 8'(draw());
      stage_slice[0]  = 24'(draw());
      stage_local[0]  = {120'(draw()), 32'(draw()), 32'(draw()), 32'(draw())};
      stage_offset[0] = {72'(draw()), 32'(draw())};
    end

    // framing and table rotation
    table_busy = table_busy & ~before_release;
    if (warp_start) begin
      table_busy[table_next] = 1'b1;
      warp_table  = table_next;
      warp_number = warp_next;
      table_next  = table_next + 2'd1;
      warp_next   = warp_next + 3'd1;
    end
    if (accept && beat_count == 2'd3) begin
      gap = next_gap();
    end
    ready_q = (accept && beat_count != 2'd3) ? 1'b1 : room;
    if (accept) begin
      beat_count = beat_count + 2'd1;
    end

    // reset in the middle of traffic, not in test mode, where the reset
    // synchronizers hold the core reset inactive
    if (test_level == 0 && reset_rate > 0 && below(reset_rate) == 0) begin
      reset_left = 11 + below(6);
      if (u_before.active || table_busy != 4'd0) begin
        count_resets++;
      end
    end
  endtask

  // coverage of the reference's corner cases
  task automatic sample_coverage();
    if (u_before.load) begin
      count_loads++;
      if (u_before.load_bypass) begin
        count_bypass++;
      end
      if (u_before.load_lookup == 32'd0) begin
        count_empty_loads++;
      end
    end
    if (|u_before.blocked) begin
      count_clash++;
    end
    if (|((u_before.group_any | u_before.next_any) & ~u_before.credit_ok)) begin
      count_starved++;
    end
    if (u_before.active && u_before.view_pending != 32'd0
        && (u_before.view_pending & ~u_before.source) == 32'd0
        && (u_before.view_pending & ~u_before.ready) != 32'd0) begin
      count_last_starved++;
    end
    if (u_before.in_valid && u_before.in_beat != 2'd0
        && |(u_before.beat_has & ~u_before.first_valid[u_before.in_table])) begin
      count_late_first++;
    end
  endtask

  // port compare
  task automatic mismatch(input string port, input logic [287:0] before_value, input logic [287:0] after_value);
    $display("MISMATCH cycle=%0d port=%s before=0x%0h after=0x%0h", cycle, port, before_value, after_value);
    failed = 1'b1;
  endtask

  task automatic compare();
    if (before_release !== after_release) mismatch("table_release", 288'(before_release), 288'(after_release));
    if (before_issue_slice !== after_issue_slice) mismatch("issue_slice", 288'(before_issue_slice), 288'(after_issue_slice));
    if (before_issue_block !== after_issue_block) mismatch("issue_block", 288'(before_issue_block), 288'(after_issue_block));
    if (before_issue_entry !== after_issue_entry) mismatch("issue_entry", 288'(before_issue_entry), 288'(after_issue_entry));
    if (before_entry_slice !== after_entry_slice) mismatch("entry_slice", 288'(before_entry_slice), 288'(after_entry_slice));
    if (before_entry_offset !== after_entry_offset) mismatch("entry_offset", before_entry_offset, after_entry_offset);
    if (before_issue_warp !== after_issue_warp) mismatch("issue_warp", 288'(before_issue_warp), 288'(after_issue_warp));
  endtask

  task automatic summary();
    $display("TRAFFIC rays=%0d seed=%0d test_mode=%0d warps=%0d releases=%0d empty=%0d aligned=%0d late=%0d resets=%0d",
             RAYS, seed, test_level, count_warps, count_releases, count_empty, count_aligned, count_late, count_resets);
    $display("COVER loads=%0d bypass_loads=%0d empty_loads=%0d clash_cycles=%0d starved_cycles=%0d last_starved=%0d late_first=%0d",
             count_loads, count_bypass, count_empty_loads, count_clash, count_starved, count_last_starved, count_late_first);
  endtask

  initial begin
    cycles     = 10000000;
    seed       = 1;
    test_level = 0;
    reset_rate = 20000;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test_mode=%d", test_level));
    void'($value$plusargs("reset_rate=%d", reset_rate));
    rng = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    for (int k = 0; k < 8; k++) begin
      void'(draw());
    end

    test_mode = 1'(test_level);
    req_credit = 32'd0;
    pool_size  = 0;
    cycle      = 0;
    checking   = 1'b0;
    failed     = 1'b0;
    reset_left = 12;
    intake_reset();
    for (int k = 0; k < 3; k++) begin
      stage_beat[k]   = 2'd0;
      stage_table[k]  = 2'd0;
      stage_warp[k]   = 3'd0;
      stage_lookup[k] = 8'd0;
      stage_slice[k]  = 24'd0;
      stage_local[k]  = 120'd0;
      stage_offset[k] = 72'd0;
    end
    count_warps = 0; count_empty = 0; count_aligned = 0; count_late = 0;
    count_releases = 0; count_resets = 0; count_loads = 0; count_bypass = 0;
    count_clash = 0; count_starved = 0; count_last_starved = 0; count_late_first = 0;
    count_empty_loads = 0;
    last_release = 0;
    rst_n      = 1'b0;
    lane_valid = 1'b0;
  end

  // inputs change at the falling edge and the outputs are compared there
  always @(negedge clk) begin
    if (checking) begin
      compare();
      sample_coverage();
    end

    if (failed) begin
      summary();
      $display("EQUIV FAIL cycle=%0d", cycle);
      $fatal(1);
    end

    if (cycle - last_release > 5000 && (table_busy != 4'd0 || u_before.active)) begin
      summary();
      $display("BENCH STALL cycle=%0d no table released for 5000 cycles", cycle);
      $display("EQUIV FAIL cycle=%0d", cycle);
      $fatal(1);
    end

    if (cycle >= cycles) begin
      summary();
      $display("EQUIV PASS cycles=%0d", cycle);
      $finish;
    end

    drive();
    if (!rst_n) begin
      checking = 1'b1;
    end
    advance();
    cycle++;
  end

endmodule
