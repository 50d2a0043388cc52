Integration notes
=================

Chaconne-RTA is delivered as one hard macro, ``rta_top``, 309.312 by
640.17 um, which contains four placed copies of the partition
``rta_antenna``. It serves four receive antennas on one carrier and is
built for two TRPs, so it sends eight derotated streams to channel
estimation. This page is for you if you place the macro in the modem,
connect it, power it and test it. The ports and registers are in the
Chaconne-RTA interface, and the design behind the figures below is in the
Chaconne-RTA specification.

Placement
---------

The macro abuts the FFT on its west edge. The ``fft_*`` pins of each
antenna sit on that edge level with the antenna's partition, with the
``window_*`` pins at the middle of the edge. The ``aligned_*`` pins sit on
the east edge in the same order, level with their partitions. AHB-Lite,
``hclk`` and the scan pins are on the north edge. ``clk`` and ``rst_n``
enter on the south edge just west of the sample-clock PLL.

The PLL stands in a keep-out of 50 by 50 um at the macro's south-east
corner, inside its outline. The macro has no cells, no signal wires and
no power grid there. Apart from the PLL, keep your own cells and signal
wires out of the corner on M1 to M7 as well. Note that the abstract of build M19
blocks the keep-out on every layer, like the rest of the outline, so the
views do not yet leave the corner open for the PLL (Open items).

The macro uses M1 to M7 for signals and M8 and M9 for its own power mesh.
Its abstract blocks every layer from M1 to M9 over the whole outline,
except the exact shapes within a micron of each edge, so you cannot route
over it.

Pin order
---------

Every signal pin of the macro lies on one edge, on M4 on the west and east
edges and on M7 on the north and south edges. On the west edge, from south
to north, come the FFT pins of antennas 3 and 2, the window offset, and
the FFT pins of antennas 1 and 0. The 49 FFT pins of one antenna
(``fft_data``, ``fft_valid``, ``fft_ready``, ``fft_first``,
``fft_symbol`` and ``fft_window_count`` of that antenna) lie together,
level with its partition. The 17 window pins (``window_offset`` and
``window_valid``) lie within 7 um of each other at the middle of the
centre slab. On the east edge the 35 pins of each stream
(``aligned_data``, ``aligned_valid``, ``aligned_last`` and
``aligned_ready``) lie together, level with their antenna's partition.
From south to north they are streams 6, 7, 4, 5, 3, 2, 1 and 0. Partitions
2 and 3 are mirrored, so their TRP 0 stream lies south of their TRP 1
stream, and the other way round in partitions 0 and 1. On the north edge,
from west to east, come the 87 AHB-Lite pins, ``hclk`` and the 38 scan and
test pins. ``clk`` and ``rst_n`` are on the south edge at 239.4 um, about
20 um west of the PLL keep-out.

The table gives each interface's place as the routed DEF of build M24
(run 68, commit fef6aa3) has it, with offsets from the macro's south-west
corner. The partition's pin placement follows its own placement, so a
rebuild of the partition can move these pins and reorder the streams:
M24 moved the FFT pins of every antenna by up to 20 um and swapped the two
streams of each antenna against M22.
``make handoff`` writes it again as ``rta_top_pins.rst``, and every pin's
own row (edge, layer, offset and order on its edge) as
``rta_top_pins.csv``. Within an interface the bits are not in index order,
because each ``fft_*`` and ``aligned_*`` pin stands level with the pin of
its partition, whose order the partition's pin placement chose. Take the
order of the bits from the CSV.

.. include:: pin_order.inc

Two rules apply to the west edge. The FFT abuts the macro, so its pins for
each antenna must face that antenna's ``fft_*`` pins, bit for bit in the
order of the CSV, and join them without repeaters or detours. An FFT
connection that needs repeaters does not fit in its budget. The window
offset instead feeds the sample buffer ahead of the FFT, which stands
farther away, so its pins are gathered at the middle of the edge and its
budget is 90 ps longer, for the wire and repeaters that you need to reach
the sample buffer.

Port timing
-----------

