module miss_table_equiv (
  input logic         reset,
  input logic         link_up,
  input logic         beat_valid,
  input logic [1:0]   beat_entry,
  input logic [1:0]   beat_number,
  input logic [127:0] beat_word,
  input logic         fill_req_ready,
  input logic         miss_valid,
  input logic [14:0]  miss_block
);

  // one rising edge every two solver steps
  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  logic         gold_fill_req_valid;
  logic [14:0]  gold_fill_req_block;
  logic [1:0]   gold_fill_req_entry;
  logic         gold_miss_full;
  logic [1:0]   gold_miss_entry;
  logic         gold_write_valid;
  logic [1:0]   gold_write_entry;
  logic [14:0]  gold_write_block;
  logic [511:0] gold_staging;
  logic         gold_entries_busy;

  logic         mutant_fill_req_valid;
  logic [14:0]  mutant_fill_req_block;
  logic [1:0]   mutant_fill_req_entry;
  logic         mutant_miss_full;
  logic [1:0]   mutant_miss_entry;
  logic         mutant_write_valid;
  logic [1:0]   mutant_write_entry;
  logic [14:0]  mutant_write_block;
  logic [511:0] mutant_staging;
  logic         mutant_entries_busy;

  omm_miss_table gold (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (1'b0),
    .link_up       (link_up),
    .beat_valid    (beat_valid),
    .beat_entry    (beat_entry),
    .beat_number   (beat_number),
    .beat_word     (beat_word),
    .fill_req_valid(gold_fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_block(gold_fill_req_block),
    .fill_req_entry(gold_fill_req_entry),
    .miss_valid    (miss_valid),
    .miss_block    (miss_block),
    .miss_full     (gold_miss_full),
    .miss_entry    (gold_miss_entry),
    .write_valid   (gold_write_valid),
    .write_entry   (gold_write_entry),
    .write_block   (gold_write_block),
    .staging       (gold_staging),
    .entries_busy  (gold_entries_busy)
  );

  omm_miss_table_mutant mutant (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (1'b0),
    .link_up       (link_up),
    .beat_valid    (beat_valid),
    .beat_entry    (beat_entry),
    .beat_number   (beat_number),
    .beat_word     (beat_word),
    .fill_req_valid(mutant_fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_block(mutant_fill_req_block),
    .fill_req_entry(mutant_fill_req_entry),
    .miss_valid    (miss_valid),
    .miss_block    (miss_block),
    .miss_full     (mutant_miss_full),
    .miss_entry    (mutant_miss_entry),
    .write_valid   (mutant_write_valid),
    .write_entry   (mutant_write_entry),
    .write_block   (mutant_write_block),
    .staging       (mutant_staging),
    .entries_busy  (mutant_entries_busy)
  );

  // the top's buffer drops ready for a cycle after each transfer
  logic transferred;

  always_ff @(posedge clk) begin
    transferred <= gold_fill_req_valid && fill_req_ready;
  end

  always_comb begin
    assume (!(transferred && fill_req_ready));
  end

  // answers owed by the L1, each ended by the answer, a reset or the link going down
  logic [3:0] owed;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (reset || !link_up) begin
        owed[e] <= 1'b0;
      end
      else if (gold_write_valid && gold_write_entry == 2'(e)) begin
        owed[e] <= 1'b0;
      end
      else if (gold_fill_req_valid && fill_req_ready && gold_fill_req_entry == 2'(e)) begin
        owed[e] <= 1'b1;
      end
    end
  end

`ifndef ANY_ANSWERS
  always_comb begin
    if (gold_write_valid) begin
      assume (owed[gold_write_entry]);
    end
  end

  // state held alike by the two copies, and what the design keeps under that L1
  always_comb begin
    assert (gold.valid == mutant.valid);
    assert (gold.sent == mutant.sent);
    assert (gold.take == mutant.take);
    for (int e = 0; e < 4; e++) begin
      if (gold.valid[e]) begin
        assert (gold.block[e] == mutant.block[e]);
      end
      if (owed[e]) begin
        assert (gold.valid[e] && gold.sent[e]);
      end
      if (owed[e] && gold_fill_req_valid && gold_fill_req_entry == 2'(e)) begin
        assert (gold.take);
      end
    end
    if (gold_fill_req_valid) begin
      assert (gold.valid[gold_fill_req_entry] && gold.sent[gold_fill_req_entry]);
    end
  end
`endif

  // outputs, with write_block compared only where the slice reads it
  always_comb begin
    assert (gold_fill_req_valid == mutant_fill_req_valid);
    assert (gold_fill_req_block == mutant_fill_req_block);
    assert (gold_fill_req_entry == mutant_fill_req_entry);
    assert (gold_miss_full == mutant_miss_full);
    assert (gold_miss_entry == mutant_miss_entry);
    assert (gold_write_valid == mutant_write_valid);
    assert (gold_write_entry == mutant_write_entry);
    assert (gold_staging == mutant_staging);
    assert (gold_entries_busy == mutant_entries_busy);
    if (gold_write_valid) begin
      assert (gold_write_block == mutant_write_block);
    end
  end

endmodule
