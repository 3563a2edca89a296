module omm_fill_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_rst_n,
  input  logic         link_up,
  input  logic [2:0]   epoch,
  input  logic [1:0]   cfg_interleave,
  input  logic [7:0]   slice_valid,
  output logic [7:0]   slice_ready,
  input  logic [119:0] slice_block,
  input  logic [15:0]  slice_entry,
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [17:0]  fill_req_addr,
  output logic [7:0]   fill_req_tag,
  output logic         idle
);

  // one-entry buffer a slice
  logic [7:0]  held;
  logic [7:0][14:0] held_block;
  logic [7:0][1:0]  held_entry;

  assign slice_ready = ~held;

  // round robin from the slice after the last one sent
  logic [2:0] pointer;
  logic [7:0] rotated;
  logic [2:0] rotated_pick;
  logic       any_held;
  logic [2:0] pick;
  logic       send;

  always_comb begin
    rotated = (held >> pointer) | (held << (4'd8 - {1'b0, pointer}));
    rotated_pick = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated[i]) begin
        rotated_pick = 3'(i);
      end
    end
  end

  assign any_held = |held;
  assign pick     = pointer + rotated_pick;
  logic offered;
  logic taken;

  assign fill_req_valid = offered & rst_n & fill_rst_n;
  assign taken          = fill_req_valid & fill_req_ready;
  assign send           = link_up & any_held & (~offered | taken);

  // a fill reset seen at the core empties the buffers at once, since the slices
  // will send every outstanding request again once the link is up
  always_ff @(posedge clk) begin
    if (!rst_n || !fill_rst_n || !link_up) begin
      held <= 8'd0;
    end
    else begin
      for (int s = 0; s < 8; s++) begin
        if (slice_valid[s] && !held[s]) begin
          held[s] <= 1'b1;
        end
        else if (send && pick == s) begin
          held[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (slice_valid[s] && !held[s]) begin
        held_block[s] <= slice_block[15 * s +: 15];
        held_entry[s] <= slice_entry[2 * s +: 2];
      end
    end
  end

  // global block address: the slice number goes back in at the interleave bits
  logic [14:0] pick_block;
  logic [17:0] pick_address;

  assign pick_block = held_block[pick];

  always_comb begin
    case (cfg_interleave)
      2'd0: pick_address = {pick_block, pick};
      2'd1: pick_address = {pick_block[14:1], pick, pick_block[0]};
      2'd2: pick_address = {pick_block[14:2], pick, pick_block[1:0]};
      default: pick_address = {pick_block[14:3], pick, pick_block[2:0]};
    endcase
  end

  // request port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer        <= 3'd0;
      offered        <= 1'b0;
      fill_req_addr  <= 18'd0;
      fill_req_tag   <= 8'd0;
    end
    else if (!fill_rst_n || !link_up) begin
      offered <= 1'b0;
    end
    else if (send) begin
      pointer        <= pick + 3'd1;
      offered        <= 1'b1;
      fill_req_addr  <= pick_address;
      fill_req_tag   <= {epoch, pick, held_entry[pick]};
    end
    else if (taken) begin
      offered <= 1'b0;
    end
  end

  assign idle = ~any_held & ~offered;

endmodule