Every budget below is the time that your side of the interface may use,
counted from the mean clock arrival at the macro's own registers. The
macro uses the rest of the cycle. Hold is 0 ps each way. The Liberty views
carry the macro's clock insertion delay in every arc, so you time these
interfaces from the views with your own clock tree. Sign-off times every
input as driven by a BUFx4 and every output with the load in the table.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget, each way
     - load on outputs (fF)
   * - FFT input
     - ``fft_*``
     - ``clk``
     - 250 ps
     - 4
   * - window offset
     - ``window_offset``, ``window_valid``
     - ``clk``
     - 340 ps
     - 10
   * - channel estimation
     - ``aligned_*``
     - ``clk``
     - 270 ps
     - 6
   * - AHB-Lite
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``,
       ``hresp``
     - ``hclk``
     - 1.25 ns
     - 8
   * - scan and test, in shift and capture
     - every port
     - scan phase (Test)
     - 2 ns
     - 8

Uncertainty is 20 ps for setup and 8 ps for hold on every clock, and the
constraints apply 5% on-chip variation. The hand-off SDC of each mode
gives every port delay as a number (Hand-off views).

Power
-----

The macro is fed from VDD and VSS bumps on a 50 um grid that starts 25 um
from its south-west corner. The nets alternate by column and row, with
VDD on the corner bump at (25, 25) um, so the grid holds 39 VDD and 38 VSS
bumps. The bump at (275, 25) um would stand over the PLL and is left out.
Your package must put a bump of the right net on each of these 77 sites.

M8 and M9 carry only the macro's power mesh, straps 1.6 um wide on a 10 um
pitch, M8 horizontal and M9 vertical. A VDD strap is centred 2.5 um before
each bump column and row and a VSS strap 2.5 um after, so every bump pad
of 20 um covers straps of its own net. The macro's supply pins are its M9
straps. The mesh joins the partitions' M6 supply pins through M7 stubs.

The specification allows a static IR drop of 3% per rail at 1.25 times
each mode's peak, which is 2.4% at the peak. The macro spends all of it
between the bumps and its cells, because the drops of its two levels add.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share at the peak
     - share at 1.25 times the peak
     - measured
   * - ``rta_top``
     - bumps to the partitions' supply pins
     - 1.8%
     - 2.25% (14.175 mV)
     - 1.94% VDD, 2.11% VSS at 1.25 times, by ``make func-ir`` on M19
   * - ``rta_antenna``
     - supply pins to the cells
     - 0.6%
     - 0.75% (4.725 mV)
     - 0.58% VDD, 0.53% VSS at the peak, in sign-off runs S6 to S9
   * - both, shift
     - bumps to the cells
     - 2.4%
     - 3% (18.9 mV)
     - 0.99% VDD, 1.00% VSS at 1.25 times, by ``make shift-ir
       LEVEL=rta_top`` on M19

Sign-off and the project's own IR checks feed the grid from ideal sources
at the bumps. Any drop in your package or in the supply ahead of the bumps
is therefore outside the macro's budget. No single run gives the
functional drop of the whole macro. Sign-off's own static IR check of the
top fails for a fault of its solver (Open items), and ``make func-ir``
holds the top alone to its share. Added, the worst drops of the two levels
come to about 17.3 mV VDD and 17.9 mV VSS at 1.25 times the peak, against
18.9 mV (Chaconne-RTA specification, Power and IR budget). Sign-off counts 392.38 mW for the
macro in the functional workload (run 43), with each partition at the 73.1
mW of its own peak, which adds the peaks of two phases. At 1.25 times the
shift peak the macro draws 157.4 mW (``make shift-ir LEVEL=rta_top`` on
M19). The SRAM model is typical-only, so every power and IR figure is an
estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - source and relation
   * - ``clk``
     - south edge, 239.4 um from the south-west corner
     - 1474.56 MHz (678.168 ps)
     - the sample-clock PLL at the south-east corner, twelve times the
       122.88 MHz sample rate
   * - ``hclk``
     - north edge
     - 400 MHz (2.5 ns)
     - the AHB-Lite clock, asynchronous to ``clk``
   * - ``scan_clk_0`` to ``scan_clk_3``
     - north edge
     - 200 MHz (5 ns)
     - four phases of one tester cycle, in shift and capture only (Test)

Every path between ``clk`` and ``hclk`` is bounded inside the macro, so
you need no constraint between them. In functional operation hold
``test_mode`` and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - inside the macro
     - effect of this reset alone
   * - ``rst_n``
     - asynchronous, active low, assert and release at any time
     - a three-stage synchronizer on ``clk`` in the top, a register, and
       the same two channel registers to every partition, so every
       partition sees it in the same cycle, eight edges after the first
       edge that samples the port (Chaconne-RTA interface, Core reset).
     - ``fft_ready``, every ``aligned_valid`` and ``window_valid`` fall,
       the symbol in progress is lost, the registers and the configuration
       in use are kept
   * - ``hresetn``
     - the AHB-Lite bus reset, active low, released on a rising ``hclk``
       edge
     - used directly by the AHB-Lite slave and the register file, with no
       synchronizer, and timed as an AHB-Lite input. The core sees it
       through an ``hclk`` register and a three-stage synchronizer.
     - every register returns to its default, the slave goes idle, and
       the configuration in use is kept until the next apply

