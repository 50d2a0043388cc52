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

  localparam int CONTROL_W = 1 + 1 + NUM_ANT + NUM_TRP + NUM_TRP*16 + 1 + 16;
  localparam int CONFIG_W  = NUM_TRP*(1 + 2 + 2 + 8 + 14 + 10 + 10 + 10) + 8;
  localparam int RAMP_W    = 1 + 128;
  localparam int PROFILE_W = NUM_TRP + NUM_TRP*NUM_BIN*32 + 12 + 2 + 1
                             + NUM_TRP + NUM_TRP*64 + NUM_TRP*12;

  typedef struct packed {
    logic                  reset_n;
    logic                  symbol_release;
    logic [NUM_ANT-1:0]    symbol_discard;
    logic [NUM_TRP-1:0]    restart;
    logic [NUM_TRP*16-1:0] center;
    logic                  window_pending;
    logic [15:0]           window_shift;
  } control_t;

  typedef struct packed {
    logic [NUM_TRP-1:0]    enable;
    logic [NUM_TRP*2-1:0]  comb;
    logic [NUM_TRP*2-1:0]  period;
    logic [NUM_TRP*8-1:0]  slot_offset;
    logic [NUM_TRP*14-1:0] symbol_mask;
    logic [NUM_TRP*10-1:0] band_first;
    logic [NUM_TRP*10-1:0] band_last;
    logic [NUM_TRP*10-1:0] nid;
    logic [7:0]            half_spacing;
  } config_t;

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } ramp_t;

  typedef struct packed {
    logic                          burst_done;
    logic                          readout_hold;
  } flow_t;

  typedef struct packed {
    logic [NUM_TRP-1:0]            pilots;
    logic [NUM_TRP*NUM_BIN*32-1:0] power;
    logic [11:0]                   symbol;
    logic [1:0]                    count;
    logic                          moved;
    logic [NUM_TRP-1:0]            doppler_valid;
    logic [NUM_TRP*64-1:0]         doppler_sum;
    logic [NUM_TRP*12-1:0]         doppler_spacing;
  } profile_t;

  // clocks and resets
  logic [NUM_ANT-1:0]            antenna_clock;
  logic                          core_clock;
  logic                          bus_clock;
  logic                          core_reset_n;
  logic                          fabric_reset_n;
  logic                          top_rst_n;
  logic                          power_up;

  // applied configuration
  logic                          config_update;
  logic                          track_enable;
  logic                          window_enable;
  logic [7:0]                    target_early;
  logic [7:0]                    threshold;
  logic [9:0]                    cp_length;
  logic [7:0]                    half_spacing;
  logic [5:0]                    max_spacing;
  logic [3:0]                    kp_delay;
  logic [3:0]                    ki_delay;
  logic [3:0]                    kp_doppler;
  logic [3:0]                    ki_doppler;
  logic [NUM_TRP-1:0]            trp_enable;
  logic [NUM_TRP*2-1:0]          trp_comb;
  logic [NUM_TRP*2-1:0]          trp_period;
  logic [NUM_TRP*8-1:0]          trp_slot_offset;
  logic [NUM_TRP*14-1:0]         trp_symbol_mask;
  logic [NUM_TRP*10-1:0]         trp_band_first;
  logic [NUM_TRP*10-1:0]         trp_band_last;
  logic [NUM_TRP*10-1:0]         trp_nid;
  logic [NUM_TRP*16-1:0]         trp_preset_delay;
  logic [NUM_TRP-1:0]            trp_preset;
  logic [NUM_TRP-1:0]            trp_restart;

  // top datapath
  logic                          combined_valid;
  logic [NUM_TRP-1:0]            combined_pilots;
  logic [NUM_TRP*NUM_BIN*34-1:0] combined_power;
  logic                          combined_moved;
  logic [NUM_TRP-1:0]            combined_doppler_valid;
  logic [NUM_TRP*68-1:0]         combined_doppler;
  logic [NUM_TRP*12-1:0]         combined_spacing;
  logic                          misaligned;
  logic                          mismatch;
  logic [NUM_ANT-1:0]            older;
  logic                          symbol_release;
  logic [NUM_ANT-1:0]            symbol_discard;
  logic                          discard_issue;
  logic [NUM_TRP*16-1:0]         symbol_center;
  logic                          window_pending;
  logic [15:0]                   window_shift;
  logic                          window_issue;
  logic                          spread;
  logic [NUM_TRP*3-1:0]          main_bin;
  logic [NUM_TRP-1:0]            main_valid;
  logic                          loop_request;
  logic                          loop_start;
  logic                          loop_moved;
  logic [15:0]                   loop_delta;
  logic [NUM_TRP-1:0]            loop_pilots;
  logic [NUM_TRP*16-1:0]         loop_center;
  logic [NUM_TRP*16-1:0]         loop_phase;
  logic [NUM_TRP*16-1:0]         loop_doppler;
  logic [NUM_TRP-1:0]            loop_done;
  logic                          ramp_start;
  logic                          ramp_written;
  logic                          write_enable;
  logic [11:0]                   write_address;
  logic [127:0]                  write_data;
  logic                          read_advance;
  logic                          readout_done;
  logic                          ramp_valid;
  logic                          ramp_last;
  logic [127:0]                  ramp_data;
  logic [15:0]                   symbols_accepted;
  logic [15:0]                   offsets_issued;
  logic [15:0]                   discards;

  // broadcast channel
  control_t                      source_control;
  config_t                       source_config;
  ramp_t                         source_ramp;
  control_t                      shared_control;
  logic                          shared_config_valid;
  config_t                       shared_config;
  logic                          shared_ramp_valid;
  ramp_t                         shared_ramp;

  // partition ports
  control_t [NUM_ANT-1:0]        part_control;
  logic [NUM_ANT-1:0]            part_config_valid;
  config_t [NUM_ANT-1:0]         part_config;
  logic [NUM_ANT-1:0]            part_ramp_valid;
  ramp_t [NUM_ANT-1:0]           part_ramp;
  flow_t [NUM_ANT-1:0]           part_flow;
  logic [NUM_ANT-1:0]            part_profile_valid;
  profile_t [NUM_ANT-1:0]        part_profile;
  logic [NUM_ANT-1:0][15:0]      part_scan_out;

  // partition results in the top
  flow_t [NUM_ANT-1:0]           channel_flow;
  logic [NUM_ANT-1:0]            channel_profile_valid;
  profile_t [NUM_ANT-1:0]        channel_profile;
  logic [NUM_ANT-1:0]            channel_burst_done;
  logic [NUM_ANT-1:0]            channel_readout_hold;
  logic [NUM_ANT*NUM_TRP-1:0]            combine_pilots;
  logic [NUM_ANT*NUM_TRP*NUM_BIN*32-1:0] combine_power;
  logic [NUM_ANT*12-1:0]                 combine_symbol;
  logic [NUM_ANT*2-1:0]                  combine_count;
  logic [NUM_ANT-1:0]                    combine_moved;
  logic [NUM_ANT*NUM_TRP-1:0]            combine_doppler_valid;
  logic [NUM_ANT*NUM_TRP*64-1:0]         combine_doppler_sum;
  logic [NUM_ANT*NUM_TRP*12-1:0]         combine_doppler_spacing;

  // select clocks, synchronize resets
  rta_clock_reset u_clock_reset (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .scan_clk_0     (scan_clk_0),
    .scan_clk_1     (scan_clk_1),
    .scan_clk_2     (scan_clk_2),
    .scan_clk_3     (scan_clk_3),
    .antenna_clock  (antenna_clock),
    .core_clock     (core_clock),
    .bus_clock      (bus_clock),
    .core_reset_n   (core_reset_n),
    .fabric_reset_n (fabric_reset_n)
  );

  // gather the broadcast signals
  assign source_control.reset_n        = core_reset_n;
  assign source_control.symbol_release = symbol_release;
  assign source_control.symbol_discard = symbol_discard;
  assign source_control.restart        = trp_restart;
  assign source_control.center         = loop_center;
  assign source_control.window_pending = window_pending;
  assign source_control.window_shift   = window_shift;

  assign source_config.enable       = trp_enable;
  assign source_config.comb         = trp_comb;
  assign source_config.period       = trp_period;
  assign source_config.slot_offset  = trp_slot_offset;
  assign source_config.symbol_mask  = trp_symbol_mask;
  assign source_config.band_first   = trp_band_first;
  assign source_config.band_last    = trp_band_last;
  assign source_config.nid          = trp_nid;
  assign source_config.half_spacing = half_spacing;

  assign source_ramp.last = ramp_last;
  assign source_ramp.data = ramp_data;

  // share the first broadcast stage
  rta_channel #(
    .WIDTH  (CONTROL_W),
    .STAGES (1)
  ) u_control_shared (
    .clk      (core_clock),
    .data_in  (source_control),
    .data_out (shared_control)
  );

  rta_channel_held #(
    .WIDTH  (CONFIG_W),
    .STAGES (1)
  ) u_config_shared (
    .clk       (core_clock),
    .scan_en   (scan_en),
    .valid_in  (config_update),
    .data_in   (source_config),
    .valid_out (shared_config_valid),
    .data_out  (shared_config)
  );

  rta_channel_held #(
    .WIDTH  (RAMP_W),
    .STAGES (1)
  ) u_ramp_shared (
    .clk       (core_clock),
    .scan_en   (scan_en),
    .valid_in  (ramp_valid),
    .data_in   (source_ramp),
    .valid_out (shared_ramp_valid),
    .data_out  (shared_ramp)
  );

  // The top's own logic takes its reset from the last channel stage too, so
  // it leaves reset in the same cycle as the partitions' ports.
  rta_channel #(
    .WIDTH  (1),
    .STAGES (CHANNEL_STAGES - 1)
  ) u_reset_top (
    .clk      (core_clock),
    .data_in  (shared_control.reset_n),
    .data_out (top_rst_n)
  );

  // pipe each partition's ports
  for (genvar a = 0; a < NUM_ANT; a++) begin : g_channel
    rta_channel #(
      .WIDTH  (CONTROL_W),
      .STAGES (CHANNEL_STAGES - 1)
    ) u_control (
      .clk      (core_clock),
      .data_in  (shared_control),
      .data_out (part_control[a])
    );

    rta_channel_held #(
      .WIDTH  (CONFIG_W),
      .STAGES (CHANNEL_STAGES - 1)
    ) u_config (
      .clk       (core_clock),
      .scan_en   (scan_en),
      .valid_in  (shared_config_valid),
      .data_in   (shared_config),
      .valid_out (part_config_valid[a]),
      .data_out  (part_config[a])
    );

    rta_channel_held #(
      .WIDTH  (RAMP_W),
      .STAGES (CHANNEL_STAGES - 1)
    ) u_ramp (
      .clk       (core_clock),
      .scan_en   (scan_en),
      .valid_in  (shared_ramp_valid),
      .data_in   (shared_ramp),
      .valid_out (part_ramp_valid[a]),
      .data_out  (part_ramp[a])
    );

    rta_channel #(
      .WIDTH  (2),
      .STAGES (CHANNEL_STAGES)
    ) u_flow (
      .clk      (core_clock),
      .data_in  (part_flow[a]),
      .data_out (channel_flow[a])
    );

    rta_channel_held #(
      .WIDTH  (PROFILE_W),
      .STAGES (CHANNEL_STAGES)
    ) u_profile (
      .clk       (core_clock),
      .scan_en   (scan_en),
      .valid_in  (part_profile_valid[a]),
      .data_in   (part_profile[a]),
      .valid_out (channel_profile_valid[a]),
      .data_out  (channel_profile[a])
    );

    assign channel_burst_done[a]   = channel_flow[a].burst_done;
    assign channel_readout_hold[a] = channel_flow[a].readout_hold;

    assign combine_pilots[NUM_TRP*a +: NUM_TRP]                       = channel_profile[a].pilots;
    assign combine_power[NUM_TRP*NUM_BIN*32*a +: NUM_TRP*NUM_BIN*32]  = channel_profile[a].power;
    assign combine_symbol[12*a +: 12]                                 = channel_profile[a].symbol;
    assign combine_count[2*a +: 2]                                    = channel_profile[a].count;
    assign combine_moved[a]                                           = channel_profile[a].moved;
    assign combine_doppler_valid[NUM_TRP*a +: NUM_TRP]                = channel_profile[a].doppler_valid;
    assign combine_doppler_sum[NUM_TRP*64*a +: NUM_TRP*64]            = channel_profile[a].doppler_sum;
    assign combine_doppler_spacing[NUM_TRP*12*a +: NUM_TRP*12]        = channel_profile[a].doppler_spacing;
  end

  // chain the partitions in scan order
  rta_antenna u_antenna0 (
    .clk                   (antenna_clock[0]),
    .rst_n                 (part_control[0].reset_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (part_scan_out[0]),
    .fft_data              (fft_data[32*0 +: 32]),
    .fft_valid             (fft_valid[0]),
    .fft_ready             (fft_ready[0]),
    .fft_first             (fft_first[0]),
    .fft_symbol            (fft_symbol[12*0 +: 12]),
    .fft_window_count      (fft_window_count[2*0 +: 2]),
    .aligned_data          (aligned_data[NUM_TRP*32*0 +: NUM_TRP*32]),
    .aligned_valid         (aligned_valid[NUM_TRP*0 +: NUM_TRP]),
    .aligned_last          (aligned_last[NUM_TRP*0 +: NUM_TRP]),
    .aligned_ready         (aligned_ready[NUM_TRP*0 +: NUM_TRP]),
    .ramp_data             (part_ramp[0].data),
    .ramp_valid            (part_ramp_valid[0]),
    .ramp_last             (part_ramp[0].last),
    .readout_hold          (part_flow[0].readout_hold),
    .burst_done            (part_flow[0].burst_done),
    .symbol_release        (part_control[0].symbol_release),
    .symbol_discard        (part_control[0].symbol_discard[0]),
    .profile_valid         (part_profile_valid[0]),
    .profile_pilots        (part_profile[0].pilots),
    .profile_power         (part_profile[0].power),
    .profile_symbol        (part_profile[0].symbol),
    .profile_count         (part_profile[0].count),
    .profile_moved         (part_profile[0].moved),
    .doppler_valid         (part_profile[0].doppler_valid),
    .doppler_sum           (part_profile[0].doppler_sum),
    .doppler_spacing       (part_profile[0].doppler_spacing),
    .config_enable         (part_config[0].enable),
    .config_comb           (part_config[0].comb),
    .config_period         (part_config[0].period),
    .config_slot_offset    (part_config[0].slot_offset),
    .config_symbol_mask    (part_config[0].symbol_mask),
    .config_band_first     (part_config[0].band_first),
    .config_band_last      (part_config[0].band_last),
    .config_nid            (part_config[0].nid),
    .config_center         (part_control[0].center),
    .config_half_spacing   (part_config[0].half_spacing),
    .config_restart        (part_control[0].restart),
    .config_window_pending (part_control[0].window_pending),
    .config_window_shift   (part_control[0].window_shift)
  );

  rta_antenna u_antenna1 (
    .clk                   (antenna_clock[1]),
    .rst_n                 (part_control[1].reset_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (part_scan_out[0]),
    .scan_out              (part_scan_out[1]),
    .fft_data              (fft_data[32*1 +: 32]),
    .fft_valid             (fft_valid[1]),
    .fft_ready             (fft_ready[1]),
    .fft_first             (fft_first[1]),
    .fft_symbol            (fft_symbol[12*1 +: 12]),
    .fft_window_count      (fft_window_count[2*1 +: 2]),
    .aligned_data          (aligned_data[NUM_TRP*32*1 +: NUM_TRP*32]),
    .aligned_valid         (aligned_valid[NUM_TRP*1 +: NUM_TRP]),
    .aligned_last          (aligned_last[NUM_TRP*1 +: NUM_TRP]),
    .aligned_ready         (aligned_ready[NUM_TRP*1 +: NUM_TRP]),
    .ramp_data             (part_ramp[1].data),
    .ramp_valid            (part_ramp_valid[1]),
    .ramp_last             (part_ramp[1].last),
    .readout_hold          (part_flow[1].readout_hold),
    .burst_done            (part_flow[1].burst_done),
    .symbol_release        (part_control[1].symbol_release),
    .symbol_discard        (part_control[1].symbol_discard[1]),
    .profile_valid         (part_profile_valid[1]),
    .profile_pilots        (part_profile[1].pilots),
    .profile_power         (part_profile[1].power),
    .profile_symbol        (part_profile[1].symbol),
    .profile_count         (part_profile[1].count),
    .profile_moved         (part_profile[1].moved),
    .doppler_valid         (part_profile[1].doppler_valid),
    .doppler_sum           (part_profile[1].doppler_sum),
    .doppler_spacing       (part_profile[1].doppler_spacing),
    .config_enable         (part_config[1].enable),
    .config_comb           (part_config[1].comb),
    .config_period         (part_config[1].period),
    .config_slot_offset    (part_config[1].slot_offset),
    .config_symbol_mask    (part_config[1].symbol_mask),
    .config_band_first     (part_config[1].band_first),
    .config_band_last      (part_config[1].band_last),
    .config_nid            (part_config[1].nid),
    .config_center         (part_control[1].center),
    .config_half_spacing   (part_config[1].half_spacing),
    .config_restart        (part_control[1].restart),
    .config_window_pending (part_control[1].window_pending),
    .config_window_shift   (part_control[1].window_shift)
  );

  rta_antenna u_antenna2 (
    .clk                   (antenna_clock[2]),
    .rst_n                 (part_control[2].reset_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (part_scan_out[1]),
    .scan_out              (part_scan_out[2]),
    .fft_data              (fft_data[32*2 +: 32]),
    .fft_valid             (fft_valid[2]),
    .fft_ready             (fft_ready[2]),
    .fft_first             (fft_first[2]),
    .fft_symbol            (fft_symbol[12*2 +: 12]),
    .fft_window_count      (fft_window_count[2*2 +: 2]),
    .aligned_data          (aligned_data[NUM_TRP*32*2 +: NUM_TRP*32]),
    .aligned_valid         (aligned_valid[NUM_TRP*2 +: NUM_TRP]),
    .aligned_last          (aligned_last[NUM_TRP*2 +: NUM_TRP]),
    .aligned_ready         (aligned_ready[NUM_TRP*2 +: NUM_TRP]),
    .ramp_data             (part_ramp[2].data),
    .ramp_valid            (part_ramp_valid[2]),
    .ramp_last             (part_ramp[2].last),
    .readout_hold          (part_flow[2].readout_hold),
    .burst_done            (part_flow[2].burst_done),
    .symbol_release        (part_control[2].symbol_release),
    .symbol_discard        (part_control[2].symbol_discard[2]),
    .profile_valid         (part_profile_valid[2]),
    .profile_pilots        (part_profile[2].pilots),
    .profile_power         (part_profile[2].power),
    .profile_symbol        (part_profile[2].symbol),
    .profile_count         (part_profile[2].count),
    .profile_moved         (part_profile[2].moved),
    .doppler_valid         (part_profile[2].doppler_valid),
    .doppler_sum           (part_profile[2].doppler_sum),
    .doppler_spacing       (part_profile[2].doppler_spacing),
    .config_enable         (part_config[2].enable),
    .config_comb           (part_config[2].comb),
    .config_period         (part_config[2].period),
    .config_slot_offset    (part_config[2].slot_offset),
    .config_symbol_mask    (part_config[2].symbol_mask),
    .config_band_first     (part_config[2].band_first),
    .config_band_last      (part_config[2].band_last),
    .config_nid            (part_config[2].nid),
    .config_center         (part_control[2].center),
    .config_half_spacing   (part_config[2].half_spacing),
    .config_restart        (part_control[2].restart),
    .config_window_pending (part_control[2].window_pending),
    .config_window_shift   (part_control[2].window_shift)
  );

  rta_antenna u_antenna3 (
    .clk                   (antenna_clock[3]),
    .rst_n                 (part_control[3].reset_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (part_scan_out[2]),
    .scan_out              (part_scan_out[3]),
    .fft_data              (fft_data[32*3 +: 32]),
    .fft_valid             (fft_valid[3]),
    .fft_ready             (fft_ready[3]),
    .fft_first             (fft_first[3]),
    .fft_symbol            (fft_symbol[12*3 +: 12]),
    .fft_window_count      (fft_window_count[2*3 +: 2]),
    .aligned_data          (aligned_data[NUM_TRP*32*3 +: NUM_TRP*32]),
    .aligned_valid         (aligned_valid[NUM_TRP*3 +: NUM_TRP]),
    .aligned_last          (aligned_last[NUM_TRP*3 +: NUM_TRP]),
    .aligned_ready         (aligned_ready[NUM_TRP*3 +: NUM_TRP]),
    .ramp_data             (part_ramp[3].data),
    .ramp_valid            (part_ramp_valid[3]),
    .ramp_last             (part_ramp[3].last),
    .readout_hold          (part_flow[3].readout_hold),
    .burst_done            (part_flow[3].burst_done),
    .symbol_release        (part_control[3].symbol_release),
    .symbol_discard        (part_control[3].symbol_discard[3]),
    .profile_valid         (part_profile_valid[3]),
    .profile_pilots        (part_profile[3].pilots),
    .profile_power         (part_profile[3].power),
    .profile_symbol        (part_profile[3].symbol),
    .profile_count         (part_profile[3].count),
    .profile_moved         (part_profile[3].moved),
    .doppler_valid         (part_profile[3].doppler_valid),
    .doppler_sum           (part_profile[3].doppler_sum),
    .doppler_spacing       (part_profile[3].doppler_spacing),
    .config_enable         (part_config[3].enable),
    .config_comb           (part_config[3].comb),
    .config_period         (part_config[3].period),
    .config_slot_offset    (part_config[3].slot_offset),
    .config_symbol_mask    (part_config[3].symbol_mask),
    .config_band_first     (part_config[3].band_first),
    .config_band_last      (part_config[3].band_last),
    .config_nid            (part_config[3].nid),
    .config_center         (part_control[3].center),
    .config_half_spacing   (part_config[3].half_spacing),
    .config_restart        (part_control[3].restart),
    .config_window_pending (part_control[3].window_pending),
    .config_window_shift   (part_control[3].window_shift)
  );

  // tie scan_out until stitching
  assign scan_out = '0;

  // map registers, cross domains
  rta_ahb_regs u_ahb_regs (
    .hclk             (bus_clock),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .clk              (core_clock),
    .rst_n            (top_rst_n),
    .early_rst_n      (core_reset_n),
    .fabric_rst_n     (fabric_reset_n),
    .power_up         (power_up),
    .config_update    (config_update),
    .track_enable     (track_enable),
    .window_enable    (window_enable),
    .target_early     (target_early),
    .threshold        (threshold),
    .cp_length        (cp_length),
    .half_spacing     (half_spacing),
    .max_spacing      (max_spacing),
    .kp_delay         (kp_delay),
    .ki_delay         (ki_delay),
    .kp_doppler       (kp_doppler),
    .ki_doppler       (ki_doppler),
    .trp_enable       (trp_enable),
    .trp_comb         (trp_comb),
    .trp_period       (trp_period),
    .trp_slot_offset  (trp_slot_offset),
    .trp_symbol_mask  (trp_symbol_mask),
    .trp_band_first   (trp_band_first),
    .trp_band_last    (trp_band_last),
    .trp_nid          (trp_nid),
    .trp_preset_delay (trp_preset_delay),
    .trp_preset       (trp_preset),
    .trp_restart      (trp_restart),
    .symbols_accepted (symbols_accepted),
    .offsets_issued   (offsets_issued),
    .discards         (discards),
    .spread           (spread),
    .misaligned       (misaligned),
    .window_pending   (window_pending),
    .trp_delay        (loop_center),
    .trp_doppler      (loop_doppler),
    .trp_phase        (loop_phase),
    .trp_main_bin     (main_bin),
    .trp_main_valid   (main_valid)
  );

  // sequence the symbols
  rta_sequencer u_sequencer (
    .clk              (core_clock),
    .rst_n            (top_rst_n),
    .fft_valid        (fft_valid[0]),
    .fft_ready        (fft_ready[0]),
    .fft_first        (fft_first[0]),
    .port_center      (part_control[0].center),
    .symbol_center    (symbol_center),
    .burst_done       (channel_burst_done),
    .readout_hold     (channel_readout_hold),
    .mismatch         (mismatch),
    .older            (older),
    .symbol_release   (symbol_release),
    .symbol_discard   (symbol_discard),
    .discard_issue    (discard_issue),
    .loop_request     (loop_request),
    .loop_start       (loop_start),
    .loop_done        (loop_done[0]),
    .ramp_start       (ramp_start),
    .ramp_written     (ramp_written),
    .read_advance     (read_advance),
    .readout_done     (readout_done),
    .offset_issue     (window_issue),
    .symbols_accepted (symbols_accepted),
    .offsets_issued   (offsets_issued),
    .discards         (discards)
  );

  // combine the antennas
  rta_combine u_combine (
    .clk                    (core_clock),
    .rst_n                  (top_rst_n),
    .scan_en                (scan_en),
    .profile_valid          (channel_profile_valid),
    .profile_pilots         (combine_pilots),
    .profile_power          (combine_power),
    .profile_symbol         (combine_symbol),
    .profile_count          (combine_count),
    .profile_moved          (combine_moved),
    .doppler_valid          (combine_doppler_valid),
    .doppler_sum            (combine_doppler_sum),
    .doppler_spacing        (combine_doppler_spacing),
    .mismatch               (mismatch),
    .older                  (older),
    .drop                   (symbol_discard),
    .combined_valid         (combined_valid),
    .combined_pilots        (combined_pilots),
    .combined_power         (combined_power),
    .combined_moved         (combined_moved),
    .combined_doppler_valid (combined_doppler_valid),
    .combined_doppler       (combined_doppler),
    .combined_spacing       (combined_spacing),
    .misaligned             (misaligned)
  );

  // choose the window offset
  rta_window u_window (
    .clk             (core_clock),
    .rst_n           (top_rst_n),
    .state_reset     (power_up),
    .combined_valid  (combined_valid),
    .combined_pilots (combined_pilots),
    .combined_power  (combined_power),
    .combined_moved  (combined_moved),
    .symbol_center   (symbol_center),
    .track_enable    (track_enable),
    .window_enable   (window_enable),
    .trp_enable      (trp_enable),
    .target_early    (target_early),
    .threshold       (threshold),
    .cp_length       (cp_length),
    .half_spacing    (half_spacing),
    .restart         (trp_restart),
    .window_offset   (window_offset),
    .window_valid    (window_valid),
    .window_pending  (window_pending),
    .window_shift    (window_shift),
    .window_issue    (window_issue),
    .spread          (spread),
    .main_bin        (main_bin),
    .main_valid      (main_valid),
    .loop_start      (loop_request),
    .loop_moved      (loop_moved),
    .loop_delta      (loop_delta),
    .loop_pilots     (loop_pilots)
  );

  // filter delay and Doppler
  for (genvar t = 0; t < NUM_TRP; t++) begin : g_loop
    rta_loop_filter u_loop_filter (
      .clk             (core_clock),
      .rst_n           (top_rst_n),
      .state_reset     (power_up),
      .start           (loop_start),
      .moved           (loop_moved),
      .delta           (loop_delta),
      .pilots          (loop_pilots[t]),
      .main_bin        (main_bin[3*t +: 3]),
      .power           (combined_power[NUM_BIN*34*t +: NUM_BIN*34]),
      .doppler_valid   (combined_doppler_valid[t]),
      .doppler_sum     (combined_doppler[68*t +: 68]),
      .doppler_spacing (combined_spacing[12*t +: 12]),
      .advance         (discard_issue),
      .track_enable    (track_enable),
      .enable          (trp_enable[t]),
      .half_spacing    (half_spacing),
      .max_spacing     (max_spacing),
      .kp_delay        (kp_delay),
      .ki_delay        (ki_delay),
      .kp_doppler      (kp_doppler),
      .ki_doppler      (ki_doppler),
      .preset          (trp_preset[t]),
      .preset_delay    (trp_preset_delay[16*t +: 16]),
      .center          (loop_center[16*t +: 16]),
      .phase           (loop_phase[16*t +: 16]),
      .doppler         (loop_doppler[16*t +: 16]),
      .done            (loop_done[t])
    );
  end

  // write and broadcast the ramp
  rta_ramp_writer u_ramp_writer (
    .clk           (core_clock),
    .rst_n         (top_rst_n),
    .start         (ramp_start),
    .center        (loop_center),
    .phase         (loop_phase),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .done          (ramp_written)
  );

  rta_ramp_store u_ramp_store (
    .clk           (core_clock),
    .rst_n         (top_rst_n),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_advance  (read_advance),
    .ramp_data     (ramp_data),
    .ramp_valid    (ramp_valid),
    .ramp_last     (ramp_last),
    .readout_done  (readout_done)
  );

endmodule
