module omm_rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,
  input  logic         lane_valid,
  input  logic [1:0]   lane_beat,
  input  logic [2:0]   lane_warp,
  input  logic [7:0]   lane_lookup,
  input  logic [87:0]  lane_tag,
  input  logic [15:0]  lane_state,
  input  logic [255:0] field_write,
  input  logic [511:0] field_state,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         warp_release
);

  // beat k = 4 * warp + beat holds fields 8k to 8k+7
  logic [255:0][10:0] tag;
  logic [255:0][1:0]  state;
  logic [255:0] done;

  // hit fields of each beat, written once as the beat leaves its lanes
  for (genvar k = 0; k < 32; k++) begin : g_beat
    logic write;
    logic beat_clk;

    assign write = lane_valid & ({lane_warp, lane_beat} == k);

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(test_mode),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      for (int p = 0; p < 8; p++) begin
        tag[8 * k + p] <= lane_tag[11 * p +: 11];
      end
    end
  end

  // head of the buffer, in hit order
  logic [4:0] head;
  logic       head_done;
  logic       advance;

  logic result_held;

  assign head_done    = &done[8 * head +: 8];
  assign advance      = head_done & (~result_held | result_ready);
  assign result_valid = result_held & port_rst_n;

  // states: a hit that needs no lookup is answered as its beat is written
  logic [4:0] write_beat;

  assign write_beat = {lane_warp, lane_beat};

  always_ff @(posedge clk) begin
    for (int f = 0; f < 256; f++) begin
      if (lane_valid && write_beat == f / 8) begin
        state[f] <= lane_state[2 * (f % 8) +: 2];
      end
      else if (field_write[f]) begin
        state[f] <= field_state[2 * f +: 2];
      end
    end
  end

  // the beat that left is cleared a cycle later, so that result_ready reaches
  // the head and the result register only; its entries are not written again
  // before its warp is released and taken anew by the intake
  logic       cleared;
  logic [4:0] cleared_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end
    else begin
      cleared <= advance;
    end
    cleared_beat <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 256'd0;
    end
    else begin
      for (int f = 0; f < 256; f++) begin
        if (lane_valid && write_beat == f / 8) begin
          done[f] <= ~lane_lookup[f % 8];
        end
        else if (field_write[f]) begin
          done[f] <= 1'b1;
        end
        else if (cleared && cleared_beat == f / 8) begin
          done[f] <= 1'b0;
        end
      end
    end
  end

  // result port register
  logic [127:0] head_fields;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      head_fields[16 * p +: 16] = {tag[8 * head + p], 3'd0, state[8 * head + p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= 5'd0;
      result_held  <= 1'b0;
      warp_release <= 1'b0;
    end
    else begin
      warp_release <= advance & (head[1:0] == 2'd3);
      if (advance) begin
        head        <= head + 5'd1;
        result_held <= 1'b1;
      end
      else if (result_ready) begin
        result_held <= 1'b0;
      end
    end
  end

  // result_ready arrives late and the result registers stand along the whole
  // south edge, so each position's register takes the advance at a clock gate
  for (genvar p = 0; p < 8; p++) begin : g_result
    logic result_clk;

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance | ~rst_n),
      .test_enable(test_mode),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (!rst_n) begin
        result_data[16 * p +: 16] <= 16'd0;
      end
      else begin
        result_data[16 * p +: 16] <= head_fields[16 * p +: 16];
      end
    end
  end

endmodule
