// Parallel prefix adder
module rta_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH:0]   carries;

  // Combine generate and propagate over spans that double at each level,
  // each bit taking the span that ends just below its own.
  always_comb begin
    int below;
    propagate_bits    = left ^ right;
    group_generate    = left & right;
    group_propagate   = propagate_bits;
    group_generate[0] = group_generate[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ((i >> level) % 2 == 1) begin
          below              = ((i >> level) << level) - 1;
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[below]);
          group_propagate[i] = group_propagate[i] & group_propagate[below];
        end
      end
    end
  end

  assign carries   = {group_generate, carry_in};
  assign sum       = propagate_bits ^ carries[WIDTH-1:0];
  assign carry_out = carries[WIDTH];

endmodule
