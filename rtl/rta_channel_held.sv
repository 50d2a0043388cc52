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

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic             valid_d;
    logic [WIDTH-1:0] data_d;
    logic             valid_q;
    logic [WIDTH-1:0] data_q;
    logic             stage_clock;

    if (s == 0) begin : g_first
      assign valid_d = valid_in;
      assign data_d  = data_in;
    end else begin : g_next
      assign valid_d = g_stage[s-1].valid_q;
      assign data_d  = g_stage[s-1].data_q;
    end

    // pass the qualifier
    always_ff @(posedge clk) begin
      valid_q <= valid_d;
    end

    // Later data stages are clocked only with their qualifier, because
    // these buses carry one word per symbol or hold still between
    // read-outs. The first stage takes its input every cycle: its qualifier
    // comes straight from the far side, too late for a clock gate, which
    // stands hundreds of picoseconds up the tree from its registers.
    if (s == 0) begin : g_free
      assign stage_clock = clk;
    end else begin : g_gated
      rta_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (valid_d),
        .scan_en   (scan_en),
        .gated_clk (stage_clock)
      );
    end

    always_ff @(posedge stage_clock) begin
      data_q <= data_d;
    end
  end

  assign valid_out = g_stage[STAGES-1].valid_q;
  assign data_out  = g_stage[STAGES-1].data_q;

endmodule
