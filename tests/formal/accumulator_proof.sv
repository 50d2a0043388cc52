// Split accumulator proof
module accumulator_proof #(
  parameter int WIDTH     = 32,
  parameter int LOW_WIDTH = 16
) (
  input logic             clk,
  input logic             clear,
  input logic             add,
  input logic [WIDTH-1:0] addend,
  input logic             read
);

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] reference;
  logic [WIDTH-1:0] pending;
  logic             started = 1'b0;
  logic             added = 1'b0;

  rta_split_accumulator #(
    .WIDTH     (WIDTH),
    .LOW_WIDTH (LOW_WIDTH)
  ) u_accumulator (
    .clk    (clk),
    .clear  (clear),
    .add    (add),
    .addend (addend),
    .sum    (sum)
  );

  // plain reference, the whole sum in one cycle
  always_ff @(posedge clk) begin
    if (clear) begin
      reference <= '0;
    end else if (add) begin
      reference <= reference + addend;
    end
  end

  // note the first clear and the cycles that follow an add
  always_ff @(posedge clk) begin
    if (clear) begin
      started <= 1'b1;
    end
    added <= add && !clear;
  end

  // Start both from a clear, as the first beat of a symbol does.
  always_comb begin
    if (!started) begin
      assume (clear);
    end
  end

  // The top takes the Doppler sum as registered, and only with
  // profile_valid, which comes two or more cycles after the Doppler's last
  // add. A read therefore never falls in the cycle right after an add, and
  // the check allows it in every other cycle.
  always_comb begin
    if (added) begin
      assume (!read);
    end
  end

  always_comb begin
    if (started && read) begin
      assert (sum == reference);
    end
  end

  // Hold the halves and the pending carry to the reference in every cycle,
  // so that the check above is inductive.
  assign pending = WIDTH'(u_accumulator.carry) << LOW_WIDTH;

  always_comb begin
    if (started) begin
      assert (sum + pending == reference);
    end
  end

endmodule
