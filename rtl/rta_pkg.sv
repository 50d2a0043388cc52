// Chaconne-RTA parameters
package rta_pkg;

  // sizing
  localparam int NUM_ANT = 4;
  localparam int NUM_TRP = 2;
  localparam int NUM_BIN = 8;

  // symbol
  localparam int NUM_BINS_FFT = 4096;
  localparam int PILOTS = 819;
  localparam int SYMBOLS_PER_FRAME = 280;
  localparam int SYMBOL_MODULUS = 2240;

  // widths
  localparam int SAMPLE_W = 32;
  localparam int POWER_W = 32;
  localparam int DOPPLER_W = 32;
  localparam int SPACING_W = 12;
  localparam int SYMBOL_W = 12;

  // partition channel registers in the top
  localparam int CHANNEL_STAGES = 2;

endpackage
