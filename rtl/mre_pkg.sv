// Engine parameters

package mre_pkg;

  // Egress copy buffer, in beats
  localparam int EGRESS_DEPTH = 15;

  localparam int BEAT_BITS = 128;
  localparam int CELLS = 64;

endpackage
