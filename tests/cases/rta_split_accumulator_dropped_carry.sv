// Split accumulator with its carry dropped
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
  logic [LOW_WIDTH-1:0]  low_next;
  logic [HIGH_WIDTH-1:0] high_next;
  logic                  carry_next;

  // Add zero between adds, which takes in the last carry.
  assign taken = add ? addend : '0;

  // Add each half on its own. The carry out of the low half is registered
  // and joins the high half one cycle later. Each half adds through a
  // written-out prefix network, because synthesis builds a plain sum as a
  // ripple of full adders wherever its estimate allows, which leaves the
  // path no margin in the layout.
  rta_prefix_adder #(
    .WIDTH (LOW_WIDTH)
  ) u_low (
    .left      (low),
    .right     (taken[LOW_WIDTH-1:0]),
    .carry_in  (1'b0),
    .sum       (low_next),
    .carry_out (carry_next)
  );

  rta_prefix_adder #(
    .WIDTH (HIGH_WIDTH)
  ) u_high (
    .left      (high),
    .right     (taken[WIDTH-1:LOW_WIDTH]),
    .carry_in  (1'b0),
    .sum       (high_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else begin
      low   <= low_next;
      high  <= high_next;
      carry <= carry_next;
    end
  end

  // The registered sum lacks at most the carry of the cycle before, so it is
  // exact from the second cycle after the last add.
  assign sum = {high, low};

endmodule
