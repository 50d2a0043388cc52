// Window arbitration
module rta_window
  import rta_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          state_reset,

  // combined symbol
  input  logic                          combined_valid,
  input  logic [NUM_TRP-1:0]            combined_pilots,
  input  logic [NUM_TRP*NUM_BIN*34-1:0] combined_power,
  input  logic                          combined_moved,

  // bin centres that the partitions took at the symbol's first beat
  input  logic [NUM_TRP*16-1:0]         symbol_center,

  // applied configuration
  input  logic                          track_enable,
  input  logic                          window_enable,
  input  logic [NUM_TRP-1:0]            trp_enable,
  input  logic [7:0]                    target_early,
  input  logic [7:0]                    threshold,
  input  logic [9:0]                    cp_length,
  input  logic [7:0]                    half_spacing,
  input  logic [NUM_TRP-1:0]            restart,

  // window offset port
  output logic [15:0]                   window_offset,
  output logic                          window_valid,

  // outstanding offset
  output logic                          window_pending,
  output logic [15:0]                   window_shift,
  output logic                          window_issue,

  // status
  output logic                          spread,
  output logic [NUM_TRP*3-1:0]          main_bin,
  output logic [NUM_TRP-1:0]            main_valid,

  // loop filter start
  output logic                          loop_start,
  output logic                          loop_moved,
  output logic [15:0]                   loop_delta,
  output logic [NUM_TRP-1:0]            loop_pilots
);

  // Keep main paths in 1/16 sample, 17 bits signed. The path in 1/256
  // sample is 16 times this value.
  localparam int PATH_W = 17;
  localparam int DELAY_W = 14;

  logic [33:0]          power [NUM_TRP][NUM_BIN];

  logic                 stage1_valid;
  logic                 stage1_any;
  logic [NUM_TRP-1:0]   stage1_update;
  logic [NUM_TRP-1:0]   stage1_pilots;
  logic                 stage1_moved;
  logic signed [15:0]   stage1_center [NUM_TRP];
  logic [10:0]          stage1_offset [4];
  logic [33:0]          stage1_power [NUM_TRP][4];
  logic [2:0]           stage1_bin [NUM_TRP][4];

  logic                 stage2_valid;
  logic [33:0]          stage2_power [NUM_TRP][2];
  logic [2:0]           stage2_bin [NUM_TRP][2];

  logic signed [PATH_W-1:0] stage1_path [NUM_TRP][4];
  logic signed [PATH_W-1:0] stage2_path [NUM_TRP][2];
  logic signed [PATH_W-1:0] main_path [NUM_TRP];

  logic                 stage3_valid;
  logic                 stage3_any;
  logic [NUM_TRP-1:0]   included;
  logic signed [DELAY_W-1:0] path_sample [NUM_TRP];
  logic signed [DELAY_W-1:0] early;
  logic signed [DELAY_W-1:0] late;

  logic                 stage4_valid;
  logic                 stage4_any;
  logic signed [DELAY_W-1:0] stage4_early;
  logic signed [DELAY_W-1:0] stage4_late;

  logic                 track_latched;
  logic                 window_latched;
  logic [NUM_TRP-1:0]   enable_latched;
  logic [7:0]           target_latched;
  logic [7:0]           threshold_latched;
  logic [9:0]           cp_latched;

  logic signed [DELAY_W+1:0] move_early;
  logic signed [DELAY_W+1:0] move_late;
  logic signed [DELAY_W+1:0] move_floor;
  logic                 late_beyond_floor;
  logic                 late_beyond_early;
  logic signed [DELAY_W+1:0] move;
  logic signed [DELAY_W+1:0] move_threshold;
  logic                 move_large;

  logic                 stage5_issue;
  logic                 stage5_valid;
  logic                 stage5_spread;
  logic [15:0]          stage5_move;

  // unpack powers
  always_comb begin
    for (int t = 0; t < NUM_TRP; t++) begin
      for (int d = 0; d < NUM_BIN; d++) begin
        power[t][d] = combined_power[34*(NUM_BIN*t+d) +: 34];
      end
    end
  end

  // latch the configuration for this symbol
  always_ff @(posedge clk) begin
    if (combined_valid) begin
      track_latched <= track_enable;
      window_latched <= window_enable;
      enable_latched <= trp_enable;
      target_latched <= target_early;
      threshold_latched <= (threshold == 8'd0) ? 8'd1 : threshold;
      cp_latched <= cp_length;
    end
  end

  // hold the outstanding offset until a symbol moves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_shift <= '0;
    end else if (stage5_issue) begin
      window_pending <= 1'b1;
      window_shift <= stage5_move;
    end else if (combined_valid && combined_moved) begin
      window_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= combined_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (combined_valid) begin
      stage1_any <= |(combined_pilots & trp_enable);
      stage1_update <= combined_pilots & trp_enable;
      stage1_pilots <= combined_pilots;
      stage1_moved <= combined_moved;
    end
  end

  // form this symbol's bin centres and the odd multiples of the half spacing
  always_ff @(posedge clk) begin
    if (combined_valid) begin
      for (int t = 0; t < NUM_TRP; t++) begin
        stage1_center[t] <= combined_moved ? symbol_center[16*t +: 16] - {window_shift[11:0], 4'd0}
                                           : symbol_center[16*t +: 16];
      end
      stage1_offset[0] <= {3'd0, half_spacing};
      stage1_offset[1] <= {2'd0, half_spacing, 1'b0} + {3'd0, half_spacing};
      stage1_offset[2] <= {1'd0, half_spacing, 2'b0} + {3'd0, half_spacing};
      stage1_offset[3] <= {half_spacing, 3'b0} - {3'd0, half_spacing};
    end
  end

  // compare the bins in pairs, lowest index on a tie
  always_ff @(posedge clk) begin
    if (combined_valid) begin
      for (int t = 0; t < NUM_TRP; t++) begin
        for (int p = 0; p < 4; p++) begin
          if (power[t][2*p+1] > power[t][2*p]) begin
            stage1_power[t][p] <= power[t][2*p+1];
            stage1_bin[t][p] <= 3'(2*p+1);
          end else begin
            stage1_power[t][p] <= power[t][2*p];
            stage1_bin[t][p] <= 3'(2*p);
          end
        end
      end
    end
  end

  // compare the pair winners
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Form the pair winners' paths beside their compare, so that the last
  // compare only selects one. Forming them after it missed the clock.
  always_comb begin
    for (int t = 0; t < NUM_TRP; t++) begin
      for (int q = 0; q < 4; q++) begin
        if (stage1_bin[t][q][2]) begin
          stage1_path[t][q] = PATH_W'(stage1_center[t]) + PATH_W'(stage1_offset[stage1_bin[t][q][1:0]]);
        end else begin
          stage1_path[t][q] = PATH_W'(stage1_center[t]) - PATH_W'(stage1_offset[~stage1_bin[t][q][1:0]]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      for (int t = 0; t < NUM_TRP; t++) begin
        for (int p = 0; p < 2; p++) begin
          if (stage1_power[t][2*p+1] > stage1_power[t][2*p]) begin
            stage2_power[t][p] <= stage1_power[t][2*p+1];
            stage2_bin[t][p] <= stage1_bin[t][2*p+1];
            stage2_path[t][p] <= stage1_path[t][2*p+1];
          end else begin
            stage2_power[t][p] <= stage1_power[t][2*p];
            stage2_bin[t][p] <= stage1_bin[t][2*p];
            stage2_path[t][p] <= stage1_path[t][2*p];
          end
        end
      end
    end
  end

  // mark the main path of each TRP with pilots valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= '0;
    end else begin
      for (int t = 0; t < NUM_TRP; t++) begin
        if (restart[t]) begin
          main_valid[t] <= 1'b0;
        end else if (stage2_valid && stage1_update[t]) begin
          main_valid[t] <= 1'b1;
        end
      end
    end
  end

  // A core reset keeps the main bin and the spread below, which the status
  // reports as the last window choice, and only power-up clears them.
  always_ff @(posedge clk) begin
    if (state_reset) begin
      main_bin <= '0;
    end else begin
      for (int t = 0; t < NUM_TRP; t++) begin
        if (rst_n && stage2_valid && stage1_update[t]) begin
          if (stage2_power[t][1] > stage2_power[t][0]) begin
            main_bin[3*t +: 3] <= stage2_bin[t][1];
          end else begin
            main_bin[3*t +: 3] <= stage2_bin[t][0];
          end
        end
      end
    end
  end

  // A moved symbol moves the kept main path of a TRP without pilots by the
  // offset too, so that the choice below measures it against the new window.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TRP; t++) begin
      if (stage2_valid && stage1_update[t]) begin
        if (stage2_power[t][1] > stage2_power[t][0]) begin
          main_path[t] <= stage2_path[t][1];
        end else begin
          main_path[t] <= stage2_path[t][0];
        end
      end else if (stage2_valid && stage1_moved) begin
        main_path[t] <= main_path[t] - PATH_W'({window_shift, 4'd0});
      end
    end
  end

  // start the loop filters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      loop_start <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      loop_start <= stage2_valid;
    end
  end

  // The loop update may start late, after this symbol has issued the next
  // offset, so the offset that moved it is kept here.
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_any <= stage1_any;
      loop_moved <= stage1_moved;
      loop_pilots <= stage1_pilots;
      loop_delta <= window_shift;
    end
  end

  // find the earliest and latest main path in samples
  always_comb begin
    included = enable_latched & main_valid;
    early = {1'b0, {(DELAY_W-1){1'b1}}};
    late = {1'b1, {(DELAY_W-1){1'b0}}};
    for (int t = 0; t < NUM_TRP; t++) begin
      path_sample[t] = DELAY_W'(main_path[t] >>> 4);
      if (included[t] && path_sample[t] < early) begin
        early = path_sample[t];
      end
      if (included[t] && path_sample[t] > late) begin
        late = path_sample[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_any <= stage3_any;
      stage4_early <= early;
      stage4_late <= late;
    end
  end

  // Apply the three-step rule with its compares in parallel. With
  // a = early - target_early and b = late - cp_length the offset is a when
  // b <= a, else early when b >= early, else b.
  assign move_early = (DELAY_W+2)'(stage4_early) - (DELAY_W+2)'(target_latched);
  assign move_late = (DELAY_W+2)'(stage4_late) - (DELAY_W+2)'(cp_latched);
  assign move_floor = (DELAY_W+2)'(stage4_early);
  assign late_beyond_early = move_late > move_early;
  assign late_beyond_floor = move_late >= move_floor;

  always_comb begin
    if (!late_beyond_early) begin
      move = move_early;
    end else if (late_beyond_floor) begin
      move = move_floor;
    end else begin
      move = move_late;
    end
  end

  assign move_threshold = {{(DELAY_W-6){1'b0}}, threshold_latched};
  assign move_large = (move >= move_threshold) || (move <= -move_threshold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_issue <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid & stage4_any;
      stage5_issue <= stage4_valid & stage4_any & window_latched & track_latched & ~window_pending & move_large;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5_spread <= late_beyond_early;
      stage5_move <= 16'(move);
    end
  end

  // The count of issued offsets steps at the edge that sets window_pending.
  assign window_issue = stage5_issue;

  // register the port on the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= stage5_issue;
    end
  end

  // keep the spread of the last window choice
  always_ff @(posedge clk) begin
    if (state_reset) begin
      spread <= 1'b0;
    end else if (rst_n && stage5_valid) begin
      spread <= stage5_spread;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_offset <= '0;
    end else if (stage5_issue) begin
      window_offset <= stage5_move;
    end
  end

endmodule
