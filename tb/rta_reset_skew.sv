// Partition reset skew
module rta_reset_skew (
  input  logic clk,
  input  logic request,
  input  logic antenna1_reset_n,
  input  logic antenna2_reset_n,
  output logic done
);

  // u_antenna1's reset pin, one cycle late
  logic reset_seen = 1'b0;
  logic reset_late = 1'b0;

  always @(negedge clk) begin
    reset_late = reset_seen;
    reset_seen = antenna1_reset_n;
  end

  // The top sends one reset through equal channel registers, so the two partitions' reset pins
  // are driven from a copy of u_antenna1's that is one cycle late. They are forced and released
  // only while both values agree, because Verilator applies a release a cycle late.
  task automatic skew();
    if (antenna1_reset_n !== 1'b0 || reset_late !== 1'b0) begin
      rta_tb.fail("the partitions' reset pins are not low when the skew starts");
    end
    force rta_tb.dut.u_antenna0.rst_n = reset_late;
    force rta_tb.dut.u_antenna3.rst_n = reset_late;

    // wait for the reset to end at each pair
    while (antenna1_reset_n !== 1'b1 || antenna2_reset_n !== 1'b1) begin
      @(negedge clk);
    end
    rta_tb.note("core reset ends at antennas 1 and 2");
    while (reset_late !== 1'b1) begin
      @(negedge clk);
    end
    rta_tb.note("core reset ends at antennas 0 and 3");

    // hand the pins back
    repeat (4) @(negedge clk);
    release rta_tb.dut.u_antenna0.rst_n;
    release rta_tb.dut.u_antenna3.rst_n;
  endtask

  // serve each request of the bench
  initial begin
    done = 1'b0;
    forever begin
      wait (request === 1'b1);
      skew();
      done = 1'b1;
      wait (request !== 1'b1);
      done = 1'b0;
    end
  end

endmodule

bind rta_tb rta_reset_skew u_reset_skew (
  .clk              (clk),
  .request          (skew_request),
  .antenna1_reset_n (dut.u_antenna1.rst_n),
  .antenna2_reset_n (dut.u_antenna2.rst_n),
  .done             (skew_done)
);
