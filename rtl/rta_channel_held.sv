// Channel registers for a qualified bus
module rta_channel_held #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic             valid [STAGES+1];
  logic [WIDTH-1:0] data  [STAGES+1];

  assign valid[0] = valid_in;
  assign data[0]  = data_in;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic stage_clock;

    // pass the qualifier
    always_ff @(posedge clk) begin
      valid[s+1] <= valid[s];
    end

    // The data stage is clocked only with its qualifier, because these
    // buses carry one word per symbol or hold still between read-outs.
    rta_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (valid[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      data[s+1] <= data[s];
    end
  end

  assign valid_out = valid[STAGES];
  assign data_out  = data[STAGES];

endmodule
