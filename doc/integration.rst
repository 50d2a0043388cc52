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

Pin order
---------

Every signal pin of the macro lies on one edge, on M4 on the west and east
edges and on M7 on the north and south edges. On the west edge, from south
to north, come the FFT pins of antennas 3 and 2, the window offset, and
the FFT pins of antennas 1 and 0. The 49 FFT pins of one antenna
(``fft_data``, ``fft_valid``, ``fft_ready``, ``fft_first``,
``fft_symbol`` and ``fft_window_count`` of that antenna) lie together,
level with its partition, and the 17 window pins (``window_offset`` and
``window_valid``) lie within 7 um of each other at the middle of the
centre slab. On the east edge the 35 pins of each stream (``aligned_data``,
``aligned_valid``, ``aligned_last`` and ``aligned_ready``) lie together,
level with their antenna's partition. From south to north they are streams
7, 6, 5, 4, 2, 3, 0 and 1: partitions 2 and 3 are mirrored, so their TRP 1
stream lies south of their TRP 0 stream, and the other way round in
partitions 0 and 1. On the north edge, from west to east, come the 87
AHB-Lite pins, ``hclk`` and the 38 scan and test pins. ``clk`` and
``rst_n`` are on the south edge at 239.4 um, about 20 um west of the PLL
keep-out.

The table gives each interface's place as the routed DEF of build M19
(commit d21c216) has it, with offsets from the macro's south-west corner.
``make handoff`` writes it again as ``rta_top_pins.rst``, and every pin's
own row (edge, layer, offset and order on its edge) as
``rta_top_pins.csv``. Within an interface the bits are not in index order,
because each ``fft_*`` and ``aligned_*`` pin stands level with the pin of
its partition, whose order the partition's pin placement chose. Take the
order of the bits from the CSV.

.. include:: pin_order.inc

You must keep two things when you connect the west edge. The FFT abuts
the macro, so its pins for each antenna must face that antenna's
``fft_*`` pins, bit for bit in the order of the CSV, and join them without
repeaters or detours. The specification gives the FFT side 250 ps each
way, and the macro uses the rest of the cycle. The window offset instead
feeds the sample buffer ahead of the FFT, which stands farther away, so
its pins are gathered at the middle of the edge and the specification
gives that side 340 ps, 90 ps more, for the wire and repeaters that you
need to reach the sample buffer. An FFT connection that needs repeaters
does not fit in its budget.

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
The specification (Shift-phase plan) gives the segments, lockup latches,
skew and shift IR of the routed build, and ``rta_top_scan_chains.csv`` in
the hand-off folder lists every flop of every chain in shift order.

Hand-off views
--------------

``make handoff`` builds every view that you need from a clean checkout,
into one folder a level: ``build/handoff/rta_top`` and
``build/handoff/rta_antenna``. It first routes both levels (``make final``)
and runs the skew and shift IR checks that the shift-phase plan quotes. To
take the layouts of a build that already stands, name its folder, which
holds ``rta_antenna/``, ``rta_top/`` and ``metrics/``, in
``HANDOFF_FROM``, and the build in ``HANDOFF_LABEL``, which the tables
quote:

::

   make handoff -j 2 THREADS=2 HANDOFF_FROM=/path/to/build HANDOFF_LABEL="M19, commit d21c216"

.. list-table::
   :header-rows: 1

   * - file (LEVEL is ``rta_top`` or ``rta_antenna``)
     - contents
   * - ``LEVEL.odb``, ``LEVEL.def``
     - the routed database and DEF of the ECO stage (``9_eco``). The
       database is in the router's own format, which OpenROAD does not
       read, so other tools take the DEF.
   * - ``LEVEL.gds``
     - the GDS, merged with the cells' and, at the top, the partition's
   * - ``LEVEL.v``
     - the final gate netlist
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Liberty, each corner written in a session of its own from the routed
       database and ``LEVEL_func.sdc``, without its driving cells and with
       ``scan_en`` and ``test_mode`` free, so that the clock tree's latency
       is in every arc and the scan paths are timed
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - parasitics at the slow and fast extraction corners. ASAP7 has one
       set of extraction rules, so both hold the same values.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - constraints of each mode that stand alone: they source nothing, and
       every port delay is a number counted from the register that stands
       nearest the mean clock arrival
   * - ``LEVEL_pins.csv``, ``LEVEL_pins.rst``
     - the pin order (Pin order)
   * - ``LEVEL_shift_plan.rst``, ``LEVEL_scan_chains.csv``
     - the shift-phase plan, and every flop and lockup latch of every chain
       in shift order (specification, Shift-phase plan)
   * - ``manifest.csv``
     - every file with its size and SHA-256, what made it, the commit of the
       checkout that ran the target, and the build of the layouts

The abstract keeps the exact shapes of every layer within a micron of the
level's edge and blocks the rest, and each pin's port includes the pin's
own wire at the edge, so that a wire from outside reaches the pin without
crossing an obstruction. At the top the partitions are inside the
abstract, so you need only ``rta_top``'s views.

Each SDC is written by ``write_sdc`` from a timer session that has read the
project's constraints of the mode on the final netlist and both SPEF files.
A second session reads the written file on the same netlist and
parasitics, and the target fails unless the worst setup slack at SS and
the worst hold slack at FF are the same with either file, or if the
written file reads with any warning. The abstract and the three Liberty
files of each level are then read into a fresh session beside a parent
netlist whose only instance is the level. Their pins must equal the
netlist's ports by name and direction, every pin of the abstract must
have a shape on the edge and layer that the routed DEF gives it, each
Liberty file must read as many arcs as it has timing groups, the same at
every corner, and the parent must link and time at every corner. Any
warning or error there fails the target too.

The table gives the read-back of ``make handoff -j 2 THREADS=2`` with both
levels' layouts taken from the routed build M19 (commit d21c216). From an
empty hand-off folder it took 735 s, on a machine busy with other runs.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - worst setup at SS, project's SDC and written SDC (ps)
     - worst hold at FF, project's SDC and written SDC (ps)
   * - ``rta_antenna``
     - func
     - 9.785 and 9.785
     - 7.304 and 7.304
   * - ``rta_antenna``
     - shift
     - 271.855 and 271.855
     - 7.304 and 7.304
   * - ``rta_antenna``
     - capture
     - 271.855 and 271.855
     - 7.304 and 7.304
   * - ``rta_top``
     - func
     - 0.272 and 0.272
     - 4.829 and 4.829
   * - ``rta_top``
     - shift
     - 44.690 and 44.690
     - 7.086 and 7.086
   * - ``rta_top``
     - capture
     - 52.886 and 52.886
     - 7.086 and 7.086

Both levels' abstracts and Liberty read back, ``rta_top`` with 621 pins
and 1,208 arcs at each corner and ``rta_antenna`` with 1,144 pins and
2,154 arcs. These are the flow's own figures in the OpenROAD timer, not
sign-off's. The top is not signed off (``signoff/pending``).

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
