`timescale 1ns/1ps

module omm_eval_smoke #(
  parameter int RAYS = 8,
  parameter bit REAL = 0
);

  logic         clk = 1'b0;
  logic         fill_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fill_rst_n = 1'b0;
  logic         hit_valid = 1'b0;
  logic         hit_ready;
  logic         hit_config = 1'b0;
  logic [511:0] hit_data = '0;
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b0;
  logic [17:0]  fill_req_addr;
  logic [7:0]   fill_req_tag;
  logic         fill_data_valid = 1'b0;
  logic         fill_data_ready;
  logic [7:0]   fill_data_tag = '0;
  logic [1:0]   fill_data_beat = '0;
  logic [127:0] fill_data_word = '0;
  logic [40:0]  scan_out;

  omm_eval #(.RAYS_PER_READ(RAYS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_clk       (fill_clk),
    .fill_rst_n     (fill_rst_n),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_config     (hit_config),
    .hit_data       (hit_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_data_valid(fill_data_valid),
    .fill_data_ready(fill_data_ready),
    .fill_data_tag  (fill_data_tag),
    .fill_data_beat (fill_data_beat),
    .fill_data_word (fill_data_word),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (41'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;
  always #0.625 fill_clk = ~fill_clk;

  int errors = 0;
  int cycle = 0;

  // reference: configuration as the bench set it
  logic       format = 1'b1;
  logic [3:0] limit = 4'd12;
  logic [1:0] interleave = 2'd0;

  function automatic logic [23:0] micro_index(input logic [15:0] u, input logic [15:0] v, input int level);
    logic [16:0] sum;
    logic [23:0] index;
    logic        parity;
    index = 0;
    parity = 0;
    for (int k = level - 1; k >= 0; k--) begin
      int  i;
      logic a, b, t, x, y, m;
      logic [1:0] digit;
      i = 16 - level + k;
      sum = {1'b0, u & 16'((1 << i) - 1)} + {1'b0, v & 16'((1 << i) - 1)};
      t = sum[i];
      a = u[i];
      b = v[i];
      x = parity ? ~b : a;
      y = parity ? ~a : b;
      m = t ^ parity;
      digit = x ? 2'd1 : y ? 2'd2 : m ? 2'd3 : 2'd0;
      if (digit == 2'd3) parity = ~parity;
      index = index | (24'(digit) << (2 * k));
    end
    return index;
  endfunction

  // the stand-in slice's states
  function automatic logic [1:0] state_of(input logic [14:0] blk, input logic [8:0] off, input logic fmt);
    logic [1:0] s;
    s = blk[1:0] ^ off[1:0] ^ off[5:4] ^ {off[8], blk[3]};
    return fmt ? s : {1'b0, s[0]};
  endfunction

  // the L1's block contents, a fixed function of the block address
  function automatic logic [127:0] block_word(input logic [17:0] address, input int beat);
    logic [31:0] x;
    logic [127:0] word;
    x = {address, 12'(beat)} * 32'h9e3779b1 + 32'h7f4a7c15;
    for (int i = 0; i < 4; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      word[32 * i +: 32] = x;
    end
    return word;
  endfunction

  function automatic logic [1:0] block_state(input logic [17:0] address, input logic [8:0] off, input logic fmt);
    int bit_index;
    logic [127:0] word;
    bit_index = fmt ? 2 * int'(off) : int'(off);
    word = block_word(address, bit_index / 128);
    return fmt ? word[bit_index % 128 +: 2] : {1'b0, word[bit_index % 128]};
  endfunction

  function automatic logic [15:0] expect_field(input logic [63:0] hit);
    logic [23:0] index;
    logic [17:0] address;
    logic [8:0]  offset;
    logic [14:0] local_block;
    if (!hit[63]) return 16'd0;
    if (hit[52:49] > limit) return {1'b1, hit[62:58], hit[57:53], 3'd0, 2'd3};
    index = micro_index(hit[15:0], hit[31:16], int'(hit[52:49]));
    address = 18'(hit[48:32]) + 18'(format ? index >> 8 : index >> 9);
    offset = format ? 9'(index[7:0]) : index[8:0];
    local_block = 15'(((address >> (interleave + 3)) << interleave) | (address & ((18'd1 << interleave) - 1)));
    return {1'b1, hit[62:58], hit[57:53], 3'd0, REAL ? block_state(address, offset, format) : state_of(local_block, offset, format)};
  endfunction

  // expected result beats, in hit order
  logic [127:0] expected [$];
  int results = 0;
  int accept_cycle [$];
  int latency_max = 0;
  int latency_first = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (hit_valid && hit_ready && !hit_config) begin
      logic [127:0] beat;
      for (int p = 0; p < 8; p++) beat[16 * p +: 16] = expect_field(hit_data[64 * p +: 64]);
      expected.push_back(beat);
      beats_accepted++;
      accept_last = cycle;
      accept_cycle.push_back(cycle);
    end
    if (result_valid && result_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected result beat %h", result_data);
        errors++;
      end
      else begin
        logic [127:0] want;
        want = expected.pop_front();
        void'(accept_cycle.pop_front());
        if (result_data !== want) begin
          $display("ERROR result %0d: got %h want %h", results, result_data, want);
          errors++;
        end
        results++;
      end
    end
  end

  // latency: from the edge accepting beat 0 to the edge after which result beat 0 is valid
  int probe_accept = -1;
  int probe_latency = -1;
  logic probe = 1'b0;
  logic result_valid_q = 1'b0;

  always @(posedge clk) begin
    result_valid_q <= result_valid;
    if (probe && hit_valid && hit_ready && probe_accept < 0) probe_accept = cycle;
    if (probe && probe_accept >= 0 && probe_latency < 0 && result_valid) probe_latency = cycle - 1 - probe_accept;
  end

  // L1: takes requests on the core clock and answers them on the fill clock
  logic [7:0]   owed [$];
  logic [17:0]  owed_address [$];
  logic [127:0] stale_words [$];
  int           fills = 0;
  int           fill_ready_rate = 70;
  int           l1_delay = 0;
  int           beats_accepted = 0;
  int           accept_last = 0;
  logic [2:0]   current_epoch = 3'd0;

  always @(negedge clk) begin
    fill_req_ready <= ($urandom % 100) < fill_ready_rate;
  end

  always @(posedge clk) begin
    if (fill_req_valid && fill_req_ready && rst_n) begin
      owed.push_back(fill_req_tag);
      owed_address.push_back(fill_req_addr);
      current_epoch = fill_req_tag[7:5];
      fills++;
    end
  end

  initial begin
    forever begin
      @(negedge fill_clk);
      if (owed.size() > 0 && fill_rst_n) begin
        logic [7:0] tag;
        logic [17:0] address;
        bit dropped;
        bit stale;
        repeat (l1_delay) @(negedge fill_clk);
        wait (owed.size() > 0 && fill_rst_n);
        tag = owed.pop_front();
        address = owed_address.pop_front();
        stale = tag[7:5] != dut.u_fill_fifo.epoch_fill;
        dropped = 0;
        for (int k = 0; k < 4 && !dropped; k++) begin
          while (($urandom % 4) == 0) @(negedge fill_clk);
          fill_data_valid = 1'b1;
          fill_data_tag = tag;
          fill_data_beat = 2'(k);
          fill_data_word = stale ? {$urandom, $urandom, $urandom, $urandom} : block_word(address, k);
          sending_random = stale;
          taken_before = taken;
          @(negedge fill_clk);
          while (taken == taken_before && fill_rst_n) @(negedge fill_clk);
          if (!fill_rst_n) dropped = 1;
          fill_data_valid = 1'b0;
        end
      end
    end
  end

  // beats taken at the fill port, sampled before the edge
  int taken = 0;
  int taken_before;
  bit sending_random = 0;

  always @(posedge fill_clk) begin
    if (fill_data_valid && fill_data_ready) begin
      taken++;
      // a beat that turned stale after it was set up carries real data and is not tracked
      if (fill_data_tag[7:5] != dut.u_fill_fifo.epoch_fill && sending_random) stale_words.push_back(fill_data_word);
    end
  end

  // the L1's return path drops what it owes while the fill reset is low
  always @(negedge fill_rst_n) begin
    if (owed.size() > 0) $display("fill reset drops %0d owed answers", owed.size());
    owed.delete();
    owed_address.delete();
  end

  // no stale beat reaches a slice; no fill beat is taken or request sent while the link is down
  always @(posedge clk) begin
    if (|dut.fill_beat_valid) begin
      foreach (stale_words[i]) begin
        if (dut.fill_beat_word == stale_words[i]) begin
          $display("ERROR stale fill beat reached a slice");
          errors++;
        end
      end
    end
    if (fill_req_valid && !dut.link_up && $past(fill_req_valid) === 1'b0) begin
      $display("ERROR fill request raised while the link is down");
      errors++;
    end
  end

  always @(posedge fill_clk) begin
    if (fill_data_ready && !dut.fill_rst_n_fill) begin
      $display("ERROR fill_data_ready high in fill reset");
      errors++;
    end
  end

  always @(posedge clk) begin
    if (hit_ready && !dut.core_rst_n) begin
      $display("ERROR hit_ready high in core reset");
      errors++;
    end
  end

  // stimulus
  function automatic logic [63:0] make_hit(input logic valid, input logic [3:0] level, input logic [16:0] base,
                                           input logic [15:0] u, input logic [15:0] v);
    return {valid, 5'($urandom), 5'($urandom), level, base, v, u};
  endfunction

  task automatic send_warp(input int kind);
    logic [511:0] beat [4];
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 8; p++) begin
        logic [63:0] h;
        case (kind)
          0: h = make_hit(1'b1, 4'd0, 17'h100 + 17'(8 * b + p), 16'd0, 16'd0);
          1: h = make_hit(($urandom % 8) != 0, 4'($urandom % 14), 17'($urandom % 17'h8000), 16'($urandom), 16'($urandom));
          2: h = make_hit(1'b1, 4'd12, remote_base + 17'($urandom % 4), 16'h8000 + 16'(($urandom % 4) << 12), 16'(($urandom % 2) << 12));
          default: h = make_hit(1'b1, 4'd3, 17'h40, 16'($urandom), 16'($urandom));
        endcase
        beat[b][64 * p +: 64] = h;
      end
    end
    @(negedge clk);
    hit_valid = 1'b1;
    hit_config = 1'b0;
    hit_data = beat[0];
    @(posedge clk);
    while (!hit_ready) @(posedge clk);
    for (int b = 1; b < 4; b++) begin
      @(negedge clk);
      hit_data = beat[b];
      @(posedge clk);
      if (!hit_ready) begin
        $display("ERROR hit_ready low inside a warp");
        errors++;
      end
    end
  endtask

  task automatic stop();
    @(negedge clk);
    hit_valid = 1'b0;
  endtask

  task automatic send_config(input logic [2:0] command, input logic [31:0] fields);
    @(negedge clk);
    hit_valid = 1'b1;
    hit_config = 1'b1;
    hit_data = '0;
    hit_data[31:0] = fields | 32'(command);
    @(posedge clk);
    while (!hit_ready) @(posedge clk);
    @(negedge clk);
    hit_valid = 1'b0;
    hit_config = 1'b0;
  endtask

  task automatic wait_results(input int limit_cycles);
    int start;
    stop();
    start = cycle;
    while (expected.size() != 0 && cycle - start < limit_cycles) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d result beats missing", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    hit_valid = 1'b0;
    repeat (12) @(negedge fill_clk);
    expected.delete();
    @(negedge clk);
    rst_n = 1'b1;
    format = 1'b1;
    limit = 4'd12;
    interleave = 2'd0;
  endtask

  int start_cycle;
  logic [16:0] remote_base = 17'h1fff0;
  logic stall = 1'b0;
  int fill_reset_at = -1;
  int fill_reset_cycles = 0;

  always @(negedge clk) begin
    result_ready <= stall ? (($urandom % 3) != 0) : 1'b1;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (fill_reset_at >= 0 && cycle >= fill_reset_at) begin
        fill_reset_at = -1;
        fill_rst_n = 1'b0;
        repeat (fill_reset_cycles) @(negedge fill_clk);
        fill_rst_n = 1'b1;
      end
    end
  end

  initial begin
    repeat (12) @(negedge fill_clk);
    rst_n = 1'b1;
    fill_rst_n = 1'b1;

    // latency of one warp spread four to a slice, its blocks resident
    send_warp(0);
    wait_results(2000);
    probe = 1'b1;
    send_warp(0);
    wait_results(200);
    probe = 1'b0;
    $display("latency %0d edges", probe_latency);
    if (probe_latency < 0 || probe_latency > 20) begin
      $display("ERROR latency %0d", probe_latency);
      errors++;
    end

    // back-to-back warps of resident hits
    start_cycle = cycle;
    beats_accepted = 0;
    for (int w = 0; w < 40; w++) send_warp(0);
    $display("40 spread warps accepted in %0d cycles (%0d beats)", accept_last - start_cycle, beats_accepted);
    wait_results(400);
    for (int w = 0; w < 40; w++) send_warp(1);
    wait_results(2000);
    for (int w = 0; w < 10; w++) send_warp(3);
    wait_results(2000);

    // result back-pressure
    stall = 1'b1;
    for (int w = 0; w < 20; w++) send_warp(1);
    wait_results(4000);
    stall = 1'b0;

    // configuration beats
    send_warp(1);
    stop();
    send_config(3'd2, 32'(4'd5) << 16);
    limit = 4'd5;
    for (int w = 0; w < 6; w++) send_warp(1);
    wait_results(2000);
    send_config(3'd1, 32'd0);
    format = 1'b0;
    for (int w = 0; w < 6; w++) send_warp(1);
    wait_results(2000);
    send_config(3'd3, 32'd2 << 24);
    interleave = 2'd2;
    for (int w = 0; w < 6; w++) send_warp(1);
    wait_results(2000);
    send_config(3'd2, 32'(4'd15) << 16);
    limit = 4'd12;
    send_config(3'd1, 32'd1 << 8);
    format = 1'b1;
    for (int w = 0; w < 6; w++) send_warp(1);
    wait_results(2000);
    $display("after configuration: %0d results", results);

    // misses over the fill ports
    for (int w = 0; w < 4; w++) send_warp(2);
    wait_results(20000);
    $display("misses: %0d fill requests", fills);

    // fill reset with misses outstanding
    stop();
    remote_base = 17'h1ffa0;
    fill_reset_at = cycle + 60;
    fill_reset_cycles = 10;
    for (int w = 0; w < 4; w++) send_warp(2);
    while (fill_reset_at >= 0) @(negedge clk);
    wait_results(40000);
    $display("fill reset: %0d results, %0d fill requests", results, fills);

    // core reset with misses outstanding, then traffic again
    fill_ready_rate = 100;
    remote_base = 17'h1ff80;
    l1_delay = 40;

    for (int w = 0; w < 4; w++) send_warp(2);
    stop();
    repeat (30) @(negedge clk);
    $display("core reset with %0d answers owed", owed.size());
    core_reset();
    l1_delay = 0;
    for (int w = 0; w < 6; w++) send_warp(1);
    for (int w = 0; w < 4; w++) send_warp(2);
    wait_results(40000);
    $display("core reset: %0d results, %0d stale beats dropped, epoch %0d", results, stale_words.size(), current_epoch);
    if (stale_words.size() == 0) begin
      $display("ERROR no stale answer was exercised");
      errors++;
    end
    if (current_epoch != 3'd1) begin
      $display("ERROR epoch %0d after one core reset", current_epoch);
      errors++;
    end

    // first-cycle access after each reset
    remote_base = 17'h1ff60;
    fill_reset_at = cycle + 30;
    fill_reset_cycles = 9;
    for (int w = 0; w < 3; w++) send_warp(2);
    stop();
    while (fill_reset_at >= 0) @(negedge clk);
    wait_results(40000);

    $display("%0d result beats checked", results);
    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
