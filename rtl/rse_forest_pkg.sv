package rse_forest_pkg;

  // lanes of the built partition, 6 to 12
  localparam int LANES = 8;

endpackage
