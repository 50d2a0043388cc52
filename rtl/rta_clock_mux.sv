// Clock mux
module rta_clock_mux (
  input  logic select,
  input  logic clock_functional,
  input  logic clock_test,
  output logic clock_out
);

  logic select_n;

  // The 7.5-track library has no MUX2, so the mux is an AO22 with the
  // static select inverted beside it. Clocks are defined on u_cell/Y.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (select),
    .A2 (clock_test),
    .B1 (select_n),
    .B2 (clock_functional),
    .Y  (clock_out)
  );

endmodule
