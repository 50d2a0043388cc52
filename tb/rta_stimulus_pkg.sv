// Chaconne-RTA bench stimulus
package rta_stimulus_pkg;

  import rta_pkg::*;
  import rta_model_pkg::*;

  localparam real TWO_PI = 6.28318530717958647692;
  localparam real SYMBOLS_PER_SECOND = 28000.0;

  // xorshift64* generator, so every simulator sees the same stimulus
  class rta_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gauss();
      real radius;
      radius = $sqrt(-2.0 * $ln(1.0 - uniform()));
      return radius * $cos(TWO_PI * uniform());
    endfunction

  endclass

  // Frequency-domain symbols from a multi-TRP channel
  class rta_channel;

    // paths
    real amplitude [NUM_TRP];
    real delay [NUM_TRP];
    real phase [NUM_TRP];
    real doppler_hz [NUM_TRP];
    real antenna_phase [NUM_ANT][NUM_TRP];
    real noise;
    real clutter;
    int window_position;

    // pilots sent by each TRP
    bit sends [NUM_TRP];
    int comb [NUM_TRP];
    int period [NUM_TRP];
    int slot_offset [NUM_TRP];
    int symbol_mask [NUM_TRP];
    int nid [NUM_TRP];

    bit [31:0] beats [NUM_ANT][NUM_BINS_FFT];

    function new(rta_random random);
      for (int t = 0; t < NUM_TRP; t++) begin
        amplitude[t] = 0.0;
        delay[t] = 0.0;
        phase[t] = 0.0;
        doppler_hz[t] = 0.0;
        sends[t] = 0;
        comb[t] = 0;
        period[t] = 0;
        slot_offset[t] = 0;
        symbol_mask[t] = 'h0110;
        nid[t] = 0;
        for (int a = 0; a < NUM_ANT; a++) begin
          antenna_phase[a][t] = random.uniform();
        end
      end
      noise = 8.0;
      clutter = 0.0;
      window_position = 0;
    endfunction

    function bit carries_pilots(int t, int frame, int symbol);
      return sends[t] && pattern_match(period[t], slot_offset[t], symbol_mask[t], frame % 8, symbol);
    endfunction

    // Place the pilots of the TRPs that send them in this symbol.
    function void pilot_map(int frame, int symbol, output int owner [NUM_BINS_FFT], output int element [NUM_BINS_FFT]);
      int b;
      foreach (owner[i]) begin
        owner[i] = -1;
        element[i] = 0;
      end
      for (int t = 0; t < NUM_TRP; t++) begin
        if (!carries_pilots(t, frame, symbol)) begin
          continue;
        end
        for (int m = 0; m < PILOTS; m++) begin
          b = subcarrier_bin(pilot_subcarrier(comb[t], m));
          owner[b] = t;
          element[b] = m;
        end
      end
    endfunction

    // Build the four antennas' symbol; frame counts up without wrapping.
    function void make_symbol(int frame, int symbol, rta_random random);
      int owner [NUM_BINS_FFT];
      int element [NUM_BINS_FFT];
      bit gold [NUM_TRP][2*PILOTS];
      real term_re [NUM_TRP][NUM_BINS_FFT];
      real term_im [NUM_TRP][NUM_BINS_FFT];
      real gain_re [NUM_TRP];
      real gain_im [NUM_TRP];
      real angle;
      real value_re;
      real value_im;
      real sent_re;
      real sent_im;
      real turns;
      int k;
      int m;
      int absolute;
      int re;
      int im;

      absolute = SYMBOLS_PER_FRAME * frame + symbol;
      pilot_map(frame, symbol, owner, element);
      for (int t = 0; t < NUM_TRP; t++) begin
        gold_sequence(symbol, nid[t], gold[t]);
      end

      // form each TRP's subcarriers after its delay
      for (int t = 0; t < NUM_TRP; t++) begin
        for (int b = 0; b < NUM_BINS_FFT; b++) begin
          k = bin_subcarrier(b);
          if (k < -CARRIER_EDGE || k >= CARRIER_EDGE) begin
            sent_re = 0.0;
            sent_im = 0.0;
          end else if (owner[b] == t) begin
            m = element[b];
            sent_re = (gold[t][2 * m] ? -1.0 : 1.0) / $sqrt(2.0);
            sent_im = (gold[t][2 * m + 1] ? -1.0 : 1.0) / $sqrt(2.0);
          end else if (owner[b] >= 0) begin
            sent_re = 0.0;
            sent_im = 0.0;
          end else begin
            sent_re = (random.below(2) == 1 ? -1.0 : 1.0) / $sqrt(2.0);
            sent_im = (random.below(2) == 1 ? -1.0 : 1.0) / $sqrt(2.0);
          end
          angle = -TWO_PI * k * (delay[t] - window_position) / real'(NUM_BINS_FFT);
          term_re[t][b] = sent_re * $cos(angle) - sent_im * $sin(angle);
          term_im[t][b] = sent_re * $sin(angle) + sent_im * $cos(angle);
        end
      end

      // add the paths on every antenna
      for (int a = 0; a < NUM_ANT; a++) begin
        for (int t = 0; t < NUM_TRP; t++) begin
          turns = phase[t] + antenna_phase[a][t] + doppler_hz[t] * absolute / SYMBOLS_PER_SECOND;
          gain_re[t] = amplitude[t] * $cos(TWO_PI * turns);
          gain_im[t] = amplitude[t] * $sin(TWO_PI * turns);
        end
        for (int b = 0; b < NUM_BINS_FFT; b++) begin
          value_re = noise * random.gauss();
          value_im = noise * random.gauss();

          // add full-scale QPSK clutter, uncorrelated with every path
          if (clutter > 0.0) begin
            value_re += random.below(2) == 1 ? -clutter : clutter;
            value_im += random.below(2) == 1 ? -clutter : clutter;
          end
          for (int t = 0; t < NUM_TRP; t++) begin
            value_re += gain_re[t] * term_re[t][b] - gain_im[t] * term_im[t][b];
            value_im += gain_re[t] * term_im[t][b] + gain_im[t] * term_re[t][b];
          end
          re = saturate16(longint'($floor(value_re + 0.5)));
          im = saturate16(longint'($floor(value_im + 0.5)));
          beats[a][b] = {im[15:0], re[15:0]};
        end
      end
    endfunction

  endclass

endpackage
