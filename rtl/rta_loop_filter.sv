// Delay and Doppler loop filter
module rta_loop_filter
  import rta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  state_reset,

  // symbol from the window
  input  logic                  start,
  input  logic                  moved,
  input  logic [15:0]           delta,
  input  logic                  pilots,
  input  logic [2:0]            main_bin,
  input  logic [NUM_BIN*34-1:0] power,
  input  logic                  doppler_valid,
  input  logic [67:0]           doppler_sum,
  input  logic [11:0]           doppler_spacing,

  // symbol discarded instead
  input  logic                  advance,

  // applied configuration
  input  logic                  track_enable,
  input  logic                  enable,
  input  logic [7:0]            half_spacing,
  input  logic [5:0]            max_spacing,
  input  logic [3:0]            kp_delay,
  input  logic [3:0]            ki_delay,
  input  logic [3:0]            kp_doppler,
  input  logic [3:0]            ki_doppler,
  input  logic                  preset,
  input  logic [15:0]           preset_delay,

  // loop state
  output logic [15:0]           center,
  output logic [15:0]           phase,
  output logic [15:0]           doppler,
  output logic                  done
);

  // schedule, in cycles after start
  localparam int STEP_SELECT = 1;
  localparam int STEP_PARABOLA = 2;
  localparam int STEP_PRODUCT = 3;
  localparam int STEP_DIVIDE = 16;
  localparam int STEP_ERROR = 28;
  localparam int STEP_GAIN = 29;
  localparam int STEP_INTEGRAL = 30;
  localparam int STEP_DELAY = 31;
  localparam int STEP_CORDIC = 2;
  localparam int STEP_ANGLE = 34;
  localparam int STEP_SCALE = 35;
  localparam int STEP_FREQUENCY = 43;
  localparam int STEP_FREQUENCY_GAIN = 44;
  localparam int STEP_FREQUENCY_INTEGRAL = 45;
  localparam int STEP_FREQUENCY_STEP = 46;
  localparam int STEP_COMMIT = 47;

  // loop state
  logic signed [23:0] delay_state;
  logic signed [23:0] delay_integral;
  logic [31:0]        phase_state;
  logic signed [31:0] step_state;
  logic signed [31:0] step_integral;

  // control
  logic [5:0]         step;
  logic               busy;
  logic               begin_update;
  logic               cancelled;
  logic               commit;

  // symbol inputs
  logic [2:0]         bin;
  logic [2:0]         bin_below;
  logic [2:0]         bin_above;
  logic               symbol_moved;
  logic [15:0]        symbol_delta;
  logic               track;
  logic               symbol_doppler_valid;
  logic [67:0]        symbol_doppler;
  logic [11:0]        symbol_spacing;
  logic [5:0]         symbol_max_spacing;
  logic [7:0]         spacing;
  logic [3:0]         delay_kp;
  logic [3:0]         delay_ki;
  logic [3:0]         doppler_kp;
  logic [3:0]         doppler_ki;

  // delay error
  logic [33:0]        power_low;
  logic [33:0]        power_main;
  logic [33:0]        power_high;
  logic               edge_bin;
  logic signed [3:0]  bin_factor;
  logic [34:0]        difference;
  logic [34:0]        curvature;
  logic [33:0]        numerator;
  logic               numerator_negative;
  logic [46:0]        divisor;
  logic               flat_top;
  logic signed [11:0] bin_offset;
  logic [12:0]        multiplier;
  logic [46:0]        remainder;
  logic [47:0]        trial;
  logic [11:0]        quotient;
  logic signed [12:0] fraction;
  logic signed [16:0] delay_error;
  logic signed [16:0] delay_error_kp;
  logic signed [16:0] delay_error_ki;
  logic signed [23:0] delay_moved;
  logic signed [23:0] delay_partial;
  logic signed [23:0] integral_next;
  logic signed [23:0] delay_next;

  // Doppler error
  logic               doppler_usable;
  logic [16:0]        ratio_lookup;
  logic [16:0]        ratio;
  logic [17:0]        ratio_triple;
  logic signed [35:0] cordic_x;
  logic signed [35:0] cordic_y;
  logic signed [35:0] shifted_x;
  logic signed [35:0] shifted_y;
  logic [15:0]        cordic_z;
  logic [3:0]         iteration;
  logic [15:0]        angle;
  logic [15:0]        angle_magnitude;
  logic               angle_negative;
  logic [17:0]        digit_product;
  logic [32:0]        product;
  logic signed [33:0] frequency_error;
  logic signed [31:0] frequency_error_kp;
  logic signed [31:0] frequency_error_ki;
  logic signed [31:0] step_integral_next;
  logic signed [31:0] step_next;

  assign busy = step != 6'd0;
  assign begin_update = start && !busy;
  assign commit = step == 6'(STEP_COMMIT);

  // count the steps of an update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (commit) begin
      step <= '0;
    end else if (busy || start) begin
      step <= step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= commit;
    end
  end

  // A preset from the start of an update to its commit drops that commit,
  // so the preset values stand as if the update had come first.
  always_ff @(posedge clk) begin
    if (begin_update) begin
      cancelled <= preset;
    end else if (preset && busy) begin
      cancelled <= 1'b1;
    end
  end

  // latch the symbol and configuration
  always_ff @(posedge clk) begin
    if (begin_update) begin
      bin <= main_bin;
      symbol_moved <= moved;
      symbol_delta <= delta;
      track <= track_enable & enable & pilots;
      symbol_doppler_valid <= doppler_valid;
      symbol_doppler <= doppler_sum;
      symbol_spacing <= doppler_spacing;
      symbol_max_spacing <= max_spacing;
      spacing <= half_spacing;
      delay_kp <= kp_delay;
      delay_ki <= ki_delay;
      doppler_kp <= kp_doppler;
      doppler_ki <= ki_doppler;
    end
  end

  // The combined powers hold until the next symbol is combined, so the
  // three around the main bin are read one cycle after start.
  assign bin_below = bin - 3'd1;
  assign bin_above = bin + 3'd1;

  always_ff @(posedge clk) begin
    if (step == 6'(STEP_SELECT)) begin
      power_low <= power[34*bin_below +: 34];
      power_main <= power[34*bin +: 34];
      power_high <= power[34*bin_above +: 34];
      edge_bin <= (bin == 3'd0) || (bin == 3'd7);
      bin_factor <= 4'({bin, 1'b0}) - 4'sd7;
    end
  end

  // look up the Doppler scale R(s) = (65536 + s/2) / s
  always_comb begin
    case (symbol_spacing[5:0])
      6'd1: ratio_lookup = 17'd65536;
      6'd2: ratio_lookup = 17'd32768;
      6'd3: ratio_lookup = 17'd21845;
      6'd4: ratio_lookup = 17'd16384;
      6'd5: ratio_lookup = 17'd13107;
      6'd6: ratio_lookup = 17'd10923;
      6'd7: ratio_lookup = 17'd9362;
      6'd8: ratio_lookup = 17'd8192;
      6'd9: ratio_lookup = 17'd7282;
      6'd10: ratio_lookup = 17'd6554;
      6'd11: ratio_lookup = 17'd5958;
      6'd12: ratio_lookup = 17'd5461;
      6'd13: ratio_lookup = 17'd5041;
      6'd14: ratio_lookup = 17'd4681;
      6'd15: ratio_lookup = 17'd4369;
      6'd16: ratio_lookup = 17'd4096;
      6'd17: ratio_lookup = 17'd3855;
      6'd18: ratio_lookup = 17'd3641;
      6'd19: ratio_lookup = 17'd3449;
      6'd20: ratio_lookup = 17'd3277;
      6'd21: ratio_lookup = 17'd3121;
      6'd22: ratio_lookup = 17'd2979;
      6'd23: ratio_lookup = 17'd2849;
      6'd24: ratio_lookup = 17'd2731;
      6'd25: ratio_lookup = 17'd2621;
      6'd26: ratio_lookup = 17'd2521;
      6'd27: ratio_lookup = 17'd2427;
      6'd28: ratio_lookup = 17'd2341;
      6'd29: ratio_lookup = 17'd2260;
      6'd30: ratio_lookup = 17'd2185;
      6'd31: ratio_lookup = 17'd2114;
      6'd32: ratio_lookup = 17'd2048;
      6'd33: ratio_lookup = 17'd1986;
      6'd34: ratio_lookup = 17'd1928;
      6'd35: ratio_lookup = 17'd1872;
      6'd36: ratio_lookup = 17'd1820;
      6'd37: ratio_lookup = 17'd1771;
      6'd38: ratio_lookup = 17'd1725;
      6'd39: ratio_lookup = 17'd1680;
      6'd40: ratio_lookup = 17'd1638;
      6'd41: ratio_lookup = 17'd1598;
      6'd42: ratio_lookup = 17'd1560;
      6'd43: ratio_lookup = 17'd1524;
      6'd44: ratio_lookup = 17'd1489;
      6'd45: ratio_lookup = 17'd1456;
      6'd46: ratio_lookup = 17'd1425;
      6'd47: ratio_lookup = 17'd1394;
      6'd48: ratio_lookup = 17'd1365;
      6'd49: ratio_lookup = 17'd1337;
      6'd50: ratio_lookup = 17'd1311;
      6'd51: ratio_lookup = 17'd1285;
      6'd52: ratio_lookup = 17'd1260;
      6'd53: ratio_lookup = 17'd1237;
      6'd54: ratio_lookup = 17'd1214;
      6'd55: ratio_lookup = 17'd1192;
      6'd56: ratio_lookup = 17'd1170;
      6'd57: ratio_lookup = 17'd1150;
      6'd58: ratio_lookup = 17'd1130;
      6'd59: ratio_lookup = 17'd1111;
      6'd60: ratio_lookup = 17'd1092;
      6'd61: ratio_lookup = 17'd1074;
      6'd62: ratio_lookup = 17'd1057;
      6'd63: ratio_lookup = 17'd1040;
      default: ratio_lookup = 17'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (step == 6'(STEP_SELECT)) begin
      doppler_usable <= symbol_doppler_valid && symbol_spacing != 12'd0 && symbol_spacing <= {6'd0, symbol_max_spacing};
      ratio <= ratio_lookup;
    end
    if (step == 6'(STEP_PARABOLA)) begin
      ratio_triple <= {ratio, 1'b0} + {1'b0, ratio};
    end
  end

  // form the parabola's numerator magnitude, denominator and bin offset
  assign difference = {1'b0, power_high} - {1'b0, power_low};
  assign curvature = {power_main, 1'b0} - {1'b0, power_low} - {1'b0, power_high};

  always_ff @(posedge clk) begin
    if (step == 6'(STEP_PARABOLA)) begin
      numerator_negative <= difference[34];
      numerator <= difference[34] ? 34'(-difference) : difference[33:0];
      divisor <= {curvature, 12'd0};
      bin_offset <= 12'(bin_factor) * $signed({1'b0, spacing});
    end else if (step >= 6'(STEP_DIVIDE) && step < 6'(STEP_ERROR)) begin
      divisor <= divisor >> 1;
    end
  end

  // The divide steps shift the curvature down to bit 0 and never out, so the
  // divisor is zero at the error step exactly when it is zero at the first
  // divide step. Register that there, ahead of the fraction's negation.
  always_ff @(posedge clk) begin
    if (step == 6'(STEP_DIVIDE)) begin
      flat_top <= divisor == 47'd0;
    end
  end

  // multiply |num| by 32 * half_spacing, then divide by restoring
  assign trial = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (step == 6'(STEP_PARABOLA)) begin
      remainder <= '0;
      multiplier <= {spacing, 5'd0};
    end else if (step >= 6'(STEP_PRODUCT) && step < 6'(STEP_DIVIDE)) begin
      remainder <= {remainder[45:0], 1'b0} + (multiplier[12] ? {13'd0, numerator} : 47'd0);
      multiplier <= {multiplier[11:0], 1'b0};
    end else if (step >= 6'(STEP_DIVIDE) && step < 6'(STEP_ERROR)) begin
      if (!trial[47]) begin
        remainder <= trial[46:0];
      end
      quotient <= {quotient[10:0], ~trial[47]};
    end
  end

  // zero the fraction at the edge bins or on a flat top
  always_comb begin
    if (edge_bin || flat_top) begin
      fraction = '0;
    end else if (numerator_negative) begin
      fraction = -$signed({1'b0, quotient});
    end else begin
      fraction = $signed({1'b0, quotient});
    end
  end

  // update the delay loop terms
  always_ff @(posedge clk) begin
    if (step == 6'(STEP_ERROR)) begin
      delay_error <= {bin_offset[11], bin_offset, 4'd0} + 17'(fraction);
    end
    if (step == 6'(STEP_GAIN)) begin
      delay_error_kp <= delay_error >>> delay_kp;
      delay_error_ki <= delay_error >>> delay_ki;
      delay_moved <= symbol_moved ? delay_state - {symbol_delta, 8'd0} : delay_state;
    end
    if (step == 6'(STEP_INTEGRAL)) begin
      integral_next <= delay_integral + 24'(delay_error_ki);
      delay_partial <= delay_moved + 24'(delay_error_kp);
    end
    if (step == 6'(STEP_DELAY)) begin
      delay_next <= delay_partial + integral_next;
    end
  end

  // look up the CORDIC angle
  always_comb begin
    case (iteration)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      4'd14: angle = 16'd1;
      4'd15: angle = 16'd0;
      default: angle = 16'd0;
    endcase
  end

  // Rotate into the right half plane, then run the 16 CORDIC iterations in
  // two cycles each, shift and then add, to keep the barrel shifter and the
  // 36-bit adders in separate stages.
  always_ff @(posedge clk) begin
    if (step == 6'(STEP_SELECT)) begin
      iteration <= '0;
      if (symbol_doppler[33]) begin
        cordic_x <= -36'(signed'(symbol_doppler[33:0]));
        cordic_y <= -36'(signed'(symbol_doppler[67:34]));
        cordic_z <= 16'd32768;
      end else begin
        cordic_x <= 36'(signed'(symbol_doppler[33:0]));
        cordic_y <= 36'(signed'(symbol_doppler[67:34]));
        cordic_z <= 16'd0;
      end
    end else if (step >= 6'(STEP_CORDIC) && step < 6'(STEP_ANGLE)) begin
      if (!step[0]) begin
        shifted_x <= cordic_x >>> iteration;
        shifted_y <= cordic_y >>> iteration;
      end else begin
        iteration <= iteration + 4'd1;
        if (!cordic_y[35]) begin
          cordic_x <= cordic_x + shifted_y;
          cordic_y <= cordic_y - shifted_x;
          cordic_z <= cordic_z + angle;
        end else begin
          cordic_x <= cordic_x - shifted_y;
          cordic_y <= cordic_y + shifted_x;
          cordic_z <= cordic_z - angle;
        end
      end
    end
  end

  // multiply |theta| by R(spacing), two bits a cycle
  always_comb begin
    case (angle_magnitude[15:14])
      2'd0: digit_product = 18'd0;
      2'd1: digit_product = {1'b0, ratio};
      2'd2: digit_product = {ratio, 1'b0};
      default: digit_product = ratio_triple;
    endcase
  end

  always_ff @(posedge clk) begin
    if (step == 6'(STEP_ANGLE)) begin
      angle_negative <= cordic_z[15];
      angle_magnitude <= cordic_z[15] ? -cordic_z : cordic_z;
      product <= '0;
    end else if (step >= 6'(STEP_SCALE) && step < 6'(STEP_FREQUENCY)) begin
      product <= {product[30:0], 2'b0} + {15'd0, digit_product};
      angle_magnitude <= {angle_magnitude[13:0], 2'b0};
    end
  end

  // update the Doppler loop terms
  always_ff @(posedge clk) begin
    if (step == 6'(STEP_FREQUENCY)) begin
      if (angle_negative) begin
        frequency_error <= -$signed({1'b0, product}) - 34'(step_state);
      end else begin
        frequency_error <= $signed({1'b0, product}) - 34'(step_state);
      end
    end
    if (step == 6'(STEP_FREQUENCY_GAIN)) begin
      frequency_error_kp <= 32'(frequency_error >>> doppler_kp);
      frequency_error_ki <= 32'(frequency_error >>> doppler_ki);
    end
    if (step == 6'(STEP_FREQUENCY_INTEGRAL)) begin
      step_integral_next <= step_integral + frequency_error_ki;
    end
    if (step == 6'(STEP_FREQUENCY_STEP)) begin
      step_next <= step_integral_next + frequency_error_kp;
    end
  end

  // load the loop state at power-up, on a preset or at the commit, and step
  // the phase alone for a discarded symbol
  always_ff @(posedge clk) begin
    if (state_reset) begin
      delay_state <= '0;
      delay_integral <= '0;
      phase_state <= '0;
      step_state <= '0;
      step_integral <= '0;
    end else if (preset) begin
      delay_state <= {{4{preset_delay[15]}}, preset_delay, 4'd0};
      delay_integral <= '0;
      phase_state <= '0;
      step_state <= '0;
      step_integral <= '0;
    end else if (commit && !cancelled) begin
      phase_state <= phase_state + step_state;
      if (track) begin
        delay_state <= delay_next;
        delay_integral <= integral_next;
      end else begin
        delay_state <= delay_moved;
      end
      if (track && doppler_usable) begin
        step_state <= step_next;
        step_integral <= step_integral_next;
      end
    end else if (advance) begin
      phase_state <= phase_state + step_state;
    end
  end

  assign center = delay_state[19:4];
  assign phase = phase_state[31:16];
  assign doppler = step_state[31:16];

endmodule
