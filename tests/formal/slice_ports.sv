module slice_ports (
  input logic         clk,
  input logic         rst_n,
  input logic         cfg_format,
  input logic         walk_start,
  input logic         req_valid,
  input logic [14:0]  req_block,
  input logic [143:0] req_rays,
  input logic         fill_req_ready,
  input logic         fill_link_up,
  input logic         fill_valid,
  input logic [1:0]   fill_entry,
  input logic [1:0]   fill_beat,
  input logic [127:0] fill_word
);

  logic [3:0]  scan_out;
  logic        busy;
  logic [3:0]  req_credit;
  logic        ret_valid;
  logic [87:0] ret_rays;
  logic        fill_req_valid;
  logic [14:0] fill_req_block;
  logic [1:0]  fill_req_entry;

  omm_slice #(.RAYS_PER_READ(8)) dut (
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

  // checks start once a reset of the slice has ended
  logic        reset_seen = 1'b0;
  logic        checks_on = 1'b0;
  logic        walk_start_1;
  logic        walk_start_2;
  logic [14:0] block_before;
  logic [1:0]  entry_before;

  always_ff @(posedge clk) begin
    if (dut.reset) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      checks_on <= 1'b1;
    end
    walk_start_1 <= walk_start;
    walk_start_2 <= walk_start_1;
    block_before <= fill_req_block;
    entry_before <= fill_req_entry;
  end

  // busy from the second edge after walk_start is sampled
  always_comb begin
    if (checks_on && walk_start_2) begin
      assert (busy);
    end
  end

  // the request's block and entry change only with a request raised at the same edge
  always_comb begin
    if (checks_on && (fill_req_block != block_before || fill_req_entry != entry_before)) begin
      assert (fill_req_valid);
    end
  end

endmodule
