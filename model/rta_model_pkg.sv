// Chaconne-RTA reference model
package rta_model_pkg;

  import rta_pkg::*;

  localparam int NUM_STREAM = NUM_ANT * NUM_TRP;
  localparam int CARRIER_EDGE = 1638;
  localparam int GOLD_OFFSET = 1600;

  // register addresses
  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_CONTROL = 'h004;
  localparam int ADDRESS_APPLY = 'h008;
  localparam int ADDRESS_STATUS = 'h00C;
  localparam int ADDRESS_WINDOW = 'h010;
  localparam int ADDRESS_BINS = 'h014;
  localparam int ADDRESS_GAINS = 'h018;
  localparam int ADDRESS_SNAPSHOT = 'h01C;
  localparam int ADDRESS_SYMBOLS = 'h020;
  localparam int ADDRESS_DISCARDS = 'h024;
  localparam int ADDRESS_TRP = 'h100;
  localparam int TRP_STRIDE = 'h020;
  localparam int TRP_CONTROL = 'h000;
  localparam int TRP_PATTERN = 'h004;
  localparam int TRP_BAND = 'h008;
  localparam int TRP_PRESET = 'h00C;
  localparam int TRP_DELAY = 'h010;
  localparam int TRP_DOPPLER = 'h014;
  localparam int TRP_PHASE = 'h018;
  localparam int TRP_PATH = 'h01C;

  localparam bit [31:0] ID_VALUE = 32'h5254_4101;
  localparam int DISCARD_LIMIT = 65535;

  // symbols that one antenna may have waiting behind a held one
  localparam int BACKLOG = 4;

  typedef bit [31:0] register_image_t [1024];

  // CORDIC angles in 1/65536 turn
  localparam int CORDIC_ANGLE [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  // Keep the low bits of a value as a signed number.
  function automatic longint wrap_signed(longint value, int bits);
    longint span;
    longint low;
    span = longint'(1) << bits;
    low = value & (span - 1);
    if (low >= (span >> 1)) begin
      low = low - span;
    end
    return low;
  endfunction

  function automatic longint wrap_unsigned(longint value, int bits);
    return value & ((longint'(1) << bits) - 1);
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int register_address(int trp, int offset);
    return ADDRESS_TRP + TRP_STRIDE * trp + offset;
  endfunction

  // Fill a register image with the defaults.
  function automatic void default_registers(output register_image_t image);
    foreach (image[i]) begin
      image[i] = 32'h0;
    end
    image[ADDRESS_ID >> 2] = ID_VALUE;
    image[ADDRESS_WINDOW >> 2] = (32'd288 << 16) | (32'd2 << 8) | 32'd8;
    image[ADDRESS_BINS >> 2] = (32'd14 << 8) | 32'd8;
    image[ADDRESS_GAINS >> 2] = (32'd6 << 12) | (32'd2 << 8) | (32'd6 << 4) | 32'd2;
    for (int t = 0; t < NUM_TRP; t++) begin
      image[register_address(t, TRP_PATTERN) >> 2] = 32'h0110 << 10;
      image[register_address(t, TRP_BAND) >> 2] = 32'd818 << 10;
    end
  endfunction

  // Mask of the bits that a configuration register holds.
  function automatic bit [31:0] register_mask(int address);
    if (address == ADDRESS_CONTROL) begin
      return 32'h0000_0003;
    end
    if (address == ADDRESS_WINDOW) begin
      return 32'h03FF_FFFF;
    end
    if (address == ADDRESS_BINS) begin
      return 32'h0000_3FFF;
    end
    if (address == ADDRESS_GAINS) begin
      return 32'h0000_FFFF;
    end
    if (address >= ADDRESS_TRP && address < ADDRESS_TRP + TRP_STRIDE * NUM_TRP) begin
      case ((address - ADDRESS_TRP) % TRP_STRIDE)
        TRP_CONTROL: return 32'h0000_000F;
        TRP_PATTERN: return 32'h00FF_FFFF;
        TRP_BAND: return 32'h3FFF_FFFF;
        TRP_PRESET: return 32'h0000_FFFF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit is_configuration(int address);
    return register_mask(address) != 0;
  endfunction

  // Decide whether a symbol carries a pattern's pilots.
  function automatic bit pattern_match(int period, int slot_offset, int symbol_mask, int frame, int symbol);
    int slot;
    int position;
    slot = symbol / 14;
    position = symbol % 14;
    if (((symbol_mask >> position) & 1) == 0) begin
      return 0;
    end
    return 20 * (frame % (1 << period)) + slot == slot_offset;
  endfunction

  // Generate Gold sequence elements 0 to 2*PILOTS-1 of a symbol.
  function automatic void gold_sequence(input int symbol, input int nid, output bit gold [2*PILOTS]);
    bit [30:0] x1;
    bit [30:0] x2;
    bit feedback1;
    bit feedback2;
    longint seed;
    seed = ((longint'(1024) * (symbol + 1) * (2 * nid + 1)) + nid) % (longint'(1) << 31);
    x1 = 31'd1;
    x2 = seed[30:0];
    for (int n = 0; n < GOLD_OFFSET + 2 * PILOTS; n++) begin
      if (n >= GOLD_OFFSET) begin
        gold[n - GOLD_OFFSET] = x1[0] ^ x2[0];
      end
      feedback1 = x1[3] ^ x1[0];
      feedback2 = x2[3] ^ x2[2] ^ x2[1] ^ x2[0];
      x1 = {feedback1, x1[30:1]};
      x2 = {feedback2, x2[30:1]};
    end
  endfunction

  function automatic int pilot_subcarrier(int comb, int m);
    return -CARRIER_EDGE + comb + 4 * m;
  endfunction

  function automatic int subcarrier_bin(int k);
    return k < 0 ? k + NUM_BINS_FFT : k;
  endfunction

  function automatic int bin_subcarrier(int b);
    return b < NUM_BINS_FFT / 2 ? b : b - NUM_BINS_FFT;
  endfunction

  // Order two fft_symbol values, read as 12-bit numbers, across the frame wrap.
  // At a distance of exactly 2,048 the upper value counts as the older one.
  function automatic bit symbol_older(bit [11:0] symbol, bit [11:0] other);
    bit [11:0] distance;
    distance = other - symbol;
    if (distance == 12'd2048) begin
      return symbol[11];
    end
    return distance != 0 && distance < 12'd2048;
  endfunction

  class rta_model;

    // phasor table
    int sine [257];

    // applied configuration
    register_image_t applied;

    // loop state
    longint tau256 [NUM_TRP];
    longint itau [NUM_TRP];
    longint phi [NUM_TRP];
    longint nu [NUM_TRP];
    longint inu [NUM_TRP];

    // window state
    bit path_valid [NUM_TRP];
    longint path [NUM_TRP];
    int main_bin [NUM_TRP];
    bit outstanding;
    int shift;
    bit spread;
    bit misaligned;

    // partition state
    bit store_valid [NUM_ANT][NUM_TRP];
    int store_index [NUM_ANT][NUM_TRP];
    int store_re [NUM_ANT][NUM_TRP][PILOTS];
    int store_im [NUM_ANT][NUM_TRP][PILOTS];
    bit count_known [NUM_ANT];
    int previous_count [NUM_ANT];

    // settings of a symbol in flight, kept when an apply lands inside it
    bit in_symbol [NUM_ANT];
    bit kept [NUM_ANT];
    register_image_t kept_settings [NUM_ANT];
    bit emptied [NUM_ANT][NUM_TRP];

    // counters
    int symbols;
    int offsets;
    int discards;

    // symbol input, and the antennas that lost its first beat
    bit [31:0] beats [NUM_ANT][NUM_BINS_FFT];
    bit [11:0] symbol_id [NUM_ANT];
    bit [1:0] window_count [NUM_ANT];
    bit lost [NUM_ANT];

    // symbols waiting at each antenna's FFT port
    bit [31:0] backlog_beats [NUM_ANT][BACKLOG][NUM_BINS_FFT];
    bit [11:0] backlog_symbol [NUM_ANT][BACKLOG];
    bit [1:0] backlog_count [NUM_ANT][BACKLOG];
    int backlog_size [NUM_ANT];

    // symbol that each partition holds until it is released or discarded
    bit held [NUM_ANT];
    bit [31:0] held_beats [NUM_ANT][NUM_BINS_FFT];
    bit [11:0] held_symbol [NUM_ANT];
    bit [1:0] held_count [NUM_ANT];
    bit saved_count_known [NUM_ANT];
    int saved_previous_count [NUM_ANT];

    // partition results
    bit moved [NUM_ANT];
    bit has_pilots [NUM_ANT][NUM_TRP];
    longint power [NUM_ANT][NUM_TRP][NUM_BIN];
    bit doppler_valid [NUM_ANT][NUM_TRP];
    longint doppler_re [NUM_ANT][NUM_TRP];
    longint doppler_im [NUM_ANT][NUM_TRP];
    int doppler_spacing [NUM_ANT][NUM_TRP];

    // symbol results, valid when produced is set
    bit produced;
    bit [31:0] expected [NUM_STREAM][NUM_BINS_FFT];
    bit offset_issued;
    int offset_value;
    bit symbol_moved;
    bit any_pilots;
    int last_pilot_bin;
    bit doppler_updated [NUM_TRP];
    int symbol_center [NUM_TRP];

    function new();
      for (int j = 0; j <= 256; j++) begin
        sine[j] = $rtoi(32767.0 * $sin(2.0 * 3.14159265358979323846 * j / 1024.0) + 0.5);
      end
      power_up();
    endfunction

    // Turn a 16-bit phase into a Q1.15 phasor.
    function void sincos(input longint phase, output int c, output int s);
      int i;
      int q;
      int j;
      i = int'(((wrap_unsigned(phase, 16) + 32) >> 6) % 1024);
      q = i >> 8;
      j = i % 256;
      case (q)
        0: begin c = sine[256 - j]; s = sine[j]; end
        1: begin c = -sine[j]; s = sine[256 - j]; end
        2: begin c = -sine[256 - j]; s = -sine[j]; end
        default: begin c = sine[j]; s = -sine[256 - j]; end
      endcase
    endfunction

    // configuration fields
    function int field(int address, int low, int width);
      return int'((applied[address >> 2] >> low) & ((longint'(1) << width) - 1));
    endfunction

    function int trp_field(int t, int offset, int low, int width);
      return field(register_address(t, offset), low, width);
    endfunction

    // Read a field as the partition of antenna a took it for its symbol.
    function int setting(int a, int address, int low, int width);
      if (kept[a]) begin
        return int'((kept_settings[a][address >> 2] >> low) & ((longint'(1) << width) - 1));
      end
      return field(address, low, width);
    endfunction

    function int trp_setting(int a, int t, int offset, int low, int width);
      return setting(a, register_address(t, offset), low, width);
    endfunction

    function bit track_enable();
      return field(ADDRESS_CONTROL, 0, 1);
    endfunction

    function bit window_enable();
      return field(ADDRESS_CONTROL, 1, 1);
    endfunction

    function int half_spacing();
      return field(ADDRESS_BINS, 0, 8);
    endfunction

    function bit trp_enable(int t);
      return trp_field(t, TRP_CONTROL, 0, 1);
    endfunction

    function int center_of(int t);
      return int'(wrap_signed(tau256[t] >>> 4, 16));
    endfunction

    // Return to the power-up state: defaults applied, loops cleared.
    function void power_up();
      default_registers(applied);
      for (int t = 0; t < NUM_TRP; t++) begin
        tau256[t] = 0;
        itau[t] = 0;
        phi[t] = 0;
        nu[t] = 0;
        inu[t] = 0;
        main_bin[t] = 0;
        path[t] = 0;
      end
      spread = 0;
      for (int a = 0; a < NUM_ANT; a++) begin
        backlog_size[a] = 0;
      end
      core_reset();
    endfunction

    // Apply a core reset: loops and configuration are kept, and so are the
    // symbols waiting at the FFT ports, which belong to the FFT.
    function void core_reset();
      for (int t = 0; t < NUM_TRP; t++) begin
        path_valid[t] = 0;
        for (int a = 0; a < NUM_ANT; a++) begin
          store_valid[a][t] = 0;
        end
      end
      for (int a = 0; a < NUM_ANT; a++) begin
        count_known[a] = 0;
        previous_count[a] = 0;
        lost[a] = 0;
        held[a] = 0;
        in_symbol[a] = 0;
        kept[a] = 0;
        for (int t = 0; t < NUM_TRP; t++) begin
          emptied[a][t] = 0;
        end
      end
      outstanding = 0;
      shift = 0;
      misaligned = 0;
      symbols = 0;
      offsets = 0;
      discards = 0;
    endfunction

    // Note that an antenna's partition took the first beat of a symbol.
    function void first_beat(int a);
      in_symbol[a] = 1;
    endfunction

    // Note that an antenna did not accept the first beat of the next symbol.
    function void lose_first(int a);
      lost[a] = 1;
    endfunction

    // Start a new misalignment record once a snapshot has taken it.
    function void snapshot_taken();
      misaligned = 0;
    endfunction

    // Take a shadow image as the configuration in use.
    function void apply(register_image_t shadow);
      bit restart;
      int base;

      // A partition with a symbol in flight keeps the settings that it took
      // at that symbol's first beat. The model takes an apply as landing at
      // once, so the bench must apply well inside a symbol, where the exact
      // edges of the crossing do not matter.
      for (int a = 0; a < NUM_ANT; a++) begin
        if (in_symbol[a] && !kept[a]) begin
          kept_settings[a] = applied;
          kept[a] = 1;
        end
      end

      for (int t = 0; t < NUM_TRP; t++) begin
        base = register_address(t, 0) >> 2;
        restart = 0;
        if ((shadow[base] & 32'h7) != (applied[base] & 32'h7)) begin
          restart = 1;
        end
        if (shadow[base + 1] != applied[base + 1] || shadow[base + 2] != applied[base + 2]) begin
          restart = 1;
        end
        if (shadow[base][3]) begin
          restart = 1;
          tau256[t] = wrap_signed(16 * wrap_signed(shadow[base + 3], 16), 24);
          itau[t] = 0;
          phi[t] = 0;
          nu[t] = 0;
          inu[t] = 0;
        end
        // A partition in flight has already taken its Doppler pairing, so
        // its store is emptied when that symbol ends, and stays empty.
        if (restart) begin
          path_valid[t] = 0;
          for (int a = 0; a < NUM_ANT; a++) begin
            if (in_symbol[a]) begin
              emptied[a][t] = 1;
            end else begin
              store_valid[a][t] = 0;
            end
          end
        end
      end
      applied = shadow;
      for (int t = 0; t < NUM_TRP; t++) begin
        applied[register_address(t, TRP_CONTROL) >> 2][3] = 1'b0;
      end
    endfunction

    // Run one antenna's pilot extraction, correlators and Doppler estimators.
    function void partition(int a);
      int frame;
      int symbol;
      int absolute;
      int comb;
      int first;
      int last;
      int center;
      int k;
      int b;
      int sa;
      int sb;
      int pilot_re;
      int pilot_im;
      int wc;
      int ws;
      int dr;
      int di;
      longint yr;
      longint yi;
      longint accumulator_re [NUM_BIN];
      longint accumulator_im [NUM_BIN];
      longint sum_re;
      longint sum_im;
      int tau16 [NUM_BIN];
      bit gold [2*PILOTS];

      frame = held_symbol[a][11:9];
      symbol = held_symbol[a][8:0];
      absolute = SYMBOLS_PER_FRAME * frame + symbol;

      // apply the window count rule
      moved[a] = 0;
      if (count_known[a] && held_count[a] != previous_count[a] && outstanding) begin
        moved[a] = 1;
      end
      previous_count[a] = held_count[a];
      count_known[a] = 1;

      // empty every pilot store of a moved symbol
      if (moved[a]) begin
        for (int t = 0; t < NUM_TRP; t++) begin
          store_valid[a][t] = 0;
        end
      end

      for (int t = 0; t < NUM_TRP; t++) begin
        has_pilots[a][t] = trp_setting(a, t, TRP_CONTROL, 0, 1) &&
          pattern_match(trp_setting(a, t, TRP_PATTERN, 0, 2), trp_setting(a, t, TRP_PATTERN, 2, 8),
                        trp_setting(a, t, TRP_PATTERN, 10, 14), frame, symbol);
        doppler_valid[a][t] = 0;
        doppler_re[a][t] = 0;
        doppler_im[a][t] = 0;
        doppler_spacing[a][t] = 0;
        for (int d = 0; d < NUM_BIN; d++) begin
          power[a][t][d] = 0;
        end
        if (!has_pilots[a][t]) begin
          continue;
        end

        // place the bins
        center = center_of(t);
        if (moved[a]) begin
          center = int'(wrap_signed(center - 16 * shift, 16));
        end
        for (int d = 0; d < NUM_BIN; d++) begin
          tau16[d] = center + (2 * d - 7) * setting(a, ADDRESS_BINS, 0, 8);
          accumulator_re[d] = 0;
          accumulator_im[d] = 0;
        end

        // correlate and compare every used pilot
        comb = trp_setting(a, t, TRP_CONTROL, 1, 2);
        first = trp_setting(a, t, TRP_BAND, 0, 10);
        last = trp_setting(a, t, TRP_BAND, 10, 10);
        gold_sequence(symbol, trp_setting(a, t, TRP_BAND, 20, 10), gold);
        sum_re = 0;
        sum_im = 0;
        for (int m = first; m <= last && m < PILOTS; m++) begin
          k = pilot_subcarrier(comb, m);
          b = subcarrier_bin(k);
          pilot_re = int'($signed(held_beats[a][b][15:0]));
          pilot_im = int'($signed(held_beats[a][b][31:16]));
          sa = gold[2 * m] ? -1 : 1;
          sb = gold[2 * m + 1] ? -1 : 1;
          for (int d = 0; d < NUM_BIN; d++) begin
            sincos(longint'(k) * tau16[d], wc, ws);
            yr = (longint'(pilot_re) * wc - longint'(pilot_im) * ws) >>> 16;
            yi = (longint'(pilot_re) * ws + longint'(pilot_im) * wc) >>> 16;
            accumulator_re[d] = wrap_signed(accumulator_re[d] + sa * yr + sb * yi, 28);
            accumulator_im[d] = wrap_signed(accumulator_im[d] + sa * yi - sb * yr, 28);
          end
          dr = int'(wrap_signed((sa * pilot_re + sb * pilot_im) >>> 1, 16));
          di = int'(wrap_signed((sa * pilot_im - sb * pilot_re) >>> 1, 16));
          sum_re = wrap_signed(sum_re + ((longint'(store_re[a][t][m]) * dr + longint'(store_im[a][t][m]) * di) >>> 16), 32);
          sum_im = wrap_signed(sum_im + ((longint'(store_re[a][t][m]) * di - longint'(store_im[a][t][m]) * dr) >>> 16), 32);
          store_re[a][t][m] = dr;
          store_im[a][t][m] = di;
        end

        // close the bins
        for (int d = 0; d < NUM_BIN; d++) begin
          power[a][t][d] = (accumulator_re[d] >>> 12) * (accumulator_re[d] >>> 12) +
                           (accumulator_im[d] >>> 12) * (accumulator_im[d] >>> 12);
        end

        // hand over the Doppler pair and store this symbol
        doppler_valid[a][t] = store_valid[a][t];
        doppler_re[a][t] = sum_re;
        doppler_im[a][t] = sum_im;
        doppler_spacing[a][t] = (absolute - store_index[a][t] + SYMBOL_MODULUS) % SYMBOL_MODULUS;
        store_index[a][t] = absolute;
        store_valid[a][t] = 1;
      end

      // end the symbol with the stores that an apply emptied
      for (int t = 0; t < NUM_TRP; t++) begin
        if (emptied[a][t]) begin
          store_valid[a][t] = 0;
          emptied[a][t] = 0;
        end
      end
      in_symbol[a] = 0;
      kept[a] = 0;
    endfunction

    // Find the angle of a vector as a signed 16-bit phase.
    function int cordic(longint x_in, longint y_in);
      longint x;
      longint y;
      longint x_old;
      longint z;
      x = wrap_signed(x_in, 36);
      y = wrap_signed(y_in, 36);
      z = 0;
      if (x < 0) begin
        x = wrap_signed(-x, 36);
        y = wrap_signed(-y, 36);
        z = 32768;
      end
      for (int i = 0; i < 16; i++) begin
        x_old = x;
        if (y >= 0) begin
          x = wrap_signed(x + (y >>> i), 36);
          y = wrap_signed(y - (x_old >>> i), 36);
          z = z + CORDIC_ANGLE[i];
        end else begin
          x = wrap_signed(x - (y >>> i), 36);
          y = wrap_signed(y + (x_old >>> i), 36);
          z = z - CORDIC_ANGLE[i];
        end
      end
      return int'(wrap_signed(z, 16));
    endfunction

    // Take one symbol from the FFT on every antenna that opened it, and
    // settle the partitions as far as they can go.
    function void process_symbol();
      produced = 0;
      offset_issued = 0;
      offset_value = 0;
      symbol_moved = 0;

      // queue the symbol on every antenna that opened it
      for (int a = 0; a < NUM_ANT; a++) begin
        if (lost[a]) begin
          lost[a] = 0;
          continue;
        end
        if (backlog_size[a] == BACKLOG) begin
          $fatal(1, "rta_model: antenna %0d already has %0d symbols waiting", a, BACKLOG);
        end
        backlog_beats[a][backlog_size[a]] = beats[a];
        backlog_symbol[a][backlog_size[a]] = symbol_id[a];
        backlog_count[a][backlog_size[a]] = window_count[a];
        backlog_size[a]++;
      end
      settle();
    endfunction

    // Open the next waiting symbol on a partition that holds none.
    function void open_symbol(int a);
      held_beats[a] = backlog_beats[a][0];
      held_symbol[a] = backlog_symbol[a][0];
      held_count[a] = backlog_count[a][0];
      for (int i = 1; i < backlog_size[a]; i++) begin
        backlog_beats[a][i - 1] = backlog_beats[a][i];
        backlog_symbol[a][i - 1] = backlog_symbol[a][i];
        backlog_count[a][i - 1] = backlog_count[a][i];
      end
      backlog_size[a]--;
      saved_count_known[a] = count_known[a];
      saved_previous_count[a] = previous_count[a];
      held[a] = 1;
      partition(a);
    endfunction

    // Drop the held symbol of every partition whose symbol is older than
    // another's, and step every phase once for the discarded symbol.
    function void discard_older();
      bit older [NUM_ANT];
      for (int a = 0; a < NUM_ANT; a++) begin
        older[a] = 0;
        for (int b = 0; b < NUM_ANT; b++) begin
          if (b != a && symbol_older(held_symbol[a], held_symbol[b])) begin
            older[a] = 1;
          end
        end
      end
      for (int a = 0; a < NUM_ANT; a++) begin
        if (!older[a]) begin
          continue;
        end
        held[a] = 0;
        count_known[a] = saved_count_known[a];
        previous_count[a] = saved_previous_count[a];
        for (int t = 0; t < NUM_TRP; t++) begin
          store_valid[a][t] = 0;
        end
      end
      for (int t = 0; t < NUM_TRP; t++) begin
        phi[t] = wrap_unsigned(phi[t] + nu[t], 32);
      end
      if (discards < DISCARD_LIMIT) begin
        discards++;
      end
    endfunction

    // Combine or discard until some partition waits for a symbol.
    function void settle();
      bit all_held;
      bit all_same;
      forever begin

        // open waiting symbols
        for (int a = 0; a < NUM_ANT; a++) begin
          if (!held[a] && backlog_size[a] > 0) begin
            open_symbol(a);
          end
        end

        // wait for four held symbols
        all_held = 1;
        all_same = 1;
        for (int a = 0; a < NUM_ANT; a++) begin
          all_held &= held[a];
          if (held_symbol[a] != held_symbol[0]) begin
            all_same = 0;
          end
        end
        if (!all_held) begin
          return;
        end

        if (!all_same) begin
          discard_older();
        end else if (produced) begin
          $fatal(1, "rta_model: a second symbol settled in one call");
        end else begin
          combine_symbol();
          produced = 1;
        end
      end
    endfunction

    // Combine, choose the window, update the loops and derotate one symbol.
    function void combine_symbol();
      longint combined [NUM_TRP][NUM_BIN];
      longint combined_re [NUM_TRP];
      longint combined_im [NUM_TRP];
      bit combined_valid [NUM_TRP];
      bit pilots [NUM_TRP];
      int used_shift;
      int hs;
      longint lo;
      longint hi;
      longint delta;
      bit any_path;
      int threshold;
      int m;
      longint error;
      longint q;
      longint numerator;
      longint denominator;
      longint low_power;
      longint high_power;
      int spacing;
      int theta;
      longint ratio;
      longint frequency;
      int comb;
      int first;
      int last;
      int b;

      // release the partitions
      for (int a = 0; a < NUM_ANT; a++) begin
        held[a] = 0;
      end

      // note antennas that reported another window count
      for (int a = 1; a < NUM_ANT; a++) begin
        if (held_count[a] != held_count[0]) begin
          misaligned = 1;
        end
      end

      // record where the last tracking pilot of the symbol arrives
      last_pilot_bin = -1;
      for (int t = 0; t < NUM_TRP; t++) begin
        if (!has_pilots[0][t]) begin
          continue;
        end
        comb = trp_field(t, TRP_CONTROL, 1, 2);
        first = trp_field(t, TRP_BAND, 0, 10);
        last = trp_field(t, TRP_BAND, 10, 10);
        for (int mm = first; mm <= last && mm < PILOTS; mm++) begin
          b = subcarrier_bin(pilot_subcarrier(comb, mm));
          if (b > last_pilot_bin) begin
            last_pilot_bin = b;
          end
        end
      end

      // combine the antennas
      symbol_moved = moved[0];
      used_shift = shift;
      for (int t = 0; t < NUM_TRP; t++) begin
        pilots[t] = has_pilots[0][t];
        combined_re[t] = 0;
        combined_im[t] = 0;
        combined_valid[t] = 1;
        for (int d = 0; d < NUM_BIN; d++) begin
          combined[t][d] = 0;
        end
        for (int a = 0; a < NUM_ANT; a++) begin
          for (int d = 0; d < NUM_BIN; d++) begin
            combined[t][d] += power[a][t][d];
          end
          combined_re[t] += doppler_re[a][t];
          combined_im[t] += doppler_im[a][t];
          combined_valid[t] &= doppler_valid[a][t];
        end
        symbol_center[t] = center_of(t);
        if (symbol_moved) begin
          symbol_center[t] = int'(wrap_signed(symbol_center[t] - 16 * used_shift, 16));
        end
      end
      if (symbol_moved) begin
        outstanding = 0;
      end

      // Move every kept main path with the window. The block keeps a path in
      // 1/16 sample as a 17-bit signed value, so the moved path wraps there.
      if (symbol_moved) begin
        for (int t = 0; t < NUM_TRP; t++) begin
          path[t] = 16 * wrap_signed(path[t] / 16 - 16 * longint'(used_shift), 17);
        end
      end

      // find each main path and choose the window
      hs = half_spacing();
      any_pilots = 0;
      for (int t = 0; t < NUM_TRP; t++) begin
        if (!(trp_enable(t) && pilots[t])) begin
          continue;
        end
        any_pilots = 1;
        m = 0;
        for (int d = 1; d < NUM_BIN; d++) begin
          if (combined[t][d] > combined[t][m]) begin
            m = d;
          end
        end
        main_bin[t] = m;
        path[t] = 16 * (longint'(symbol_center[t]) + (2 * m - 7) * hs);
        path_valid[t] = 1;
      end
      offset_issued = 0;
      offset_value = 0;
      if (any_pilots) begin
        any_path = 0;
        lo = 0;
        hi = 0;
        for (int t = 0; t < NUM_TRP; t++) begin
          if (!(trp_enable(t) && path_valid[t])) begin
            continue;
          end
          if (!any_path || path[t] < lo) begin
            lo = path[t];
          end
          if (!any_path || path[t] > hi) begin
            hi = path[t];
          end
          any_path = 1;
        end
        lo = lo >>> 8;
        hi = hi >>> 8;
        delta = lo - field(ADDRESS_WINDOW, 0, 8);
        spread = 0;
        if (hi - delta > field(ADDRESS_WINDOW, 16, 10)) begin
          delta = hi - field(ADDRESS_WINDOW, 16, 10);
          spread = 1;
        end
        if (delta > lo) begin
          delta = lo;
        end
        threshold = field(ADDRESS_WINDOW, 8, 8);
        if (threshold < 1) begin
          threshold = 1;
        end
        if (window_enable() && track_enable() && !outstanding && (delta >= threshold || -delta >= threshold)) begin
          offset_issued = 1;
          offset_value = int'(delta);
          outstanding = 1;
          shift = int'(delta);
          offsets++;
        end
      end

      // update the loops
      for (int t = 0; t < NUM_TRP; t++) begin
        doppler_updated[t] = 0;
        if (symbol_moved) begin
          tau256[t] = wrap_signed(tau256[t] - 256 * used_shift, 24);
        end
        phi[t] = wrap_unsigned(phi[t] + nu[t], 32);
        if (!(track_enable() && trp_enable(t) && pilots[t])) begin
          continue;
        end

        // follow the delay
        m = main_bin[t];
        q = 0;
        if (m != 0 && m != NUM_BIN - 1) begin
          low_power = combined[t][m - 1];
          high_power = combined[t][m + 1];
          numerator = high_power - low_power;
          denominator = 2 * (2 * combined[t][m] - low_power - high_power);
          if (denominator != 0) begin
            q = (numerator * 32 * hs) / denominator;
          end
        end
        error = 16 * (2 * m - 7) * hs + q;
        itau[t] = wrap_signed(itau[t] + (error >>> field(ADDRESS_GAINS, 4, 4)), 24);
        tau256[t] = wrap_signed(tau256[t] + (error >>> field(ADDRESS_GAINS, 0, 4)) + itau[t], 24);

        // follow the Doppler
        spacing = doppler_spacing[0][t];
        if (combined_valid[t] && spacing >= 1 && spacing <= field(ADDRESS_BINS, 8, 6)) begin
          theta = cordic(combined_re[t], combined_im[t]);
          ratio = (65536 + spacing / 2) / spacing;
          frequency = wrap_signed(longint'(theta) * ratio, 34);
          error = wrap_signed(frequency - nu[t], 34);
          inu[t] = wrap_signed(inu[t] + (error >>> field(ADDRESS_GAINS, 12, 4)), 32);
          nu[t] = wrap_signed(inu[t] + (error >>> field(ADDRESS_GAINS, 8, 4)), 32);
          doppler_updated[t] = 1;
        end
      end

      derotate();
      symbols++;
    endfunction

    // Write the ramp from the loop state and derotate every stream of the symbol.
    function void derotate();
      int ramp_c [NUM_TRP][NUM_BINS_FFT];
      int ramp_s [NUM_TRP][NUM_BINS_FFT];
      int xi;
      int xq;
      int out_re;
      int out_im;
      int phase16;
      int center;

      // write the ramp
      for (int t = 0; t < NUM_TRP; t++) begin
        center = center_of(t);
        phase16 = int'(phi[t] >> 16);
        for (int bin = 0; bin < NUM_BINS_FFT; bin++) begin
          sincos(longint'(bin_subcarrier(bin)) * center - phase16, ramp_c[t][bin], ramp_s[t][bin]);
        end
      end

      // derotate every stream
      for (int a = 0; a < NUM_ANT; a++) begin
        for (int bin = 0; bin < NUM_BINS_FFT; bin++) begin
          xi = int'($signed(held_beats[a][bin][15:0]));
          xq = int'($signed(held_beats[a][bin][31:16]));
          for (int t = 0; t < NUM_TRP; t++) begin
            out_re = saturate16((longint'(xi) * ramp_c[t][bin] - longint'(xq) * ramp_s[t][bin] + 16384) >>> 15);
            out_im = saturate16((longint'(xi) * ramp_s[t][bin] + longint'(xq) * ramp_c[t][bin] + 16384) >>> 15);
            expected[a * NUM_TRP + t][bin] = {out_im[15:0], out_re[15:0]};
          end
        end
      end
    endfunction

    // Give the value that a status register reads after a snapshot.
    function bit [31:0] status_value(int address);
      int t;
      int offset;
      if (address == ADDRESS_SYMBOLS) begin
        return {offsets[15:0], symbols[15:0]};
      end
      if (address == ADDRESS_DISCARDS) begin
        return {16'd0, discards[15:0]};
      end
      if (address == ADDRESS_STATUS) begin
        return {27'd0, outstanding, misaligned, spread, 2'b00};
      end
      t = (address - ADDRESS_TRP) / TRP_STRIDE;
      offset = (address - ADDRESS_TRP) % TRP_STRIDE;
      case (offset)
        TRP_DELAY: return {16'd0, 16'(center_of(t))};
        TRP_DOPPLER: return {16'd0, 16'(nu[t] >>> 16)};
        TRP_PHASE: return {16'd0, 16'(phi[t] >> 16)};
        TRP_PATH: return {23'd0, path_valid[t], 5'd0, 3'(main_bin[t])};
        default: return 32'h0;
      endcase
    endfunction

  endclass

endpackage
