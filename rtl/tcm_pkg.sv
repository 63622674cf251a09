// Sizes shared by the decoder units.
package tcm_pkg;

  localparam int DIST_BITS   = 8;               // squared-distance precision, 6 to 9
  localparam int DMAX        = (1 << DIST_BITS) - 1;
  localparam int MW          = DIST_BITS + 4;   // state metric, modulo 2^MW
  localparam int SUBSET_BITS = DIST_BITS + 1;   // 0 to 2*DMAX
  localparam int BMU_LATENCY = 8;               // tcm_bmu input to output, cycles
  localparam int PORTS       = 24;
  localparam int RING_BITS   = 416;

endpackage
