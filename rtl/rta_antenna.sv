// Antenna partition
module rta_antenna
  import rta_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [15:0]                  scan_in,
  output logic [15:0]                  scan_out,

  // FFT input
  input  logic [31:0]                  fft_data,
  input  logic                         fft_valid,
  output logic                         fft_ready,
  input  logic                         fft_first,
  input  logic [11:0]                  fft_symbol,
  input  logic [1:0]                   fft_window_count,

  // channel-estimation streams
  output logic [NUM_TRP*32-1:0]        aligned_data,
  output logic [NUM_TRP-1:0]           aligned_valid,
  output logic [NUM_TRP-1:0]           aligned_last,
  input  logic [NUM_TRP-1:0]           aligned_ready,

  // ramp broadcast
  input  logic [127:0]                 ramp_data,
  input  logic                         ramp_valid,
  input  logic                         ramp_last,
  output logic                         readout_hold,

  // symbol results to the top
  output logic                         burst_done,
  output logic                         profile_valid,
  output logic [NUM_TRP-1:0]           profile_pilots,
  output logic [NUM_TRP*NUM_BIN*32-1:0] profile_power,
  output logic [11:0]                  profile_symbol,
  output logic [1:0]                   profile_count,
  output logic                         profile_moved,
  output logic [NUM_TRP-1:0]           doppler_valid,
  output logic [NUM_TRP*64-1:0]        doppler_sum,
  output logic [NUM_TRP*12-1:0]        doppler_spacing,

  // applied configuration
  input  logic [NUM_TRP-1:0]           config_enable,
  input  logic [NUM_TRP*2-1:0]         config_comb,
  input  logic [NUM_TRP*2-1:0]         config_period,
  input  logic [NUM_TRP*8-1:0]         config_slot_offset,
  input  logic [NUM_TRP*14-1:0]        config_symbol_mask,
  input  logic [NUM_TRP*10-1:0]        config_band_first,
  input  logic [NUM_TRP*10-1:0]        config_band_last,
  input  logic [NUM_TRP*10-1:0]        config_nid,
  input  logic [NUM_TRP*16-1:0]        config_center,
  input  logic [7:0]                   config_half_spacing,
  input  logic [NUM_TRP-1:0]           config_restart,
  input  logic                         config_window_pending,
  input  logic [15:0]                  config_window_shift
);

endmodule
