package omm_pkg;

  // ray slots in a slice request; 4 is the only other setting
  localparam int RAYS_PER_READ = 8;

endpackage
