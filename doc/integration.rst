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

The Makefile builds the views that you need from a clean checkout: the GDS,
the LEF abstract, Liberty at SS and FF, the Verilog netlist, the SPEF and
the per-mode SDC. Until the design has been routed, only the partition's
LEF and timing views from placement exist (``make abstract
LEVEL=rta_antenna``), and they do not yet include clock-tree latency.
