// Clock gate check
package rta_clock_gate_check_pkg;

  int gates = 0;

endpackage

module rta_clock_gate_check (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  logic open;

  initial begin
    rta_clock_gate_check_pkg::gates++;
  end

  // follow the gate's enables while the clock is low
  always_latch begin
    if (!clk) begin
      open = enable | scan_en;
    end
  end

  // stop at the first edge that a closed gate lets through
  always @(posedge gated_clk) begin
    if (open === 1'b0) begin
      $error("%m: gated clock rose with enable and scan_en low");
      $fatal(1, "clock gate check failed");
    end
  end

endmodule

// Fail when no gate is under check, so that a change of cell cannot turn the
// check off unseen.
module rta_clock_gate_count;

  initial begin
    #1;
    if (rta_clock_gate_check_pkg::gates == 0) begin
      $fatal(1, "no clock gate is under check");
    end
    $display("clock gate check on %0d gates", rta_clock_gate_check_pkg::gates);
  end

endmodule

// The check reads scan_en from the bench's own driver of the port, not from
// the cell's SE pin, so that a gate whose SE does not follow the port fails
// too. It is bound to the cell, which stays in place when the wrapper is
// flattened away.
bind ICGx1_ASAP7_75t_R rta_clock_gate_check u_gate_check (
  .clk       (CLK),
  .enable    (ENA),
  .scan_en   (rta_tb.scan_en),
  .gated_clk (GCLK)
);

bind rta_top rta_clock_gate_count u_gate_count ();
