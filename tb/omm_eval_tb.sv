module omm_eval_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ITEM_BITS = 544;
  localparam int EXPECT_BITS = 288;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_BEATS = 8192;
  localparam real DRIVE_NS = 0.1;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_CONFIG = 4'd2;
  localparam logic [3:0] OP_IDLE = 4'd3;
  localparam logic [3:0] OP_DRAIN = 4'd4;
  localparam logic [3:0] OP_CORE_RESET = 4'd5;
  localparam logic [3:0] OP_FILL_RESET = 4'd6;
  localparam logic [3:0] OP_MEASURE_START = 4'd7;
  localparam logic [3:0] OP_MEASURE_STOP = 4'd8;
  localparam logic [3:0] OP_CHECK_FILLS = 4'd9;
  localparam logic [3:0] OP_ABANDON_BEAT = 4'd10;
  localparam logic [3:0] OP_L1_HOLD = 4'd11;
  localparam logic [3:0] OP_L1_REQUEST_READY = 4'd12;
  localparam logic [3:0] OP_WAIT_L1 = 4'd13;
  localparam logic [3:0] OP_CHECK_KEPT = 4'd14;
  localparam logic [3:0] OP_POWER_UP = 4'd15;

  localparam int WAIT_FILL_BEAT = 1;
  localparam int WAIT_REQUEST_VALID = 2;
  localparam int WAIT_OUTSTANDING = 4;
  localparam int MINIMUM_WIDTH = 8;
  localparam int FILL_RESET_BEFORE_RISE = 64;
  localparam int UNKNOWN_COUNT = 1 << 27;

  // fill cycles after both resets are high by which the buffer handshake must have ended
  localparam int FILL_SETTLE_CYCLES = 24;

  // ports
  logic clk;
  logic rst_n;
  logic fill_clk;
  logic fill_rst_n;
  logic hit_valid;
  logic hit_ready;
  logic hit_config;
  logic [511:0] hit_data;
  logic result_valid;
  logic result_ready;
  logic [127:0] result_data;
  logic fill_req_valid;
  logic fill_req_ready;
  logic [17:0] fill_req_addr;
  logic [7:0] fill_req_tag;
  logic fill_data_valid;
  logic fill_data_ready;
  logic [7:0] fill_data_tag;
  logic [1:0] fill_data_beat;
  logic [127:0] fill_data_word;
  logic test_mode;
  logic scan_en;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

  omm_eval dut (
    .clk(clk),
    .rst_n(rst_n),
    .fill_clk(fill_clk),
    .fill_rst_n(fill_rst_n),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_config(hit_config),
    .hit_data(hit_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_addr(fill_req_addr),
    .fill_req_tag(fill_req_tag),
    .fill_data_valid(fill_data_valid),
    .fill_data_ready(fill_data_ready),
    .fill_data_tag(fill_data_tag),
    .fill_data_beat(fill_data_beat),
    .fill_data_word(fill_data_word),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection and knobs
  string test_name;
  string case_name;
  bit random_run;
  int seed;
  real period_ns;
  real fill_period_ns;
  real fill_phase_ns;
  int result_ready_pct;
  int request_ready_pct;
  int fill_gap_pct;
  int hit_gap_pct;
  int answer_delay_min;
  int answer_delay_max;
  int stale_hold;
  int max_cycles;

  logic [ITEM_BITS-1:0] program_items [MAX_ITEMS];
  logic [EXPECT_BITS-1:0] expected [MAX_BEATS];

  logic [63:0] rng_state;

  function automatic int unsigned random_below(int unsigned limit);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return limit == 0 ? 0 : int'(rng_state[47:16] % limit);
  endfunction

  function automatic bit chance(int pct);
    return random_below(100) < pct;
  endfunction

  // block contents, the same function as the reference model's block_word
  function automatic logic [31:0] block_word(logic [17:0] address, int w);
    logic [31:0] x;
    logic [3:0] word_number;
    word_number = 4'(w);
    x = {10'b0, address, word_number} * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE3D;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] block_beat(logic [17:0] address, int beat);
    return {block_word(address, 4 * beat + 3), block_word(address, 4 * beat + 2),
            block_word(address, 4 * beat + 1), block_word(address, 4 * beat)};
  endfunction

  function automatic logic [2:0] slice_of(logic [17:0] address, logic [1:0] interleave);
    return 3'(address >> interleave);
  endfunction

  // failure
  int core_cycle;
  int fill_cycle;
  bit finished;
  bit powered;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("ERROR at core cycle %0d (%0t): %s", core_cycle, $time, reason);
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endtask

  task automatic note(string text);
    $display("NOTE %s", text);
  endtask

  // the clocks start once the run's settings have been read
  initial begin
    clk = 1'b0;
    #(0.2);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    fill_clk = 1'b0;
    #(0.2);
    #(fill_phase_ns);
    forever #(fill_period_ns / 2.0) fill_clk = ~fill_clk;
  end

  // shared state of the traversal unit, result checker and L1
  int pending[$];
  bit head_seen;
  int accepted_total;
  int offered_total;
  int accept_cycle [MAX_BEATS];
  bit in_window [MAX_BEATS];
  int latency_bound [MAX_BEATS];
  int beat_number [MAX_BEATS];
  int beat_in_warp;
  int offered_beat;
  int offered_index;
  bit offered_config_invalidates;
  int config_barrier;
  bit config_waiting;
  bit walk_after_config;
  int hit_ready_low_until;
  int reset_fall_cycle;
  int fill_reset_fall_cycle;
  int fill_reset_fall_fill_cycle;
  realtime fill_reset_fall_time;
  int core_reset_fall_fill_cycle;
  int progress_cycle;
  bit traversal_busy;
  bit measuring;
  int measure_figure;
  int measure_bound;
  int measure_latency;
  int measure_first;
  int measure_last;
  int measure_warps;
  int latency_max;
  int latency_count;
  int core_resets;
  int fill_resets;

  typedef struct packed {
    logic [17:0] address;
    logic [7:0] tag;
    logic stale;
    logic [31:0] ready_at;
    logic [31:0] stale_since;
    logic [7:0] resets_at_take;
  } answer_t;

  answer_t owed[$];
  answer_t active;
  bit answer_active;
  int answer_beat;
  int answer_gap;
  bit probe_pending;
  logic [7:0] probe_tag;
  bit epoch_known;
  logic [2:0] epoch;
  int requests_since_check;
  int requests_total;
  int requests_in_fill_reset;
  int beats_taken;
  int stale_answers_sent;
  int stale_beats_taken;
  int fifo_reset_beats;
  bit fill_beat_event;
  int last_fill_take_cycle;
  int hold_beats;
  bit stale_first;
  bit keep_valid;
  logic [17:0] kept_address;
  int kept_offsets;
  bit request_was_valid;
  int fill_settle_cycle;
  int beats_since_clear;
  bit ready_waiting;
  int ready_wait_start;
  int ready_wait_max;

  bit result_hold;
  logic [127:0] result_held;
  bit request_hold;
  logic [17:0] request_held_address;
  logic [7:0] request_held_tag;

  function automatic int current_owed();
    int count;
    count = 0;
    foreach (owed[i])
      if (!owed[i].stale)
        count++;
    if (answer_active && !active.stale)
      count++;
    return count;
  endfunction

  task automatic check_request(logic [17:0] address, logic [7:0] tag);
    bit needed;
    logic [1:0] interleave;
    logic [EXPECT_BITS-1:0] line;
    if ($isunknown({address, tag}))
      fail($sformatf("fill request with unknown address 0x%05x or tag 0x%02x", address, tag));
    needed = 0;
    interleave = 0;
    foreach (pending[i]) begin
      line = expected[pending[i]];
      for (int p = 0; p < 8; p++)
        if (line[276 + p] && line[132 + 18 * p +: 18] == address) begin
          needed = 1;
          interleave = line[285:284];
        end
    end
    if (!needed)
      fail($sformatf("fill request for block 0x%05x that no waiting hit needs", address));
    if (tag[4:2] != slice_of(address, interleave))
      fail($sformatf("fill request tag 0x%02x names slice %0d, block 0x%05x lives in slice %0d (interleave %0d)",
                     tag, tag[4:2], address, slice_of(address, interleave), interleave));
    if (!epoch_known) begin
      epoch = tag[7:5];
      epoch_known = 1;
      note($sformatf("epoch after power-up is %0d", epoch));
    end else if (tag[7:5] != epoch)
      fail($sformatf("fill request tag 0x%02x carries epoch %0d, expected %0d", tag, tag[7:5], epoch));
  endtask

  task automatic check_not_owed(logic [17:0] address, logic [7:0] tag);
    foreach (owed[i])
      if (!owed[i].stale && (owed[i].address == address || owed[i].tag == tag))
        fail($sformatf("fill request 0x%05x tag 0x%02x while 0x%05x tag 0x%02x is still owed",
                       address, tag, owed[i].address, owed[i].tag));
    if (answer_active && !active.stale && (active.address == address || active.tag == tag))
      fail($sformatf("fill request 0x%05x tag 0x%02x while its answer or tag is being delivered", address, tag));
  endtask

  task automatic take_request();
    answer_t entry;
    entry.address = fill_req_addr;
    entry.tag = fill_req_tag;
    entry.stale = 0;
    entry.ready_at = 32'(fill_cycle + answer_delay_min + random_below(answer_delay_max - answer_delay_min + 1));
    entry.stale_since = 32'(fill_cycle);
    entry.resets_at_take = 8'(core_resets);
    progress_cycle = core_cycle;
    if (!fill_rst_n) begin
      requests_in_fill_reset++;
      if (!request_was_valid && core_cycle - fill_reset_fall_cycle < 31)
        kept_offsets |= 1 << (core_cycle - fill_reset_fall_cycle);
      return;
    end
    if (!rst_n) begin
      entry.stale = 1;
      owed.push_back(entry);
      return;
    end
    check_not_owed(fill_req_addr, fill_req_tag);
    owed.push_back(entry);
    requests_since_check++;
    requests_total++;
  endtask

  // checks of the core-clock ports at each edge
  always @(posedge clk) begin
    int head;
    int latency;
    logic [127:0] want;
    core_cycle++;

    if (core_cycle > max_cycles)
      fail($sformatf("watchdog: run exceeded %0d core cycles", max_cycles));
    if ((traversal_busy || pending.size() > 0) && core_cycle - progress_cycle > 4000)
      fail($sformatf("watchdog: no progress for 4000 cycles, %0d result beats waiting", pending.size()));

    if (powered) begin
      if ($isunknown({hit_ready, result_valid, fill_req_valid}))
        fail("a core control output is unknown after reset");
    end

    if (!rst_n) begin
      if (powered && core_cycle > reset_fall_cycle + 4) begin
        if (hit_ready)
          fail("hit_ready high during a core reset");
        if (result_valid)
          fail("result_valid high during a core reset");
        if (fill_req_valid)
          fail("fill_req_valid high during a core reset");
      end
      if (fill_req_valid && fill_req_ready)
        take_request();
      result_hold = 0;
      request_hold = 0;
    end else begin
      if ($isunknown(result_valid ? result_data : 128'b0))
        fail($sformatf("result_data unknown while result_valid is high: 0x%032x", result_data));
      // hit port
      if (beat_in_warp > 0 && !hit_ready)
        fail($sformatf("hit_ready low at beat %0d of a warp", beat_in_warp));
      if (core_cycle <= hit_ready_low_until && hit_ready)
        fail("hit_ready high during the tag walk");
      if (config_waiting && offered_total < config_barrier && hit_ready)
        fail("hit_ready high before a configuration beat has drained");
      if (config_waiting && offered_total >= config_barrier) begin
        config_waiting = 0;
        if (walk_after_config)
          hit_ready_low_until = core_cycle + 124;
      end
      if (hit_valid && hit_ready) begin
        progress_cycle = core_cycle;
        if (offered_beat < 0) begin
          if (offered_total < accepted_total) begin
            config_waiting = 1;
            config_barrier = accepted_total;
            walk_after_config = offered_config_invalidates;
          end else if (offered_config_invalidates)
            hit_ready_low_until = core_cycle + 124;
        end else begin
          pending.push_back(offered_index);
          accepted_total++;
          accept_cycle[offered_index] = core_cycle;
          beat_number[offered_index] = offered_beat;
          in_window[offered_index] = measuring && measure_figure == 0;
          latency_bound[offered_index] = measuring ? measure_latency : 0;
          beat_in_warp = (offered_beat + 1) % 4;
          if (offered_beat == 0 && measuring) begin
            if (measure_warps == 0)
              measure_first = core_cycle;
            measure_last = core_cycle;
            measure_warps++;
          end
        end
      end

      // result port
      if (result_hold && !result_valid)
        fail("result_valid dropped before the result beat was taken");
      if (result_valid) begin
        if (pending.size() == 0)
          fail($sformatf("result beat 0x%032x offered with no hit beat waiting", result_data));
        head = pending[0];
        want = expected[head][127:0];
        if (result_hold && result_data != result_held)
          fail("result_data changed while result_valid was high and not taken");
        if (result_data !== want)
          fail($sformatf("result beat %0d: got 0x%032x, expected 0x%032x", head, result_data, want));
        if (!head_seen) begin
          head_seen = 1;
          offered_total++;
          if (beat_number[head] == 0 && expected[head][283:276] != 0) begin
            latency = core_cycle - 1 - accept_cycle[head];
            if (in_window[head]) begin
              latency_count++;
              if (latency > latency_max)
                latency_max = latency;
            end
            if (latency_bound[head] != 0 && latency > latency_bound[head])
              fail($sformatf("result beat %0d valid %0d edges after its warp's beat 0 was taken, over the bound of %0d",
                             head, latency, latency_bound[head]));
          end
        end
        if (result_ready) begin
          void'(pending.pop_front());
          head_seen = 0;
          progress_cycle = core_cycle;
          result_hold = 0;
        end else begin
          result_hold = 1;
          result_held = result_data;
        end
      end

      // fill request port
      if (fill_rst_n && core_cycle > fill_reset_fall_cycle + 4 && request_hold) begin
        if (!fill_req_valid)
          fail("fill_req_valid dropped before the request was taken");
        else if (fill_req_addr != request_held_address || fill_req_tag != request_held_tag)
          fail("fill_req_addr or fill_req_tag changed before the request was taken");
      end
      if (!fill_rst_n && core_cycle > fill_reset_fall_cycle + 4 && fill_req_valid)
        fail("fill_req_valid high during a fill reset");
      if (fill_req_valid && fill_rst_n)
        check_request(fill_req_addr, fill_req_tag);
      if (fill_req_valid && fill_req_ready)
        take_request();
      request_hold = fill_req_valid && !fill_req_ready;
      request_held_address = fill_req_addr;
      request_held_tag = fill_req_tag;
    end

    request_was_valid = fill_req_valid;

    #(DRIVE_NS);
    result_ready = rst_n && chance(result_ready_pct);
    fill_req_ready = chance(request_ready_pct);
  end

  // L1 answers on the fill clock
  task automatic pick_answer();
    int choices[$];
    int pick;
    int stale_choice;
    bit matched;
    stale_choice = -1;
    if (hold_beats == 0)
      return;
    foreach (owed[i]) begin
      if (owed[i].stale) begin
        matched = 0;
        foreach (owed[j])
          if (!owed[j].stale && owed[j].tag[4:0] == owed[i].tag[4:0])
            matched = 1;
        if (matched || fill_cycle - int'(owed[i].stale_since) > stale_hold
            || core_resets - int'(owed[i].resets_at_take) >= 6)
          choices.push_back(i);
      end else if (int'(owed[i].ready_at) <= fill_cycle && !(keep_valid && owed[i].address == kept_address))
        choices.push_back(i);
    end
    if (stale_first)
      foreach (choices[i])
        if (owed[choices[i]].stale && stale_choice < 0)
          stale_choice = choices[i];
    if (stale_choice >= 0)
      choices = '{stale_choice};
    if (choices.size() == 0)
      return;
    pick = choices[random_below(choices.size())];
    active = owed[pick];
    owed.delete(pick);
    answer_active = 1;
    answer_beat = 0;
    answer_gap = 0;
    if (active.stale)
      stale_answers_sent++;
  endtask

  always @(posedge fill_clk) begin
    fill_cycle++;
    fill_beat_event = 0;
    if (!fill_rst_n) begin
      if (powered && fill_cycle > fill_reset_fall_fill_cycle + 4 && fill_data_ready)
        fail("fill_data_ready high during a fill reset");
    end else begin
      if (!rst_n && fill_cycle > core_reset_fall_fill_cycle + 4 && fill_data_ready)
        fail("fill_data_ready high during a core reset");
      if ($isunknown(fill_data_ready) && powered)
        fail("fill_data_ready unknown after reset");
      if (rst_n && powered && fill_cycle > fill_settle_cycle && beats_since_clear < 8 && !fill_data_ready)
        fail($sformatf("fill_data_ready low %0d fill cycles after the resets with %0d beats taken since",
                       fill_cycle - fill_settle_cycle + FILL_SETTLE_CYCLES, beats_since_clear));
      if (ready_waiting && fill_data_ready) begin
        ready_waiting = 0;
        if (fill_cycle - ready_wait_start > ready_wait_max)
          ready_wait_max = fill_cycle - ready_wait_start;
      end
      if (probe_pending) begin
        probe_pending = 0;
        if (fill_data_ready)
          fail("fill_data_ready high in the first fill cycle after the fill reset");
      end else if (answer_active && fill_data_valid && fill_data_ready) begin
        beats_taken++;
        beats_since_clear++;
        fill_beat_event = 1;
        last_fill_take_cycle = fill_cycle;
        progress_cycle = core_cycle;
        if (active.stale)
          stale_beats_taken++;
        if (answer_beat == 3)
          answer_active = 0;
        else begin
          answer_beat++;
          if (chance(fill_gap_pct))
            answer_gap = 1 + random_below(3);
        end
      end else if (answer_gap > 0)
        answer_gap--;
      if (!answer_active)
        pick_answer();
    end

    #(DRIVE_NS);
    if (!fill_rst_n || probe_pending) begin
    end else if (answer_active && answer_gap == 0 && answer_beat < hold_beats) begin
      fill_data_valid = 1;
      fill_data_tag = active.tag;
      fill_data_beat = 2'(answer_beat);
      fill_data_word = block_beat(active.address, answer_beat);
    end else begin
      fill_data_valid = 0;
      fill_data_tag = 8'(random_below(256));
      fill_data_beat = 2'(random_below(4));
      fill_data_word = {4{32'(random_below(32'hFFFF_FFFF))}};
    end
  end

  // traversal unit
  task automatic drive_idle();
    hit_valid = 0;
    hit_config = 0;
    hit_data = {16{32'(random_below(32'hFFFF_FFFF))}};
    offered_beat = -1;
  endtask

  task automatic idle_cycles(int count);
    drive_idle();
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic offer(bit is_config, logic [511:0] data, int beat, int index);
    hit_valid = 1;
    hit_config = is_config;
    hit_data = data;
    offered_beat = is_config ? -1 : beat;
    offered_index = index;
    offered_config_invalidates = is_config && (data[2:0] == 3'd1 || data[2:0] == 3'd3 || data[2:0] == 3'd4);
    traversal_busy = 1;
    do
      @(posedge clk);
    while (!hit_ready);
    #(DRIVE_NS);
    traversal_busy = 0;
  endtask

  int line;
  int beat_index;

  task automatic send_beats(int count);
    logic [ITEM_BITS-1:0] item;
    item = program_items[line];
    if (hit_gap_pct > 0 && chance(hit_gap_pct))
      idle_cycles(1 + random_below(4));
    if (item[539:512] > 0)
      idle_cycles(int'(item[539:512]));
    for (int b = 0; b < count; b++) begin
      item = program_items[line];
      offer(0, item[511:0], b, beat_index);
      line++;
      beat_index++;
    end
    drive_idle();
  endtask

  task automatic wait_drained();
    drive_idle();
    while (pending.size() > 0 || current_owed() > 0 || fill_req_valid) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
  endtask

  function automatic bit traffic_ready(int options);
    if ((options & WAIT_OUTSTANDING) != 0 && current_owed() < 3)
      return 0;
    if ((options & WAIT_REQUEST_VALID) != 0 && !fill_req_valid)
      return 0;
    return 1;
  endfunction

  // a reset waits for its traffic condition, then falls at an arbitrary point of the cycle
  task automatic wait_for(int options);
    int start;
    start = core_cycle;
    while (!traffic_ready(options) && core_cycle - start < 3000) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
    if (!traffic_ready(options))
      note($sformatf("reset at line %0d did not find its traffic condition", line));
    if ((options & WAIT_FILL_BEAT) != 0) begin
      start = core_cycle;
      do begin
        @(posedge fill_clk);
        #(0.05);
      end while (!fill_beat_event && core_cycle - start < 3000);
      if (!fill_beat_event && random_run)
        note($sformatf("reset at line %0d found no fill beat", line));
      else if (!fill_beat_event)
        fail($sformatf("reset at line %0d found no fill beat", line));
      repeat ((options >> 4) & 3) @(posedge fill_clk);
      #(0.01 * random_below(40));
    end else
      #(0.01 * random_below(60));
  endtask

  // at least 8 fill cycles (10 ns) whatever the edge count, exactly 10 ns at the minimum width
  task automatic hold_reset(int options, int length);
    realtime fall;
    fall = $realtime;
    if ((options & MINIMUM_WIDTH) != 0)
      #(8.0 * fill_period_ns);
    else begin
      repeat (length) @(posedge fill_clk);
      #(0.01 * random_below(100));
      if ($realtime - fall < 8.0 * fill_period_ns)
        #(8.0 * fill_period_ns - ($realtime - fall));
    end
  endtask

  task automatic assert_core_reset();
    if (fill_cycle - last_fill_take_cycle <= 1)
      fifo_reset_beats++;
    rst_n = 0;
    drive_idle();
    result_ready = 0;
    reset_fall_cycle = core_cycle;
    core_reset_fall_fill_cycle = fill_cycle;
    core_resets++;
    beats_since_clear = 0;
    pending.delete();
    head_seen = 0;
    offered_total = accepted_total;
    beat_in_warp = 0;
    config_waiting = 0;
    result_hold = 0;
    foreach (owed[i])
      if (!owed[i].stale) begin
        owed[i].stale = 1;
        owed[i].stale_since = 32'(fill_cycle);
      end
    if (answer_active)
      active.stale = 1;
    if (epoch_known)
      epoch = epoch + 1;
  endtask

  task automatic release_core_reset();
    rst_n = 1;
    hit_ready_low_until = core_cycle + 128;
    start_settle();
  endtask

  task automatic assert_fill_reset();
    if (fill_cycle - last_fill_take_cycle <= 1)
      fifo_reset_beats++;
    if (answer_active)
      probe_tag = active.tag;
    else if (owed.size() > 0)
      probe_tag = owed[0].tag;
    else
      probe_tag = {3'd0, 5'(random_below(32))};
    fill_rst_n = 0;
    fill_reset_fall_cycle = core_cycle;
    fill_reset_fall_fill_cycle = fill_cycle;
    fill_resets++;
    fill_reset_fall_time = $realtime;
    beats_since_clear = 0;
    owed.delete();
    answer_active = 0;
    fill_data_valid = 0;
    epoch = 0;
    epoch_known = 1;
  endtask

  task automatic release_fill_reset();
    fill_rst_n = 1;
    start_settle();
    probe_pending = 1;
    fill_data_valid = 1;
    fill_data_tag = {3'd0, probe_tag[4:0]};
    fill_data_beat = 0;
    fill_data_word = ~block_beat(18'(random_below(1 << 18)), 0);
  endtask

  task automatic start_settle();
    fill_settle_cycle = fill_cycle + FILL_SETTLE_CYCLES;
    ready_waiting = 1;
    ready_wait_start = fill_cycle;
  endtask

  task automatic core_reset(int options, int length);
    real overlap;
    wait_for(options);
    assert_core_reset();
    if ((options & FILL_RESET_BEFORE_RISE) != 0) begin
      // the fill reset falls a few core cycles before rst_n rises, both at the minimum width
      overlap = period_ns * ((options >> 8) & 15);
      #(8.0 * fill_period_ns - overlap);
      assert_fill_reset();
      #(overlap);
      release_core_reset();
      #(8.0 * fill_period_ns - overlap);
      release_fill_reset();
    end else begin
      hold_reset(options, length);
      release_core_reset();
    end
  endtask

  task automatic fill_reset(int options, int length);
    wait_for(options);
    assert_fill_reset();
    hold_reset(options, length);
    release_fill_reset();
  endtask

  // answers held before a beat, released after a delay; one block's answer can be kept back
  task automatic set_hold(int arg, logic [17:0] address);
    int beats;
    int delay;
    beats = arg & 7;
    delay = (arg >> 8) & 255;
    stale_first = (arg & 8) != 0;
    keep_valid = (arg & 16) != 0;
    kept_address = address;
    if (delay == 0)
      hold_beats = beats;
    else
      fork
        begin
          repeat (delay) @(posedge clk);
          hold_beats = beats;
        end
      join_none
  endtask

  function automatic bit l1_ready(int arg);
    if (current_owed() < (arg & 255))
      return 0;
    if ((arg & 256) != 0 && !(answer_active && answer_beat >= hold_beats))
      return 0;
    return 1;
  endfunction

  task automatic wait_l1(int arg);
    int start;
    start = core_cycle;
    while (!l1_ready(arg) && core_cycle - start < 3000) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
    if (!l1_ready(arg))
      fail($sformatf("line %0d: the L1 did not reach %0d answers owed%s", line, arg & 255,
                     (arg & 256) != 0 ? " with one held" : ""));
  endtask

  task automatic finish_run();
    wait_drained();
    repeat (20) @(posedge clk);
    if (pending.size() > 0 || result_valid)
      fail("result port busy at the end of the run");
    if (fill_req_valid)
      fail("fill request offered at the end of the run");
    note($sformatf("%0d hit beats, %0d fill requests, %0d fill beats taken, %0d core resets, %0d fill resets",
                   accepted_total, requests_total, beats_taken, core_resets, fill_resets));
    if (core_resets > 0 || fill_resets > 0)
      note($sformatf("%0d stale answers offered (%0d beats taken), %0d requests taken during a fill reset, %0d resets right after a fill beat",
                     stale_answers_sent, stale_beats_taken, requests_in_fill_reset, fifo_reset_beats));
    note($sformatf("fill_data_ready rose at most %0d fill cycles after the later reset rose (allowance %0d)",
                   ready_wait_max, FILL_SETTLE_CYCLES));
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic stop_measure();
    real batch;
    string names [5];
    names = '{"batch_cycles", "same_block_batch_cycles", "column_batch_cycles", "quad_batch_cycles",
              "cold_batch_cycles"};
    measuring = 0;
    if (measure_warps < 2)
      fail($sformatf("measurement %s has %0d warps", names[measure_figure], measure_warps));
    batch = real'(measure_last - measure_first) / real'(measure_warps - 1);
    if (measure_bound == 0 || measure_figure == 0)
      $display("FIGURE %s %0.2f", names[measure_figure], batch);
    if (measure_bound != 0) begin
      note($sformatf("%s %0.2f in the window ending at line %0d, bound %0d", names[measure_figure], batch, line,
                     measure_bound));
      if (batch > real'(measure_bound))
        fail($sformatf("%s %0.2f over the bound of %0d cycles (line %0d)", names[measure_figure], batch,
                       measure_bound, line));
    end
  endtask

  initial begin
    logic [ITEM_BITS-1:0] item;
    logic [3:0] op;
    int arg;

    core_cycle = 0;
    fill_cycle = 0;
    finished = 0;
    powered = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    fill_period_ns = 1.25;
    fill_phase_ns = 0.37;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    random_run = test_name.len() >= 6 && test_name.substr(0, 5) == "random";
    case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;

    result_ready_pct = 100;
    request_ready_pct = 100;
    fill_gap_pct = 0;
    hit_gap_pct = 0;
    answer_delay_min = 2;
    answer_delay_max = 12;
    stale_hold = 300;
    max_cycles = 20000;
    if (random_run) begin
      result_ready_pct = 40 + int'(random_below(61));
      request_ready_pct = 40 + int'(random_below(61));
      fill_gap_pct = int'(random_below(40));
      hit_gap_pct = int'(random_below(30));
      answer_delay_min = 0;
      answer_delay_max = 10 + int'(random_below(80));
      fill_phase_ns = 0.01 * random_below(125);
    end else case (test_name)
      "workload", "same_block", "rays4": begin
      end
      "misses": begin
        fill_gap_pct = 10;
        answer_delay_min = 0;
        answer_delay_max = 80;
      end
      "config": begin
        result_ready_pct = 90;
        request_ready_pct = 90;
        fill_gap_pct = 10;
        hit_gap_pct = 10;
        answer_delay_max = 40;
      end
      "core_reset", "fill_reset", "fill_link": begin
        answer_delay_min = 10;
        answer_delay_max = 60;
      end
      "replay", "entry_reuse": begin
        answer_delay_min = 0;
        answer_delay_max = 20;
        max_cycles = 100000;
      end
      "backpressure": begin
        result_ready_pct = 50;
        request_ready_pct = 40;
        fill_gap_pct = 40;
        hit_gap_pct = 30;
        answer_delay_min = 0;
        answer_delay_max = 60;
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    wait (!finished);
    $display("NOTE test %s, case %s, seed %0d, core clock %0.3f ns, fill clock %0.3f ns", test_name, case_name,
             seed, period_ns, fill_period_ns);

    foreach (program_items[i])
      program_items[i] = '0;
    $readmemh($sformatf("tests/cases/%s.prog.hex", case_name), program_items);
    $readmemh($sformatf("tests/cases/%s.expect.hex", case_name), expected);
    if (program_items[0][543:540] != OP_POWER_UP)
      fail($sformatf("case file tests/cases/%s.prog.hex missing or unreadable", case_name));

    // power-up with both resets asserted
    rst_n = 0;
    fill_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    result_ready = 0;
    fill_req_ready = 0;
    fill_data_valid = 0;
    fill_data_tag = 0;
    fill_data_beat = 0;
    fill_data_word = 0;
    drive_idle();
    head_seen = 0;
    accepted_total = 0;
    offered_total = 0;
    beat_in_warp = 0;
    config_waiting = 0;
    hit_ready_low_until = 0;
    reset_fall_cycle = 0;
    fill_reset_fall_cycle = 0;
    fill_reset_fall_fill_cycle = 0;
    core_reset_fall_fill_cycle = 0;
    progress_cycle = 0;
    traversal_busy = 0;
    measuring = 0;
    measure_latency = 0;
    latency_max = 0;
    latency_count = 0;
    core_resets = 0;
    fill_resets = 0;
    answer_active = 0;
    probe_pending = 0;
    epoch_known = 0;
    epoch = 0;
    requests_since_check = 0;
    requests_total = 0;
    requests_in_fill_reset = 0;
    beats_taken = 0;
    stale_answers_sent = 0;
    stale_beats_taken = 0;
    fifo_reset_beats = 0;
    last_fill_take_cycle = -10;
    hold_beats = 4;
    stale_first = 0;
    keep_valid = 0;
    kept_address = 0;
    kept_offsets = 0;
    request_was_valid = 0;
    fill_settle_cycle = 1 << 30;
    beats_since_clear = 0;
    ready_waiting = 0;
    ready_wait_max = 0;
    result_hold = 0;
    request_hold = 0;
    line = 0;
    beat_index = 0;

    repeat (12) @(posedge fill_clk);
    #(0.3);
    fill_rst_n = 1;
    if (program_items[0][539:512] == 0) begin
      repeat (3) @(posedge clk);
      #(0.25);
      release_core_reset();
    end else begin
      // fill_rst_n falls again a few core cycles before rst_n rises, then rises at the minimum width
      repeat (20) @(posedge clk);
      #(0.25);
      assert_fill_reset();
      epoch_known = 0;
      powered = 1;
      repeat (int'(program_items[0][539:512])) @(posedge clk);
      release_core_reset();
      #(8.0 * fill_period_ns - ($realtime - fill_reset_fall_time));
      release_fill_reset();
    end
    powered = 1;

    forever begin
      item = program_items[line];
      op = item[543:540];
      arg = int'(item[539:512]);
      case (op)
        OP_BEAT:
          send_beats(4);
        OP_ABANDON_BEAT: begin
          send_beats(2);
          if (program_items[line][543:540] != OP_CORE_RESET)
            fail("case file: abandoned beats not followed by a core reset");
        end
        OP_CONFIG: begin
          if (arg > 0)
            idle_cycles(arg);
          offer(1, item[511:0], 0, 0);
          drive_idle();
          line++;
        end
        OP_IDLE: begin
          idle_cycles(arg);
          line++;
        end
        OP_DRAIN: begin
          wait_drained();
          line++;
        end
        OP_CORE_RESET: begin
          core_reset(arg & 16'hFFFF, arg >> 16);
          line++;
        end
        OP_FILL_RESET: begin
          fill_reset(arg & 16'hFFFF, arg >> 16);
          line++;
        end
        OP_MEASURE_START: begin
          measuring = 1;
          measure_figure = arg & 255;
          // the cases give bounds at eight rays a read; fewer rays take proportionally more reads
          measure_bound = ((arg >> 8) & 255) * 8 / omm_pkg::RAYS_PER_READ;

          // the latency bound is the specification's count at eight rays a read, and
          // is not held at four, where a slice's requests for a warp double
          measure_latency = omm_pkg::RAYS_PER_READ == 8 ? arg >> 16 : 0;
          measure_warps = 0;
          line++;
        end
        OP_MEASURE_STOP: begin
          stop_measure();
          line++;
        end
        OP_CHECK_FILLS: begin
          if (arg != UNKNOWN_COUNT && requests_since_check != arg)
            fail($sformatf("%0d fill requests since the last check, expected %0d (line %0d)",
                           requests_since_check, arg, line));
          requests_since_check = 0;
          line++;
        end
        OP_L1_HOLD: begin
          set_hold(arg, item[17:0]);
          line++;
        end
        OP_L1_REQUEST_READY: begin
          request_ready_pct = arg;
          line++;
        end
        OP_WAIT_L1: begin
          wait_l1(arg);
          line++;
        end
        OP_CHECK_KEPT: begin
          if ((kept_offsets & arg) != arg)
            fail($sformatf("requests first offered at core edges 0x%0x after a fill reset fell were taken during it, expected 0x%0x (line %0d)",
                           kept_offsets, arg, line));
          line++;
        end
        OP_POWER_UP: begin
          if (line != 0)
            fail($sformatf("case file: power-up item at line %0d", line));
          line++;
        end
        OP_END:
          finish_run();
        default:
          fail($sformatf("case file: unknown item %0d at line %0d", op, line));
      endcase
    end
  end

endmodule
