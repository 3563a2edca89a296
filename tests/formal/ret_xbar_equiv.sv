module ret_xbar_equiv (
  input logic         rst_n,
  input logic [7:0]   ret_valid,
  input logic [703:0] ret_rays
);

  // one rising edge every two solver steps
  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  logic [255:0] gold_write;
  logic [511:0] gold_state;
  logic [255:0] mutant_write;
  logic [511:0] mutant_state;

  omm_ret_xbar #(.RAYS_PER_READ(8)) gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .ret_valid  (ret_valid),
    .ret_rays   (ret_rays),
    .field_write(gold_write),
    .field_state(gold_state)
  );

  omm_ret_xbar_mutant #(.RAYS_PER_READ(8)) mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .ret_valid  (ret_valid),
    .ret_rays   (ret_rays),
    .field_write(mutant_write),
    .field_state(mutant_state)
  );

  // field answered by slot j, whose position p meets j = (p + 2 * beat) mod 8
  function automatic logic [7:0] field_of(input logic [10:0] ray, input int j);
    return {ray[9:7], ray[6:5], 3'((j - 2 * int'(ray[6:5])) & 7)};
  endfunction

  // no two registered slice returns name the same field
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
`ifndef ANY_ANSWERS
          assume (!(gold.valid_q[a] && gold.valid_q[b] && gold.rays_q[a][11 * j + 10] && gold.rays_q[b][11 * j + 10]
                    && field_of(gold.rays_q[a][11 * j +: 11], j) == field_of(gold.rays_q[b][11 * j +: 11], j)));
`endif
        end
      end
    end
  end

  // the copies hold the same return registers
  always_comb begin
    assert (gold.valid_q == mutant.valid_q);
    for (int s = 0; s < 8; s++) begin
      if (gold.valid_q[s]) begin
        assert (gold.rays_q[s] == mutant.rays_q[s]);
      end
    end
  end

  always_comb begin
    assert (gold_write == mutant_write);
    assert (gold_state == mutant_state);
  end

endmodule