The Chaconne-RTA interface (Core reset, Fabric reset) states both exactly.
The first transfer after ``hresetn`` rises is taken normally. No port
accepts a transfer while the logic behind it is in reset.

Every flop of the macro resets synchronously, because no ASAP7 scan flop
has an asynchronous reset. A reset therefore takes effect only while its
clock runs. Bring the macro up in this order:

1. Raise the supplies with ``rst_n`` and ``hresetn`` low and ``test_mode``
   at 0.
2. Start ``hclk``, and ``clk`` once the PLL has locked.
3. Hold both resets low together for at least eight ``clk`` cycles and
   three ``hclk`` cycles. The core's copy of the configuration takes its
   defaults only while both resets are low at once.
4. Release ``hresetn`` on a rising ``hclk`` edge. You can start an
   AHB-Lite transfer in the next cycle.
5. Release ``rst_n``, after holding it low for at least eight ``clk``
   cycles. ``fft_ready`` rises after the eighth edge that samples the
   release, which can be the ninth after the port changes.
6. Write the configuration and write 1 to ``APPLY``. Once
   ``STATUS.apply_pending`` reads 0, every symbol that you send uses the
   new configuration.

The testbench holds both resets low for 52 ``clk`` cycles at power-up.
Shorter holds were not simulated. ``make fourstate`` simulates every reset
alone in four states, and no control output is unknown after it (passed
on M19).

FFT window protocol
-------------------

The FFT must count the window offsets that it applies, modulo 4, and send
the count on ``fft_window_count`` with the first subcarrier of every
symbol. It increments the count at the first symbol that it cuts with the
new window. The macro moves its own delays and discards the affected
Doppler pair only where the count changes, so a late application does not
corrupt the estimates. The macro issues no new offset until it has seen
the count change.

``window_valid`` is a one-cycle pulse with no ready, so the sample buffer
must take every offset in the cycle of its pulse. The offset comes at most
24 cycles after the symbol's last tracking pilot. The testbench measures
at most 23 cycles (run 58).

Test
----

``test_mode`` selects the four scan clocks and the SRAM wrappers' test
path. Set it before a test and hold it for the whole test. In shift and
capture, ``scan_clk_0`` clocks the top's registers and partition 0, and
``scan_clk_1`` to ``scan_clk_3`` clock partitions 1 to 3. The phases
spread the shift current of the four partitions over the tester cycle.

.. list-table::
   :header-rows: 1

   * - clock
     - rises (ns)
     - falls (ns)
     - clocks
   * - ``scan_clk_0``
     - 0
     - 2.5
     - every register of the top, ``u_antenna0``
   * - ``scan_clk_1``
     - 1.25
     - 3.75
     - ``u_antenna1``
   * - ``scan_clk_2``
     - 2.5
     - 5
     - ``u_antenna2``
   * - ``scan_clk_3``
     - 3.75
     - 6.25
     - ``u_antenna3``

Your tester must keep these rules:

- Hold ``scan_en`` at 1 in shift. Change it only in a tester cycle with
  no scan clock pulse, and leave one more such cycle after each change.
  The capture constraints give ``scan_en`` a multicycle of two from its
  port (hold one) for that reason, since no phase comes 2 ns after
  another.
- In capture, pulse every phase once, in phase order.
- Drive ``scan_in`` and the top's other inputs against the rising edge
  of phase 0. Drive the ``fft_*`` and ``aligned_ready`` inputs of each
  antenna at the falling edge of that antenna's phase, half a tester cycle
  from the capture edges on either side.
- Strobe ``scan_out`` against the falling edge of phase 3. That edge opens
  the lockup latch that ends every chain in ``u_antenna3``, so each bit
  stands for a whole tester cycle.

Sixteen chains run from ``scan_in[c]`` through a segment of the top, then
through one segment of each partition in the order 0 to 3, to
``scan_out[c]``. Every segment ends on a DLLx1 lockup latch on its own
phase, so a chain changes phase only through a lockup latch. In
``test_mode`` each SRAM wrapper holds its macro's enable low and its
read-data register takes the write data, so no unknown value is captured.

