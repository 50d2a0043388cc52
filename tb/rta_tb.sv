// Chaconne-RTA top-level testbench
`timescale 1ns/1ps

module rta_tb;

  import rta_pkg::*;
  import rta_model_pkg::*;
  import rta_stimulus_pkg::*;

  localparam int RING = 4;
  localparam int SYMBOL_SPACING = 8600;
  localparam int RESET_SETTLE = 8;
  localparam int LATENCY_LIMIT = 24;
  localparam int HOLD_QUEUE = 4;
  localparam int HOLD_CYCLES = 40;
  localparam int STALLED_STREAM = NUM_TRP + 1;
  localparam int PRESET_DELAY = 24;
  localparam int HISTORY = 4;
  localparam int MATCH_PERCENT = 95;
  localparam int DRAIN_LIMIT = 20000;
  localparam int DISCARD_CYCLES = 24;
  localparam int SKEW_LIMIT = 100;
  localparam real HCLK_PERIOD = 2.5;
  localparam int SNAPSHOT_PHASES = 8;
  localparam int SNAPSHOT_ROUNDS = 3 * SNAPSHOT_PHASES;
  localparam int SNAPSHOT_DELAY = 9;

  // clocks and resets
  real period_ns = 0.678168;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // design ports
  logic [NUM_ANT*32-1:0] fft_data = '0;
  logic [NUM_ANT-1:0] fft_valid = '0;
  logic [NUM_ANT-1:0] fft_ready;
  logic [NUM_ANT-1:0] fft_first = '0;
  logic [NUM_ANT*12-1:0] fft_symbol = '0;
  logic [NUM_ANT*2-1:0] fft_window_count = '0;
  logic [15:0] window_offset;
  logic window_valid;
  logic [NUM_STREAM*32-1:0] aligned_data;
  logic [NUM_STREAM-1:0] aligned_valid;
  logic [NUM_STREAM-1:0] aligned_last;
  logic [NUM_STREAM-1:0] aligned_ready = '1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;

  assign hready = hreadyout;

  rta_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fft_data         (fft_data),
    .fft_valid        (fft_valid),
    .fft_ready        (fft_ready),
    .fft_first        (fft_first),
    .fft_symbol       (fft_symbol),
    .fft_window_count (fft_window_count),
    .window_offset    (window_offset),
    .window_valid     (window_valid),
    .aligned_data     (aligned_data),
    .aligned_valid    (aligned_valid),
    .aligned_last     (aligned_last),
    .aligned_ready    (aligned_ready),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (1'b0),
    .scan_clk_0       (1'b0),
    .scan_clk_1       (1'b0),
    .scan_clk_2       (1'b0),
    .scan_clk_3       (1'b0)
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 120000;
  rta_model model;
  rta_random random;
  rta_random ready_random;
  rta_channel channel;
  register_image_t shadow;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR [%0d] %s", cycle, message);
    end
  endfunction

  // Report a verdict on a whole symbol or run, which the flood of word errors must not hide.
  function void fail_always(string message);
    errors++;
    $display("ERROR [%0d] %s", cycle, message);
  endfunction

  function void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // FFT side

  bit [31:0] burst [NUM_ANT][NUM_BINS_FFT];
  bit burst_open = 0;
  int beat [NUM_ANT];
  longint refused_cycle [NUM_ANT] = '{default: 0};
  longint accept_cycle [NUM_ANT][NUM_BINS_FFT];
  bit [11:0] burst_symbol;
  bit [1:0] fft_count = 0;
  bit [1:0] count_skew [NUM_ANT] = '{default: 2'd0};
  logic [NUM_ANT-1:0] ready_seen = '0;
  int fft_gap_percent = 0;
  int pause_antenna = -1;
  int pause_bin = 0;
  int pause_cycles = 0;
  int fft_lateness = 0;
  int follow_trp = -1;
  int follow_bin = 0;
  int symbols_started = 0;
  longint last_start_cycle = -SYMBOL_SPACING;
  longint burst_done_cycle = 0;
  longint burst_cycles_max = 0;
  int pending_offset [$];
  int pending_due [$];

  // fft_ready judged at the end of a burst
  int ready_end_checks = 0;
  int ready_wait_checks = 0;

  // first-beat timing
  int first_gap = 0;
  bit first_after_ready = 0;
  int first_delay = 0;
  int first_ready_count = 0;
  longint ready_cycle = -1;
  longint offer_cycle [NUM_ANT] = '{default: 0};

  // symbol expectations, by processing order
  bit [31:0] ring [RING][NUM_STREAM][NUM_BINS_FFT];
  longint readout_first [RING];
  longint readout_last [RING];
  int readout_streams [RING];
  int processed = 0;

  // window pulses
  int expected_offset [$];
  longint expected_pilot_cycle [$];
  int observed_offset [$];
  longint observed_cycle [$];
  longint window_latency_max = 0;
  int windows_seen = 0;
  int negative_offsets = 0;
  int moved_offsets = 0;
  bit check_paths = 0;

  // input symbols by send number, and the one each stream carried
  bit [31:0] sent_beats [HISTORY][NUM_ANT][NUM_BINS_FFT];
  bit [11:0] sent_id [HISTORY];
  int burst_sent = -1;
  int ring_sent [RING];
  int ring_errors [RING];
  int carried [RING][NUM_STREAM];
  bit check_identity = 0;

  // fault and recovery
  int lost_antenna = -1;
  bit first_lost [NUM_ANT] = '{default: 1'b0};
  bit lagging [NUM_ANT] = '{default: 1'b0};
  int fault_sent = -1;
  int realigned_sent = -1;
  int aligned_after_fault = 0;

  // reset windows
  bit core_in_reset = 0;
  longint core_reset_cycle = 0;
  longint release_cycle = 0;
  bit clk_outputs_judged = 0;
  bit hclk_outputs_judged = 0;

  // Hand a finished symbol to the model and keep what it expects.
  function void complete_symbol();
    int slot;
    longint first;
    longint last;
    longint pilot_cycle;
    int discards_before;

    for (int a = 0; a < NUM_ANT; a++) begin
      model.beats[a] = burst[a];
      model.symbol_id[a] = burst_symbol;
      model.window_count[a] = fft_count + count_skew[a];
      if (first_lost[a]) begin
        model.lose_first(a);
      end
    end
    discards_before = model.discards;
    model.process_symbol();

    // The other antennas hold a symbol that one antenna never opened, until its next symbol
    // settles them.
    if (!model.produced) begin
      note($sformatf("frame %0d, symbol %0d held back, since an antenna lost its first beat",
                     burst_symbol[11:9], burst_symbol[8:0]));
      for (int a = 0; a < NUM_ANT; a++) begin
        lagging[a] = first_lost[a];
        first_lost[a] = 0;
      end
      burst_open = 0;
      burst_done_cycle = cycle;
      return;
    end
    for (int a = 0; a < NUM_ANT; a++) begin
      first_lost[a] = 0;
    end
    if (model.discards != discards_before) begin
      check_discard_time();
    end

    // keep the expected words
    if (processed - aligned_oldest() >= RING) begin
      fail("more symbols in flight than the bench holds");
    end
    slot = processed % RING;
    ring[slot] = model.expected;
    readout_first[slot] = -1;
    readout_last[slot] = -1;
    readout_streams[slot] = 0;
    ring_sent[slot] = burst_sent;
    ring_errors[slot] = 0;
    for (int s = 0; s < NUM_STREAM; s++) begin
      carried[slot][s] = -1;
    end
    processed++;

    // measure the burst
    first = accept_cycle[0][0];
    last = accept_cycle[0][NUM_BINS_FFT-1];
    for (int a = 1; a < NUM_ANT; a++) begin
      if (accept_cycle[a][0] < first) begin
        first = accept_cycle[a][0];
      end
      if (accept_cycle[a][NUM_BINS_FFT-1] > last) begin
        last = accept_cycle[a][NUM_BINS_FFT-1];
      end
    end
    if (last - first + 1 > burst_cycles_max) begin
      burst_cycles_max = last - first + 1;
    end

    // expect a window pulse
    if (model.offset_issued) begin
      pilot_cycle = 0;
      for (int a = 0; a < NUM_ANT; a++) begin
        if (accept_cycle[a][model.last_pilot_bin] > pilot_cycle) begin
          pilot_cycle = accept_cycle[a][model.last_pilot_bin];
        end
      end
      expected_offset.push_back(model.offset_value);
      expected_pilot_cycle.push_back(pilot_cycle);
      if (model.offset_value < 0) begin
        negative_offsets++;
      end
      if (model.symbol_moved) begin
        moved_offsets++;
      end
    end

    note($sformatf("symbol %0d (frame %0d, symbol %0d) accepted in %0d cycles%s", processed - 1,
                   burst_symbol[11:9], burst_symbol[8:0], last - first + 1,
                   model.offset_issued ? $sformatf(", offset %0d due", model.offset_value) : ""));
    burst_open = 0;
    burst_done_cycle = cycle;
  endfunction

  // When no read-out is in progress, the holding antennas must take every beat of the next symbol
  // from the 24th cycle after the lagging antenna's last tracking pilot of that symbol.
  function void check_discard_time();
    int pilot_bin;
    longint pilot_cycle;
    longint delay;
    pilot_bin = model.last_pilot_bin < 0 ? NUM_BINS_FFT - 1 : model.last_pilot_bin;
    pilot_cycle = 0;
    for (int a = 0; a < NUM_ANT; a++) begin
      if (lagging[a] && accept_cycle[a][pilot_bin] > pilot_cycle) begin
        pilot_cycle = accept_cycle[a][pilot_bin];
      end
    end
    if (!aligned_drained() || (processed > 0 && readout_last[(processed - 1) % RING] >= pilot_cycle)) begin
      note("a read-out ran at the lagging antenna's last tracking pilot, so the discard time is not checked");
      for (int a = 0; a < NUM_ANT; a++) begin
        lagging[a] = 0;
      end
      return;
    end
    for (int a = 0; a < NUM_ANT; a++) begin
      if (lagging[a]) begin
        continue;
      end
      delay = refused_cycle[a] - pilot_cycle;
      if (delay > DISCARD_CYCLES) begin
        fail_always($sformatf("antenna %0d refused a beat %0d cycles after the lagging antenna's last tracking pilot", a, delay));
      end else begin
        note($sformatf("antenna %0d refused its last beat %0d cycles after the lagging antenna's last tracking pilot", a, delay));
      end
    end
    for (int a = 0; a < NUM_ANT; a++) begin
      lagging[a] = 0;
    end
  endfunction

  // Hold back one antenna's beat at the pause bin until the pause has run out.
  function bit fft_paused(int a);
    if (a != pause_antenna || beat[a] != pause_bin || pause_cycles == 0) begin
      return 0;
    end
    pause_cycles--;
    if (pause_cycles == 0) begin
      note($sformatf("antenna %0d resumes at bin %0d", a, pause_bin));
    end
    return 1;
  endfunction

  // Hold a burst's first beat until first_gap cycles after the previous burst's last beat and,
  // with first_after_ready, until first_delay cycles after fft_ready is high on every antenna.
  function bit first_beat_held();
    bit held;
    held = 0;
    if (first_gap > 0 && cycle < burst_done_cycle + first_gap - 1) begin
      held = 1;
    end
    if (first_after_ready) begin
      if (first_ready_count > 0 || fft_ready === '1) begin
        first_ready_count++;
      end
      if (first_ready_count <= first_delay) begin
        held = 1;
      end
    end
    return held;
  endfunction

  // Judge fft_ready at the end of a burst, where it must be low in the cycle after bin 4095 moves
  // and high while bin 4094 is awaited. The second rule holds only once every earlier symbol has
  // been read out, since the buffer may still guard the next word before then, and neither holds
  // for an antenna whose partition never opened the symbol.
  function void check_ready_at_end(int a, bit moved);
    if (!burst_open || core_in_reset || ready_cycle < 0 || first_lost[a]) begin
      return;
    end
    if (moved && beat[a] == NUM_BINS_FFT) begin
      ready_end_checks++;
      if (fft_ready[a] !== 1'b0) begin
        fail($sformatf("fft_ready[%0d] is %b in the cycle after bin 4095 moved", a, fft_ready[a]));
      end
    end
    if (!moved && beat[a] == NUM_BINS_FFT - 2 && aligned_drained()) begin
      ready_wait_checks++;
      if (fft_ready[a] !== 1'b1) begin
        fail($sformatf("fft_ready[%0d] is %b while bin 4094 is awaited", a, fft_ready[a]));
      end
    end
  endfunction

  // Take the beats moved at the last rising edge and present the next ones.
  function void fft_step();
    bit moved [NUM_ANT];
    bit done;
    bit first_held;
    for (int a = 0; a < NUM_ANT; a++) begin
      moved[a] = fft_valid[a] && ready_seen[a];
      if (ready_seen[a] && core_in_reset && cycle > core_reset_cycle + RESET_SETTLE) begin
        fail($sformatf("fft_ready[%0d] high during the core reset", a));
      end
      if (moved[a]) begin
        accept_cycle[a][beat[a]] = cycle;
        if (beat[a] == 0) begin
          model.first_beat(a);
        end
        beat[a]++;
      end else if (fft_valid[a]) begin
        refused_cycle[a] = cycle;
      end
      check_ready_at_end(a, moved[a]);
    end
    if (burst_open) begin
      done = 1;
      for (int a = 0; a < NUM_ANT; a++) begin
        done &= beat[a] == NUM_BINS_FFT;
      end
      if (done) begin
        complete_symbol();
      end
    end

    // note when every antenna is ready again after a core reset
    if (!core_in_reset && ready_cycle < 0 && fft_ready === '1) begin
      ready_cycle = cycle;
    end
    first_held = first_beat_held();
    for (int a = 0; a < NUM_ANT; a++) begin
      if (!fft_valid[a] || moved[a]) begin
        if (burst_open && beat[a] < NUM_BINS_FFT && !(beat[a] == 0 && first_held) && !fft_paused(a) &&
            !(beat[a] > 0 && ready_random.percent(fft_gap_percent))) begin
          fft_valid[a] = 1'b1;
          fft_data[32*a +: 32] = burst[a][beat[a]];
          fft_first[a] = beat[a] == 0;
          if (beat[a] == 0) begin
            offer_cycle[a] = cycle;
          end
        end else begin
          fft_valid[a] = 1'b0;
          fft_data[32*a +: 32] = 32'h0;
          fft_first[a] = 1'b0;
        end
        fft_symbol[12*a +: 12] = burst_symbol;
        fft_window_count[2*a +: 2] = fft_count + count_skew[a];
      end
      ready_seen[a] = fft_ready[a];
    end
  endfunction

  // channel-estimation side

  int read_symbol [NUM_STREAM];
  int read_bin [NUM_STREAM];
  longint taken [NUM_STREAM];
  logic [NUM_STREAM-1:0] valid_seen = '0;
  logic [NUM_STREAM-1:0] last_seen = '0;
  bit [31:0] data_seen [NUM_STREAM];
  int readout_begun = 0;
  longint readout_cycles_max = 0;
  bit [31:0] last_words [NUM_STREAM][NUM_BINS_FFT];
  int stray_bin [NUM_STREAM];

  // ready policies
  int ready_percent [NUM_STREAM];
  bit ready_held_low [NUM_STREAM];
  bit hold_pattern = 0;
  int hold_state = 0;
  int hold_count = 0;
  int hold_stops = 0;

  function int aligned_oldest();
    int oldest;
    oldest = processed;
    for (int s = 0; s < NUM_STREAM; s++) begin
      if (read_symbol[s] < oldest) begin
        oldest = read_symbol[s];
      end
    end
    return oldest;
  endfunction

  function bit aligned_drained();
    return aligned_oldest() == processed;
  endfunction

  function real magnitude(bit [31:0] word);
    real re;
    real im;
    re = real'($signed(word[15:0]));
    im = real'($signed(word[31:16]));
    return $sqrt(re * re + im * im);
  endfunction

  // Derotation keeps each subcarrier's magnitude to within rounding, so the input symbol that a
  // stream carried is the sent one whose beats on that antenna match its words in magnitude.
  function int carried_symbol(int s, output int bins_matched);
    int a;
    int best;
    int count;
    real word_size;
    real beat_size;
    a = s / NUM_TRP;
    best = -1;
    bins_matched = 0;
    for (int sent = symbols_started - 1; sent >= 0 && sent >= symbols_started - HISTORY; sent--) begin
      count = 0;
      for (int b = 0; b < NUM_BINS_FFT; b++) begin
        word_size = magnitude(last_words[s][b]);
        beat_size = magnitude(sent_beats[sent % HISTORY][a][b]);
        if (word_size - beat_size <= 1.0 + beat_size / 8192.0 && beat_size - word_size <= 1.0 + beat_size / 8192.0) begin
          count++;
        end
      end
      if (count > bins_matched) begin
        bins_matched = count;
        best = sent;
      end
    end
    if (bins_matched * 100 < MATCH_PERCENT * NUM_BINS_FFT) begin
      return -1;
    end
    return best;
  endfunction

  function string sent_name(int sent);
    if (sent < 0 || sent < symbols_started - HISTORY) begin
      return "none";
    end
    return $sformatf("%0d.%0d", sent_id[sent % HISTORY][11:9], sent_id[sent % HISTORY][8:0]);
  endfunction

  // Check that one read-out carried the same input symbol on every stream, the one that the model
  // derotated, and follow the recovery after a fault.
  function void judge_readout(int index);
    int slot;
    int want;
    bit same;
    bit aligned;
    string found;
    slot = index % RING;
    want = ring_sent[slot];
    same = 1;
    found = "";
    for (int s = 0; s < NUM_STREAM; s++) begin
      same &= carried[slot][s] == want;
      found = {found, " ", sent_name(carried[slot][s])};
    end
    if (same) begin
      note($sformatf("read-out %0d carries frame.symbol %s on every stream", index, sent_name(want)));
    end else begin
      fail_always($sformatf("read-out %0d should carry frame.symbol %s on every stream, streams 0 to %0d carry%s",
                     index, sent_name(want), NUM_STREAM - 1, found));
    end

    // follow the recovery
    if (fault_sent < 0 || want <= fault_sent) begin
      return;
    end
    aligned = same && ring_errors[slot] == 0;
    if (aligned && realigned_sent < 0) begin
      realigned_sent = want;
      note($sformatf("aligned again from frame.symbol %s, %0d after the fault", sent_name(want), want - fault_sent));
    end
    if (!aligned) begin
      realigned_sent = -1;
    end
    if (want >= fault_sent + 2) begin
      if (aligned) begin
        aligned_after_fault++;
      end else begin
        fail_always($sformatf("read-out %0d of frame.symbol %s is not aligned, %0d symbols after the fault", index, sent_name(want), want - fault_sent));
      end
    end
  endfunction

  // Check that the block was aligned again within two symbols of the fault.
  function void check_realigned();
    if (fault_sent < 0) begin
      return;
    end
    if (aligned_after_fault == 0) begin
      fail_always($sformatf("no aligned read-out two or more symbols after the fault at frame.symbol %s", sent_name(fault_sent)));
    end else begin
      note($sformatf("%0d aligned read-outs two or more symbols after the fault", aligned_after_fault));
    end
  endfunction

  // Collect the words of a read-out that began with no symbol outstanding, to its last word even
  // if a symbol completes meanwhile, and name the input symbol that they carry.
  function void stray_take(int s, bit [31:0] word, bit last);
    int sent;
    int bins_matched;
    last_words[s][stray_bin[s]] = word;
    if (!last && stray_bin[s] < NUM_BINS_FFT - 1) begin
      stray_bin[s]++;
      return;
    end
    stray_bin[s] = 0;
    if (check_identity) begin
      sent = carried_symbol(s, bins_matched);
      note($sformatf("stream %0d sent a symbol with none outstanding, carrying frame.symbol %s", s, sent_name(sent)));
    end
  endfunction

  // Compare one accepted word with the model.
  function void aligned_take(int s, bit [31:0] word, bit last);
    int slot;
    int bins_matched;
    bit [31:0] want;
    if (read_symbol[s] >= processed || stray_bin[s] > 0) begin
      fail($sformatf("stream %0d: word %08h with no symbol outstanding", s, word));
      stray_take(s, word, last);
      return;
    end
    slot = read_symbol[s] % RING;
    want = ring[slot][s][read_bin[s]];
    if (word !== want) begin
      fail($sformatf("stream %0d symbol %0d bin %0d: expected %08h, got %08h", s, read_symbol[s], read_bin[s], want, word));
      ring_errors[slot]++;
    end
    if (last !== (read_bin[s] == NUM_BINS_FFT - 1)) begin
      fail($sformatf("stream %0d symbol %0d bin %0d: aligned_last is %b", s, read_symbol[s], read_bin[s], last));
    end
    last_words[s][read_bin[s]] = word;
    taken[s]++;
    if (read_bin[s] == 0) begin
      if (readout_first[slot] < 0 || cycle < readout_first[slot]) begin
        readout_first[slot] = cycle;
      end
      if (read_symbol[s] + 1 > readout_begun) begin
        readout_begun = read_symbol[s] + 1;
        note($sformatf("read-out of symbol %0d begins", read_symbol[s]));
      end
    end
    if (read_bin[s] == NUM_BINS_FFT - 1) begin
      if (cycle > readout_last[slot]) begin
        readout_last[slot] = cycle;
      end
      if (check_identity) begin
        carried[slot][s] = carried_symbol(s, bins_matched);
        if (carried[slot][s] < 0) begin
          note($sformatf("stream %0d of read-out %0d matches no sent symbol, at best %0d of %0d bins", s, read_symbol[s], bins_matched, NUM_BINS_FFT));
        end
      end
      read_bin[s] = 0;
      read_symbol[s]++;
      readout_streams[slot]++;
      if (readout_streams[slot] == NUM_STREAM && readout_last[slot] - readout_first[slot] + 1 > readout_cycles_max) begin
        readout_cycles_max = readout_last[slot] - readout_first[slot] + 1;
      end
      if (readout_streams[slot] == NUM_STREAM && check_identity) begin
        judge_readout(read_symbol[s] - 1);
      end
    end else begin
      read_bin[s]++;
    end
  endfunction

  // Stop stream 0 once its queue holds a few words, then keep it stopped.
  function bit hold_ready();
    case (hold_state)
      0: begin
        hold_count++;
        if (hold_count > 60 + ready_random.below(120)) begin
          hold_state = 1;
          hold_count = 0;
        end
        return 1;
      end
      1: begin
        hold_count++;
        if (taken[1] - taken[0] >= HOLD_QUEUE || hold_count > 200) begin
          hold_state = 2;
          hold_count = 0;
          hold_stops++;
        end
        return 0;
      end
      default: begin
        hold_count++;
        if (hold_count >= HOLD_CYCLES) begin
          hold_state = 0;
          hold_count = 0;
        end
        return 0;
      end
    endcase
  endfunction

  function void aligned_step();
    bit [31:0] word;
    for (int s = 0; s < NUM_STREAM; s++) begin
      word = aligned_data[32*s +: 32];
      if (valid_seen[s] && aligned_ready[s]) begin
        aligned_take(s, data_seen[s], last_seen[s]);
      end else if (valid_seen[s] && !core_in_reset) begin
        if (aligned_valid[s] !== 1'b1 || word !== data_seen[s]) begin
          fail($sformatf("stream %0d dropped or changed a word while stalled", s));
        end
      end
      if (aligned_valid[s] === 1'b1 && core_in_reset && cycle > core_reset_cycle + RESET_SETTLE) begin
        fail($sformatf("aligned_valid[%0d] high during the core reset", s));
      end
      if (aligned_valid[s] === 1'b1 && $isunknown(word)) begin
        fail($sformatf("stream %0d: unknown aligned_data", s));
      end
      valid_seen[s] = aligned_valid[s] === 1'b1;
      last_seen[s] = aligned_last[s];
      data_seen[s] = word;
      if (s == 0 && hold_pattern) begin
        aligned_ready[s] = hold_ready();
      end else begin
        aligned_ready[s] = !ready_held_low[s] && ready_random.percent(ready_percent[s]);
      end
    end
  endfunction

  // window offsets

  function void match_windows();
    longint latency;
    while (expected_offset.size() > 0 && observed_offset.size() > 0) begin
      latency = observed_cycle[0] - expected_pilot_cycle[0];
      if (observed_offset[0] != expected_offset[0]) begin
        fail($sformatf("window_offset %0d, expected %0d", observed_offset[0], expected_offset[0]));
      end
      if (latency < 1 || latency > LATENCY_LIMIT) begin
        fail($sformatf("window_valid %0d cycles after the last tracking pilot", latency));
      end
      if (latency > window_latency_max) begin
        window_latency_max = latency;
      end
      note($sformatf("window offset %0d seen %0d cycles after the last tracking pilot", observed_offset[0], latency));
      void'(expected_offset.pop_front());
      void'(expected_pilot_cycle.pop_front());
      void'(observed_offset.pop_front());
      void'(observed_cycle.pop_front());
    end
  endfunction

  function void window_step();
    if (window_valid === 1'b1) begin
      if (core_in_reset && cycle > core_reset_cycle + RESET_SETTLE) begin
        fail("window_valid high during the core reset");
      end
      observed_offset.push_back(int'($signed(window_offset)));
      observed_cycle.push_back(cycle + 1);
      pending_offset.push_back(int'($signed(window_offset)));
      pending_due.push_back(symbols_started + fft_lateness);
      windows_seen++;
      if (check_paths) begin
        check_paths_in_window($sformatf("window offset %0d", int'($signed(window_offset))));
      end
    end
    match_windows();
  endfunction

  // Check that every enabled TRP's path lies within the cyclic prefix of the window that the FFT
  // cuts once it has applied every offset issued so far, in the channel and in the model.
  function void check_paths_in_window(string when);
    int window;
    int cp_length;
    real position;
    longint kept;
    window = channel.window_position;
    for (int i = 0; i < pending_offset.size(); i++) begin
      window += pending_offset[i];
    end
    cp_length = model.field(ADDRESS_WINDOW, 16, 10);
    for (int t = 0; t < NUM_TRP; t++) begin
      if (!model.trp_enable(t)) begin
        continue;
      end
      position = channel.delay[t] - real'(window);
      if (position < 0.0 || position > real'(cp_length)) begin
        fail_always($sformatf("%s: TRP %0d's path lies %0.2f samples from the window start, outside 0 to %0d",
                              when, t, position, cp_length));
      end
      if (model.path_valid[t]) begin
        kept = (model.path[t] >>> 8) - (model.outstanding ? model.shift : 0);
        if (kept < 0 || kept > cp_length) begin
          fail_always($sformatf("%s: TRP %0d's main path in the model lies %0d samples from the window start, outside 0 to %0d",
                                when, t, kept, cp_length));
        end
      end
    end
    note($sformatf("%s: window at %0d samples, paths checked", when, window));
  endfunction

  // Check that every window pulse so far was expected and came.
  function void windows_settled();
    if (observed_offset.size() > 0) begin
      fail($sformatf("window pulse with offset %0d that the model did not ask for", observed_offset[0]));
      observed_offset.delete();
      observed_cycle.delete();
    end
    if (expected_offset.size() > 0) begin
      fail($sformatf("missing window pulse with offset %0d", expected_offset[0]));
      expected_offset.delete();
      expected_pilot_cycle.delete();
    end
  endfunction

  // every falling edge

  bit clk_outputs_unknown = 0;

  // Report each stretch of cycles in which a control output is unknown.
  function void check_clk_unknowns();
    bit unknown;
    unknown = $isunknown(fft_ready) || $isunknown(aligned_valid) || $isunknown(aligned_last) || $isunknown(window_valid);
    if (unknown && !clk_outputs_unknown) begin
      fail($sformatf("unknown control output: fft_ready %b aligned_valid %b aligned_last %b window_valid %b",
                     fft_ready, aligned_valid, aligned_last, window_valid));
    end
    if (!unknown && clk_outputs_unknown) begin
      note("control outputs known again");
    end
    clk_outputs_unknown = unknown;
    if (window_valid === 1'b1 && $isunknown(window_offset)) begin
      fail("unknown window_offset");
    end
  endfunction

  // partition reset skew
  logic skew_request = 1'b0;
  wire skew_done;

  // Drive and sample on the falling edge, so the bench never races the clock muxes in the design.
  always @(negedge clk) begin
    if (model != null) begin
      fft_step();

      // judge no output before the power-up reset has acted
      if (clk_outputs_judged) begin
        check_clk_unknowns();
        aligned_step();
        window_step();
      end
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
        $fatal(1, "watchdog");
      end
    end
  end

  // time of the last falling hclk edge
  real hclk_fall = 0.0;

  function real hclk_phase();
    return $realtime - hclk_fall;
  endfunction

  always @(negedge hclk) begin
    hclk_fall = $realtime;
    if (hclk_outputs_judged && ($isunknown(hreadyout) || $isunknown(hresp))) begin
      fail($sformatf("unknown AHB output: hreadyout %b hresp %b", hreadyout, hresp));
    end
    if (hclk_outputs_judged && hreadyout === 1'b1 && hresp !== 1'b0) begin
      fail("hresp is not OKAY");
    end
  end

  // AHB-Lite master

  task automatic ahb_wait_ready();
    int count;
    count = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      count++;
      if (count > 20000) begin
        fail("hreadyout stuck low");
        return;
      end
    end
  endtask

  task automatic ahb_address(int address, bit write);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = 12'(address);
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  function void shadow_write(int address, bit [31:0] data);
    if (is_configuration(address)) begin
      shadow[address >> 2] = data & register_mask(address);
    end
  endfunction

  task automatic ahb_write(int address, bit [31:0] data);
    @(negedge hclk);
    ahb_address(address, 1'b1);
    ahb_wait_ready();
    @(negedge hclk);
    ahb_idle();
    hwdata = data;
    ahb_wait_ready();
    shadow_write(address, data);
  endtask

  task automatic ahb_read(int address, output bit [31:0] data);
    @(negedge hclk);
    ahb_address(address, 1'b0);
    ahb_wait_ready();
    @(negedge hclk);
    ahb_idle();
    ahb_wait_ready();
    data = hrdata;
    if ($isunknown(hrdata)) begin
      fail($sformatf("unknown hrdata at %03h", address));
    end
  endtask

  // Write, then read the same register in the next transfer.
  task automatic ahb_write_read(int address, bit [31:0] data, output bit [31:0] read_data);
    ahb_address(address, 1'b1);
    ahb_wait_ready();
    @(negedge hclk);
    ahb_address(address, 1'b0);
    hwdata = data;
    ahb_wait_ready();
    shadow_write(address, data);
    @(negedge hclk);
    ahb_idle();
    ahb_wait_ready();
    read_data = hrdata;
  endtask

  task automatic check_register(int address, bit [31:0] want, string what);
    bit [31:0] data;
    ahb_read(address, data);
    if (data !== want) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, want));
    end
  endtask

  task automatic wait_status_clear(int bit_index);
    bit [31:0] status;
    for (int i = 0; i < 1000; i++) begin
      ahb_read(ADDRESS_STATUS, status);
      if (!status[bit_index]) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never cleared", bit_index));
  endtask

  task automatic send_apply();
    ahb_write(ADDRESS_APPLY, 32'h1);
    model.apply(shadow);
    for (int t = 0; t < NUM_TRP; t++) begin
      shadow[register_address(t, TRP_CONTROL) >> 2][3] = 1'b0;
    end
  endtask

  task automatic apply_configuration();
    send_apply();
    wait_status_clear(0);
  endtask

  // Write a configuration register right behind an apply, which must hold it until the acknowledge.
  task automatic apply_with_held_write(int address);
    bit [31:0] status;
    send_apply();
    ahb_write(address, shadow[address >> 2]);
    ahb_read(ADDRESS_STATUS, status);
    if (status[0]) begin
      fail("a configuration write went through while the apply was pending");
    end
  endtask

  // Take a snapshot and compare every status register with the model.
  task automatic snapshot(string label);
    bit [31:0] data;
    int address;
    ahb_write(ADDRESS_SNAPSHOT, 32'h1);
    wait_status_clear(1);
    check_register(ADDRESS_SYMBOLS, model.status_value(ADDRESS_SYMBOLS), label);
    check_register(ADDRESS_DISCARDS, model.status_value(ADDRESS_DISCARDS), label);
    ahb_read(ADDRESS_STATUS, data);
    if ((data & 32'h1C) != model.status_value(ADDRESS_STATUS)) begin
      fail($sformatf("%s: STATUS reads %08h, model has %08h", label, data, model.status_value(ADDRESS_STATUS)));
    end
    for (int t = 0; t < NUM_TRP; t++) begin
      for (int offset = TRP_DELAY; offset <= TRP_PATH; offset += 4) begin
        address = register_address(t, offset);
        check_register(address, model.status_value(address), label);
      end
    end
    model.snapshot_taken();
    note($sformatf("snapshot %s: symbols %0d, offsets %0d, discards %0d, TRP 0 delay %0d/16, step %0d, bin %0d",
                   label, model.symbols, model.offsets, model.discards, model.center_of(0),
                   16'(model.nu[0] >>> 16), model.main_bin[0]));
  endtask

  // Preset a TRP while the loop update of the burst in flight runs. The preset wins, so the model
  // takes it after that symbol and writes the symbol's ramp again from the preset state.
  task automatic preset_during_update(int t, real preset_samples);
    int address;
    address = register_address(t, TRP_CONTROL);
    ahb_write(register_address(t, TRP_PRESET), 32'(int'(preset_samples * 16.0)) & 32'hFFFF);
    ahb_write(address, shadow[address >> 2] | 32'h8);
    wait_burst_accepted();

    // Waits of 8 to 48 cycles land the apply inside the 47-cycle update, so 24 sits in the middle.
    wait_cycles(PRESET_DELAY);
    send_apply();
    model.derotate();
    ring[(processed - 1) % RING] = model.expected;
    note($sformatf("TRP %0d preset to %0.2f samples during the loop update", t, preset_samples));
    wait_status_clear(0);
  endtask

  // configuration

  task automatic configure_core(bit track, bit window, int target_early, int threshold, int half_spacing,
                                int kp_delay, int ki_delay, int kp_doppler, int ki_doppler);
    ahb_write(ADDRESS_CONTROL, {30'd0, window, track});
    ahb_write(ADDRESS_WINDOW, (32'd288 << 16) | (32'(threshold) << 8) | 32'(target_early));
    ahb_write(ADDRESS_BINS, (32'd14 << 8) | 32'(half_spacing));
    ahb_write(ADDRESS_GAINS, (32'(ki_doppler) << 12) | (32'(kp_doppler) << 8) | (32'(ki_delay) << 4) | 32'(kp_delay));
  endtask

  // Configure a TRP and have the channel send the same pilots.
  task automatic configure_pilots(int t, int comb, int period, int slot_offset, int symbol_mask, int band_first,
                                  int band_last, int nid, real preset_samples);
    int preset;
    preset = int'(preset_samples * 16.0);
    ahb_write(register_address(t, TRP_CONTROL), 32'h1 | (32'(comb) << 1) | 32'h8);
    ahb_write(register_address(t, TRP_PATTERN), (32'(symbol_mask) << 10) | (32'(slot_offset) << 2) | 32'(period));
    ahb_write(register_address(t, TRP_BAND), (32'(nid) << 20) | (32'(band_last) << 10) | 32'(band_first));
    ahb_write(register_address(t, TRP_PRESET), 32'(preset) & 32'hFFFF);
    channel.sends[t] = 1;
    channel.comb[t] = comb;
    channel.period[t] = period;
    channel.slot_offset[t] = slot_offset;
    channel.symbol_mask[t] = symbol_mask;
    channel.nid[t] = nid;
  endtask

  task automatic configure_trp(int t, int period, int slot_offset, int symbol_mask, int nid, real preset_samples);
    configure_pilots(t, t, period, slot_offset, symbol_mask, 0, PILOTS - 1, nid, preset_samples);
  endtask

  task automatic set_path(int t, real amplitude, real delay, real phase, real doppler_hz);
    channel.amplitude[t] = amplitude;
    channel.delay[t] = delay;
    channel.phase[t] = phase;
    channel.doppler_hz[t] = doppler_hz;
  endtask

  // traffic

  // Start bursts 8,600 cycles apart rather than the 52,608-cycle symbol period, to keep runs short.
  // A symbol's read-out begins about 8,300 cycles after its first beat and the next burst may
  // follow it through the symbol buffer, so this is the closest spacing that never stalls the FFT.
  task automatic send_symbol(int frame, int symbol, bit at_once = 0);
    while (burst_open || (!at_once && (cycle < last_start_cycle + SYMBOL_SPACING || cycle < burst_done_cycle + 200))) begin
      @(negedge clk);
    end
    windows_settled();

    // apply offsets that the FFT has taken on
    while (pending_due.size() > 0 && pending_due[0] <= symbols_started) begin
      fft_count++;
      channel.window_position += pending_offset[0];
      note($sformatf("FFT moves its window by %0d samples (count %0d)", pending_offset[0], fft_count));
      void'(pending_offset.pop_front());
      void'(pending_due.pop_front());
    end

    // keep the followed path on one bin of the profile that the model expects next
    if (follow_trp >= 0) begin
      channel.delay[follow_trp] = (real'(model.center_of(follow_trp)) + real'((2 * follow_bin - 7) * model.half_spacing())) / 16.0;
    end

    channel.make_symbol(frame, symbol, random);
    burst = channel.beats;
    burst_symbol = {3'(frame), 9'(symbol)};
    sent_beats[symbols_started % HISTORY] = channel.beats;
    sent_id[symbols_started % HISTORY] = burst_symbol;
    burst_sent = symbols_started;
    for (int a = 0; a < NUM_ANT; a++) begin
      beat[a] = 0;
    end

    // Leave one antenna's first beat out of fft_valid for a cycle, then go on with bin 1, which
    // carries no fft_first. The burst is then measured from the other antennas' first beats.
    if (lost_antenna >= 0) begin
      beat[lost_antenna] = 1;
      accept_cycle[lost_antenna][0] = 64'h7FFF_FFFF_FFFF_FFFF;
      pause_antenna = lost_antenna;
      pause_bin = 1;
      pause_cycles = 1;
      first_lost[lost_antenna] = 1;
      note($sformatf("antenna %0d loses the first beat of frame %0d, symbol %0d", lost_antenna, frame, symbol));
      lost_antenna = -1;
    end
    burst_open = 1;
    symbols_started++;
    last_start_cycle = cycle;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_burst_accepted();
    while (burst_open) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_readout_begun();
    while (readout_begun < processed || burst_open) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    while (burst_open || !aligned_drained()) begin
      @(negedge clk);
    end
    wait_cycles(100);
    windows_settled();
  endtask

  // Wait for every read-out, up to a limit, since a misaligned block can hold back a symbol for good.
  task automatic drain_within(int limit);
    longint start;
    start = cycle;
    while ((burst_open || !aligned_drained()) && cycle < start + limit) begin
      @(negedge clk);
    end
    if (burst_open) begin
      fail_always($sformatf("burst of frame %0d, symbol %0d not accepted after %0d cycles", burst_symbol[11:9], burst_symbol[8:0], limit));
    end else if (!aligned_drained()) begin
      fail_always($sformatf("read-out %0d of frame.symbol %s did not come within %0d cycles", aligned_oldest(),
                     sent_name(ring_sent[aligned_oldest() % RING]), limit));
    end
    wait_cycles(100);
    windows_settled();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(RESET_SETTLE + 4);
    clk_outputs_judged = 1;
    hclk_outputs_judged = 1;
    wait_cycles(40);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(20);
    check_register(ADDRESS_ID, ID_VALUE, "power-up");
    note("out of reset");
  endtask

  // Assert the core reset and drop whatever is in flight.
  function void enter_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    burst_open = 0;
    fft_valid = '0;
    fft_first = '0;
    for (int a = 0; a < NUM_ANT; a++) begin
      beat[a] = NUM_BINS_FFT;
    end
  endfunction

  // Release the core reset, with the symbols in flight given up.
  function void leave_core_reset();
    for (int s = 0; s < NUM_STREAM; s++) begin
      read_symbol[s] = processed;
      read_bin[s] = 0;
    end
    readout_begun = processed;
    for (int a = 0; a < NUM_ANT; a++) begin
      first_lost[a] = 0;
      lagging[a] = 0;
    end
    model.core_reset();
    rst_n = 1'b1;
    core_in_reset = 0;
    release_cycle = cycle;
    ready_cycle = -1;
    first_ready_count = 0;
  endfunction

  task automatic hold_core_reset(int length);
    enter_core_reset();
    note($sformatf("core reset for %0d cycles", length));
    wait_cycles(length);
    leave_core_reset();
  endtask

  // Hold the core reset in mid-traffic, then send the next symbol and read a register at once.
  task automatic core_reset(int length, int frame, int symbol, int address);
    bit [31:0] data;
    hold_core_reset(length);
    fork
      send_symbol(frame, symbol, 1);
      begin
        ahb_read(address, data);
        if (data !== shadow[address >> 2]) begin
          fail($sformatf("register %03h reads %08h after the core reset, expected %08h", address, data, shadow[address >> 2]));
        end
      end
    join
  endtask

  // Let the end of the core reset reach u_antenna0 and u_antenna3 one cycle after u_antenna1 and
  // u_antenna2. The skew is applied inside the design by rta_reset_skew, which only the reset
  // skew bench compiles, so a bench built without it fails here rather than run unskewed.
  task automatic skew_partition_reset();
    int count;
    skew_request = 1'b1;
    count = 0;
    while (skew_done !== 1'b1 && count < SKEW_LIMIT) begin
      @(negedge clk);
      count++;
    end
    if (skew_done !== 1'b1) begin
      fail_always($sformatf("no partition reset skew within %0d cycles, so this bench lacks rta_reset_skew", SKEW_LIMIT));
    end
    skew_request = 1'b0;
  endtask

  // Reset the core in mid-traffic. In the first cycle after the reset, present the next symbol's
  // first beat and write and read back a register.
  task automatic core_reset_resume(int length, int frame, int symbol, bit skew);
    bit [31:0] data;
    bit [31:0] value;
    int address;
    address = register_address(NUM_TRP - 1, TRP_PRESET);
    value = 32'(16'h5A00 + 16'(symbol));
    hold_core_reset(length);
    fault_sent = symbols_started;
    fork
      send_symbol(frame, symbol, 1);
      begin
        @(negedge hclk);
        ahb_write_read(address, value, data);
        if (data !== value) begin
          fail($sformatf("register %03h reads %08h after the core reset, written %08h", address, data, value));
        end
      end
      begin
        if (skew) begin
          skew_partition_reset();
        end
      end
    join
  endtask

  // Report the cycle in which each antenna took the first beat of the burst just accepted.
  function void report_first_beats();
    string cycles;
    cycles = "";
    for (int a = 0; a < NUM_ANT; a++) begin
      cycles = {cycles, $sformatf(" %0d", accept_cycle[a][0])};
    end
    note($sformatf("first beat taken on antennas 0 to %0d in cycles%s", NUM_ANT - 1, cycles));
  endfunction

  // tests

  // Every TRP over the full band, every symbol of the slot carrying pilots.
  task automatic test_workload();
    real amplitude [4] = '{2300.0, 2000.0, 1900.0, 1800.0};
    real delay [4] = '{13.3, 15.75, 19.1, 24.6};
    real phase [4] = '{0.10, 0.55, 0.80, 0.30};
    real doppler [4] = '{150.0, -80.0, 40.0, 220.0};
    real preset [4] = '{13.0, 16.0, 19.0, 24.5};
    int nid [4] = '{17, 301, 522, 1003};
    configure_core(1, 1, 8, 2, 8, 1, 5, 2, 1);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, amplitude[t], delay[t], phase[t], doppler[t]);
      configure_trp(t, 0, 0, 'h3FFC, nid[t], preset[t]);
    end
    apply_configuration();
    for (int n = 2; n < 6; n++) begin
      send_symbol(0, n);
      if (n == 3) begin
        $display("FIGURE first_burst_start_ns %0.1f", accept_cycle[0][0] * period_ns);
        $display("FIGURE first_burst_end_ns %0.1f", accept_cycle[0][NUM_BINS_FFT-1] * period_ns);
        wait_readout_begun();
        snapshot("mid-run");
      end
    end
    drain();
    snapshot("end");
    if (windows_seen == 0) begin
      fail("the workload issued no window offset");
    end
    $display("FIGURE burst_cycles %0d", burst_cycles_max);
    $display("FIGURE readout_cycles %0d", readout_cycles_max);
    $display("FIGURE window_latency_cycles %0d", window_latency_max);
    $display("FIGURE last_readout_start_ns %0.1f", readout_first[(processed - 1) % RING] * period_ns);
    $display("FIGURE last_readout_end_ns %0.1f", readout_last[(processed - 1) % RING] * period_ns);
  endtask

  // Pilots in symbols 1, 11 and 13. The offset asked for after symbol 1 is still outstanding when
  // the reset hits symbol 12, and the FFT only takes it on at symbol 13.
  task automatic test_reset_core();
    longint step_before;
    configure_core(1, 1, 8, 2, 8, 1, 4, 3, 0);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 1900.0, 12.2 + 1.1 * t, 0.2 * t, 120.0 - 50.0 * t);
      configure_trp(t, 0, 0, 'h2802, 40 + 9 * t, 12.0 + 1.0 * t);
    end
    apply_configuration();
    fft_lateness = 2;
    send_symbol(0, 1);
    send_symbol(0, 11);
    wait_readout_begun();
    snapshot("before the reset");
    step_before = model.nu[0];

    // stop one stream so that the reset meets both a read-out and a burst
    ready_held_low[3] = 1;
    send_symbol(0, 12);
    wait_cycles(2000);
    core_reset(30, 0, 13, ADDRESS_GAINS);
    ready_held_low[3] = 0;
    drain();
    snapshot("after the reset");
    if (model.nu[0] != step_before) begin
      fail("the Doppler loop moved on the first pilot symbol after the reset");
    end
  endtask

  // A cyclic prefix of 5 samples is shorter than the early target, so the offset puts the later
  // path at its edge. A threshold of 0 is taken as 1.
  task automatic test_reset_fabric();
    register_image_t defaults;
    bit [31:0] data;
    configure_core(1, 1, 8, 2, 8, 0, 4, 3, 0);
    ahb_write(ADDRESS_WINDOW, (32'd5 << 16) | 32'd8);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 1900.0, 9.0 + 2.3 * t, 0.15 * t, 30.0 * t);
      configure_trp(t, 0, 0, 'h3FFC, 77 * t, 9.0 + 2.3 * t);
    end
    apply_configuration();

    // pilot pair seven symbols apart
    send_symbol(0, 2);
    send_symbol(0, 9);
    wait_cycles(1500);

    // reset the fabric alone while the burst runs
    note("fabric reset");
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge hclk);
    ahb_write_read(register_address(NUM_TRP - 1, TRP_PRESET), 32'h0000_1234, data);
    if (data !== 32'h0000_1234) begin
      fail($sformatf("read-back after the fabric reset gives %08h", data));
    end

    // expect the defaults everywhere else
    default_registers(defaults);
    shadow = defaults;
    shadow[register_address(NUM_TRP - 1, TRP_PRESET) >> 2] = 32'h0000_1234;
    for (int address = ADDRESS_ID; address < register_address(NUM_TRP, 0); address += 4) begin
      if (is_configuration(address) || address == ADDRESS_ID) begin
        check_register(address, shadow[address >> 2], "after the fabric reset");
      end
    end
    note("registers at their defaults");
    drain();
    snapshot("end");
  endtask

  task automatic test_stalls();
    configure_core(1, 1, 8, 2, 8, 1, 4, 2, 2);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 1900.0, 10.0 + 0.7 * t, 0.25 * t, 50.0 * t);
      configure_trp(t, 0, 0, 'h3FFC, 11 * t + 5, 10.0 + 0.7 * t);
    end
    apply_with_held_write(ADDRESS_WINDOW);
    fft_gap_percent = 10;
    for (int s = 0; s < NUM_STREAM; s++) begin
      ready_percent[s] = 65 + 2 * s;
    end
    send_symbol(0, 4);
    drain();
    snapshot("end");
  endtask

  task automatic test_long_stall();
    configure_core(1, 0, 8, 2, 8, 1, 4, 2, 2);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 1900.0, 6.0 + 1.5 * t, 0.3 * t, -40.0 * t);
      configure_trp(t, 0, 0, 'h3FFC, 200 + t, 6.0 + 1.5 * t);
    end

    // Place the last TRP's path a sample after its bins, so that the update that the preset
    // replaces would have moved its delay by half a sample. The preset centres the bins on the
    // path, which leaves the main-bin choice of the next symbol on a near tie.
    set_path(NUM_TRP - 1, 1900.0, 7.0 + 1.5 * (NUM_TRP - 1), 0.3 * (NUM_TRP - 1), -40.0 * (NUM_TRP - 1));
    apply_configuration();
    send_symbol(0, 2);
    preset_during_update(NUM_TRP - 1, 7.0 + 1.5 * (NUM_TRP - 1));
    wait_readout_begun();
    wait_cycles(100);
    ready_held_low[STALLED_STREAM] = 1;
    note($sformatf("stream %0d stopped", STALLED_STREAM));

    // pilot pair eleven symbols apart
    send_symbol(0, 13);
    wait_cycles(5000);
    ready_held_low[STALLED_STREAM] = 0;
    note($sformatf("stream %0d released with %0d beats of the burst accepted", STALLED_STREAM, beat[0]));
    drain();
    snapshot("end");
  endtask

  // Check that TRP 0's derotated pilots have no phase slope across the band.
  task automatic check_flat_phase();
    bit gold [2*PILOTS];
    real z_re [PILOTS];
    real z_im [PILOTS];
    real x;
    real y;
    real sum_re;
    real sum_im;
    real slope;
    real residual;
    real mean_re;
    real mean_im;
    real deviation;
    real worst;
    int b;
    int s;
    gold_sequence(int'(burst_symbol[8:0]), channel.nid[0], gold);
    for (int a = 0; a < NUM_ANT; a++) begin
      s = a * NUM_TRP;
      for (int m = 0; m < PILOTS; m++) begin
        b = subcarrier_bin(pilot_subcarrier(channel.comb[0], m));
        x = real'($signed(last_words[s][b][15:0]));
        y = real'($signed(last_words[s][b][31:16]));
        z_re[m] = (gold[2 * m] ? -1.0 : 1.0) * x + (gold[2 * m + 1] ? -1.0 : 1.0) * y;
        z_im[m] = (gold[2 * m] ? -1.0 : 1.0) * y - (gold[2 * m + 1] ? -1.0 : 1.0) * x;
      end
      sum_re = 0.0;
      sum_im = 0.0;
      mean_re = 0.0;
      mean_im = 0.0;
      for (int m = 0; m < PILOTS - 1; m++) begin
        sum_re += z_re[m] * z_re[m + 1] + z_im[m] * z_im[m + 1];
        sum_im += z_re[m] * z_im[m + 1] - z_im[m] * z_re[m + 1];
        mean_re += z_re[m];
        mean_im += z_im[m];
      end
      slope = $atan2(sum_im, sum_re);
      residual = -slope * NUM_BINS_FFT / (TWO_PI * 4.0);
      worst = 0.0;
      for (int m = 0; m < PILOTS - 1; m++) begin
        deviation = $atan2(z_im[m] * mean_re - z_re[m] * mean_im, z_re[m] * mean_re + z_im[m] * mean_im);
        if (deviation < 0.0) begin
          deviation = -deviation;
        end
        if (deviation > worst) begin
          worst = deviation;
        end
      end
      note($sformatf("antenna %0d: residual delay %0.3f samples, widest phase step %0.3f rad", a, residual, worst));
      if (residual > 0.2 || residual < -0.2 || worst > 0.5) begin
        fail($sformatf("antenna %0d: derotated pilots are not flat in phase", a));
      end
    end
  endtask

  task automatic test_fractional();
    configure_core(1, 0, 8, 2, 8, 0, 4, 3, 0);
    set_path(0, 7000.0, 10.5, 0.37, 0.0);
    configure_trp(0, 0, 0, 'h3FFC, 612, 8.0);
    apply_configuration();

    // pilot pair six symbols apart
    send_symbol(0, 2);
    send_symbol(0, 8);
    drain();
    snapshot("end");
    note($sformatf("TRP 0 delay settled at %0.3f samples", model.center_of(0) / 16.0));
    check_flat_phase();
  endtask

  // Check a TRP's Doppler step in 1/65536 turn against the channel.
  function void check_doppler(int t, real tolerance);
    real want;
    real got;
    want = channel.doppler_hz[t] / SYMBOLS_PER_SECOND * 65536.0;
    got = real'(model.nu[t]) / 65536.0;
    note($sformatf("TRP %0d Doppler step %0.1f, channel %0.1f", t, got, want));
    if (got > want + tolerance || got < want - tolerance) begin
      fail($sformatf("TRP %0d Doppler step %0.1f is not near %0.1f", t, got, want));
    end
  endfunction

  // Pilots in symbols 2, 3 and 5, and the FFT takes the move at symbol 4, between two of them.
  // A Doppler gain shift of 15 makes the loop take each new estimate whole.
  task automatic test_window_move();
    real delay;
    configure_core(1, 1, 8, 2, 8, 0, 4, 15, 0);
    set_path(0, 7000.0, 22.25, 0.6, 300.0);
    configure_trp(0, 0, 0, 'h002C, 93, 22.0);
    apply_configuration();
    fft_lateness = 1;
    for (int n = 2; n < 6; n++) begin
      send_symbol(0, n);
    end
    drain();
    snapshot("end");
    delay = model.center_of(0) / 16.0;
    note($sformatf("TRP 0 delay %0.3f samples after a window move of %0d", delay, channel.window_position));
    if (channel.window_position == 0) begin
      fail("no window move took place");
    end
    if (delay > channel.delay[0] - channel.window_position + 0.5 || delay < channel.delay[0] - channel.window_position - 0.5) begin
      fail("TRP 0 delay did not follow the window move");
    end
    check_doppler(0, 70.0);
  endtask

  // Pilots every 20 ms: symbols 4 and 8 of frame 1 carry data and must leave frame 0's estimates alone.
  task automatic test_pilot_period();
    bit [31:0] earlier [4];
    configure_core(1, 1, 8, 2, 8, 0, 4, 3, 0);
    set_path(0, 7000.0, 9.3, 0.2, 60.0);
    configure_trp(0, 1, 0, 'h0110, 450, 9.0);
    apply_configuration();
    send_symbol(0, 4);
    wait_readout_begun();
    snapshot("frame 0");
    for (int i = 0; i < 4; i++) begin
      earlier[i] = model.status_value(register_address(0, TRP_DELAY + 4 * i));
    end
    send_symbol(1, 4);
    send_symbol(1, 8);
    drain();
    snapshot("frame 1");

    // compare all but the phase, which moves on by the Doppler step every symbol
    for (int i = 0; i < 4; i++) begin
      if (TRP_DELAY + 4 * i != TRP_PHASE && model.status_value(register_address(0, TRP_DELAY + 4 * i)) != earlier[i]) begin
        fail("the odd frame moved the estimates");
      end
    end
  endtask

  // Pilots in symbols 1 and 13 of one slot in every 20: only the pair 12 symbols apart counts.
  // Frame 7 wraps to frame 0, so the second pair's index falls.
  task automatic test_doppler_spacing();
    configure_core(1, 0, 8, 2, 8, 0, 4, 15, 0);
    set_path(0, 7000.0, 6.25, 0.45, 100.0);
    configure_trp(0, 0, 0, 'h2002, 333, 6.0);
    apply_configuration();
    send_symbol(7, 1);
    send_symbol(7, 13);
    send_symbol(8, 1);
    drain();
    snapshot("end");
    check_doppler(0, 0.12 * 100.0 / SYMBOLS_PER_SECOND * 65536.0);
  endtask

  // The last TRP's band lies above k = 0 and ends past the last pilot. The last antenna reports
  // another window count, which the next snapshot shows as misaligned and the one after clears.
  task automatic test_hold();
    configure_core(1, 0, 8, 2, 8, 1, 4, 2, 2);
    for (int t = 0; t < NUM_TRP - 1; t++) begin
      set_path(t, 1900.0, 7.0 + 1.2 * t, 0.1 * t, 25.0 * t);
      configure_trp(t, 0, 0, 'h0110, 3 * t, 7.0 + 1.2 * t);
    end
    set_path(NUM_TRP - 1, 1900.0, 8.2, 0.3, 40.0);
    configure_pilots(NUM_TRP - 1, 1, 0, 0, 'h0110, 430, 1000, 5, 8.2);
    apply_configuration();
    hold_pattern = 1;
    count_skew[NUM_ANT - 1] = 2'd1;
    send_symbol(0, 4);
    wait_burst_accepted();
    count_skew[NUM_ANT - 1] = 2'd0;
    drain();
    note($sformatf("stream 0 stopped %0d times", hold_stops));
    snapshot("end");
    snapshot("again");
  endtask

  task automatic test_powerup();
    register_image_t defaults;
    default_registers(defaults);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 1900.0, 5.0 + t, 0.2 * t, 0.0);
    end
    for (int address = ADDRESS_ID; address < register_address(NUM_TRP, 0); address += 4) begin
      if (is_configuration(address)) begin
        check_register(address, defaults[address >> 2], "power-up");
      end
    end
    for (int address = register_address(NUM_TRP, 0); address < register_address(4, 0); address += 4) begin
      check_register(address, 32'h0, "absent TRP");
    end

    // check the decoding without an apply
    ahb_write(ADDRESS_ID, 32'h0);
    check_register(ADDRESS_ID, ID_VALUE, "write to ID");
    ahb_write('h0F0, 32'hFFFF_FFFF);
    check_register('h0F0, 32'h0, "unmapped address");
    ahb_write('h410, 32'hFFFF_FFFF);
    check_register('h410, 32'h0, "address above the TRP block");
    ahb_write(register_address(0, TRP_DELAY), 32'hFFFF_FFFF);
    check_register(register_address(0, TRP_DELAY), 32'h0, "write to TRP_DELAY");
    hsize = 3'b000;
    ahb_write(ADDRESS_WINDOW, 32'h0123_4567);
    hsize = 3'b010;
    check_register(ADDRESS_WINDOW, 32'h0123_4567 & register_mask(ADDRESS_WINDOW), "byte-sized write");
    ahb_write(ADDRESS_WINDOW, defaults[ADDRESS_WINDOW >> 2]);
    note("register decoding checked");
    send_symbol(0, 4);
    drain();
    snapshot("end");
    if (windows_seen != 0) begin
      fail("a window offset was issued with the defaults");
    end
  endtask

  // Narrow bands on all four combs, first under clutter, then with clean paths that ask for an
  // earlier window and jump before the FFT moves it.
  task automatic test_narrow_band();
    watchdog_cycles = 200000;

    // Bury the paths in QPSK clutter near full scale, so that every pilot's top Booth digit is
    // two. The widest bins and a proportional gain of 1 carry small power changes into the delay.
    channel.clutter = 28000.0;
    configure_core(1, 0, 8, 2, 255, 0, 3, 1, 4);
    set_path(0, 1500.0, 700.3, 0.3, 90.0);
    configure_pilots(0, 0, 0, 0, 'h3FFC, 37, 801, 71, 700.0);

    // mask symbol 9 for TRP 1
    set_path(1, 1500.0, -300.6, 0.7, -60.0);
    configure_pilots(1, 1, 0, 0, 'h3DFC, 150, 700, 402, -300.0);
    apply_configuration();

    // hold TRP 0's path on bin 1, so that bin 0 enters every delay error
    follow_trp = 0;
    follow_bin = 1;
    send_symbol(0, 2);
    send_symbol(0, 3);
    send_symbol(0, 8);

    // Hold antenna 0's last beat of symbol 9 for longer than a ramp write and a read-out. Symbol 9
    // is masked for TRP 1, so the profile closes before that beat, at TRP 0's last pilot.
    send_symbol(0, 9);
    pause_antenna = 0;
    pause_bin = NUM_BINS_FFT - 1;
    pause_cycles = 9000;
    note("antenna 0 stops before its last beat");

    // send symbol 18, in a slot without pilots
    send_symbol(0, 10);
    send_symbol(0, 18);
    send_symbol(0, 12);
    send_symbol(0, 13);
    wait_readout_begun();
    snapshot("noisy bands");

    // place clean paths early in the window, on combs 2 and 3
    channel.clutter = 0.0;
    follow_trp = -1;
    configure_core(1, 1, 8, 2, 16, 1, 5, 2, 2);
    set_path(0, 2000.0, 3.0, 0.2, 50.0);
    configure_pilots(0, 2, 0, 0, 'h3FFC, 0, PILOTS - 1, 19, 3.0);
    set_path(1, 1800.0, 4.5, 0.6, -30.0);
    configure_pilots(1, 3, 0, 0, 'h3FFC, 5, 810, 233, 4.5);
    apply_configuration();
    send_symbol(1, 4);

    // move both paths later before the FFT takes the earlier window
    set_path(0, 2000.0, 9.0, 0.2, 50.0);
    set_path(1, 1800.0, 10.5, 0.6, -30.0);
    note("paths move 6 samples later");
    send_symbol(1, 5);
    send_symbol(1, 6);
    send_symbol(1, 7);
    drain();
    snapshot("end");
    if (negative_offsets == 0) begin
      fail("no window offset moved the window earlier");
    end
    if (moved_offsets == 0) begin
      fail("no moved symbol issued the next offset");
    end
    note($sformatf("%0d offsets earlier, %0d issued by moved symbols", negative_offsets, moved_offsets));
  endtask

  // Every symbol of the slot carries both TRPs' pilots, and the paths sit near the early target,
  // so no window offset is due.
  task automatic configure_recovery();
    configure_core(1, 1, 8, 2, 8, 1, 4, 3, 0);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 2000.0 - 100.0 * t, 9.3 + 1.1 * t, 0.15 + 0.2 * t, 80.0 - 50.0 * t);
      configure_trp(t, 0, 0, 'h3FFC, 60 + 7 * t, 9.0 + 1.0 * t);
    end
    apply_configuration();
    check_identity = 1;
  endtask

  // The core reset comes during symbol 3's read-out, and its end reaches the partitions a cycle
  // apart at symbol 4's first beat.
  task automatic test_reset_skew();
    configure_recovery();
    send_symbol(0, 2);
    send_symbol(0, 3);
    wait_readout_begun();
    wait_cycles(1000);
    core_reset_resume(24, 0, 4, 1);
    wait_burst_accepted();
    report_first_beats();
    send_symbol(0, 5);
    send_symbol(0, 6);
    drain_within(DRAIN_LIMIT);
    snapshot("end");
    check_realigned();
  endtask

  // Antenna 2 loses the first beat of symbol 4 and sends the rest of it.
  task automatic test_lost_first();
    configure_recovery();
    send_symbol(0, 2);
    send_symbol(0, 3);
    lost_antenna = 2;
    fault_sent = symbols_started;
    send_symbol(0, 4);
    send_symbol(0, 5);
    send_symbol(0, 6);
    drain_within(DRAIN_LIMIT);
    snapshot("end");
    check_realigned();
  endtask

  // The core reset comes 1,500 cycles into symbol 3's burst, while symbol 2 is read out.
  task automatic test_reset_burst();
    configure_recovery();
    send_symbol(0, 2);
    send_symbol(0, 3);
    wait_cycles(1500);
    core_reset_resume(30, 0, 4, 0);
    wait_burst_accepted();
    report_first_beats();
    send_symbol(0, 5);
    send_symbol(0, 6);
    drain_within(DRAIN_LIMIT);
    snapshot("end");
    check_realigned();
  endtask

  // Swap between two pilot configurations, each with its own comb, band, nid and bin centre preset.
  task automatic configure_version(int version);
    for (int t = 0; t < NUM_TRP; t++) begin
      if (version == 0) begin
        configure_pilots(t, t, 0, 0, 'h3FFC, 0, PILOTS - 1, 40 + 9 * t, 9.0 + 1.0 * t);
      end else begin
        configure_pilots(t, (t + 2) % 4, 0, 0, 'h3FFC, 100 + 20 * t, 700 - 30 * t, 300 + 311 * t, 11.5 + 1.0 * t);
      end
    end
  endtask

  // Wait for the open burst, and report a deadlock rather than wait for the watchdog.
  task automatic wait_burst_within(int limit);
    longint start;
    string beats;
    start = cycle;
    while (burst_open && cycle < start + limit) begin
      @(negedge clk);
    end
    if (burst_open) begin
      beats = "";
      for (int a = 0; a < NUM_ANT; a++) begin
        beats = {beats, $sformatf(" %0d", beat[a])};
      end
      fail_always($sformatf("burst of frame %0d, symbol %0d not accepted after %0d cycles: fft_ready %b, beats taken on antennas 0 to %0d:%s",
                            burst_symbol[11:9], burst_symbol[8:0], limit, fft_ready, NUM_ANT - 1, beats));
    end
  endtask

  // Check the words of the last read-out against the model, as one verdict.
  function void judge_words(string what);
    int slot;
    slot = (processed - 1) % RING;
    if (ring_errors[slot] != 0) begin
      fail_always($sformatf("%s: %0d of %0d words differ from the model", what, ring_errors[slot], NUM_STREAM * NUM_BINS_FFT));
    end else begin
      note($sformatf("%s: every word matches the model", what));
    end
  endfunction

  // One apply pending across a core reset. Round 0 writes APPLY just before the reset, so the core
  // may take it before the reset acts; later rounds write it during the reset. Rounds 0 and 1
  // hold the first beat valid from the first cycle after the reset, round 2 presents it in the
  // first cycle with fft_ready high on every antenna, and round 3 one cycle later.
  task automatic apply_reset_round(int round);
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] value;
    int address;
    int edge_number;
    int ready_edge;
    string label;
    address = register_address(NUM_TRP - 1, TRP_PRESET);
    value = 32'(16'h3A00 + 16'(round));
    label = $sformatf("round %0d", round);

    // lose a burst to the reset
    send_symbol(0, 4 + 2 * round);
    wait_cycles(1500);
    configure_version((round + 1) % 2);
    note($sformatf("%s: configuration %0d written", label, (round + 1) % 2));
    if (round == 0) begin
      send_apply();
      @(negedge clk);
      enter_core_reset();
      note($sformatf("%s: core reset right behind the apply", label));
    end else begin
      @(negedge clk);
      enter_core_reset();
      note($sformatf("%s: core reset, then the apply", label));
      wait_cycles(RESET_SETTLE + 4);
      send_apply();
      ahb_read(ADDRESS_STATUS, status);
      if (!status[0]) begin
        fail_always($sformatf("%s: STATUS.apply_pending reads 0 during the core reset", label));
      end
    end
    wait_cycles(RESET_SETTLE + 4);
    leave_core_reset();
    note($sformatf("%s: core reset ends after %0d cycles", label, release_cycle - core_reset_cycle));

    // present the first beat and access a register at once
    first_after_ready = round >= 2;
    first_delay = round - 2;
    fork
      send_symbol(0, 5 + 2 * round, 1);
      begin
        @(negedge hclk);
        ahb_write_read(address, value, data);
        if (data !== value) begin
          fail_always($sformatf("%s: register %03h reads %08h after the core reset, written %08h", label, address, data, value));
        end
      end
    join
    wait_burst_within(DRAIN_LIMIT);
    first_after_ready = 0;

    // check the first beat's edge
    ready_edge = int'(ready_cycle - release_cycle);
    for (int a = 0; a < NUM_ANT; a++) begin
      edge_number = int'(accept_cycle[a][0] - release_cycle);
      if (edge_number != ready_edge + 1 + (round >= 2 ? round - 2 : 0)) begin
        fail_always($sformatf("%s: antenna %0d took its first beat at edge %0d, with fft_ready high from edge %0d", label, a, edge_number, ready_edge));
      end
    end
    note($sformatf("%s: fft_ready high on every antenna from edge %0d, first beat taken at edge %0d", label, ready_edge,
                   accept_cycle[0][0] - release_cycle));
    if (ready_edge != RESET_SETTLE) begin
      fail_always($sformatf("%s: fft_ready high on every antenna from edge %0d after the core reset, not edge %0d", label, ready_edge, RESET_SETTLE));
    end
    wait_status_clear(0);
    drain_within(DRAIN_LIMIT);
    judge_words($sformatf("%s: read-out of frame 0, symbol %0d", label, 5 + 2 * round));
    snapshot(label);
  endtask

  // A new pilot configuration and preset, applied while a core reset holds the core, must be used
  // by every partition and the top alike from the first symbol after the reset.
  task automatic test_apply_reset();
    configure_core(1, 0, 8, 2, 8, 1, 4, 3, 0);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 1900.0, 9.3 + 1.1 * t, 0.15 + 0.2 * t, 60.0 - 40.0 * t);
    end
    configure_version(0);
    apply_configuration();
    send_symbol(0, 2);
    drain();
    snapshot("configuration 0");
    for (int round = 0; round < 4; round++) begin
      apply_reset_round(round);
    end
    if (windows_seen != 0) begin
      fail("a window offset was issued with window_enable clear");
    end
  endtask

  // Read the window status fields, which the core reset must leave alone.
  task automatic read_kept_status(output bit [31:0] status, output bit [31:0] path [NUM_TRP]);
    ahb_read(ADDRESS_STATUS, status);
    for (int t = 0; t < NUM_TRP; t++) begin
      ahb_read(register_address(t, TRP_PATH), path[t]);
    end
  endtask

  // The cyclic prefix of 5 samples is shorter than the spread of the paths, so every window
  // choice sets STATUS.spread, and each path sits above the centre of its bins.
  task automatic test_status_reset();
    bit [31:0] status_before;
    bit [31:0] path_before [NUM_TRP];
    bit [31:0] status;
    bit [31:0] path [NUM_TRP];
    configure_core(1, 1, 8, 2, 8, 0, 4, 3, 0);
    ahb_write(ADDRESS_WINDOW, (32'd5 << 16) | (32'd2 << 8) | 32'd8);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 1900.0, 9.3 + 4.0 * t, 0.2 * t, 40.0 * t);
      configure_trp(t, 0, 0, 'h3FFC, 29 + 50 * t, 9.0 + 4.0 * t);
    end
    apply_configuration();
    send_symbol(0, 2);
    send_symbol(0, 3);
    wait_readout_begun();
    snapshot("before the reset");

    // make sure the fields hold something to lose
    read_kept_status(status_before, path_before);
    if (!status_before[2]) begin
      fail_always("STATUS.spread is 0 before the core reset, so the run checks nothing");
    end
    for (int t = 0; t < NUM_TRP; t++) begin
      if (path_before[t][2:0] == 3'd0 || !path_before[t][8]) begin
        fail_always($sformatf("TRP %0d: TRP_PATH reads %08h before the core reset, so the run checks nothing", t, path_before[t]));
      end
    end
    note($sformatf("before the reset: STATUS %08h, TRP_PATH of TRP 0 %08h", status_before, path_before[0]));

    // reset the core alone in the next burst, then read in the first cycle after it
    send_symbol(0, 4);
    wait_cycles(1500);
    hold_core_reset(30);
    read_kept_status(status, path);
    if ((status & 32'h1C) !== (status_before & 32'h1C)) begin
      fail_always($sformatf("STATUS reads %08h after the core reset, %08h before it, with no snapshot between", status, status_before));
    end
    for (int t = 0; t < NUM_TRP; t++) begin
      if (path[t] !== path_before[t]) begin
        fail_always($sformatf("TRP %0d: TRP_PATH reads %08h after the core reset, %08h before it, with no snapshot between", t, path[t], path_before[t]));
      end
    end

    // snapshot the core after the reset
    snapshot("after the reset");
    read_kept_status(status, path);
    if (status[2] !== status_before[2]) begin
      fail_always($sformatf("STATUS.spread is %b after the core reset, %b before it", status[2], status_before[2]));
    end
    for (int t = 0; t < NUM_TRP; t++) begin
      if (path[t][2:0] !== path_before[t][2:0]) begin
        fail_always($sformatf("TRP %0d: main bin %0d after the core reset, %0d before it", t, path[t][2:0], path_before[t][2:0]));
      end
      if (path[t][8] !== 1'b0) begin
        fail_always($sformatf("TRP %0d: main path still valid after the core reset", t));
      end
    end
    note($sformatf("after the reset: STATUS %08h, TRP_PATH of TRP 0 %08h", status, path[0]));

    // carry on
    send_symbol(0, 5);
    send_symbol(0, 6);
    drain();
    snapshot("end");
  endtask

  // Offer the next symbol's first beat a given number of cycles after the last beat of the
  // previous one, and report how soon each antenna took it.
  task automatic close_burst(int frame, int symbol, int gap);
    longint last_beat [NUM_ANT];
    longint offered;
    longint taken_after;
    string cycles;
    wait_burst_accepted();
    for (int a = 0; a < NUM_ANT; a++) begin
      last_beat[a] = accept_cycle[a][NUM_BINS_FFT-1];
    end
    first_gap = gap;
    send_symbol(frame, symbol, 1);
    wait_burst_within(DRAIN_LIMIT);
    first_gap = 0;
    cycles = "";
    for (int a = 0; a < NUM_ANT; a++) begin
      offered = offer_cycle[a] + 1 - last_beat[a];
      taken_after = accept_cycle[a][0] - last_beat[a];
      if (offered > gap) begin
        fail_always($sformatf("antenna %0d: first beat of frame %0d, symbol %0d offered %0d cycles after the last beat, not %0d",
                              a, frame, symbol, offered, gap));
      end
      cycles = {cycles, $sformatf(" %0d/%0d", offered, taken_after)};
    end
    note($sformatf("frame %0d, symbol %0d: first beat offered/taken after the last beat, antennas 0 to %0d:%s",
                   frame, symbol, NUM_ANT - 1, cycles));
  endtask

  // Bursts follow one another at once. TRP 0 alone has pilots in symbol 13, on comb 0, so its
  // last pilot is in bin 4094, and the next burst is offered 9 cycles after it.
  task automatic test_burst_close();
    int frames [5] = '{0, 0, 0, 0, 1};
    int symbols [5] = '{3, 4, 5, 13, 2};
    int gaps [5] = '{3, 6, 10, 10, 9};
    configure_core(1, 0, 8, 2, 8, 1, 4, 3, 0);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 2000.0 - 100.0 * t, 9.3 + 1.1 * t, 0.15 + 0.2 * t, 80.0 - 50.0 * t);
      configure_trp(t, 0, 0, t == 0 ? 'h3FFC : 'h1FFC, 60 + 7 * t, 9.0 + 1.0 * t);
    end
    apply_configuration();
    check_identity = 1;
    send_symbol(0, 2);

    // stop at the first burst that is not accepted
    for (int i = 0; i < 5; i++) begin
      close_burst(frames[i], symbols[i], gaps[i]);
      if (burst_open) begin
        break;
      end
      if (symbols[i] == 13 && model.last_pilot_bin != NUM_BINS_FFT - 2) begin
        fail_always($sformatf("symbol 13's last tracking pilot is in bin %0d, not %0d", model.last_pilot_bin, NUM_BINS_FFT - 2));
      end
    end
    drain_within(DRAIN_LIMIT);
    snapshot("end");
    if (model.symbols != 6 || aligned_oldest() != 6) begin
      fail_always($sformatf("%0d of 6 symbols combined and %0d read out", model.symbols, aligned_oldest()));
    end
  endtask

  // Check every enabled TRP's main path as the status registers give it, the bin centre plus the
  // main bin's offset, against the window that the FFT cuts after the offsets still pending.
  task automatic check_path_registers();
    bit [31:0] delay;
    bit [31:0] path;
    int pending;
    int cp_length;
    int main_path;
    pending = 0;
    for (int i = 0; i < pending_offset.size(); i++) begin
      pending += pending_offset[i];
    end
    cp_length = model.field(ADDRESS_WINDOW, 16, 10);
    for (int t = 0; t < NUM_TRP; t++) begin
      if (!model.trp_enable(t)) begin
        continue;
      end
      ahb_read(register_address(t, TRP_DELAY), delay);
      ahb_read(register_address(t, TRP_PATH), path);
      if (!path[8]) begin
        fail_always($sformatf("TRP %0d: TRP_PATH reads %08h, with no main path", t, path));
        continue;
      end
      main_path = int'($signed(delay[15:0])) + (2 * int'(path[2:0]) - 7) * model.half_spacing() - 16 * pending;
      if (main_path < 0 || main_path > 16 * cp_length) begin
        fail_always($sformatf("TRP %0d: main path %0d/16 samples from the window start by TRP_DELAY and TRP_PATH, outside 0 to %0d",
                              t, main_path, cp_length));
      end else begin
        note($sformatf("TRP %0d: main path %0d/16 samples from the window start by TRP_DELAY and TRP_PATH", t, main_path));
      end
    end
  endtask

  // TRP 0 has pilots in every symbol of slot 0 and TRP 1 in symbol 0 alone, so symbol 1 moves the
  // window while TRP 1's main path is kept from symbol 0. The kept path must move with the window,
  // or the rule asks for the same offset again and leaves TRP 1 before the window start.
  task automatic test_kept_path();
    configure_core(1, 1, 8, 1, 8, 2, 6, 2, 6);
    set_path(0, 2000.0, 40.0, 0.2, 0.0);
    configure_trp(0, 0, 0, 'h3FFF, 123, 40.0);
    set_path(1, 1800.0, 24.0, 0.6, 0.0);
    configure_trp(1, 0, 0, 'h0001, 456, 24.0);
    apply_configuration();
    check_paths = 1;
    for (int n = 0; n < 4; n++) begin
      send_symbol(0, n);
    end
    drain();
    snapshot("end");
    check_paths_in_window("end");
    check_path_registers();
    if (windows_seen == 0) begin
      fail_always("no window offset was issued, so the run checks nothing");
    end
    note($sformatf("%0d window offsets, FFT window at %0d samples", windows_seen, channel.window_position));
  endtask

  // Start a symbol after a core reset at one of SNAPSHOT_PHASES phases of hclk, write SNAPSHOT a
  // set number of cycles after antenna 0 takes bin 4094, and check that the copy shows the offset
  // of the symbol outstanding only together with its count.
  task automatic snapshot_offset_round(int round, int delay, int phase, output bit copy_old, output bit copy_new);
    bit [31:0] symbols;
    bit [31:0] status;
    real phase_start;
    bit outstanding_before;
    int offsets_before;
    longint bin_cycle;

    // drop the offset of the previous round, which the FFT never applies
    hold_core_reset(30);
    pending_offset.delete();
    pending_due.delete();
    wait_cycles(2 * RESET_SETTLE);
    outstanding_before = model.outstanding;
    offsets_before = model.offsets;

    // start the burst at the chosen hclk phase
    phase_start = HCLK_PERIOD * phase / SNAPSHOT_PHASES;
    @(negedge clk);
    while (hclk_phase() < phase_start || hclk_phase() >= phase_start + HCLK_PERIOD / SNAPSHOT_PHASES) begin
      @(negedge clk);
    end
    send_symbol(0, round % 14, 1);

    // write SNAPSHOT after bin 4094
    while (burst_open && beat[0] < NUM_BINS_FFT - 1) begin
      @(negedge clk);
    end
    bin_cycle = accept_cycle[0][NUM_BINS_FFT - 2];
    while (cycle < bin_cycle + delay) begin
      @(negedge clk);
    end
    ahb_write(ADDRESS_SNAPSHOT, 32'h1);
    wait_status_clear(1);
    ahb_read(ADDRESS_SYMBOLS, symbols);
    ahb_read(ADDRESS_STATUS, status);

    // compare with the model before and after the symbol
    if (!model.offset_issued) begin
      fail_always($sformatf("round %0d: the symbol issued no offset, so the round checks nothing", round));
    end
    copy_old = status[4] == outstanding_before && symbols[31:16] == 16'(offsets_before);
    copy_new = status[4] == model.outstanding && symbols[31:16] == 16'(model.offsets);
    if (!copy_old && !copy_new) begin
      fail_always($sformatf("round %0d: the snapshot shows window_outstanding %b with %0d offsets issued, the model goes from %b with %0d to %b with %0d",
                            round, status[4], symbols[31:16], outstanding_before, offsets_before, model.outstanding, model.offsets));
    end
    note($sformatf("round %0d: SNAPSHOT written %0d cycles after bin 4094 from hclk phase %0d/%0d, window_outstanding %b, %0d offsets issued",
                   round, delay, phase, SNAPSHOT_PHASES, status[4], symbols[31:16]));

    // let the pulse come before the next reset
    wait_cycles(100);
  endtask

  // Every TRP has pilots in every symbol of slot 0 and its path 8 samples after the early target,
  // so each symbol asks for an offset. The copy is taken about 13 cycles after the write starts and
  // window_valid rises about 23 cycles after bin 4094, so writes 9 to 11 cycles after that bin, at
  // eight hclk phases each, take copies on every clk edge around the one that makes the offset
  // outstanding.
  task automatic test_snapshot_offset();
    bit copy_old;
    bit copy_new;
    int old_copies;
    int new_copies;
    watchdog_cycles = 200000;
    configure_core(1, 1, 2, 1, 8, 2, 6, 2, 6);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 2000.0 - 100.0 * t, 10.0, 0.3 * t, 0.0);
      configure_trp(t, 0, 0, 'h3FFF, 500 + 11 * t, 10.0);
    end
    apply_configuration();
    old_copies = 0;
    new_copies = 0;
    for (int round = 0; round < SNAPSHOT_ROUNDS; round++) begin
      snapshot_offset_round(round, SNAPSHOT_DELAY + round / SNAPSHOT_PHASES, round % SNAPSHOT_PHASES, copy_old, copy_new);
      old_copies += int'(copy_old);
      new_copies += int'(copy_new);
    end
    if (old_copies == 0 || new_copies == 0) begin
      fail_always($sformatf("%0d copies from before the offset and %0d after it, so the rounds missed its edge", old_copies, new_copies));
    end
    note($sformatf("%0d copies from before the offset, %0d after it and %0d that mix the two", old_copies, new_copies,
                   SNAPSHOT_ROUNDS - old_copies - new_copies));
    drain();
    snapshot("end");
  endtask

  // Bins 4094 and 4095 come late, each on another antenna, so that fft_ready is judged while each
  // is awaited and in the cycle after bin 4095 moves.
  task automatic test_late_last();
    int late_bin [4] = '{NUM_BINS_FFT - 2, NUM_BINS_FFT - 1, NUM_BINS_FFT - 2, NUM_BINS_FFT - 1};
    int late_cycles [4] = '{3, 1, 6, 4};
    configure_core(1, 0, 8, 2, 8, 1, 4, 3, 0);
    for (int t = 0; t < NUM_TRP; t++) begin
      set_path(t, 1900.0, 8.4 + 1.3 * t, 0.35 * t, 30.0 * t);
      configure_trp(t, 0, 0, 'h3FFC, 140 + 13 * t, 8.0 + 1.3 * t);
    end
    apply_configuration();
    for (int i = 0; i < 4; i++) begin
      send_symbol(0, 2 + i);
      pause_antenna = i % NUM_ANT;
      pause_bin = late_bin[i];
      pause_cycles = late_cycles[i];
      note($sformatf("antenna %0d holds bin %0d for %0d cycles", pause_antenna, pause_bin, pause_cycles));
    end
    drain();
    snapshot("end");
    note($sformatf("fft_ready judged %0d times after bin 4095 and %0d times while bin 4094 was awaited",
                   ready_end_checks, ready_wait_checks));
    if (ready_wait_checks < 4) begin
      fail_always("bin 4094 was awaited too seldom, so the run checks little");
    end
  endtask

  // Every TRP but TRP 0 is enabled without a path, and the channel adds no noise, so each of their
  // pilots arrives as zero and their bins must close at zero power. The main bin is then bin 0,
  // and any stray power moves it and the delay loop.
  task automatic test_silent_pilots();
    configure_core(1, 0, 8, 2, 8, 1, 4, 15, 15);
    channel.noise = 0.0;
    set_path(0, 2000.0, 9.3, 0.2, 40.0);
    configure_trp(0, 0, 0, 'h3FFC, 61, 9.0);
    for (int t = 1; t < NUM_TRP; t++) begin
      set_path(t, 0.0, 12.0, 0.0, 0.0);
      configure_trp(t, t, 0, 'h3FFC, 77 + t, 12.0);
    end
    apply_configuration();
    for (int n = 2; n < 6; n++) begin
      send_symbol(0, n);
      if (n == 3) begin
        wait_readout_begun();
        snapshot("mid-run");
      end
    end
    drain();
    snapshot("end");
    for (int t = 1; t < NUM_TRP; t++) begin
      if (model.main_bin[t] != 0) begin
        fail_always($sformatf("TRP %0d's main bin is %0d in the model, so its pilots were not all zero", t, model.main_bin[t]));
      end
    end
  endtask

  // TRP 0 sends full-scale pilots at delay 0 on comb 3, where every pilot's k is 1 modulo 4, with
  // no noise and a band of eight pilots. Its bin 4 lies 1,024 samples later, an alias of the path,
  // so that bin's twiddle is a quarter turn on every pilot and each product sits within an LSB of a
  // rounding step. The narrow band leaves the eight bins nearly level, so the main bin of the
  // symbol turns on the last bit of bin 4's sine and products.
  task automatic test_aliased_bin();
    configure_core(1, 0, 8, 2, 8, 0, 4, 15, 15);
    channel.noise = 0.0;
    set_path(0, 28287.0 * $sqrt(2.0), 0.0, 0.0, 0.0);
    for (int a = 0; a < NUM_ANT; a++) begin
      channel.antenna_phase[a][0] = 0.0;
    end
    configure_pilots(0, 3, 0, 0, 'h0020, 21, 28, 123, 1023.5);
    apply_configuration();
    send_symbol(0, 5);
    wait_readout_begun();
    snapshot("after the pilot symbol");
    send_symbol(0, 6);
    drain();
    snapshot("end");
  endtask

  // TRP 1 is on comb 1, whose bins step their first phase a cycle late, over a band of 32 pilots
  // with no noise. Its powers stay near level, so the main bin turns on small errors of any bin.
  task automatic test_comb_one();
    configure_core(1, 0, 8, 2, 32, 0, 4, 15, 15);
    channel.noise = 0.0;
    set_path(1, 2000.0, 6.0, 0.0, 0.0);
    for (int a = 0; a < NUM_ANT; a++) begin
      channel.antenna_phase[a][1] = 0.25 * a;
    end
    configure_pilots(1, 1, 0, 0, 'h0020, 723, 754, 456, 15.0);
    apply_configuration();
    send_symbol(0, 5);
    wait_readout_begun();
    snapshot("after the pilot symbol");
    send_symbol(0, 6);
    drain();
    snapshot("end");
  endtask

  // Check whether the model's loop took a Doppler estimate of a TRP from the last symbol.
  function void expect_estimate(int t, int symbol, bit taken);
    if (model.doppler_updated[t] != taken) begin
      fail_always($sformatf("symbol %0d: the model %s a Doppler estimate of TRP %0d, so the run does not test what it should",
                            symbol, model.doppler_updated[t] ? "took" : "took no", t));
    end
  endfunction

  // TRP 1 moves from comb 1 to comb 3 between symbols 3 and 4, and back to comb 1 with an apply
  // at bin 1000 of symbol 7, which the partitions still take on comb 3. The store that this apply
  // empties must stay empty through symbol 7, so symbol 8 gives no Doppler estimate and symbol 9
  // pairs with symbol 8. Paired with symbol 7, symbol 8 gives a large false step.
  task automatic test_apply_in_symbol();
    bit [31:0] doppler;
    bit [31:0] doppler_before;
    int control;
    watchdog_cycles = 200000;
    control = register_address(1, TRP_CONTROL);
    ahb_write(ADDRESS_CONTROL, 32'h1);
    set_path(0, 2000.0, 12.0, 0.2, 0.0);
    configure_pilots(0, 0, 0, 0, 'h3FFF, 0, PILOTS - 1, 77, 12.0);
    set_path(1, 1800.0, 200.0, 0.6, 0.0);
    configure_pilots(1, 1, 0, 0, 'h3FFF, 0, PILOTS - 1, 205, 200.0);
    apply_configuration();
    doppler_before = 0;
    for (int n = 0; n < 11; n++) begin

      // change the comb between symbols 3 and 4
      if (n == 4) begin
        ahb_write(control, 32'h7);
        channel.comb[1] = 3;
        apply_configuration();
        note("TRP 1 moved to comb 3 between symbols");
      end

      // change it back with an apply inside symbol 7
      if (n == 7) begin
        ahb_write(control, 32'h3);
        send_symbol(0, n);
        while (burst_open && beat[0] <= 1000) begin
          @(negedge clk);
        end
        send_apply();
        wait_status_clear(0);
        if (!burst_open) begin
          fail_always("symbol 7 ended before the apply was acknowledged, so the run checks nothing");
        end else begin
          note($sformatf("TRP 1 moved to comb 1, apply acknowledged by bin %0d of symbol 7 on antenna 0", beat[0]));
        end
        channel.comb[1] = 1;
      end else begin
        send_symbol(0, n);
      end

      // read the loop state after the symbol's update
      wait_readout_begun();
      snapshot($sformatf("after symbol %0d", n));
      ahb_read(register_address(1, TRP_DOPPLER), doppler);
      note($sformatf("symbol %0d: TRP 1 Doppler step %0d, the model takes %s", n, int'($signed(doppler[15:0])),
                     model.doppler_updated[1] ? "an estimate" : "no estimate"));

      // check where the pilot stores were empty
      if (n == 4 || n == 8) begin
        expect_estimate(1, n, 0);
      end
      if (n == 7 || n == 9) begin
        expect_estimate(1, n, 1);
      end
      if (n == 8 && doppler !== doppler_before) begin
        fail_always($sformatf("TRP_DOPPLER of TRP 1 reads %0d after symbol 8 and %0d after symbol 7, so symbol 8 gave an estimate",
                              int'($signed(doppler[15:0])), int'($signed(doppler_before[15:0]))));
      end
      doppler_before = doppler;
    end
    drain();
    snapshot("end");
  endtask

  // Preset TRP t so that its bin m falls on a path placed in 1/16 sample from the start of the
  // window that cuts the next symbol. The preset counts from the window in use now, since the
  // block takes any outstanding offset off the bin centre of a moved symbol.
  task automatic place_main_path(int t, int m, int half_spacing, int path16);
    int window;
    int preset16;
    window = channel.window_position;
    for (int i = 0; i < pending_offset.size(); i++) begin
      window += pending_offset[i];
    end
    preset16 = path16 + 16 * (window - channel.window_position) - (2 * m - 7) * half_spacing;
    set_path(t, 2000.0, real'(window) + real'(path16) / 16.0, 0.3 + 0.4 * t, 0.0);
    configure_trp(t, 0, 0, 'h3FFF, 310 + 57 * t, real'(preset16) / 16.0);
  endtask

  // TRPs 0 and 1 hold the earliest and latest main paths on bins 0 and 7, 1 and 6, 2 and 5, then
  // 3 and 4, two symbols each, with a preset before every symbol. In the first symbol of a pair both
  // paths lie one unit before a sample boundary, and the latest lies cp_length - target_early
  // samples after the earliest, where the cp_length step just does not apply. In the second both lie
  // on a boundary, and the latest lies cp_length samples after the earliest, where the cp_length
  // step meets the earliest path. Every symbol asks for the same offset, so a main path one unit late
  // in the first symbol or one unit early in the second changes it. A snapshot after each symbol
  // checks spread and the main bins.
  task automatic test_path_bins();
    int half_spacing = 11;
    int target_early = 8;
    int cp_length = 32;
    int offset = 2;
    int early_bin;
    int late_bin;
    int early_trp;
    int late_trp;
    int early_path;
    int late_path;
    int n;
    configure_core(1, 1, target_early, 1, half_spacing, 1, 4, 3, 0);
    ahb_write(ADDRESS_WINDOW, (32'(cp_length) << 16) | (32'd1 << 8) | 32'(target_early));
    n = 0;
    for (int pair = 0; pair < 4; pair++) begin
      for (int boundary = 0; boundary < 2; boundary++) begin
        early_bin = pair;
        late_bin = 7 - pair;
        early_trp = n % 2;
        late_trp = 1 - early_trp;

        // place both paths in the window after the offset still outstanding
        if (boundary == 0) begin
          early_path = 16 * (target_early + offset) + 15;
          late_path = early_path + 16 * (cp_length - target_early);
        end else begin
          early_path = 16 * offset;
          late_path = early_path + 16 * cp_length;
        end
        place_main_path(early_trp, early_bin, half_spacing, early_path);
        place_main_path(late_trp, late_bin, half_spacing, late_path);
        apply_configuration();
        send_symbol(0, n);
        wait_readout_begun();

        // check that the model saw the placement
        for (int t = 0; t < 2; t++) begin
          if (model.main_bin[t] != (t == early_trp ? early_bin : late_bin) ||
              model.path[t] != 16 * (t == early_trp ? early_path : late_path)) begin
            fail_always($sformatf("symbol %0d: the model has TRP %0d's main path at %0d/16 samples in bin %0d, so the run does not test what it should",
                                  n, t, model.path[t] / 16, model.main_bin[t]));
          end
        end
        if (!model.offset_issued || model.offset_value != offset || model.spread != boundary) begin
          fail_always($sformatf("symbol %0d: the model asks for %s offset of %0d with spread %b, so the run does not test what it should",
                                n, model.offset_issued ? "an" : "no", model.offset_value, model.spread));
        end
        note($sformatf("symbol %0d: main paths at %0d/16 samples in bin %0d and %0d/16 in bin %0d, offset %0d due",
                       n, early_path, early_bin, late_path, late_bin, model.offset_value));
        snapshot($sformatf("after symbol %0d", n));
        n++;
      end
    end
    drain();
    snapshot("end");
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed));
    ready_random = new(longint'(seed) + 1000);
    channel = new(random);
    model = new();
    default_registers(shadow);
    for (int s = 0; s < NUM_STREAM; s++) begin
      read_symbol[s] = 0;
      read_bin[s] = 0;
      taken[s] = 0;
      ready_percent[s] = 100;
      ready_held_low[s] = 0;
      data_seen[s] = 0;
      stray_bin[s] = 0;
    end
    for (int a = 0; a < NUM_ANT; a++) begin
      beat[a] = NUM_BINS_FFT;
    end
    note($sformatf("seed %0d, clk period %0.6f ns", seed, period_ns));
    power_up();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "stalls": test_stalls();
      "long_stall": test_long_stall();
      "fractional": test_fractional();
      "window_move": test_window_move();
      "pilot_period": test_pilot_period();
      "doppler_spacing": test_doppler_spacing();
      "hold": test_hold();
      "powerup": test_powerup();
      "narrow_band": test_narrow_band();
      "reset_skew": test_reset_skew();
      "lost_first": test_lost_first();
      "reset_burst": test_reset_burst();
      "apply_reset": test_apply_reset();
      "status_reset": test_status_reset();
      "burst_close": test_burst_close();
      "kept_path": test_kept_path();
      "snapshot_offset": test_snapshot_offset();
      "late_last": test_late_last();
      "silent_pilots": test_silent_pilots();
      "aliased_bin": test_aliased_bin();
      "comb_one": test_comb_one();
      "apply_in_symbol": test_apply_in_symbol();
      "path_bins": test_path_bins();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
