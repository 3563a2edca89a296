`timescale 1ns/1ps

module xprop_tb;

  logic clk;
  logic rst_n;
  logic fill_clk;
  logic fill_rst_n;
  logic hit_valid;
  wire hit_ready;
  logic hit_config;
  logic [511:0] hit_data;
  wire result_valid;
  logic result_ready;
  wire [127:0] result_data;
  wire fill_req_valid;
  logic fill_req_ready;
  wire [17:0] fill_req_addr;
  wire [7:0] fill_req_tag;
  logic fill_data_valid;
  wire fill_data_ready;
  logic [7:0] fill_data_tag;
  logic [1:0] fill_data_beat;
  logic [127:0] fill_data_word;
  logic test_mode;
  logic scan_en;
  logic [40:0] scan_in;
  wire [40:0] scan_out;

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

  initial begin
    clk = 1'b0;
    forever #0.4545 clk = ~clk;
  end

  initial begin
    fill_clk = 1'b0;
    #0.37;
    forever #0.625 fill_clk = ~fill_clk;
  end

  // checks start once each reset has had four edges of its clock to act
  int core_edges;
  int fill_edges;
  int core_checks;
  int fill_checks;
  int failures;
  int results_taken;
  int requests_taken;

  task automatic fail(string reason);
    failures++;
    if (failures <= 10)
      $display("XPROP ERROR at core edge %0d, fill edge %0d: %s", core_edges, fill_edges, reason);
  endtask

  always @(posedge clk) begin
    core_edges++;
    if (core_edges > 4) begin
      core_checks++;
      if ($isunknown(hit_ready))
        fail($sformatf("hit_ready is %b", hit_ready));
      if ($isunknown(result_valid))
        fail($sformatf("result_valid is %b", result_valid));
      if ($isunknown(fill_req_valid))
        fail($sformatf("fill_req_valid is %b", fill_req_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %h", scan_out));
      if (result_valid === 1'b1 && $isunknown(result_data))
        fail($sformatf("result_data is %h while result_valid is high", result_data));
      if (fill_req_valid === 1'b1 && $isunknown({fill_req_addr, fill_req_tag}))
        fail($sformatf("fill request %h tag %h is unknown while fill_req_valid is high", fill_req_addr, fill_req_tag));
    end
    if (result_valid === 1'b1 && result_ready)
      results_taken++;
  end

  always @(posedge fill_clk) begin
    fill_edges++;
    if (fill_edges > 4) begin
      fill_checks++;
      if ($isunknown(fill_data_ready))
        fail($sformatf("fill_data_ready is %b", fill_data_ready));
    end
  end

  // the L1: takes every request and answers each in four beats
  logic [7:0] owed [$];

  always @(posedge clk) begin
    if (fill_req_valid === 1'b1 && fill_req_ready && rst_n && fill_rst_n) begin
      owed.push_back(fill_req_tag);
      requests_taken++;
    end
  end

  int beat;

  always @(posedge fill_clk) begin
    if (!fill_rst_n) begin
      owed.delete();
      beat = 0;
      #0.1;
      fill_data_valid = 1'b0;
    end
    else begin
      if (fill_data_valid && fill_data_ready === 1'b1) begin
        if (beat == 3) begin
          beat = 0;
          void'(owed.pop_front());
        end
        else
          beat++;
      end
      #0.1;
      fill_data_valid = owed.size() > 0;
      fill_data_tag = owed.size() > 0 ? owed[0] : 8'd0;
      fill_data_beat = 2'(beat);
      fill_data_word = {4{24'h5A5A5A, fill_data_tag}} ^ {32{fill_data_beat, 2'b01}};
    end
  end

  // hit p of beat b on block 0x100 + p at level 2, so each position asks a different slice
  function automatic logic [511:0] warp_beat(int b);
    logic [511:0] data;
    for (int p = 0; p < 8; p++)
      data[64 * p +: 64] = {1'b1, 5'd3, 5'(8 * b + p), 4'd2, 17'(32'h100 + p), 16'd0, 16'd0};
    return data;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic send_warp();
    for (int b = 0; b < 4; b++) begin
      hit_valid = 1'b1;
      hit_data = warp_beat(b);
      do
        @(posedge clk);
      while (hit_ready !== 1'b1);
      #0.1;
    end
    hit_valid = 1'b0;
    hit_data = '0;
  endtask

  task automatic wait_results(int count);
    int start;
    start = core_edges;
    while (results_taken < count && core_edges - start < 5000)
      idle(1);
    if (results_taken < count)
      fail($sformatf("%0d result beats taken of %0d", results_taken, count));
  endtask

  initial begin
    core_edges = 0;
    fill_edges = 0;
    core_checks = 0;
    fill_checks = 0;
    failures = 0;
    results_taken = 0;
    requests_taken = 0;
    beat = 0;

    // power-up with both resets low and every input at a known value
    rst_n = 1'b0;
    fill_rst_n = 1'b0;
    hit_valid = 1'b0;
    hit_config = 1'b0;
    hit_data = '0;
    result_ready = 1'b0;
    fill_req_ready = 1'b0;
    fill_data_valid = 1'b0;
    fill_data_tag = '0;
    fill_data_beat = '0;
    fill_data_word = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #20;
    fill_rst_n = 1'b1;
    #1.3;
    rst_n = 1'b1;

    // idle with both handshakes held back, then one warp that misses in every slice
    idle(300);
    fill_req_ready = 1'b1;
    result_ready = 1'b1;
    send_warp();
    wait_results(4);

    // a core reset alone, then a fill reset alone, each with a warp after it
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    idle(300);
    send_warp();
    wait_results(8);
    fill_rst_n = 1'b0;
    #20;
    fill_rst_n = 1'b1;
    idle(300);
    send_warp();
    wait_results(12);
    idle(100);

    $display("XPROP %0d core cycles and %0d fill cycles checked, %0d fill requests, %0d result beats",
             core_checks, fill_checks, requests_taken, results_taken);
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d unknown outputs", failures);
    $finish;
  end

endmodule