.. list-table::
   :header-rows: 1

   * - figure
     - M19
     - limit
   * - chains
     - 16
     -
   * - flops on the chains
     - 59,915
     -
   * - flops per chain
     - 3,424 to 3,799
     -
   * - top segment, partition segment
     - 526 to 1,015, 695 or 696
     -
   * - skew within phase 0, phases 1 to 3 (SS)
     - 77.1 ps, 18.6 ps
     - 120 ps
   * - static IR in shift at 1.25 times the peak
     - 0.99% VDD, 1.00% VSS
     - 3%
   * - scan shift simulation, 8 patterns
     - pass, no unknown or wrong bit
     -

A chain inverts when it holds an odd number of flops, since every flop
drives the next from its QN. The specification (Shift-phase plan) gives
every segment, and ``rta_top_scan_chains.csv`` in the hand-off folder
lists every flop and lockup latch of every chain in shift order.

Hand-off views
--------------

``make handoff`` builds every view that you need from a clean checkout,
into one folder a level: ``build/handoff/rta_top`` and
``build/handoff/rta_antenna``. It first routes both levels (``make
final``), then runs the skew checks of both levels and the shift IR check
of the top, which the shift-phase plan quotes. To take the layouts of a
build that already stands, name its folder, which holds ``rta_antenna/``,
``rta_top/`` and ``metrics/``, in ``HANDOFF_FROM``, and the build in
``HANDOFF_LABEL``, which the tables quote:

::

   make handoff -j 2 THREADS=2 HANDOFF_FROM=/path/to/build HANDOFF_LABEL="M19, commit d21c216"

At the top the partitions are inside the abstract, so you need only
``rta_top``'s views.

.. list-table::
   :header-rows: 1

   * - file (LEVEL is ``rta_top`` or ``rta_antenna``)
     - contents
     - made by
   * - ``LEVEL.odb``, ``LEVEL.def``
     - the routed database and DEF of the ECO stage (``9_eco``)
     - copies of the flow's results. The database is in the router's own
       format, which OpenROAD does not read, so other tools take the DEF.
   * - ``LEVEL.gds``
     - the GDS, merged with the cells' and, at the top, the partition's
     - copy of the flow's merged GDS
   * - ``LEVEL.v``
     - the final gate netlist
     - copy of the ECO stage's netlist
   * - ``LEVEL.lef``
     - the abstract
     - the view stage at SS, on the routed database
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Liberty with the clock tree's latency in every arc and the scan
       paths timed
     - the view stage, one corner a session, on the routed database and
       its extracted wires, from ``LEVEL_func.sdc`` without its driving
       cells, with ``scan_en`` and ``test_mode`` free
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - parasitics at the slow and fast extraction corners
     - extraction of the routed database. ASAP7 has one set of extraction
       rules, so both hold the same values.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - constraints of each mode that stand alone
     - ``write_sdc`` in a timer session that has read the project's
       constraints of the mode on the final netlist and both SPEF files
   * - ``LEVEL_pins.csv``, ``LEVEL_pins.rst``
     - the pin order (Pin order)
     - ``scripts/pin_order.py`` from the hand-off DEF
   * - ``LEVEL_shift_plan.rst``, ``LEVEL_scan_chains.csv``
     - the shift-phase plan, and every flop and lockup latch of every
       chain in shift order
     - ``scripts/shift_plan.py`` from the final netlists, the hand-off
       shift and capture constraints, and the skew and shift IR checks
   * - ``manifest.csv``
     - every file with its size and SHA-256, what made it, the commit of
       the checkout that ran the target, and the build of the layouts
     - ``scripts/handoff_manifest.py``, which fails on a missing or
       unknown file

The written SDC files source nothing, and every port delay in them is a
number counted from the register that stands nearest the mean clock
arrival. The abstract keeps the exact shapes of every layer within a
micron of the level's edge and blocks the rest. Each pin's port includes
the pin's own wire at the edge, so that a wire from outside reaches the
pin without crossing an obstruction. The cut shapes of the level's own
signal vias within that micron are obstructions, so that your router
keeps its vias clear of them. ``make handoff-doc`` copies the top's pin
order and shift-phase plan into these documents.

``make handoff`` fails unless every view reads back cleanly:

