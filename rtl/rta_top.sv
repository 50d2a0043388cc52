// Chaconne-RTA top level
module rta_top
  import rta_pkg::*;
(
  // core clock and reset
  input  logic                              clk,
  input  logic                              rst_n,

  // FFT input
  input  logic [NUM_ANT*32-1:0]             fft_data,
  input  logic [NUM_ANT-1:0]                fft_valid,
  output logic [NUM_ANT-1:0]                fft_ready,
  input  logic [NUM_ANT-1:0]                fft_first,
  input  logic [NUM_ANT*12-1:0]             fft_symbol,
  input  logic [NUM_ANT*2-1:0]              fft_window_count,

  // window offset
  output logic [15:0]                       window_offset,
  output logic                              window_valid,

  // channel-estimation streams
  output logic [NUM_ANT*NUM_TRP*32-1:0]     aligned_data,
  output logic [NUM_ANT*NUM_TRP-1:0]        aligned_valid,
  output logic [NUM_ANT*NUM_TRP-1:0]        aligned_last,
  input  logic [NUM_ANT*NUM_TRP-1:0]        aligned_ready,

  // AHB-Lite
  input  logic                              hclk,
  input  logic                              hresetn,
  input  logic                              hsel,
  input  logic [11:0]                       haddr,
  input  logic [1:0]                        htrans,
  input  logic                              hwrite,
  input  logic [2:0]                        hsize,
  input  logic [31:0]                       hwdata,
  input  logic                              hready,
  output logic [31:0]                       hrdata,
  output logic                              hreadyout,
  output logic                              hresp,

  // scan
  input  logic [15:0]                       scan_in,
  output logic [15:0]                       scan_out,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic                              scan_clk_0,
  input  logic                              scan_clk_1,
  input  logic                              scan_clk_2,
  input  logic                              scan_clk_3
);

endmodule
