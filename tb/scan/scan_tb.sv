// Scan shift and capture testbench
`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int PHASES = 4;
`else
  localparam int PHASES = 1;
`endif
  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;
  localparam real PHASE_STEP = 1.25;
  localparam real PULSE_WIDTH = 2.5;
  localparam real STROBE = 2.0;
  localparam real DRIVE = 4.5;
  localparam real SETTLE = 0.05;
  localparam int FLUSH_MARGIN = 64;
  localparam int MATCH_MINIMUM = 48;
  localparam int REPORT_LIMIT = 10;

  // tester pins
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [PHASES-1:0] scan_clock = '0;

`ifdef SCAN_TOP
  rta_top dut (
    .clk              (1'b0),
    .rst_n            (1'b1),
    .fft_data         ('0),
    .fft_valid        ('0),
    .fft_ready        (),
    .fft_first        ('0),
    .fft_symbol       ('0),
    .fft_window_count ('0),
    .window_offset    (),
    .window_valid     (),
    .aligned_data     (),
    .aligned_valid    (),
    .aligned_last     (),
    .aligned_ready    ('1),
    .hclk             (1'b0),
    .hresetn          (1'b1),
    .hsel             (1'b0),
    .haddr            ('0),
    .htrans           ('0),
    .hwrite           (1'b0),
    .hsize            ('0),
    .hwdata           ('0),
    .hready           (1'b1),
    .hrdata           (),
    .hreadyout        (),
    .hresp            (),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_clk_0       (scan_clock[0]),
    .scan_clk_1       (scan_clock[1]),
    .scan_clk_2       (scan_clock[2]),
    .scan_clk_3       (scan_clock[3])
  );
`else
  rta_antenna dut (
    .clk                   (scan_clock[0]),
    .rst_n                 (1'b1),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .fft_data              ('0),
    .fft_valid             (1'b0),
    .fft_ready             (),
    .fft_first             (1'b0),
    .fft_symbol            ('0),
    .fft_window_count      ('0),
    .aligned_data          (),
    .aligned_valid         (),
    .aligned_last          (),
    .aligned_ready         ('1),
    .ramp_data             ('0),
    .ramp_valid            (1'b0),
    .ramp_last             (1'b0),
    .readout_hold          (),
    .symbol_release        (1'b0),
    .symbol_discard        (1'b0),
    .burst_done            (),
    .profile_valid         (),
    .profile_pilots        (),
    .profile_power         (),
    .profile_symbol        (),
    .profile_count         (),
    .profile_moved         (),
    .doppler_valid         (),
    .doppler_sum           (),
    .doppler_spacing       (),
    .config_enable         ('0),
    .config_comb           ('0),
    .config_period         ('0),
    .config_slot_offset    ('0),
    .config_symbol_mask    ('0),
    .config_band_first     ('0),
    .config_band_last      ('0),
    .config_nid            ('0),
    .config_center         ('0),
    .config_half_spacing   ('0),
    .config_restart        ('0),
    .config_window_pending (1'b0),
    .config_window_shift   ('0)
  );
`endif

  // chain table from the netlist trace
  int    flops;
  int    chain_length [CHAINS];
  bit    chain_inverting [CHAINS];
  int    chain_start [CHAINS];
  int    longest;
  bit    into_parity [];
  bit    out_parity [];
  string flop_name [];
  int    planned_phase [];

  // flop pins, as the sampling task leaves them
  logic flop_data [];
  logic flop_clock [];

  `include "sample.svh"

  int errors = 0;
  int cycle = 0;
  int scan_en_changed = -2;
  logic [CHAINS-1:0] strobed;

  task automatic fail(input string message);
    errors++;
    $error("scan: %s", message);
  endtask

  task automatic give_up(input string message);
    $display("SCAN FAIL: %s", message);
    $fatal(1, "scan simulation failed");
  endtask

  // partition i runs on phase i, the top's own flops on phase 0
  function automatic int planned(input string name);
    if (PHASES > 1 && name.len() > 10 && name.substr(0, 8) == "u_antenna" && name.substr(10, 10) == "/") begin
      return name.substr(9, 9).atoi();
    end
    return 0;
  endfunction

  task automatic read_chains(input string path);
    int file;
    string line;
    string word;
    string name;
    int chain;
    int position;
    int length;
    int inverting;
    int latches;
    int into;
    int out;
    int chains_read;
    int flops_read;
    file = $fopen(path, "r");
    if (file == 0) give_up($sformatf("cannot open the chain table %s", path));
    chains_read = 0;
    flops_read = 0;
    longest = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s", word) != 1) continue;
      if (word == "flops") begin
        void'($sscanf(line, "flops %d", flops));
        into_parity = new[flops];
        out_parity = new[flops];
        flop_name = new[flops];
        planned_phase = new[flops];
        flop_data = new[flops];
        flop_clock = new[flops];
      end else if (word == "chain") begin
        void'($sscanf(line, "chain %d %d %d %d", chain, length, inverting, latches));
        chain_length[chain] = length;
        chain_inverting[chain] = inverting[0];
        chain_start[chain] = flops_read;
        if (length > longest) longest = length;
        chains_read++;
      end else if (word == "flop") begin
        void'($sscanf(line, "flop %d %d %d %d %s", chain, position, into, out, name));
        into_parity[chain_start[chain] + position] = into[0];
        out_parity[chain_start[chain] + position] = out[0];
        flop_name[chain_start[chain] + position] = name;
        planned_phase[chain_start[chain] + position] = planned(name);
        flops_read++;
      end
    end
    $fclose(file);
    if (chains_read != CHAINS || flops_read != flops || flops == 0) begin
      give_up($sformatf("%s lists %0d chains and %0d of its %0d flops", path, chains_read, flops_read, flops));
    end
  endtask

  // One tester cycle: the phases that pulse rise 1.25 ns apart, scan_out
  // is strobed at 2 ns, and the next scan_in and scan_en are driven at 4.5 ns.
  // At 2 ns the last lockup latch of a chain shows the previous cycle's
  // shift at either level, so a chain's delay equals its flop count.
  task automatic tester_cycle(input bit pulse, input logic [CHAINS-1:0] next_in, input logic next_en);
    if (pulse && cycle <= scan_en_changed + 1) begin
      fail($sformatf("cycle %0d pulses the scan clocks within one cycle of a scan_en change", cycle));
    end
    if (pulse) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        fork
          automatic int p = phase;
          begin
            #(p * PHASE_STEP);
            scan_clock[p] = 1'b1;
            #(PULSE_WIDTH);
            scan_clock[p] = 1'b0;
          end
        join_none
      end
    end
    #(STROBE);
    strobed = scan_out;
    #(DRIVE - STROBE);
    scan_in = next_in;
    if (next_en !== scan_en) begin
      if (pulse) begin
        fail($sformatf("cycle %0d changes scan_en in a cycle with scan clock pulses", cycle));
      end
      scan_en = next_en;
      scan_en_changed = cycle;
    end
    #(PERIOD - DRIVE);
    cycle++;
  endtask

  // measure chain lengths and polarities
  task automatic flush();
    int total;
    logic [CHAINS-1:0] driven [];
    logic [CHAINS-1:0] seen [];
    total = longest + FLUSH_MARGIN;
    driven = new[total + 1];
    seen = new[total];
    foreach (driven[i]) driven[i] = CHAINS'($urandom());
    $display("scan: flush, %0d shift cycles", total);
    tester_cycle(1'b0, driven[0], 1'b1);
    for (int i = 0; i < total; i++) begin
      tester_cycle(1'b1, driven[i + 1], 1'b1);
      seen[i] = strobed;
    end
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int unknown;
      bit polarity;
      length = -1;
      unknown = 0;
      while (unknown < total && $isunknown(seen[unknown][c])) unknown++;
      for (int lag = 1; lag + MATCH_MINIMUM <= total && length < 0; lag++) begin
        bit match;
        match = 1'b1;
        polarity = seen[lag][c] ^ driven[0][c];
        for (int j = lag; j < total && match; j++) begin
          if ($isunknown(seen[j][c]) || seen[j][c] !== (driven[j - lag][c] ^ polarity)) match = 1'b0;
        end
        if (match) length = lag;
      end
      if (length < 0) begin
        fail($sformatf("chain %0d: scan_out never follows scan_in (%0d unknown cycles first)", c, unknown));
      end else begin
        $display("scan: chain %0d: %0d flops, %s, %0d unknown cycles first (netlist: %0d flops, %s)",
                 c, length, polarity ? "inverting" : "not inverting", unknown,
                 chain_length[c], chain_inverting[c] ? "inverting" : "not inverting");
        if (length != chain_length[c]) begin
          fail($sformatf("chain %0d shifts through %0d flops, the netlist has %0d", c, length, chain_length[c]));
        end
        if (polarity != chain_inverting[c]) begin
          fail($sformatf("chain %0d polarity differs from the netlist", c));
        end
      end
    end
  endtask

  // Shift for the longest chain: load the next pattern and compare what
  // leaves scan_out with the expected state of every flop.
  task automatic shift(ref bit loaded [], input logic expected [], input bit check);
    logic [CHAINS-1:0] driven [];
    int mismatches;
    int unknown;
    driven = new[longest + 1];
    foreach (driven[i]) driven[i] = CHAINS'($urandom());
    mismatches = 0;
    unknown = 0;
    tester_cycle(1'b0, driven[0], 1'b1);
    for (int m = 0; m < longest; m++) begin
      tester_cycle(1'b1, m + 1 < longest ? driven[m + 1] : '0, 1'b1);
      if (!check) continue;
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        logic want;
        if (m >= chain_length[c]) continue;
        index = chain_start[c] + chain_length[c] - 1 - m;
        want = expected[index] ^ out_parity[index];
        if ($isunknown(strobed[c])) begin
          unknown++;
          if (unknown + mismatches <= REPORT_LIMIT) begin
            fail($sformatf("chain %0d unloads X from %s", c, flop_name[index]));
          end
        end else if (strobed[c] !== want) begin
          mismatches++;
          if (unknown + mismatches <= REPORT_LIMIT) begin
            fail($sformatf("chain %0d unloads %b from %s, expected %b", c, strobed[c], flop_name[index], want));
          end
        end
      end
    end
    if (check) begin
      $display("scan: unload, %0d bits, %0d unknown, %0d wrong", flops, unknown, mismatches);
      if (unknown + mismatches > REPORT_LIMIT) begin
        fail($sformatf("%0d more unload errors not listed", unknown + mismatches - REPORT_LIMIT));
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < chain_length[c]; k++) begin
        loaded[chain_start[c] + k] = driven[longest - 1 - k][c] ^ into_parity[chain_start[c] + k];
      end
    end
  endtask

  // Capture: scan_en falls in a cycle with no pulse, one quiet cycle
  // follows, each phase pulses once in order, and scan_en rises the same way.
  task automatic capture(input bit loaded [], ref logic expected []);
    logic data [];
    logic clock_before [];
    int pulsed [];
    int captured [PHASES];
    int held;
    int unknown_clock;
    int unknown_data;
    int wrong_phase;
    data = new[flops];
    clock_before = new[flops];
    pulsed = new[flops];
    foreach (pulsed[i]) pulsed[i] = -1;
    tester_cycle(1'b0, '0, 1'b0);
    tester_cycle(1'b0, '0, 1'b0);
    if (scan_en !== 1'b0) fail("scan_en did not fall");

    if (cycle <= scan_en_changed + 1) begin
      fail($sformatf("capture in cycle %0d comes within one cycle of a scan_en change", cycle));
    end

    // sample every D pin just ahead of its phase's edge
    unknown_clock = 0;
    wrong_phase = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      automatic int p = phase;
      captured[p] = 0;
      if (p > 0) #(PHASE_STEP - 2 * SETTLE);
      sample_flops();
      foreach (data[i]) begin
        if (pulsed[i] < 0) data[i] = flop_data[i];
        clock_before[i] = flop_clock[i];
      end
      scan_clock[p] = 1'b1;
      fork
        begin
          #(PULSE_WIDTH);
          scan_clock[p] = 1'b0;
        end
      join_none
      #(2 * SETTLE);
      sample_flops();
      foreach (pulsed[i]) begin
        if ($isunknown(clock_before[i]) || $isunknown(flop_clock[i])) begin
          unknown_clock++;
        end else if (clock_before[i] === 1'b0 && flop_clock[i] === 1'b1) begin
          if (pulsed[i] >= 0) fail($sformatf("%s is clocked by phases %0d and %0d", flop_name[i], pulsed[i], p));
          if (p != planned_phase[i]) wrong_phase++;
          if (p != planned_phase[i] && wrong_phase <= REPORT_LIMIT) begin
            fail($sformatf("%s is clocked by phase %0d, planned on %0d", flop_name[i], p, planned_phase[i]));
          end
          pulsed[i] = p;
          captured[p]++;
        end
      end
    end
    #(PERIOD - (PHASES - 1) * PHASE_STEP - 2 * SETTLE);
    cycle++;
    if (unknown_clock > 0) fail($sformatf("%0d flops have an unknown clock pin in capture", unknown_clock));
    if (wrong_phase > REPORT_LIMIT) fail($sformatf("%0d flops in all on the wrong phase", wrong_phase));

    held = 0;
    unknown_data = 0;
    foreach (expected[i]) begin
      if (pulsed[i] < 0) begin
        expected[i] = loaded[i];
        held++;
      end else begin
        expected[i] = ~data[i];
        if ($isunknown(data[i])) unknown_data++;
      end
    end
    for (int p = 0; p < PHASES; p++) begin
      $display("scan: capture, phase %0d clocked %0d flops", p, captured[p]);
    end
    $display("scan: capture, %0d flops kept their loaded value behind a closed clock gate, %0d D pins unknown", held, unknown_data);

    tester_cycle(1'b0, '0, 1'b1);
    tester_cycle(1'b0, '0, 1'b1);
    if (scan_en !== 1'b1) fail("scan_en did not rise");
  endtask

  initial begin
    string chains_file;
    int patterns;
    int seed;
    bit loaded [];
    logic expected [];
    if (!$value$plusargs("chains=%s", chains_file)) chains_file = "chains.txt";
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 8;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_chains(chains_file);
    $display("scan: %0d chains, %0d flops, longest %0d, %0d phases", CHAINS, flops, longest, PHASES);
    loaded = new[flops];
    expected = new[flops];

    // settle in shift mode with the clocks stopped
    tester_cycle(1'b0, '0, 1'b1);
    tester_cycle(1'b0, '0, 1'b1);

    flush();
    shift(loaded, expected, 1'b0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      $display("scan: pattern %0d loaded, cycle %0d", pattern, cycle);
      capture(loaded, expected);
      shift(loaded, expected, 1'b1);
    end

    if (errors > 0) begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1, "scan simulation failed");
    end
    $display("SCAN PASS: %0d chains, %0d flops, %0d patterns", CHAINS, flops, patterns);
    $finish;
  end

endmodule
