// Engine parameters

package mre_pkg;

  // Egress copy buffer, in beats
  localparam int EGRESS_DEPTH = 12;

  localparam int PORTS = 8;
  localparam int BEAT_BITS = 128;
  localparam int GID_BITS = 12;
  localparam int CELLS = 64;

endpackage
