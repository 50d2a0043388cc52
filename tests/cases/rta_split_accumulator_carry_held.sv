// Split accumulator that keeps its carry between adds
module rta_split_accumulator #(
  parameter int WIDTH     = 32,
  parameter int LOW_WIDTH = 16
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             add,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum
);

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [LOW_WIDTH-1:0]  low;
  logic [HIGH_WIDTH-1:0] high;
  logic                  carry;
  logic [WIDTH-1:0]      taken;
  logic [LOW_WIDTH:0]    low_total;
  logic [HIGH_WIDTH-1:0] high_total;

  assign taken = addend;

  // Add each half on its own. The carry out of the low half is registered
  // and joins the high half one cycle later.
  assign low_total  = {1'b0, low} + {1'b0, taken[LOW_WIDTH-1:0]};
  assign high_total = high + taken[WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(carry);

  always_ff @(posedge clk) begin
    if (clear) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else if (add) begin
      low   <= low_total[LOW_WIDTH-1:0];
      high  <= high_total;
      carry <= low_total[LOW_WIDTH];
    end
  end

  // The registered sum lacks the carry of the last add until the next one.
  assign sum = {high, low};

endmodule
