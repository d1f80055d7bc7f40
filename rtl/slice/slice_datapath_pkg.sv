// Slice datapath latencies
package slice_datapath_pkg;

  // Cycles from a beat to its products, its tree sums and its results
  localparam int LANE_LATENCY = 6;
  localparam int TREE_LATENCY = 4;
  localparam int ACCUMULATOR_LATENCY = 3;
  localparam int DATAPATH_LATENCY = LANE_LATENCY + TREE_LATENCY + ACCUMULATOR_LATENCY;

  // Cycles from a beat until an x write may reach its banks. That write lands on the edge that
  // captures the beat's read data, which the banks' clock-to-output delay keeps apart.
  localparam int XREAD_LATENCY = 2;

endpackage
