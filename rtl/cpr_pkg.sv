// Kythnos-CPR sizes
package cpr_pkg;

  // lanes per partition, one symbol per lane and cycle
  localparam int LANES = 6;

  localparam int BLOCKS = 4 * LANES;
  localparam int HALF_BEATS = 32 * LANES;
  localparam int HALF_LATENCY = 265;

  localparam int SAMPLE_W = 16;
  localparam int REF_W = 13;
  localparam int PROD_W = 23;
  localparam int GAIN_W = 9;

endpackage
