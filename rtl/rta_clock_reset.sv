// Clock selection and reset synchronizers
module rta_clock_reset
  import rta_pkg::*;
(
  input  logic               clk,
  input  logic               hclk,
  input  logic               rst_n,
  input  logic               hresetn,
  input  logic               test_mode,
  input  logic               scan_clk_0,
  input  logic               scan_clk_1,
  input  logic               scan_clk_2,
  input  logic               scan_clk_3,

  output logic [NUM_ANT-1:0] antenna_clock,
  output logic               core_clock,
  output logic               bus_clock,
  output logic               core_reset_n,
  output logic               fabric_reset_n
);

  logic [3:0] scan_clock;
  logic       core_reset_sync_n;
  logic [2:0] core_reset_history;
  logic       fabric_reset_bus_n;

  assign scan_clock = {scan_clk_3, scan_clk_2, scan_clk_1, scan_clk_0};

  // select partition clocks
  for (genvar a = 0; a < NUM_ANT; a++) begin : g_antenna_clock
    rta_clock_mux u_antenna_clock_mux (
      .select           (test_mode),
      .clock_functional (clk),
      .clock_test       (scan_clock[a]),
      .clock_out        (antenna_clock[a])
    );
  end

  // select the top's clocks
  rta_clock_mux u_core_clock_mux (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk_0),
    .clock_out        (core_clock)
  );

  rta_clock_mux u_bus_clock_mux (
    .select           (test_mode),
    .clock_functional (hclk),
    .clock_test       (scan_clk_0),
    .clock_out        (bus_clock)
  );

  // The first stage samples the asynchronous port directly, so the
  // synchronizer needs no reset of its own.
  rta_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (core_clock),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_reset_sync_n)
  );

  // Hold the reset low for at least four cycles before the channel fan-out.
  // A partition's reports take that long to reach the top's logic, which
  // must still be in reset when those sent before the reset arrive.
  always_ff @(posedge core_clock) begin
    core_reset_history <= {core_reset_history[1:0], core_reset_n};
  end

  always_ff @(posedge core_clock) begin
    core_reset_n <= core_reset_sync_n && (core_reset_n || !(|core_reset_history));
  end

  // Register the fabric reset on hclk before it crosses. The port's bus
  // budget, counted from the hclk tree, leaves no time for the crossing's
  // bound, which a register's output meets easily.
  always_ff @(posedge bus_clock) begin
    fabric_reset_bus_n <= hresetn;
  end

  // synchronize the fabric reset
  rta_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_fabric_reset_sync (
    .clk      (core_clock),
    .rst_n    (1'b1),
    .data_in  (fabric_reset_bus_n),
    .data_out (fabric_reset_n)
  );

endmodule
