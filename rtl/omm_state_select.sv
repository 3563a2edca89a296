module omm_state_select (
  input  logic [511:0] data,
  input  logic [8:0]   offset,
  input  logic         four_state,
  output logic [1:0]   state
);

  // pair within a column, and the column
  logic [6:0] pair_index;
  logic       east;

  assign pair_index = four_state ? offset[6:0] : offset[7:1];
  assign east       = four_state ? offset[7] : offset[8];

  // 128-way half beside each macro column
  logic [127:0][1:0] west_pairs;
  logic [127:0][1:0] east_pairs;
  logic [1:0]        west_pair;
  logic [1:0]        east_pair;

  assign west_pairs = data[255:0];
  assign east_pairs = data[511:256];
  assign west_pair  = west_pairs[pair_index];
  assign east_pair  = east_pairs[pair_index];

  // final 2:1, and the bit of a two-state pair
  logic [1:0] pair;
  logic       bit_state;

  assign pair      = east ? east_pair : west_pair;
  assign bit_state = offset[0] ? pair[1] : pair[0];
  assign state     = four_state ? pair : {1'b0, bit_state};

endmodule
