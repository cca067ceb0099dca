// Shared constants of the iru block
package iru_pkg;

  // Cycles from butterfly operands to results
  localparam int BUTTERFLY_LATENCY = 3;

  // Cycles from the sorter's candidate_last to its first kept bin
  localparam int SORTER_DRAIN_DELAY = 3;

endpackage
