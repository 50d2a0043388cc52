Integration notes
=================

Chaconne-RTA is delivered as one hard macro, ``rta_top``, that contains
four placed copies of the partition ``rta_antenna``. This page is for you
if you place the macro in the modem and connect it. The ports and registers
are in the Chaconne-RTA interface, and the budgets in the specification
(Port budgets).

Placement
---------

The macro abuts the FFT on its west edge, so the ``fft_*`` and ``window_*``
pins sit on the west edge next to the partition of each antenna, and the
``aligned_*`` pins sit on the east edge in the same order. AHB-Lite,
``hclk`` and the scan pins are on the north edge. ``clk`` and ``rst_n``
enter on the south edge just west of the sample-clock PLL, which stands in
a keep-out of 50 by 50 um at the macro's south-east corner. Keep your own
cells and signal wires out of that corner on M1 to M7 as well. The macro
uses M1 to M7 for signals and M8 and M9 for its power mesh; its VDD and VSS
bumps alternate on a 50 um grid that starts 25 um from the south-west
corner, with none over the PLL.

Clocks and resets
-----------------

``clk`` comes from the sample-clock PLL at 1474.56 MHz, twelve times the
sample rate. ``hclk`` is the AHB-Lite clock at 400 MHz and has no phase
relation to ``clk``. Every path between the two is bounded inside the
macro, so you need no constraint between them.

``rst_n`` may be asserted and released at any time; the macro synchronizes
it. ``hresetn`` must be released on a rising ``hclk`` edge, as AHB-Lite
requires. At power-up, hold both resets low together for at least eight
``clk`` cycles and three ``hclk`` cycles, so that the core's copy of the
configuration takes its defaults.

FFT window protocol
-------------------

The FFT must count the window offsets that it applies, modulo 4, and send
the count on ``fft_window_count`` with the first subcarrier of every
symbol. It increments the count at the first symbol that it cuts with the
new window. The macro moves its own delays and discards the affected
Doppler pair only where the count changes, so a late application does not
corrupt the estimates. The macro issues no new offset until it has seen the
count change.

Test
----

``test_mode`` is static during a test and selects the four scan clocks.
In shift and capture, ``scan_clk_0`` clocks the top's registers and
partition 0, and ``scan_clk_1`` to ``scan_clk_3`` clock partitions 1 to 3.
Give the phases rising edges 1.25 ns apart in a 5 ns tester cycle, in that
order, so that the shift current of the four partitions is spread over the
cycle. Change ``scan_en`` only in a tester cycle with no scan clock pulse,
and leave one such cycle after each change. Sixteen chains run from
``scan_in[c]`` through the top's segment and partitions 0 to 3 to
``scan_out[c]``; each segment ends on a lockup latch of its own phase.

Hand-off views
--------------

The Makefile builds the views that you need from a clean checkout.
``make final LEVEL=rta_antenna`` gives the partition's GDS
(``9_eco.gds``), its netlist (``9_eco.v``), and in ``final/`` its LEF
abstract and its Liberty at SS, TT and FF, each written in a session of its
own from the routed database, with the clock tree's latency in every arc.
The LEF keeps the exact shapes of every layer within a micron of the
partition's edge and blocks the rest, and each pin's port includes the
pin's own wire at the edge, so that a wire from outside reaches the pin
without crossing an obstruction. ``make spef LEVEL=...`` writes the
extracted parasitics, and the per-mode SDC are
``constraints/LEVEL/func.sdc``, ``shift.sdc`` and ``capture.sdc``.
``make eco gds LEVEL=rta_top`` gives the top's routed database and GDS,
which are not signed off (``signoff/pending``).

Testbench coverage
------------------

Sign-off judges the testbench by the lines and branches of the RTL that its
twelve runs reach together. A branch is each arm of an ``if`` or ``?:`` and
each case item, and both figures must reach 90% at each level. The
partition's figures count the copy of ``rta_antenna`` in the top, and the
top's count every module of the design. CI runs the check at both levels
beside the bench and mutant checks. You can run it alone with

::

   signoff run signoff/rta_top.toml --only coverage --out build/coverage/top -j 2

or with ``signoff/rta_antenna.toml``, and ``coverage/uncovered.txt`` in the
output folder then lists what no run reached.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - lines and branches before the runs were extended
   * - ``rta_antenna``
     - 99.8% (936 of 938)
     - 99.8% (532 of 533)
     - 99.5% and 99.1%
   * - ``rta_top``
     - 97.3% (1,702 of 1,749)
     - 94.9% (853 of 899)
     - 96.3% and 93.0%

The figures are from ``signoff run CONFIG --only
design,bench,coverage,mutants`` at c7fdb81, and the earlier ones from
``--only coverage`` at 3e2161a. In the same runs the mutant check caught
27 of 30 mutants and 20 of 20 in control logic at the partition, and 28 of
30 and 19 of 20 at the top. The runs now also reach a Doppler pair that
spans the wrap from frame 7 to frame 0, pilot pairs 6, 7, 10, 11 and 12
symbols apart, a band that lies above k = 0 and ends past pilot 818, a
preset that lands during a loop update, an antenna that reports another
window count, a cyclic prefix shorter than the early target, a threshold of
0, and writes above the TRP block and to a status register.

One piece of code is excluded, in both sign-off configurations.

.. list-table::
   :header-rows: 1

   * - module
     - code
     - reason
   * - ``rta_sine_rom``
     - the default arm of the index case
     - ``rta_sincos`` drives the index with a quarter-wave offset of 0 to
       255 or with 256 less that offset, so no index above 256 reaches it

Inputs exist that would reach the rest, but no run applies them:

- The test-mode arm of the read-data register in ``rta_sram`` (two lines
  and one branch at each level). The functional runs hold ``test_mode`` low
  and never pulse a scan clock. The scan shift simulation drives that path
  in the netlist.
- 45 entries of the Doppler scale table in ``rta_loop_filter``, at the top
  only: spacing 9 and most spacings from 14 to 63. A TRP's pilots fall in
  one slot of every 20 or more, so a pair with a valid store is 1 to 13 or
  at least 267 symbols apart. Because ``max_spacing`` cannot exceed 63, only
  pairs 1 to 13 symbols apart are ever used. The entries above 13 are
  looked up only for pairs whose estimate is discarded, which the runs
  reach for a few spacings in passing. Spacing 9 is the one usable entry
  that no run sends.
