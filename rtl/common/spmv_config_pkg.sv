// Engine and slice sizes
package spmv_config_pkg;

  // Lanes a slice, 3 or 4. The hardened slice and the engine both take this value.
  localparam int LANES = 4;

endpackage
