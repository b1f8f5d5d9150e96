// Shared sizes of the estimator
package cfo_pkg;

  localparam int NUM_USERS = 37;
  localparam int USER_BITS = 6;
  localparam int NUM_TONES = 1024;
  localparam int TONE_BITS = 10;
  localparam int NUM_ANTENNAS = 4;
  localparam int WORD_BITS = 128;
  localparam int WORD_ADDR_BITS = 8;
  localparam int SAMPLE_BITS = 16;
  localparam int TONE_SAMPLE_BITS = 12;
  localparam int CFO_BITS = 16;
  localparam int TIMING_BITS = 12;
  localparam int SCALE_BITS = 16;
  localparam int ACC_BITS = 24;
  localparam int ANGLE_BITS = 16;

endpackage
