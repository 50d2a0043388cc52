// Sum or difference of two products
module rta_product_pair (
  input  logic               clk,
  input  logic [15:0]        left_first,
  input  logic [23:0]        right_first,
  input  logic [15:0]        left_second,
  input  logic [23:0]        right_second,
  input  logic               subtract,
  output logic signed [16:0] result
);

  // products are exact in 32 bits, their sum or difference in 33
  localparam int WIDTH = 33;

  logic [15:0]      left  [2];
  logic [23:0]      right [2];
  logic [WIDTH-1:0] product_row [2][3];
  logic             subtract_held;
  logic [WIDTH-1:0] negate;
  logic [WIDTH-1:0] first_level  [4];
  logic [WIDTH-1:0] second_level [3];
  logic [WIDTH-1:0] third_level  [3];
  logic [WIDTH-1:0] fourth_level [2];
  logic [WIDTH-1:0] pair_sum;
  logic [WIDTH-1:0] pair_carry;
  logic [WIDTH-1:0] total;

  // three rows to two, the carry row already shifted
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // one radix-4 Booth row from a digit {negative, two, one}, inverted when
  // negative and sign-extended
  function automatic logic [WIDTH-1:0] booth_row(input logic [15:0] multiplicand,
                                                 input logic [2:0]  digit);
    logic [16:0] magnitude;
    magnitude = '0;
    if (digit[0]) begin
      magnitude = {multiplicand[15], multiplicand};
    end else if (digit[1]) begin
      magnitude = {multiplicand, 1'b0};
    end
    if (digit[2]) begin
      magnitude = ~magnitude;
    end
    return {{(WIDTH-17){magnitude[16]}}, magnitude};
  endfunction

  assign left[0]  = left_first;
  assign left[1]  = left_second;
  assign right[0] = right_first;
  assign right[1] = right_second;

  // Stage 1, eight Booth rows and their increments reduced to three rows.
  // The right operands arrive as digits from a register, so no encoder sits
  // in this stage.
  for (genvar p = 0; p < 2; p++) begin : g_product
    logic [WIDTH-1:0] row [9];
    logic [WIDTH-1:0] level1 [6];
    logic [WIDTH-1:0] level2 [4];
    logic [WIDTH-1:0] level3 [3];

    for (genvar i = 0; i < 8; i++) begin : g_row
      assign row[i]        = booth_row(left[p], right[p][3*i +: 3]) << (2 * i);
      assign row[8][2*i]   = right[p][3*i+2];
      assign row[8][2*i+1] = 1'b0;
    end
    assign row[8][WIDTH-1:16] = '0;

    assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    assign {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];

    always_ff @(posedge clk) begin
      product_row[p] <= level3;
    end
  end

  always_ff @(posedge clk) begin
    subtract_held <= subtract;
  end

  // Stage 2, add or subtract the second product in carry-save form. A
  // difference inverts its three rows, so 3 is added.
  assign negate = {WIDTH{subtract_held}};
  assign {first_level[1], first_level[0]}   = compress(product_row[0][0], product_row[0][1], product_row[0][2]);
  assign {first_level[3], first_level[2]}   = compress(product_row[1][0] ^ negate, product_row[1][1] ^ negate, product_row[1][2] ^ negate);
  assign {second_level[1], second_level[0]} = compress(first_level[0], first_level[1], first_level[2]);
  assign second_level[2] = first_level[3];
  assign {third_level[1], third_level[0]}   = compress(second_level[0], second_level[1], second_level[2]);
  assign third_level[2] = {{(WIDTH-2){1'b0}}, subtract_held, subtract_held};
  assign {fourth_level[1], fourth_level[0]} = compress(third_level[0], third_level[1], third_level[2]);

  always_ff @(posedge clk) begin
    pair_sum   <= fourth_level[0];
    pair_carry <= fourth_level[1];
  end

  // stage 3, add the rows and drop the fraction
  assign total = pair_sum + pair_carry;

  always_ff @(posedge clk) begin
    result <= total[32:16];
  end

endmodule
