module omm_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic         hit_config,
  input  logic [511:0] hit_data,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         mid_valid,
  output logic         lane_valid,
  output logic [1:0]   lane_beat,
  output logic [1:0]   lane_table,
  output logic [2:0]   lane_warp,
  input  logic [3:0]   table_release,
  input  logic         warp_release,
  input  logic         result_pending,
  input  logic         slices_busy,
  input  logic         fill_idle,
  output logic         cfg_format,
  output logic [3:0]   cfg_level_limit,
  output logic [1:0]   cfg_interleave,
  output logic         walk_start
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] WALK  = 2'd2;

  // port handshake
  logic [1:0] beat_count;
  logic       accept;
  logic       accept_hit;
  logic       accept_config;

  assign accept        = hit_valid & hit_ready;
  assign accept_config = accept & hit_config & (beat_count == 2'd0);
  assign accept_hit    = accept & ~accept_config;

  // warp framing, and tables allocated in rotation
  logic [3:0] table_busy;
  logic [1:0] table_next;
  logic [2:0] warp_next;
  logic [3:0] warps_held;
  logic       warp_start;
  logic [1:0] warp_table;
  logic [2:0] warp_number;

  assign warp_start = accept_hit & (beat_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count  <= 2'd0;
      table_busy  <= 4'd0;
      table_next  <= 2'd0;
      warp_next   <= 3'd0;
      warps_held  <= 4'd0;
      warp_table  <= 2'd0;
      warp_number <= 3'd0;
    end
    else begin
      if (accept_hit) begin
        beat_count <= beat_count + 2'd1;
      end
      table_busy <= table_busy & ~table_release;
      if (warp_start) begin
        table_busy[table_next] <= 1'b1;
        table_next             <= table_next + 2'd1;
        warp_table             <= table_next;
        warp_number            <= warp_next;
        warp_next              <= warp_next + 3'd1;
      end
      if (warp_start && !warp_release) begin
        warps_held <= warps_held + 4'd1;
      end
      else if (!warp_start && warp_release) begin
        warps_held <= warps_held - 4'd1;
      end
    end
  end

  // configuration and drain
  logic [1:0] mode;
  logic [1:0] settle;
  logic [2:0] command;
  logic       command_format;
  logic [3:0] command_limit;
  logic [1:0] command_interleave;
  logic       drained;
  logic       walk_done;
  logic       apply;
  logic       apply_walk;

  assign drained    = (warps_held == 4'd0) & ~result_pending & ~slices_busy & fill_idle;
  assign apply      = (mode == DRAIN) & drained;
  assign apply_walk = apply & ((command == 3'd1) | (command == 3'd3) | (command == 3'd4));

  // the slices raise busy a cycle or two after the walk starts, so the walk is
  // not taken as done until the settle count has run out
  assign walk_done = (mode == WALK) & (settle == 2'd0) & ~slices_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode               <= WALK;
      settle             <= 2'd3;
      command            <= 3'd0;
      command_format     <= 1'b0;
      command_limit      <= 4'd0;
      command_interleave <= 2'd0;
      cfg_format         <= 1'b1;
      cfg_level_limit    <= 4'd12;
      cfg_interleave     <= 2'd0;
      walk_start         <= 1'b0;
    end
    else begin
      walk_start <= apply_walk;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (accept_config) begin
        mode               <= DRAIN;
        command            <= hit_data[2:0];
        command_format     <= hit_data[8];
        command_limit      <= hit_data[19:16];
        command_interleave <= hit_data[25:24];
      end
      else if (apply) begin
        mode   <= apply_walk ? WALK : IDLE;
        settle <= 2'd3;
        if (command == 3'd1) begin
          cfg_format <= command_format;
        end
        if (command == 3'd2) begin
          cfg_level_limit <= (command_limit > 4'd12) ? 4'd12 : command_limit;
        end
        if (command == 3'd3) begin
          cfg_interleave <= command_interleave;
        end
      end
      else if (walk_done) begin
        mode <= IDLE;
      end
    end
  end

  // hit_ready: high across a warp once beat 0 is taken, and at a warp boundary
  // when a warp table and a reorder-buffer entry are free
  // a configuration beat needs no room, so one seen waiting raises hit_ready for
  // the next cycle; this relies on the beat staying offered until it is taken
  logic room;
  logic config_waiting;
  logic idle_next;

  assign room           = ~(table_busy[table_next] & ~table_release[table_next]) & (warps_held != 4'd8);
  assign config_waiting = hit_valid & hit_config & ~hit_ready & (beat_count == 2'd0);
  assign idle_next      = ((mode == IDLE) & ~accept_config) | ((mode == DRAIN) & apply & ~apply_walk) | walk_done;

  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end
    else if (accept_hit && beat_count != 2'd3) begin
      ready_q <= 1'b1;
    end
    else begin
      ready_q <= idle_next & (room | config_waiting);
    end
  end

  // the port takes nothing from the first cycle of the synchronized reset
  assign hit_ready = ready_q & port_rst_n;

  // port register
  // it loads whenever the port is ready, not only on an accepted hit, so that
  // its clock gates take a registered enable rather than the port's valid;
  // the lanes read it only behind beat_valid. each hit position has a gate of
  // its own, since the positions' registers stand along the whole south edge
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic port_clk;

    omm_clock_gate u_gate (
      .clk        (clk),
      .enable     (ready_q),
      .test_enable(test_mode),
      .gated_clk  (port_clk)
    );

    always_ff @(posedge port_clk) begin
      beat_data[64 * p +: 64] <= hit_data[64 * p +: 64];
    end
  end

  // beat control, aligned with the lane stages
  logic [1:0] beat_number;
  logic [1:0] beat_table;
  logic [2:0] beat_warp;
  logic [1:0] mid_beat;
  logic [1:0] mid_table;
  logic [2:0] mid_warp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      mid_valid  <= 1'b0;
      lane_valid <= 1'b0;
    end
    else begin
      beat_valid <= accept_hit;
      mid_valid  <= beat_valid;
      lane_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_number <= beat_count;
    beat_table  <= warp_start ? table_next : warp_table;
    beat_warp   <= warp_start ? warp_next : warp_number;
    mid_beat    <= beat_number;
    mid_table   <= beat_table;
    mid_warp    <= beat_warp;
    lane_beat   <= mid_beat;
    lane_table  <= mid_table;
    lane_warp   <= mid_warp;
  end

endmodule
