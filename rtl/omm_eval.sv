module omm_eval (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_clk,
  input  logic         fill_rst_n,
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic         hit_config,
  input  logic [511:0] hit_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [17:0]  fill_req_addr,
  output logic [7:0]   fill_req_tag,
  input  logic         fill_data_valid,
  output logic         fill_data_ready,
  input  logic [7:0]   fill_data_tag,
  input  logic [1:0]   fill_data_beat,
  input  logic [127:0] fill_data_word,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

  localparam int RAYS_PER_READ = omm_pkg::RAYS_PER_READ;

  localparam int SLOTS = RAYS_PER_READ;

  // resets, each synchronized into the domain that uses it
  logic core_rst_n;
  logic port_rst_n;
  logic core_rst_n_fill;
  logic fill_rst_n_fill;
  logic fill_rst_n_core;

  omm_reset_sync #(.PORT_COPY(1'b1)) u_core_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  omm_reset_sync u_core_reset_fill (
    .clk        (fill_clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n_fill),
    .port_rst_n ()
  );

  omm_reset_sync u_fill_reset (
    .clk        (fill_clk),
    .rst_n_async(fill_rst_n),
    .test_mode  (test_mode),
    .rst_n      (fill_rst_n_fill),
    .port_rst_n ()
  );

  omm_reset_sync u_fill_reset_core (
    .clk        (clk),
    .rst_n_async(fill_rst_n),
    .test_mode  (test_mode),
    .rst_n      (fill_rst_n_core),
    .port_rst_n ()
  );

  // intake
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         mid_valid;
  logic         lane_valid;
  logic [1:0]   lane_beat;
  logic [1:0]   lane_table;
  logic [2:0]   lane_warp;
  logic [3:0]   table_release;
  logic         warp_release;
  logic         slices_busy;
  logic         fill_idle;
  logic         cfg_format;
  logic [3:0]   cfg_level_limit;
  logic [1:0]   cfg_interleave;
  logic         walk_start;

  omm_intake u_intake (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .test_mode      (test_mode),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_config     (hit_config),
    .hit_data       (hit_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .mid_valid      (mid_valid),
    .lane_valid     (lane_valid),
    .lane_beat      (lane_beat),
    .lane_table     (lane_table),
    .lane_warp      (lane_warp),
    .table_release  (table_release),
    .warp_release   (warp_release),
    .result_pending (result_valid),
    .slices_busy    (slices_busy),
    .fill_idle      (fill_idle),
    .cfg_format     (cfg_format),
    .cfg_level_limit(cfg_level_limit),
    .cfg_interleave (cfg_interleave),
    .walk_start     (walk_start)
  );

  // index lanes
  logic [7:0]   lane_lookup;
  logic [23:0]  lane_slice;
  logic [119:0] lane_local;
  logic [71:0]  lane_offset;
  logic [87:0]  lane_tag;
  logic [15:0]  lane_state;

  for (genvar p = 0; p < 8; p++) begin : g_lane
    omm_index_lane u_lane (
      .clk            (clk),
      .test_mode      (test_mode),
      .load_mid       (beat_valid),
      .load_out       (mid_valid),
      .hit            (beat_data[64 * p +: 64]),
      .cfg_format     (cfg_format),
      .cfg_level_limit(cfg_level_limit),
      .cfg_interleave (cfg_interleave),
      .lookup         (lane_lookup[p]),
      .slice          (lane_slice[3 * p +: 3]),
      .local_block    (lane_local[15 * p +: 15]),
      .offset         (lane_offset[9 * p +: 9]),
      .tag            (lane_tag[11 * p +: 11]),
      .state          (lane_state[2 * p +: 2])
    );
  end

  // grouper
  logic [31:0]  req_credit;
  logic [7:0]   issue_slice;
  logic [119:0] issue_block;
  logic [31:0]  issue_entry;
  logic [95:0]  entry_slice;
  logic [287:0] entry_offset;
  logic [2:0]   issue_warp;

  omm_grouper #(.RAYS_PER_READ(RAYS_PER_READ)) u_grouper (
    .clk          (clk),
    .rst_n        (core_rst_n),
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
    .table_release(table_release),
    .issue_slice  (issue_slice),
    .issue_block  (issue_block),
    .issue_entry  (issue_entry),
    .entry_slice  (entry_slice),
    .entry_offset (entry_offset),
    .issue_warp   (issue_warp)
  );

  // request crossbar
  logic [7:0]              req_valid;
  logic [119:0]            req_block;
  logic [8*18*SLOTS-1:0]   req_rays;

  omm_req_xbar #(.RAYS_PER_READ(RAYS_PER_READ)) u_req_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .issue_slice (issue_slice),
    .issue_block (issue_block),
    .issue_entry (issue_entry),
    .entry_slice (entry_slice),
    .entry_offset(entry_offset),
    .issue_warp  (issue_warp),
    .req_valid   (req_valid),
    .req_block   (req_block),
    .req_rays    (req_rays)
  );

  // fill path
  logic         link_up;
  logic [2:0]   epoch;
  logic [7:0]   fill_beat_valid;
  logic [1:0]   fill_beat_entry;
  logic [1:0]   fill_beat_number;
  logic [127:0] fill_beat_word;
  logic [7:0]   slice_fill_valid;
  logic [7:0]   slice_fill_ready;
  logic [119:0] slice_fill_block;
  logic [15:0]  slice_fill_entry;

  omm_fill_fifo u_fill_fifo (
    .fill_clk       (fill_clk),
    .fill_rst_n     (fill_rst_n_fill),
    .core_rst_n_fill(core_rst_n_fill),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .fill_rst_n_core(fill_rst_n_core),
    .test_mode      (test_mode),
    .fill_data_valid(fill_data_valid),
    .fill_data_ready(fill_data_ready),
    .fill_data_tag  (fill_data_tag),
    .fill_data_beat (fill_data_beat),
    .fill_data_word (fill_data_word),
    .link_up        (link_up),
    .epoch          (epoch),
    .beat_valid     (fill_beat_valid),
    .beat_entry     (fill_beat_entry),
    .beat_number    (fill_beat_number),
    .beat_word      (fill_beat_word)
  );

  omm_fill_arb u_fill_arb (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fill_rst_n    (fill_rst_n_core),
    .link_up       (link_up),
    .epoch         (epoch),
    .cfg_interleave(cfg_interleave),
    .slice_valid   (slice_fill_valid),
    .slice_ready   (slice_fill_ready),
    .slice_block   (slice_fill_block),
    .slice_entry   (slice_fill_entry),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_addr (fill_req_addr),
    .fill_req_tag  (fill_req_tag),
    .idle          (fill_idle)
  );

  // slices
  logic [7:0]            slice_busy;
  logic [7:0]            ret_valid;
  logic [8*11*SLOTS-1:0] ret_rays;

  assign slices_busy = |slice_busy;

  omm_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12:9]),
    .scan_out      (scan_out[12:9]),
    .cfg_format    (cfg_format),
    .walk_start    (walk_start),
    .busy          (slice_busy[0]),
    .req_valid     (req_valid[0]),
    .req_block     (req_block[14:0]),
    .req_rays      (req_rays[18 * SLOTS * 0 +: 18 * SLOTS]),
    .req_credit    (req_credit[3:0]),
    .ret_valid     (ret_valid[0]),
    .ret_rays      (ret_rays[11 * SLOTS * 0 +: 11 * SLOTS]),
    .fill_req_valid(slice_fill_valid[0]),
    .fill_req_ready(slice_fill_ready[0]),
    .fill_req_block(slice_fill_block[14:0]),
    .fill_req_entry(slice_fill_entry[1:0]),
    .fill_link_up  (link_up),
    .fill_valid    (fill_beat_valid[0]),
    .fill_entry    (fill_beat_entry),
    .fill_beat     (fill_beat_number),
    .fill_word     (fill_beat_word)
  );

  omm_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16:13]),
    .scan_out      (scan_out[16:13]),
    .cfg_format    (cfg_format),
    .walk_start    (walk_start),
    .busy          (slice_busy[1]),
    .req_valid     (req_valid[1]),
    .req_block     (req_block[29:15]),
    .req_rays      (req_rays[18 * SLOTS * 1 +: 18 * SLOTS]),
    .req_credit    (req_credit[7:4]),
    .ret_valid     (ret_valid[1]),
    .ret_rays      (ret_rays[11 * SLOTS * 1 +: 11 * SLOTS]),
    .fill_req_valid(slice_fill_valid[1]),
    .fill_req_ready(slice_fill_ready[1]),
    .fill_req_block(slice_fill_block[29:15]),
    .fill_req_entry(slice_fill_entry[3:2]),
    .fill_link_up  (link_up),
    .fill_valid    (fill_beat_valid[1]),
    .fill_entry    (fill_beat_entry),
    .fill_beat     (fill_beat_number),
    .fill_word     (fill_beat_word)
  );

  omm_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[20:17]),
    .scan_out      (scan_out[20:17]),
    .cfg_format    (cfg_format),
    .walk_start    (walk_start),
    .busy          (slice_busy[2]),
    .req_valid     (req_valid[2]),
    .req_block     (req_block[44:30]),
    .req_rays      (req_rays[18 * SLOTS * 2 +: 18 * SLOTS]),
    .req_credit    (req_credit[11:8]),
    .ret_valid     (ret_valid[2]),
    .ret_rays      (ret_rays[11 * SLOTS * 2 +: 11 * SLOTS]),
    .fill_req_valid(slice_fill_valid[2]),
    .fill_req_ready(slice_fill_ready[2]),
    .fill_req_block(slice_fill_block[44:30]),
    .fill_req_entry(slice_fill_entry[5:4]),
    .fill_link_up  (link_up),
    .fill_valid    (fill_beat_valid[2]),
    .fill_entry    (fill_beat_entry),
    .fill_beat     (fill_beat_number),
    .fill_word     (fill_beat_word)
  );

  omm_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[24:21]),
    .scan_out      (scan_out[24:21]),
    .cfg_format    (cfg_format),
    .walk_start    (walk_start),
    .busy          (slice_busy[3]),
    .req_valid     (req_valid[3]),
    .req_block     (req_block[59:45]),
    .req_rays      (req_rays[18 * SLOTS * 3 +: 18 * SLOTS]),
    .req_credit    (req_credit[15:12]),
    .ret_valid     (ret_valid[3]),
    .ret_rays      (ret_rays[11 * SLOTS * 3 +: 11 * SLOTS]),
    .fill_req_valid(slice_fill_valid[3]),
    .fill_req_ready(slice_fill_ready[3]),
    .fill_req_block(slice_fill_block[59:45]),
    .fill_req_entry(slice_fill_entry[7:6]),
    .fill_link_up  (link_up),
    .fill_valid    (fill_beat_valid[3]),
    .fill_entry    (fill_beat_entry),
    .fill_beat     (fill_beat_number),
    .fill_word     (fill_beat_word)
  );

  omm_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[28:25]),
    .scan_out      (scan_out[28:25]),
    .cfg_format    (cfg_format),
    .walk_start    (walk_start),
    .busy          (slice_busy[4]),
    .req_valid     (req_valid[4]),
    .req_block     (req_block[74:60]),
    .req_rays      (req_rays[18 * SLOTS * 4 +: 18 * SLOTS]),
    .req_credit    (req_credit[19:16]),
    .ret_valid     (ret_valid[4]),
    .ret_rays      (ret_rays[11 * SLOTS * 4 +: 11 * SLOTS]),
    .fill_req_valid(slice_fill_valid[4]),
    .fill_req_ready(slice_fill_ready[4]),
    .fill_req_block(slice_fill_block[74:60]),
    .fill_req_entry(slice_fill_entry[9:8]),
    .fill_link_up  (link_up),
    .fill_valid    (fill_beat_valid[4]),
    .fill_entry    (fill_beat_entry),
    .fill_beat     (fill_beat_number),
    .fill_word     (fill_beat_word)
  );

  omm_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[32:29]),
    .scan_out      (scan_out[32:29]),
    .cfg_format    (cfg_format),
    .walk_start    (walk_start),
    .busy          (slice_busy[5]),
    .req_valid     (req_valid[5]),
    .req_block     (req_block[89:75]),
    .req_rays      (req_rays[18 * SLOTS * 5 +: 18 * SLOTS]),
    .req_credit    (req_credit[23:20]),
    .ret_valid     (ret_valid[5]),
    .ret_rays      (ret_rays[11 * SLOTS * 5 +: 11 * SLOTS]),
    .fill_req_valid(slice_fill_valid[5]),
    .fill_req_ready(slice_fill_ready[5]),
    .fill_req_block(slice_fill_block[89:75]),
    .fill_req_entry(slice_fill_entry[11:10]),
    .fill_link_up  (link_up),
    .fill_valid    (fill_beat_valid[5]),
    .fill_entry    (fill_beat_entry),
    .fill_beat     (fill_beat_number),
    .fill_word     (fill_beat_word)
  );

  omm_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[36:33]),
    .scan_out      (scan_out[36:33]),
    .cfg_format    (cfg_format),
    .walk_start    (walk_start),
    .busy          (slice_busy[6]),
    .req_valid     (req_valid[6]),
    .req_block     (req_block[104:90]),
    .req_rays      (req_rays[18 * SLOTS * 6 +: 18 * SLOTS]),
    .req_credit    (req_credit[27:24]),
    .ret_valid     (ret_valid[6]),
    .ret_rays      (ret_rays[11 * SLOTS * 6 +: 11 * SLOTS]),
    .fill_req_valid(slice_fill_valid[6]),
    .fill_req_ready(slice_fill_ready[6]),
    .fill_req_block(slice_fill_block[104:90]),
    .fill_req_entry(slice_fill_entry[13:12]),
    .fill_link_up  (link_up),
    .fill_valid    (fill_beat_valid[6]),
    .fill_entry    (fill_beat_entry),
    .fill_beat     (fill_beat_number),
    .fill_word     (fill_beat_word)
  );

  omm_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[40:37]),
    .scan_out      (scan_out[40:37]),
    .cfg_format    (cfg_format),
    .walk_start    (walk_start),
    .busy          (slice_busy[7]),
    .req_valid     (req_valid[7]),
    .req_block     (req_block[119:105]),
    .req_rays      (req_rays[18 * SLOTS * 7 +: 18 * SLOTS]),
    .req_credit    (req_credit[31:28]),
    .ret_valid     (ret_valid[7]),
    .ret_rays      (ret_rays[11 * SLOTS * 7 +: 11 * SLOTS]),
    .fill_req_valid(slice_fill_valid[7]),
    .fill_req_ready(slice_fill_ready[7]),
    .fill_req_block(slice_fill_block[119:105]),
    .fill_req_entry(slice_fill_entry[15:14]),
    .fill_link_up  (link_up),
    .fill_valid    (fill_beat_valid[7]),
    .fill_entry    (fill_beat_entry),
    .fill_beat     (fill_beat_number),
    .fill_word     (fill_beat_word)
  );

  // return crossbar and reorder buffer
  logic [255:0] field_write;
  logic [511:0] field_state;

  omm_ret_xbar #(.RAYS_PER_READ(RAYS_PER_READ)) u_ret_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .ret_valid  (ret_valid),
    .ret_rays   (ret_rays),
    .field_write(field_write),
    .field_state(field_state)
  );

  omm_rob u_rob (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid),
    .lane_beat    (lane_beat),
    .lane_warp    (lane_warp),
    .lane_lookup  (lane_lookup),
    .lane_tag     (lane_tag),
    .lane_state   (lane_state),
    .field_write  (field_write),
    .field_state  (field_state),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .warp_release (warp_release)
  );

  // the top's own chains are stitched by the flow after synthesis
  assign scan_out[8:0] = 9'd0;

endmodule
