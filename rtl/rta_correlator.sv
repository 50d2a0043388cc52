// Delay-profile correlator
module rta_correlator
  import rta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // first beat and the configuration taken with it
  input  logic                  start,
  input  logic                  moved,
  input  logic [15:0]           center,
  input  logic [15:0]           shift,
  input  logic [7:0]            half_spacing,
  input  logic [1:0]            comb,
  input  logic                  active,
  input  logic                  burst_end,

  // pilot position in the input register
  input  logic                  early,

  // pilot positions at the select stage
  input  logic                  position,
  input  logic                  used,
  input  logic                  last,
  input  logic                  wrap,
  input  logic [31:0]           pilot,

  // scrambling code of the pending pilot
  input  logic                  code_real,
  input  logic                  code_imag,

  output logic [NUM_BIN*32-1:0] power,
  output logic                  closing
);

  localparam int LANES = 2;
  localparam int LANE_BINS = NUM_BIN / LANES;

  logic [15:0] center_now;
  logic [15:0] center_start;
  logic [7:0]  spacing_start;
  logic [9:0]  spacing_three;
  logic [10:0] spacing_five;
  logic [10:0] spacing_seven;
  logic [15:0] spacing_odd [NUM_BIN];
  logic [1:0]  comb_start;
  logic        loading;
  logic [15:0] tau_next  [NUM_BIN];
  logic [15:0] first_now [NUM_BIN];
  logic [15:0] tau       [NUM_BIN];
  logic [15:0] phase      [NUM_BIN];
  logic [15:0] phase_step [NUM_BIN];
  logic [15:0] phase_next [NUM_BIN];
  logic [15:0] lane_first [LANES];
  logic        triple;
  logic [3:0]  finish;
  logic [1:0]  present;

  logic [1:0]  turn;
  logic        turn_wrap;
  logic        step_wrap;
  logic        launch;
  logic        launch_last;
  logic [23:0] pilot_real_digits;
  logic [23:0] pilot_imag_digits;
  logic [2:0]  follow;
  logic        issue;
  logic [1:0]  issue_bin;

  logic        multiply_valid;
  logic [1:0]  multiply_bin;
  logic        multiply_last;
  logic        product_valid;
  logic [1:0]  product_bin;
  logic        product_last;
  logic        term_valid;
  logic [1:0]  term_bin;
  logic        term_last;
  logic        close_valid;
  logic [1:0]  close_bin;
  logic        square_valid;
  logic [1:0]  square_bin;

  // take the centre, moved by the outstanding offset, and the spacing
  assign center_now = moved ? center - {shift[11:0], 4'd0} : center;

  always_ff @(posedge clk) begin
    if (start) begin
      center_start  <= center_now;
      spacing_start <= half_spacing;
      spacing_three <= 10'(3 * half_spacing);
      spacing_five  <= 11'(5 * half_spacing);
      spacing_seven <= 11'(7 * half_spacing);
      comb_start    <= comb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      triple  <= 1'b0;
    end else begin
      loading <= start;
      triple  <= loading && comb_start == 2'd1;
    end
  end

  // (2d - 7) times the half spacing
  assign spacing_odd[0] = -16'(spacing_seven);
  assign spacing_odd[1] = -16'(spacing_five);
  assign spacing_odd[2] = -16'(spacing_three);
  assign spacing_odd[3] = -16'(spacing_start);
  assign spacing_odd[4] = 16'(spacing_start);
  assign spacing_odd[5] = 16'(spacing_three);
  assign spacing_odd[6] = 16'(spacing_five);
  assign spacing_odd[7] = 16'(spacing_seven);

  // The first pilot sits at k = 0, 1, 2 or 3 for comb 2, 3, 0 or 1, and the
  // phases k * tau are loaded in the cycle after the first beat. Comb 1
  // loads 2 * tau and adds tau one cycle later.
  for (genvar d = 0; d < NUM_BIN; d++) begin : g_delay
    assign tau_next[d] = center_start + spacing_odd[d];

    always_comb begin
      case (comb_start)
        2'd2:    first_now[d] = '0;
        2'd3:    first_now[d] = tau_next[d];
        default: first_now[d] = {tau_next[d][14:0], 1'b0};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      tau <= tau_next;
    end
  end

  // Combs 3 and 0 present bin 0 of each lane before the phases are loaded,
  // so that phase alone is formed from the inputs, for both window cases.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_first
    localparam int FACTOR = 8 * lane - 7;

    logic [15:0] plain;
    logic [15:0] shifted;
    logic [15:0] delay;

    assign plain   = center + 16'(FACTOR * $signed({1'b0, half_spacing}));
    assign shifted = center - {shift[11:0], 4'd0} + 16'(FACTOR * $signed({1'b0, half_spacing}));
    assign delay   = moved ? shifted : plain;

    always_comb begin
      case (comb)
        2'd3:    lane_first[lane] = delay;
        2'd0:    lane_first[lane] = {delay[14:0], 1'b0};
        default: lane_first[lane] = '0;
      endcase
    end
  end

  // clear the phases once the last position has been served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= '0;
    end else begin
      finish <= {finish[2:0], burst_end};
    end
  end

  // Phase of the pending position, k * tau mod 2^16. Positions step k by 4;
  // at the position of bin 2044 + r the next k is 4096 lower.
  for (genvar d = 0; d < NUM_BIN; d++) begin : g_phase
    always_comb begin
      if (triple) begin
        phase_step[d] = phase[d] + tau[d];
      end else if (finish[3]) begin
        phase_step[d] = '0;
      end else if (turn[1]) begin
        phase_step[d] = phase[d] + {tau[d][13:0], 2'd0} - (step_wrap ? {tau[d][3:0], 12'd0} : 16'd0);
      end else begin
        phase_step[d] = phase[d];
      end
    end

    assign phase_next[d] = loading ? first_now[d] : phase_step[d];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[d] <= '0;
      end else begin
        phase[d] <= phase_next[d];
      end
    end
  end

  // The sincos holds bin 0 of the pending position. Bin 1 is sent when the
  // position is in the input register, so bins 0 to 3 leave the sincos in
  // the four cycles from the launch and the twiddle needs no selection.
  always_comb begin
    if (early) begin
      present = 2'd1;
    end else if (position) begin
      present = 2'd2;
    end else if (turn[0]) begin
      present = 2'd3;
    end else begin
      present = 2'd0;
    end
  end

  // take the pilot from the select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn   <= '0;
      launch <= 1'b0;
    end else begin
      turn   <= {turn[0], position};
      launch <= position && used;
    end
  end

  always_ff @(posedge clk) begin
    if (position) begin
      turn_wrap <= wrap;
    end
    step_wrap <= turn_wrap;
  end

  // Booth digits of the pilot, kept in each lane for its four bins
  rta_booth_encode u_pilot_real (
    .value  (pilot[15:0]),
    .digits (pilot_real_digits)
  );

  rta_booth_encode u_pilot_imag (
    .value  (pilot[31:16]),
    .digits (pilot_imag_digits)
  );

  always_ff @(posedge clk) begin
    if (position && used) begin
      launch_last <= last;
    end
  end

  // four bins per lane, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow <= '0;
    end else begin
      follow <= {follow[1:0], launch};
    end
  end

  assign issue = launch || follow != 3'd0;

  always_comb begin
    if (follow[0]) begin
      issue_bin = 2'd1;
    end else if (follow[1]) begin
      issue_bin = 2'd2;
    end else if (follow[2]) begin
      issue_bin = 2'd3;
    end else begin
      issue_bin = 2'd0;
    end
  end

  // pipeline flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      product_valid  <= 1'b0;
      term_valid     <= 1'b0;
      close_valid    <= 1'b0;
      square_valid   <= 1'b0;
    end else begin
      multiply_valid <= issue;
      product_valid  <= multiply_valid;
      term_valid     <= product_valid;
      close_valid    <= term_valid && term_last && active;
      square_valid   <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_bin  <= issue_bin;
    multiply_last <= launch_last;
    product_bin   <= multiply_bin;
    product_last  <= multiply_last;
    term_bin      <= product_bin;
    term_last     <= product_last;
    close_bin     <= term_bin;
    square_bin    <= close_bin;
  end

  // the last bin power is written at the next edge
  assign closing = square_valid && square_bin == 2'(LANE_BINS - 1);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0]        lane_phase;
    logic [23:0]        pilot_real_now;
    logic [23:0]        pilot_imag_now;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [16:0] product_real;
    logic signed [16:0] product_imag;
    logic signed [17:0] real_by_first;
    logic signed [17:0] imag_by_first;
    logic signed [17:0] real_by_second;
    logic signed [17:0] imag_by_second;
    logic [1:0]         carry_real;
    logic [1:0]         carry_imag;
    logic               lane_code_real;
    logic               lane_code_imag;
    logic signed [27:0] sum_real [LANE_BINS];
    logic signed [27:0] sum_imag [LANE_BINS];
    logic signed [27:0] next_real;
    logic signed [27:0] next_imag;
    logic signed [15:0] closed_real;
    logic signed [15:0] closed_imag;
    logic signed [7:0]  upper_real;
    logic        [7:0]  lower_real;
    logic signed [7:0]  upper_imag;
    logic        [7:0]  lower_imag;
    logic signed [15:0] upper_upper_real;
    logic signed [15:0] upper_lower_real;
    logic        [15:0] lower_lower_real;
    logic signed [15:0] upper_upper_imag;
    logic signed [15:0] upper_lower_imag;
    logic        [15:0] lower_lower_imag;
    logic [31:0]        total;
    logic [31:0]        bin_power [LANE_BINS];

    // Twiddles. While the phases load, comb 3 steps from bin 0 to bin 1 if
    // its first position is in the input register, comb 2 presents zeros and
    // the others hold bin 0.
    always_ff @(posedge clk) begin
      if (start) begin
        lane_phase <= lane_first[lane];
      end else if (loading) begin
        if (comb_start == 2'd3 && early) begin
          lane_phase <= lane_phase + {7'd0, spacing_start, 1'b0};
        end else if (comb_start == 2'd2) begin
          lane_phase <= '0;
        end
      end else begin
        lane_phase <= phase_step[LANE_BINS*lane + int'(present)];
      end
    end

    rta_sincos u_sincos (
      .clk    (clk),
      .phase  (lane_phase),
      .cosine (cosine),
      .sine   (sine)
    );

    always_ff @(posedge clk) begin
      if (position && used) begin
        pilot_real_now <= pilot_real_digits;
        pilot_imag_now <= pilot_imag_digits;
      end
    end

    // pilot times twiddle, three stages
    rta_product_pair u_real (
      .clk          (clk),
      .left_first   (cosine),
      .right_first  (pilot_real_now),
      .left_second  (sine),
      .right_second (pilot_imag_now),
      .subtract     (1'b1),
      .result       (product_real)
    );

    rta_product_pair u_imag (
      .clk          (clk),
      .left_first   (sine),
      .right_first  (pilot_real_now),
      .left_second  (cosine),
      .right_second (pilot_imag_now),
      .subtract     (1'b0),
      .result       (product_imag)
    );

    // each lane keeps its own copy of the code for the next term
    always_ff @(posedge clk) begin
      lane_code_real <= code_real;
      lane_code_imag <= code_imag;
    end

    // Descramble with sa and sb, and accumulate. A negated term is inverted
    // and its 1 joins the carry, so each part is one sum of four rows.
    assign real_by_first  = 18'(product_real) ^ {18{lane_code_real}};
    assign imag_by_second = 18'(product_imag) ^ {18{lane_code_imag}};
    assign imag_by_first  = 18'(product_imag) ^ {18{lane_code_real}};
    assign real_by_second = 18'(product_real) ^ {18{!lane_code_imag}};
    assign carry_real     = {1'b0, lane_code_real} + {1'b0, lane_code_imag};
    assign carry_imag     = {1'b0, lane_code_real} + {1'b0, !lane_code_imag};

    assign next_real = sum_real[0] + 28'(real_by_first) + 28'(imag_by_second) + 28'(carry_real);
    assign next_imag = sum_imag[0] + 28'(imag_by_first) + 28'(real_by_second) + 28'(carry_imag);

    // The four sums turn as a ring, one place per term, so the adder always
    // reads the head and needs no bin select.
    always_ff @(posedge clk) begin
      if (start) begin
        for (int b = 0; b < LANE_BINS; b++) begin
          sum_real[b] <= '0;
          sum_imag[b] <= '0;
        end
      end else if (term_valid) begin
        for (int b = 0; b < LANE_BINS - 1; b++) begin
          sum_real[b] <= sum_real[b+1];
          sum_imag[b] <= sum_imag[b+1];
        end
        sum_real[LANE_BINS-1] <= active ? next_real : sum_real[0];
        sum_imag[LANE_BINS-1] <= active ? next_imag : sum_imag[0];
      end
    end

    // keep the closing sum, shifted by 12, for the power
    always_ff @(posedge clk) begin
      if (term_valid && term_last) begin
        closed_real <= next_real[27:12];
        closed_imag <= next_imag[27:12];
      end
    end

    // power, stage 1
    assign upper_real  = closed_real[15:8];
    assign lower_real  = closed_real[7:0];
    assign upper_imag  = closed_imag[15:8];
    assign lower_imag  = closed_imag[7:0];

    always_ff @(posedge clk) begin
      upper_upper_real <= 16'(upper_real * upper_real);
      upper_lower_real <= 16'(upper_real * $signed({1'b0, lower_real}));
      lower_lower_real <= 16'(lower_real * lower_real);
      upper_upper_imag <= 16'(upper_imag * upper_imag);
      upper_lower_imag <= 16'(upper_imag * $signed({1'b0, lower_imag}));
      lower_lower_imag <= 16'(lower_imag * lower_imag);
    end

    // power, stage 2, into the output register
    assign total = ((32'(upper_upper_real) + 32'(upper_upper_imag)) << 16)
                 + ((32'(upper_lower_real) + 32'(upper_lower_imag)) << 9)
                 + 32'(lower_lower_real)
                 + 32'(lower_lower_imag);

    for (genvar b = 0; b < LANE_BINS; b++) begin : g_power
      always_ff @(posedge clk) begin
        if (start) begin
          bin_power[b] <= '0;
        end else if (square_valid && square_bin == 2'(b)) begin
          bin_power[b] <= total;
        end
      end

      assign power[32*(LANE_BINS*lane + b) +: 32] = bin_power[b];
    end
  end

endmodule
