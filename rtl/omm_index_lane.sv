module omm_index_lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        load_mid,
  input  logic        load_out,
  input  logic [63:0] hit,
  input  logic        cfg_format,
  input  logic [3:0]  cfg_level_limit,
  input  logic [1:0]  cfg_interleave,
  output logic        lookup,
  output logic [2:0]  slice,
  output logic [14:0] local_block,
  output logic [8:0]  offset,
  output logic [10:0] tag,
  output logic [1:0]  state
);

  // hit fields
  logic        hit_valid;
  logic [4:0]  hit_warp_slot;
  logic [4:0]  hit_lane;
  logic [3:0]  hit_level;
  logic [16:0] hit_base;
  logic [15:0] hit_v;
  logic [15:0] hit_u;

  assign hit_valid     = hit[63];
  assign hit_warp_slot = hit[62:58];
  assign hit_lane      = hit[57:53];
  assign hit_level     = hit[52:49];
  assign hit_base      = hit[48:32];
  assign hit_v         = hit[31:16];
  assign hit_u         = hit[15:0];

  // carries into each bit of u + v
  logic [16:0] sum;
  logic [16:0] carry;

  assign sum   = {1'b0, hit_u} + {1'b0, hit_v};
  assign carry = sum ^ {1'b0, hit_u} ^ {1'b0, hit_v};

  // parity leaving each digit position
  // bit i of u, v and the carry holds digit i-16+L, so the first split always sits at bit 15
  // and the index needs only a shift by the level at the end
  logic [15:4] leave0;
  logic [15:4] leave1;

  always_comb begin
    for (int i = 4; i < 16; i++) begin
      leave0[i] = ~hit_u[i] & ~hit_v[i] & carry[i];
      leave1[i] = ~(hit_u[i] & hit_v[i] & ~carry[i]);
    end
  end

  // parity entering each position, by a parallel prefix from bit 15 down
  logic [15:4] span0 [0:4];
  logic [15:4] span1 [0:4];
  logic [15:4] parity;

  always_comb begin
    span0[0] = leave0;
    span1[0] = leave1;
    for (int level = 0; level < 4; level++) begin
      for (int i = 4; i < 16; i++) begin
        if (i + (1 << level) <= 15) begin
          span0[level + 1][i] = span0[level][i + (1 << level)] ? span1[level][i] : span0[level][i];
          span1[level + 1][i] = span1[level][i + (1 << level)] ? span1[level][i] : span0[level][i];
        end
        else begin
          span0[level + 1][i] = span0[level][i];
          span1[level + 1][i] = span1[level][i];
        end
      end
    end
    parity[15] = 1'b0;
    for (int i = 4; i < 15; i++) begin
      parity[i] = span0[4][i + 1];
    end
  end

  // digits
  logic [15:4] digit_x;
  logic [15:4] digit_y;
  logic [15:4] digit_m;
  logic [23:0] digits;

  always_comb begin
    for (int i = 4; i < 16; i++) begin
      digit_x[i] = parity[i] ? ~hit_v[i] : hit_u[i];
      digit_y[i] = parity[i] ? ~hit_u[i] : hit_v[i];
      digit_m[i] = carry[i] ^ parity[i];
      digits[2 * (i - 4)]     = digit_x[i] | (~digit_y[i] & digit_m[i]);
      digits[2 * (i - 4) + 1] = ~digit_x[i] & (digit_y[i] | digit_m[i]);
    end
  end

  // level limit
  // configuration, copied into each lane
  // the intake's registers stand at the middle pins and the lanes along the
  // whole south edge; configuration changes only while the pipeline is
  // drained, and the first hit after a change reaches the lane a cycle after
  // this copy has taken it
  logic       lane_format;
  logic [3:0] lane_level_limit;
  logic [1:0] lane_interleave;

  always_ff @(posedge clk) begin
    lane_format      <= cfg_format;
    lane_level_limit <= cfg_level_limit;
    lane_interleave  <= cfg_interleave;
  end

  logic above_limit;

  assign above_limit = hit_level > lane_level_limit;

  // middle register
  logic        mid_clk;
  logic [23:0] mid_digits;
  logic [16:0] mid_base;
  logic [3:0]  mid_level;
  logic        mid_lookup;
  logic [10:0] mid_tag;
  logic [1:0]  mid_state;

  omm_clock_gate u_mid_gate (
    .clk        (clk),
    .enable     (load_mid),
    .test_enable(test_mode),
    .gated_clk  (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_digits <= digits;
    mid_base   <= hit_base;
    mid_level  <= hit_level;
    mid_lookup <= hit_valid & ~above_limit;
    mid_tag    <= hit_valid ? {1'b1, hit_warp_slot, hit_lane} : 11'd0;
    mid_state  <= (hit_valid & above_limit) ? 2'd3 : 2'd0;
  end

  // index at the hit's level
  logic [4:0]  shift;
  logic [23:0] index;

  assign shift = 5'd24 - {mid_level, 1'b0};
  assign index = mid_digits >> shift;

  // block address and state offset
  logic [15:0] block_step;
  logic [8:0]  state_offset;
  logic [17:0] address;

  assign block_step   = lane_format ? index[23:8] : {1'b0, index[23:9]};
  assign state_offset = lane_format ? {1'b0, index[7:0]} : index[8:0];
  assign address      = {1'b0, mid_base} + {2'b0, block_step};

  // slice and local address by interleave
  logic [2:0]  address_slice;
  logic [14:0] address_local;

  always_comb begin
    case (lane_interleave)
      2'd0: begin
        address_slice = address[2:0];
        address_local = address[17:3];
      end
      2'd1: begin
        address_slice = address[3:1];
        address_local = {address[17:4], address[0]};
      end
      2'd2: begin
        address_slice = address[4:2];
        address_local = {address[17:5], address[1:0]};
      end
      default: begin
        address_slice = address[5:3];
        address_local = {address[17:6], address[2:0]};
      end
    endcase
  end

  // lane output register
  logic out_clk;

  omm_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load_out),
    .test_enable(test_mode),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lookup      <= mid_lookup;
    slice       <= address_slice;
    local_block <= address_local;
    offset      <= state_offset;
    tag         <= mid_tag;
    state       <= mid_state;
  end

endmodule
