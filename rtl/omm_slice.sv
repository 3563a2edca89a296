module omm_slice #(
  parameter int RAYS_PER_READ = omm_pkg::RAYS_PER_READ
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,

  input  logic                          cfg_format,
  input  logic                          walk_start,
  output logic                          busy,

  input  logic                          req_valid,
  input  logic [14:0]                   req_block,
  input  logic [18*RAYS_PER_READ-1:0]   req_rays,
  output logic [3:0]                    req_credit,

  output logic                          ret_valid,
  output logic [11*RAYS_PER_READ-1:0]   ret_rays,

  output logic                          fill_req_valid,
  input  logic                          fill_req_ready,
  output logic [14:0]                   fill_req_block,
  output logic [1:0]                    fill_req_entry,
  input  logic                          fill_link_up,

  input  logic                          fill_valid,
  input  logic [1:0]                    fill_entry,
  input  logic [1:0]                    fill_beat,
  input  logic [127:0]                  fill_word
);

  localparam int RAY_BITS = 18 * RAYS_PER_READ;

  // chains are stitched by the flow
  assign scan_out = '0;

  // reset, held off in test mode
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q & ~test_mode;

  // input registers
  logic                in_valid;
  logic [14:0]         in_block;
  logic [RAY_BITS-1:0] in_rays;
  logic                walk_start_q;
  logic                format_q;
  logic                link_up;
  logic                beat_valid;
  logic [1:0]          beat_entry;
  logic [1:0]          beat_number;
  logic [127:0]        beat_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid     <= 1'b0;
      walk_start_q <= 1'b0;
      link_up      <= 1'b0;
      beat_valid   <= 1'b0;
    end
    else begin
      in_valid     <= req_valid;
      walk_start_q <= walk_start;
      link_up      <= fill_link_up;
      beat_valid   <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_block    <= req_block;
    in_rays     <= req_rays;
    format_q    <= cfg_format;
    beat_entry  <= fill_entry;
    beat_number <= fill_beat;
    beat_word   <= fill_word;
  end

  // tag walk
  logic       walk_active;
  logic [6:0] walk_set;

  always_ff @(posedge clk) begin
    if (reset || walk_start_q) begin
      walk_active <= 1'b1;
      walk_set    <= '0;
    end
    else if (walk_active) begin
      walk_set <= walk_set + 7'd1;
      if (walk_set == 7'd127) begin
        walk_active <= 1'b0;
      end
    end
  end

  // request queue
  logic                grant_enable;
  logic                grant_valid;
  logic [14:0]         grant_block;
  logic [11:0]         grant_entries;
  logic [RAY_BITS-1:0] read_rays;
  logic                queue_busy;

  logic                access_read;
  logic                access_write;
  logic [14:0]         access_block;
  logic [11:0]         access_entries;
  logic [1:0]          access_miss_entry;

  logic                read_valid;
  logic [14:0]         read_block;
  logic [11:0]         read_entries;
  logic                read_pair;

  logic                data_valid;
  logic [14:0]         data_block;
  logic [11:0]         data_entries;
  logic                data_stale;
  logic [8:0]          data_tag;
  logic [RAY_BITS-1:0] data_rays;
  logic [511:0]        data_block_bits;

  logic                hit;
  logic                stale;
  logic                miss_full;
  logic [1:0]          miss_entry;

  omm_req_queue #(
    .RAYS_PER_READ(RAYS_PER_READ)
  ) u_queue (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .in_valid          (in_valid),
    .in_block          (in_block),
    .in_rays           (in_rays),
    .grant_enable      (grant_enable),
    .grant_valid       (grant_valid),
    .grant_block       (grant_block),
    .grant_entries     (grant_entries),
    .read_entries      (read_entries),
    .read_rays         (read_rays),
    .compare_valid     (data_valid),
    .compare_entries   (data_entries),
    .compare_hit       (hit),
    .compare_replay    (stale),
    .compare_wait      (miss_full),
    .compare_miss_entry(miss_entry),
    .release_valid     (access_write),
    .release_entry     (access_miss_entry),
    .entries_busy      (queue_busy)
  );

  // miss table
  logic         write_valid;
  logic [1:0]   write_entry;
  logic [14:0]  write_block;
  logic [511:0] staging;
  logic         miss_busy;

  omm_miss_table u_miss (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .link_up       (link_up),
    .beat_valid    (beat_valid),
    .beat_entry    (beat_entry),
    .beat_number   (beat_number),
    .beat_word     (beat_word),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_block(fill_req_block),
    .fill_req_entry(fill_req_entry),
    .miss_valid    (data_valid & ~hit & ~stale),
    .miss_block    (data_block),
    .miss_full     (miss_full),
    .miss_entry    (miss_entry),
    .write_valid   (write_valid),
    .write_entry   (write_entry),
    .write_block   (write_block),
    .staging       (staging),
    .entries_busy  (miss_busy)
  );

  // macro access register: a fill write, or a grant when no write or walk needs the macros
  assign grant_enable = ~write_valid & ~walk_active & ~walk_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
    end
    else begin
      access_read  <= grant_valid;
      access_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_block      <= write_valid ? write_block : grant_block;
    access_entries    <= grant_entries;
    access_miss_entry <= write_entry;
  end

  // tag and data macros
  logic [8:0]   tag_read;
  logic [255:0] west_read [2];
  logic [255:0] east_read [2];

  omm_tag_ram u_tag (
    .clk       (clk),
    .enable    (walk_active | access_read | access_write),
    .write     (walk_active | access_write),
    .address   (walk_active ? walk_set : access_block[6:0]),
    .write_data({access_write, access_block[14:7]}),
    .read_data (tag_read)
  );

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic pair_enable;

    assign pair_enable = (access_read | access_write) & (access_block[6] == 1'(p));

    omm_data_ram u_west (
      .clk       (clk),
      .enable    (pair_enable),
      .write     (access_write),
      .address   (access_block[5:0]),
      .write_data(staging[255:0]),
      .read_data (west_read[p])
    );

    omm_data_ram u_east (
      .clk       (clk),
      .enable    (pair_enable),
      .write     (access_write),
      .address   (access_block[5:0]),
      .write_data(staging[511:256]),
      .read_data (east_read[p])
    );
  end

  // macro read cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    read_block   <= access_block;
    read_entries <= access_entries;
    read_pair    <= access_block[6];
  end

  // read register
  logic data_clk;

  omm_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_mode),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end
    else begin
      data_valid <= read_valid;
    end
  end

  // a fill written after this read saw the old set, so such a miss is replayed
  always_ff @(posedge data_clk) begin
    data_block      <= read_block;
    data_entries    <= read_entries;
    data_stale      <= access_write & (access_block == read_block);
    data_tag        <= tag_read;
    data_rays       <= read_rays;
    data_block_bits <= read_pair ? {east_read[1], west_read[1]} : {east_read[0], west_read[0]};
  end

  // tag compare
  assign hit   = data_tag[8] & (data_tag[7:0] == data_block[14:7]);
  assign stale = data_stale | (access_write & (access_block == data_block));

  // state selects and return register
  logic [RAYS_PER_READ-1:0]      slot_hit;
  logic [RAYS_PER_READ-1:0][1:0] slot_state;

  for (genvar s = 0; s < RAYS_PER_READ; s++) begin : g_select
    omm_state_select u_select (
      .data      (data_block_bits),
      .offset    (data_rays[18*s +: 9]),
      .four_state(format_q),
      .state     (slot_state[s])
    );

    assign slot_hit[s] = data_valid & hit & data_rays[18*s+17];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
      ret_rays  <= '0;
    end
    else begin
      ret_valid <= |slot_hit;
      for (int s = 0; s < RAYS_PER_READ; s++) begin
        ret_rays[11*s +: 11] <= slot_hit[s] ? {1'b1, data_rays[18*s+9 +: 8], slot_state[s]} : 11'd0;
      end
    end
  end

  // credits for entries freed by a hit
  logic [3:0] freed;

  always_comb begin
    freed = '0;
    for (int k = 0; k < 12; k++) begin
      freed = freed + 4'(data_entries[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= '0;
    end
    else begin
      req_credit <= (data_valid & hit) ? freed : 4'd0;
    end
  end

  // busy
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
    end
    else begin
      busy <= walk_active | walk_start_q | in_valid | queue_busy | miss_busy;
    end
  end

endmodule
