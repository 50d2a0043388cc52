Partition power and IR drop
===========================

Two runs on the routed partition of run 5 (routed at e61edfc), at commit
159068b: ``signoff run signoff/rta_antenna.toml --only power,ir`` for the
functional peak, and ``make shift-ir LEVEL=rta_antenna`` for the shift
peak. Every figure rests on the SRAM's typical-only placeholder model and
the specification's SRAM power, so all of them are estimates.

Functional peak
---------------

Sign-off ran the workload on the routed netlist and took the activity of
``u_antenna0`` over the first burst, 136.3 to 2913.4 ns. The partition drew
79.1 mW, and both rails missed the partition's share of 0.6%::

  fail drop/VDD: 0.89429 % (at most 0.6), 6.26 mV at clkbuf_4_1_0_clk (105.786, 27.27)
  fail drop/VSS: 1.0141 % (at most 0.6), 7.1 mV at clkbuf_4_1_0_clk (105.786, 27)
  note: static, with ideal supplies: VDD over its 17 pin shapes on M6; VSS over its 20 pin shapes on M6

The SRAMs took 30.5 mW of the 79.1, where the specification's count gives
at most 5.85 mW. Sign-off adds ``macro_mw`` (0.975 mW in this run) to the
4.10 mW that the SRAM's Liberty charges on its clock at 1474.56 MHz,
accessed or not. Commit 7115201 takes those 4.10 mW off each SRAM's figure. The
functional drop has not been measured with that figure.

The worst pins, 101 of them over 0.6% on VDD, stand at the west ends of the
rows that start at x = 104.8 um, east of the halo of the Doppler SRAM pair,
in the first level of the clock tree and the correlator lanes. The M5 VDD
strap at x = 103.6 um lies in that halo, where no rails run, so these rails
reach the grid only at the strap at x = 109.0 um. Either the SRAM power or
this one-sided feed may set the miss. Commit f6e7205 has since halved the
partition's M5 strap pitch to 2.7 um for that reason. The functional drop
has not been measured on the new grid.

Shift peak
----------

Every scan flop and lockup latch output toggles in half the 5 ns scan
cycles, the SRAMs are idle at 0.3 mW, and every instance is scaled to 1.25
times its power at 0.63 V (SS). The second column is the partition routed
again after f6e7205, with ``make shift-ir LEVEL=rta_antenna`` at 8122ecd.

=================================  ================  ================
figure                             run 5             after f6e7205
=================================  ================  ================
scan flops and lockup latches      11,151            11,151
shift power                        25.99 mW          25.02 mW
at 1.25 times                      32.49 mW          31.27 mW
worst drop, VDD                    2.184 mV, 0.347%  0.956 mV, 0.152%
worst drop, VSS                    2.094 mV, 0.332%  0.969 mV, 0.154%
share at 1.25 times                4.725 mV, 0.75%   4.725 mV, 0.75%
result                             PASS              PASS
=================================  ================  ================

The top is not routed, so the sum of the levels' shift drops is not
measured. The top's part of the script was tried on the placed top
(``4_place.odb``, no clock tree), where it gave 5.52 mV on VDD and 5.87 mV
on VSS at the top, 7.70 and 7.96 mV with the partition's, against 18.9 mV.
That shows the script working, not the design's figure.

Checks seen to fail
-------------------

=============================================  ==========================================
input                                          outcome
=============================================  ==========================================
the partition fed by one M6 strap per rail     FAIL, 170.2 mV VDD and 642.8 mV VSS, exit 1
a partition report without its VSS drop        error naming the missing figure, exit 1
no routed top database                         error naming the missing file, exit 1
a committed bump file one point off            ``make check-bumps`` shows the line, exit 2
=============================================  ==========================================
