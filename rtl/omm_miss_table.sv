module omm_miss_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic         link_up,
  input  logic         beat_valid,
  input  logic [1:0]   beat_entry,
  input  logic [1:0]   beat_number,
  input  logic [127:0] beat_word,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [14:0]  fill_req_block,
  output logic [1:0]   fill_req_entry,

  input  logic         miss_valid,
  input  logic [14:0]  miss_block,
  output logic         miss_full,
  output logic [1:0]   miss_entry,

  output logic         write_valid,
  output logic [1:0]   write_entry,
  output logic [14:0]  write_block,
  output logic [511:0] staging,

  output logic         entries_busy
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       sent;
  logic [ENTRIES-1:0][14:0] block;

  // lookup of a miss: join the entry of the same block, else take a free one
  logic [ENTRIES-1:0] match;
  logic [1:0]         match_entry;
  logic [1:0]         free_entry;
  logic               free_any;
  logic               allocate;

  always_comb begin
    match_entry = '0;
    free_entry  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid[e] & (block[e] == miss_block);
      if (match[e]) begin
        match_entry = 2'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_entry = 2'(e);
      end
    end
  end

  assign free_any   = ~&valid;
  assign miss_full  = ~|match & ~free_any;
  assign miss_entry = |match ? match_entry : free_entry;
  assign allocate   = miss_valid & ~|match & free_any;

  // answer beats; the last one starts the write of the pair and the tag
  logic accept;

  assign accept      = beat_valid & link_up;
  assign write_valid = accept & (beat_number == 2'd3);
  assign write_entry = beat_entry;
  assign write_block = block[beat_entry];

  // next entry to request
  logic               take;
  logic               register_free;
  logic [ENTRIES-1:0] pending;
  logic [1:0]         pick;
  logic               load;

  always_comb begin
    pending = valid & ~sent;
    pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (pending[e]) begin
        pick = 2'(e);
      end
    end
  end

  assign register_free = ~fill_req_valid | take;
  assign load          = link_up & register_free & |pending;

  // entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        valid[e] <= 1'b0;
      end
      else if (write_valid && write_entry == 2'(e)) begin
        valid[e] <= 1'b0;
      end
      else if (allocate && free_entry == 2'(e)) begin
        valid[e] <= 1'b1;
        sent[e]  <= 1'b0;
        block[e] <= miss_block;
      end
      else if (!link_up) begin
        sent[e] <= 1'b0;
      end
      else if (load && pick == 2'(e)) begin
        sent[e] <= 1'b1;
      end
    end
  end

  // fill request register; the top's ready is a register that falls for the cycle after a transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      take <= 1'b0;
    end
    else begin
      take <= fill_req_valid & fill_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      fill_req_valid <= 1'b0;
    end
    else if (load) begin
      fill_req_valid <= 1'b1;
      fill_req_block <= block[pick];
      fill_req_entry <= pick;
    end
    else if (take) begin
      fill_req_valid <= 1'b0;
    end
  end

  // staging register, one gated quarter a beat
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic         quarter_clk;
    logic [127:0] quarter;

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (accept && beat_number == 2'(q)),
      .test_enable(test_mode),
      .gated_clk  (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter <= beat_word;
    end

    assign staging[128*q +: 128] = quarter;
  end

  assign entries_busy = |valid;

endmodule
