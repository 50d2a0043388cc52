// Phasor from a 16-bit phase
module rta_sincos (
  input  logic               clk,
  input  logic [15:0]        phase,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [9:0]  turn_index;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  mirror;
  logic [14:0] rising;
  logic [14:0] falling;
  logic [14:0] rising_held;
  logic [14:0] falling_held;
  logic [1:0]  quadrant_held;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  // round the phase to 1/1024 turn
  assign turn_index = phase[15:6] + {9'd0, phase[5]};
  assign quadrant = turn_index[9:8];
  assign offset = turn_index[7:0];
  assign mirror = 9'd256 - {1'b0, offset};

  // look up both quarter-wave samples
  rta_sine_rom u_offset (
    .index ({1'b0, offset}),
    .value (rising)
  );

  rta_sine_rom u_mirror (
    .index (mirror),
    .value (falling)
  );

  always_ff @(posedge clk) begin
    rising_held   <= rising;
    falling_held  <= falling;
    quadrant_held <= quadrant;
  end

  // fold by quadrant and apply the signs
  assign cosine_magnitude = quadrant_held[0] ? rising_held : falling_held;
  assign sine_magnitude   = quadrant_held[0] ? falling_held : rising_held;
  assign cosine_negative  = quadrant_held[1] ^ quadrant_held[0];
  assign sine_negative    = quadrant_held[1];

  always_ff @(posedge clk) begin
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  end

endmodule