- Each mode's SDC is read again on the same netlist and parasitics. The
  worst setup slack at SS and the worst hold slack at FF must be the same
  with the written file as with the project's, and the written file must
  read without a warning.
- The abstract and the three Liberty files of each level are read into a
  fresh session beside a parent netlist whose only instance is the level.
  Their pins must equal the netlist's ports by name and direction. Every
  pin of the abstract must have a shape on the edge and layer that the
  routed DEF gives it. Each Liberty file must read as many arcs as it has
  timing groups, the same at every corner, and the parent must link and
  time at every corner without a warning or error.

The table gives the read-back of ``make handoff THREADS=4`` with both
levels' layouts taken from the build of M24 (runs 67 and 68, commit
fef6aa3). From an empty hand-off folder it took 2,385 s, beside the
partition's sign-off run.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - worst setup at SS, project's SDC and written SDC (ps)
     - worst hold at FF, project's SDC and written SDC (ps)
   * - ``rta_antenna``
     - func
     - 10.522 and 10.522
     - 8.821 and 8.821
   * - ``rta_antenna``
     - shift
     - 224.367 and 224.367
     - 8.821 and 8.821
   * - ``rta_antenna``
     - capture
     - 224.367 and 224.367
     - 8.821 and 8.821
   * - ``rta_top``
     - func
     - 7.406 and 7.406
     - 6.880 and 6.880
   * - ``rta_top``
     - shift
     - 60.270 and 60.270
     - 6.880 and 6.880
   * - ``rta_top``
     - capture
     - 62.006 and 62.006
     - 6.880 and 6.880

Both levels' abstracts and Liberty read back, ``rta_top`` with 621 pins
and 1,208 arcs at each corner and ``rta_antenna`` with 1,146 pins and
2,158 arcs. These are the flow's own figures in the OpenROAD timer, not
sign-off's. Sign-off read the same layout of the top at +11.7 ps of setup
at SS and +7.0 ps of hold at FF (run 68).

The SRAM is a placeholder from the kit (``fakeram_256x128``). It has a
typical-only timing view, which the constraints derate by 10%, and no
layout, so the GDS holds an empty SRAM cell. Every figure that rests on
the SRAM is an estimate.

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

or with ``signoff/rta_antenna.toml``. ``coverage/uncovered.txt`` in the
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
``--only coverage`` at 3e2161a. The whole sign-off of M24 read 97.5% and
95.2% at the top and 99.8% and 99.8% at the partition (runs 67 and 68).
With five more directed runs, the sign-off of M24 caught 30 of 30 mutants
and 18 of 20 in control logic at the top, and 30 of 30 and 20 of 20 at the
partition. In the runs at c7fdb81 the mutant check caught
27 of 30 mutants and 20 of 20 in control logic at the partition, and 28 of
30 and 19 of 20 at the top. The extended runs reach a Doppler pair that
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
  only (spacing 9 and most spacings from 14 to 63). A TRP's pilots fall in
  one slot of every 20 or more, so a pair with a valid store is 1 to 13 or
  at least 267 symbols apart. Because ``max_spacing`` cannot exceed 63, only
  pairs 1 to 13 symbols apart are ever used. The entries above 13 are
  looked up only for pairs whose estimate is discarded, which the runs
  reach for a few spacings in passing. Spacing 9 is the one usable entry
  that no run sends.

Open items
----------

The macro is not signed off. The sign-off of M24 ended at the top in
SIGNOFF OPEN with only the static IR tool row open (run 68), and at the
partition in SIGNOFF PASS (run 67). These items stand open at
this commit:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means for you
   * - static IR of the top in sign-off
     - 4.97% VDD (34.8 mV at `u_antenna0`) and 4.03% VSS (28.2 mV at `u_antenna3`) against 1.8% (run 68)
     - The solver hangs each partition's whole current on one node.
       ``make func-ir``, which spreads that current over the partition's
       straps, stands in (Power).
   * - functional IR of the top, own check
     - 11.785 mV VDD and 12.351 mV VSS against 14.175 mV (run 68)
     - Met. The worst drop is at the partitions' supply pins.
   * - hold at FF
     - +7.0 ps in sign-off (run 68)
     - The worst hold path is a scan input between two channel registers.
       The port paths into the partitions keep 12.3 ps or more in flat
       timing, because the ECO takes hold cells off the ready inputs
       where their setup needs it.
   * - DRC of the top
     - clean in the 403 of 2,015 windows that sign-off ran (run 68)
     - The rest of the die was not judged.
