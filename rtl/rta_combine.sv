// Antenna combining
module rta_combine
  import rta_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // partition results after the channel registers
  input  logic [NUM_ANT-1:0]                    profile_valid,
  input  logic [NUM_ANT*NUM_TRP-1:0]            profile_pilots,
  input  logic [NUM_ANT*NUM_TRP*NUM_BIN*32-1:0] profile_power,
  input  logic [NUM_ANT*12-1:0]                 profile_symbol,
  input  logic [NUM_ANT*2-1:0]                  profile_count,
  input  logic [NUM_ANT-1:0]                    profile_moved,
  input  logic [NUM_ANT*NUM_TRP-1:0]            doppler_valid,
  input  logic [NUM_ANT*NUM_TRP*64-1:0]         doppler_sum,
  input  logic [NUM_ANT*NUM_TRP*12-1:0]         doppler_spacing,

  // partitions out of step, and the profiles that the sequencer discards
  output logic                                  mismatch,
  output logic [NUM_ANT-1:0]                    older,
  input  logic [NUM_ANT-1:0]                    drop,

  // combined symbol
  output logic                                  combined_valid,
  output logic [NUM_TRP-1:0]                    combined_pilots,
  output logic [NUM_TRP*NUM_BIN*34-1:0]         combined_power,
  output logic                                  combined_moved,
  output logic [NUM_TRP-1:0]                    combined_doppler_valid,
  output logic [NUM_TRP*68-1:0]                 combined_doppler,
  output logic [NUM_TRP*12-1:0]                 combined_spacing,
  output logic                                  misaligned
);

  localparam int POWERS = NUM_TRP * NUM_BIN;
  localparam int PARTS = NUM_TRP * 2;
  localparam int WORDS = POWERS + PARTS;

  logic [NUM_ANT-1:0]  pending;
  logic                same;
  logic [11:0]         distance [NUM_ANT][NUM_ANT];
  logic                complete;
  logic                differ;
  logic [NUM_TRP-1:0]  doppler_all;
  logic [33:0]         term [WORDS][NUM_ANT];
  logic [33:0]         level1_sum [WORDS];
  logic [33:0]         level1_carry [WORDS];
  logic [33:0]         level2_sum [WORDS];
  logic [33:0]         level2_carry [WORDS];

  logic                stage1_complete;
  logic                stage1_differ;
  logic [NUM_TRP-1:0]  stage1_doppler_all;
  logic [NUM_TRP-1:0]  stage1_pilots;
  logic                stage1_moved;
  logic [NUM_TRP*12-1:0] stage1_spacing;
  logic [33:0]         stage1_sum [WORDS];
  logic [33:0]         stage1_carry [WORDS];
  logic [33:0]         combined [WORDS];
  logic                stage1_clock;
  logic                stage2_clock;

  // keep each partition's profile pending until it is combined or dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~drop & ~{NUM_ANT{complete}}) | profile_valid;
    end
  end

  // Register the symbol compare, which keeps the 12-bit subtracts off the
  // combining gate's enable. The channel registers hold each partition's
  // fields until its next profile, so the compare is current one cycle
  // after the last profile arrives, with its pending flag.
  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      for (int b = 0; b < NUM_ANT; b++) begin
        distance[a][b] = profile_symbol[12*b +: 12] - profile_symbol[12*a +: 12];
      end
    end
  end

  // compare every symbol with partition 0's
  always_ff @(posedge clk) begin
    same <= 1'b1;
    for (int a = 1; a < NUM_ANT; a++) begin
      if (profile_symbol[12*a +: 12] != profile_symbol[11:0]) begin
        same <= 1'b0;
      end
    end
  end

  // A symbol is older than another at a distance of 1 to 2,047, and at
  // exactly 2,048 when it is the upper one.
  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      older[a] <= 1'b0;
      for (int b = 0; b < NUM_ANT; b++) begin
        if (b != a && distance[a][b] != 12'd0 && !distance[a][b][11]) begin
          older[a] <= 1'b1;
        end
        if (b != a && distance[a][b] == 12'd2048 && profile_symbol[12*a+11]) begin
          older[a] <= 1'b1;
        end
      end
    end
  end

  // combine four equal symbols, report four that differ
  assign complete = &pending && same;
  assign mismatch = &pending && !same;

  // compare the window counts with partition 0
  always_comb begin
    differ = 1'b0;
    for (int a = 1; a < NUM_ANT; a++) begin
      if (profile_count[2*a +: 2] != profile_count[1:0]) begin
        differ = 1'b1;
      end
    end
  end

  // require Doppler from all four
  always_comb begin
    doppler_all = '1;
    for (int a = 0; a < NUM_ANT; a++) begin
      doppler_all = doppler_all & doppler_valid[NUM_TRP*a +: NUM_TRP];
    end
  end

  // widen every term to 34 bits
  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      for (int i = 0; i < POWERS; i++) begin
        term[i][a] = {2'b00, profile_power[32*(POWERS*a+i) +: 32]};
      end
      for (int i = 0; i < PARTS; i++) begin
        term[POWERS+i][a] = 34'(signed'(doppler_sum[32*(PARTS*a+i) +: 32]));
      end
    end
  end

  // add three words without carrying
  function automatic logic [67:0] carry_save(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
    return {carry, sum};
  endfunction

  // reduce the four terms to a carry-save pair
  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      {level1_carry[i], level1_sum[i]} = carry_save(term[i][0], term[i][1], term[i][2]);
      {level2_carry[i], level2_sum[i]} = carry_save(level1_sum[i], level1_carry[i], term[i][3]);
    end
  end

  // Take the sums only in the cycle the four are combined. The channel
  // registers hold every antenna's fields until its next profile_valid, so
  // all four are in place then and nothing here latches them.
  rta_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    for (int i = 0; i < WORDS; i++) begin
      stage1_sum[i] <= level2_sum[i];
      stage1_carry[i] <= level2_carry[i];
    end
    stage1_differ <= differ;
    stage1_doppler_all <= doppler_all;
    stage1_pilots <= profile_pilots[NUM_TRP-1:0];
    stage1_moved <= profile_moved[0];
    stage1_spacing <= doppler_spacing[NUM_TRP*12-1:0];
  end

  // add the pair
  rta_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_complete),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    for (int i = 0; i < WORDS; i++) begin
      combined[i] <= stage1_sum[i] + stage1_carry[i];
    end
    combined_doppler_valid <= stage1_doppler_all;
    combined_pilots <= stage1_pilots;
    combined_moved <= stage1_moved;
    combined_spacing <= stage1_spacing;
  end

  // unpack the sums
  always_comb begin
    for (int i = 0; i < POWERS; i++) begin
      combined_power[34*i +: 34] = combined[i];
    end
    for (int i = 0; i < PARTS; i++) begin
      combined_doppler[34*i +: 34] = combined[POWERS+i];
    end
  end

  // pulse valid and misaligned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_complete <= 1'b0;
      combined_valid <= 1'b0;
      misaligned <= 1'b0;
    end else begin
      stage1_complete <= complete;
      combined_valid <= stage1_complete;
      misaligned <= stage1_complete & stage1_differ;
    end
  end

endmodule
