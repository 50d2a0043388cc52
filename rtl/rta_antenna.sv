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
  input  logic                         symbol_release,
  input  logic                         symbol_discard,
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

  // partition input registers
  logic                   reset_n;
  logic                   beat_valid;
  logic                   beat_first;
  logic [31:0]            beat_data;
  logic [11:0]            beat_symbol;
  logic [1:0]             beat_count;
  logic [NUM_TRP*32-1:0]  ramp_data_in;
  logic                   ramp_valid_in;
  logic                   ramp_last_in;

  logic [NUM_TRP-1:0]     enable_in;
  logic [NUM_TRP*2-1:0]   comb_in;
  logic [NUM_TRP*2-1:0]   period_in;
  logic [NUM_TRP*8-1:0]   slot_offset_in;
  logic [NUM_TRP*14-1:0]  symbol_mask_in;
  logic [NUM_TRP*10-1:0]  band_first_in;
  logic [NUM_TRP*10-1:0]  band_last_in;
  logic [NUM_TRP*10-1:0]  nid_in;
  logic [NUM_TRP*16-1:0]  center_in;
  logic [7:0]             half_spacing_in;
  logic [NUM_TRP-1:0]     restart_in;
  logic                   release_in;
  logic                   discard_in;
  logic                   window_pending_in;
  logic [15:0]            window_shift_in;

  // symbol control
  logic                   beat_write;
  logic                   beat_symbol_first;
  logic                   beat_symbol_last;
  logic                   burst_done_flop;
  logic                   fft_ready_flop;
  logic                   readout_hold_flop;
  logic [11:0]            write_bin;
  logic                   write_guard;
  logic                   read_available;
  logic                   read_advance;
  logic [31:0]            read_data;
  logic                   sample_valid;
  logic                   sample_last;
  logic [NUM_TRP-1:0]     queue_low;

  // pilot select stage
  logic [31:0]            pilot;
  logic                   wrap;
  logic                   burst_end;
  logic [NUM_TRP-1:0]     early;
  logic [NUM_TRP-1:0]     position;
  logic [NUM_TRP-1:0]     carrier;
  logic [NUM_TRP-1:0]     used;
  logic [NUM_TRP-1:0]     last;
  logic [NUM_TRP-1:0]     word_end;
  logic [NUM_TRP-1:0]     upper_end;
  logic [NUM_TRP-1:0]     lower_end;
  logic [NUM_TRP*10-1:0]  pilot_index;
  logic [NUM_TRP-1:0]     active;
  logic [NUM_TRP-1:0]     has_used;
  logic [NUM_TRP-1:0]     code_real;
  logic [NUM_TRP-1:0]     code_imag;
  logic [NUM_TRP-1:0]     closing;

  // window move and profile state
  logic                   moved;
  logic [1:0]             previous_count;
  logic                   counted;
  logic [1:0]             saved_count;
  logic                   saved_counted;
  logic [NUM_TRP-1:0]     store_restart;
  logic                   symbol_live;
  logic                   decided;
  logic                   burst_over;
  logic [NUM_TRP-1:0]     closed;
  logic [NUM_TRP-1:0]     tracking;
  logic [NUM_TRP-1:0]     done;
  logic                   profile_ready;

  // register the inputs at the edge
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid    <= 1'b0;
      ramp_valid_in <= 1'b0;
    end else begin
      beat_valid    <= fft_valid && fft_ready_flop;
      ramp_valid_in <= ramp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first        <= fft_first;
    beat_data         <= fft_data;
    beat_symbol       <= fft_symbol;
    beat_count        <= fft_window_count;
    ramp_data_in      <= ramp_data[NUM_TRP*32-1:0];
    ramp_last_in      <= ramp_last;
    enable_in         <= config_enable;
    comb_in           <= config_comb;
    period_in         <= config_period;
    slot_offset_in    <= config_slot_offset;
    symbol_mask_in    <= config_symbol_mask;
    band_first_in     <= config_band_first;
    band_last_in      <= config_band_last;
    nid_in            <= config_nid;
    center_in         <= config_center;
    half_spacing_in   <= config_half_spacing;
    window_pending_in <= config_window_pending;
    window_shift_in   <= config_window_shift;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_in <= '0;
      release_in <= 1'b0;
      discard_in <= 1'b0;
    end else begin
      restart_in <= config_restart;
      release_in <= symbol_release;
      discard_in <= symbol_discard;
    end
  end

  // symbol bookkeeping, buffer and derotators
  rta_antenna_control u_control (
    .clk               (clk),
    .rst_n             (reset_n),
    .reset_pin_n       (rst_n),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .fft_ready         (fft_ready_flop),
    .beat_write        (beat_write),
    .beat_symbol_first (beat_symbol_first),
    .beat_symbol_last  (beat_symbol_last),
    .burst_done        (burst_done_flop),
    .symbol_release    (release_in),
    .symbol_discard    (discard_in),
    .write_bin         (write_bin),
    .write_guard       (write_guard),
    .read_available    (read_available),
    .read_advance      (read_advance),
    .ramp_valid        (ramp_valid_in),
    .ramp_last         (ramp_last_in),
    .readout_hold      (readout_hold_flop),
    .sample_valid      (sample_valid),
    .sample_last       (sample_last),
    .queue_low         (queue_low)
  );

  assign fft_ready    = fft_ready_flop;
  assign burst_done   = burst_done_flop;
  assign readout_hold = readout_hold_flop;

  rta_symbol_buffer u_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .discard        (discard_in),
    .write_valid    (beat_write),
    .write_data     (beat_data),
    .write_bin      (write_bin),
    .write_guard    (write_guard),
    .read_advance   (read_advance),
    .read_available (read_available),
    .read_data      (read_data)
  );

  for (genvar t = 0; t < NUM_TRP; t++) begin : g_stream
    rta_derotator u_derotator (
      .clk           (clk),
      .rst_n         (reset_n),
      .reset_pin_n   (rst_n),
      .sample_valid  (sample_valid),
      .sample_last   (sample_last),
      .sample        (read_data),
      .ramp          (ramp_data_in[32*t +: 32]),
      .aligned_data  (aligned_data[32*t +: 32]),
      .aligned_valid (aligned_valid[t]),
      .aligned_last  (aligned_last[t]),
      .aligned_ready (aligned_ready[t]),
      .queue_low     (queue_low[t])
    );
  end

  // A changed window count moves the window only while an offset is
  // outstanding. The first symbol after a reset only records its count.
  assign moved = counted && beat_count != previous_count && window_pending_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted <= 1'b0;
    end else if (beat_symbol_first) begin
      counted <= 1'b1;
    end else if (discard_in) begin
      counted <= saved_counted;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_symbol_first) begin
      previous_count <= beat_count;
    end else if (discard_in) begin
      previous_count <= saved_count;
    end
  end

  // keep the count before each symbol, for a discard to return to
  always_ff @(posedge clk) begin
    if (beat_symbol_first) begin
      saved_count   <= previous_count;
      saved_counted <= counted;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      profile_symbol <= '0;
      profile_count  <= '0;
      profile_moved  <= 1'b0;
    end else if (beat_symbol_first) begin
      profile_symbol <= beat_symbol;
      profile_count  <= beat_count;
      profile_moved  <= moved;
    end
  end

  // pilot selection
  rta_pilot_extract u_pilot (
    .clk                (clk),
    .rst_n              (reset_n),
    .beat_write         (beat_write),
    .beat_symbol_first  (beat_symbol_first),
    .beat_symbol_last   (beat_symbol_last),
    .beat_bin           (write_bin),
    .beat_data          (beat_data),
    .beat_symbol        (beat_symbol),
    .config_enable      (enable_in),
    .config_comb        (comb_in),
    .config_period      (period_in),
    .config_slot_offset (slot_offset_in),
    .config_symbol_mask (symbol_mask_in),
    .config_band_first  (band_first_in),
    .config_band_last   (band_last_in),
    .early              (early),
    .pilot              (pilot),
    .wrap               (wrap),
    .burst_end          (burst_end),
    .position           (position),
    .carrier            (carrier),
    .used               (used),
    .last               (last),
    .word_end           (word_end),
    .upper_end          (upper_end),
    .lower_end          (lower_end),
    .index              (pilot_index),
    .active             (active),
    .has_used           (has_used)
  );

  assign profile_pilots = active;

  // a discard empties every pilot store as a restart does
  assign store_restart = restart_in | {NUM_TRP{discard_in}};

  // per-TRP sequence, correlator and Doppler estimator
  for (genvar t = 0; t < NUM_TRP; t++) begin : g_trp
    rta_gold_sequence u_sequence (
      .clk       (clk),
      .rst_n     (reset_n),
      .start     (beat_symbol_first),
      .symbol    (beat_symbol[8:0]),
      .nid       (nid_in[10*t +: 10]),
      .comb      (comb_in[2*t +: 2]),
      .position  (carrier[t]),
      .upper_end (upper_end[t]),
      .code_real (code_real[t]),
      .code_imag (code_imag[t])
    );

    rta_correlator u_correlator (
      .clk          (clk),
      .rst_n        (reset_n),
      .start        (beat_symbol_first),
      .moved        (moved),
      .center       (center_in[16*t +: 16]),
      .shift        (window_shift_in),
      .half_spacing (half_spacing_in),
      .comb         (comb_in[2*t +: 2]),
      .active       (active[t]),
      .burst_end    (burst_end),
      .early        (early[t]),
      .position     (position[t]),
      .used         (used[t]),
      .last         (last[t]),
      .wrap         (wrap),
      .pilot        (pilot),
      .code_real    (code_real[t]),
      .code_imag    (code_imag[t]),
      .power        (profile_power[32*NUM_BIN*t +: 32*NUM_BIN]),
      .closing      (closing[t])
    );

    rta_doppler u_doppler (
      .clk             (clk),
      .rst_n           (reset_n),
      .test_mode       (test_mode),
      .start           (beat_symbol_first),
      .moved           (moved),
      .symbol          (beat_symbol),
      .restart         (store_restart[t]),
      .active          (active[t]),
      .burst_end       (burst_end),
      .carrier         (carrier[t]),
      .used            (used[t]),
      .index           (pilot_index[10*t +: 10]),
      .word_end        (word_end[t]),
      .upper_end       (upper_end[t]),
      .lower_end       (lower_end[t]),
      .pilot           (pilot),
      .code_real       (code_real[t]),
      .code_imag       (code_imag[t]),
      .doppler_valid   (doppler_valid[t]),
      .doppler_sum     (doppler_sum[64*t +: 64]),
      .doppler_spacing (doppler_spacing[12*t +: 12])
    );
  end

  // A TRP is done once its last bins are written, or at once if it has no
  // pilot in its band. With no pilot in any band the profile waits for the
  // end of the burst.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      symbol_live <= 1'b0;
      decided     <= 1'b0;
      burst_over  <= 1'b0;
      closed      <= '0;
    end else if (beat_symbol_first) begin
      symbol_live <= 1'b1;
      decided     <= 1'b0;
      burst_over  <= 1'b0;
      closed      <= '0;
    end else begin
      if (profile_ready) begin
        symbol_live <= 1'b0;
      end
      if (symbol_live) begin
        decided <= 1'b1;
      end
      if (burst_end) begin
        burst_over <= 1'b1;
      end
      closed <= closed | closing;
    end
  end

  assign tracking = active & has_used;
  assign done = ~tracking | closed | closing;
  assign profile_ready = symbol_live && decided && &done && (|tracking || burst_over);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      profile_valid <= 1'b0;
    end else begin
      profile_valid <= profile_ready;
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // The Doppler sums carry between their halves for a cycle after each add,
  // and the top samples them with profile_valid. The split accumulator's
  // proof assumes that no carry is pending then. Check only once a reset
  // has acted, since the registers start at any value.
`ifndef SYNTHESIS
  bit sum_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_check_armed <= 1'b1;
    end
  end

  for (genvar t = 0; t < NUM_TRP; t++) begin : g_sum_check
    always_ff @(posedge clk) begin
      if (sum_check_armed && profile_valid) begin
        assert (!g_trp[t].u_doppler.u_total_real.carry && !g_trp[t].u_doppler.u_total_imag.carry)
          else $error("Doppler sum of TRP %0d read with a carry pending", t);
      end
    end
  end
`endif

endmodule
