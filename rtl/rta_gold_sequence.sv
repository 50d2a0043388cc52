// Pilot Gold sequence
module rta_gold_sequence (
  input  logic       clk,
  input  logic       rst_n,

  // first beat and the values taken with it
  input  logic       start,
  input  logic [8:0] symbol,
  input  logic [9:0] nid,
  input  logic [1:0] comb,

  // pilot positions inside the carrier, at the select stage
  input  logic       position,
  input  logic       upper_end,

  // c(2m) and c(2m+1) of the pending pilot
  output logic       code_real,
  output logic       code_imag
);

  localparam int CHIP_OFFSET = 1600;

  // x1 and x2 states hold x(n + Nc) to x(n + Nc + 30) for element n
  function automatic logic [30:0] next_x1(input logic [30:0] state);
    return {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] next_x2(input logic [30:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] advance_x1(input int steps);
    logic [30:0] state;
    state = 31'd1;
    for (int i = 0; i < steps; i++) begin
      state = next_x1(state);
    end
    return state;
  endfunction

  // column j is x2 advanced from the unit start e_j
  function automatic logic [31*31-1:0] jump_x2(input int steps);
    logic [31*31-1:0] matrix;
    logic [30:0]      state;
    for (int j = 0; j < 31; j++) begin
      state = 31'd1 << j;
      for (int i = 0; i < steps; i++) begin
        state = next_x2(state);
      end
      matrix[31*j +: 31] = state;
    end
    return matrix;
  endfunction

  function automatic logic [30:0] apply(input logic [31*31-1:0] matrix, input logic [30:0] start_state);
    logic [30:0] state;
    state = '0;
    for (int j = 0; j < 31; j++) begin
      if (start_state[j]) begin
        state = state ^ matrix[31*j +: 31];
      end
    end
    return state;
  endfunction

  // The upper segment starts at element 2*m0, with m0 = 410 for comb 0 and 1
  // and 409 for comb 2 and 3. The lower segment starts at element 0.
  localparam logic [30:0]      X1_UPPER_410 = advance_x1(CHIP_OFFSET + 820);
  localparam logic [30:0]      X1_UPPER_409 = advance_x1(CHIP_OFFSET + 818);
  localparam logic [30:0]      X1_LOWER     = advance_x1(CHIP_OFFSET);
  localparam logic [31*31-1:0] X2_UPPER_410 = jump_x2(CHIP_OFFSET + 820);
  localparam logic [31*31-1:0] X2_UPPER_409 = jump_x2(CHIP_OFFSET + 818);
  localparam logic [31*31-1:0] X2_LOWER     = jump_x2(CHIP_OFFSET);

  logic [9:0]  symbol_next;
  logic [10:0] nid_odd;
  logic [9:0]  nid_first;
  logic [9:0]  nid_second;
  logic        early_first;
  logic        early_second;
  logic [15:0] product_low;
  logic [14:0] product_high;
  logic [9:0]  nid_third;
  logic        early_third;
  logic [20:0] product;
  logic [30:0] seed;
  logic [2:0]  loading;
  logic [5:0]  step;
  logic [5:0]  step_upper_end;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x2_lower;
  logic [30:0] x1_next;
  logic [30:0] x2_next;

  // c_init = 2^10 * (n + 1) * (2 * nid + 1) + nid, in three stages
  always_ff @(posedge clk) begin
    if (start) begin
      symbol_next <= {1'b0, symbol} + 10'd1;
      nid_odd     <= {nid, 1'b1};
      nid_first   <= nid;
      early_first <= comb[1];
    end
  end

  always_ff @(posedge clk) begin
    if (loading[0]) begin
      product_low  <= 16'(symbol_next * nid_odd[5:0]);
      product_high <= 15'(symbol_next * nid_odd[10:6]);
      nid_second   <= nid_first;
      early_second <= early_first;
    end
  end

  always_ff @(posedge clk) begin
    if (loading[1]) begin
      product     <= 21'({product_high, 6'd0} + {5'd0, product_low});
      nid_third   <= nid_second;
      early_third <= early_second;
    end
  end

  assign seed = {product, nid_third};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= '0;
    end else begin
      loading <= {loading[1:0], start};
    end
  end

  // The codes are read from two to five cycles after a position is
  // launched, so the sequence steps six cycles after the select stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[4:0], position};
    end
  end

  always_ff @(posedge clk) begin
    step_upper_end <= {step_upper_end[4:0], upper_end};
  end

  // load each segment's start, or step two elements
  always_comb begin
    if (loading[2]) begin
      x1_next = early_third ? X1_UPPER_409 : X1_UPPER_410;
      x2_next = apply(early_third ? X2_UPPER_409 : X2_UPPER_410, seed);
    end else if (step[5] && step_upper_end[5]) begin
      x1_next = X1_LOWER;
      x2_next = x2_lower;
    end else if (step[5]) begin
      x1_next = next_x1(next_x1(x1));
      x2_next = next_x2(next_x2(x2));
    end else begin
      x1_next = x1;
      x2_next = x2;
    end
  end

  always_ff @(posedge clk) begin
    x1 <= x1_next;
    x2 <= x2_next;
  end

  always_ff @(posedge clk) begin
    if (loading[2]) begin
      x2_lower <= apply(X2_LOWER, seed);
    end
  end

  // the codes leave from registers, beside the state
  always_ff @(posedge clk) begin
    code_real <= x1_next[0] ^ x2_next[0];
    code_imag <= x1_next[1] ^ x2_next[1];
  end

endmodule
