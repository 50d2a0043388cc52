SRAM clock taps beside the channel straps (M23)
===============================================

Sign-off's static IR check of M22 (run 64) read 1.872% on VSS against the
top's share of 1.8%, at ``sram_clock_tap_5_1``, and 1.75% on VDD at the same
cell. The drop was confined to one row: along it the VSS voltage fell from
13.1 mV at the tap to 10.0 mV at x = 172 um, and every cell outside that
row stayed at 10.2 mV or less::

    sram_clock_tap_5_1,VSS,M1,169.5060,364.5000,0.013104
    u_combine.stage1_carry\[1\]\[27\]$_DFF_P_,VSS,M1,169.7220,364.5000,0.012816
    max_length363605,VSS,M1,170.1540,364.5000,0.012304
    ...
    u_ramp_store.read_address\[0\]$_DFFE_PP_,VSS,M1,172.0170,364.5000,0.009949
    u_ramp_store.g_bank\[3\].u_sram.read_data\[70\]$_SDFFE_PP0P_,VSS,M1,121.2300,300.7800,0.010193

The rows of the pin channel between ramp SRAMs 6 and 7 run from x = 168.912
to 175.338 um, between the two macros' halos. The core grid's M5 pairs stand
5.4 um apart, and only the pair at x = 173.34 um crosses those rows; the
pair at x = 167.94 um lies in the halo, 1 um short of them. The BUFx12f tap
stood at the rows' west end, 4.4 um from the only via stacks of its rails,
so its current ran through 0.018 um M1 and M2 rails. Every pin channel of
the ramp SRAMs has the same shape. Every run below used 8 threads and
sign-off version 1.6d.

Grid edits that were dropped
----------------------------

Two edits of the grid were tried on run 64's routed database first:

- An M5 pair just inside the west end of each of the eight channel rows,
  copied from the crossing pair with its via stacks, met the wires of 4,330
  signal nets, mostly the M4 wires to the SRAM pins that cross it, so it
  would have meant routing the SRAM channels again.
- Joining each rail's west end to the pair in the halo by an M2 stub and a
  copy of its via stack, only where no signal wire passes, joined 615 of
  2,488 rail ends, and none in the channels of SRAMs 4 and 5 and of SRAMs 6
  and 7: every M3 track of those halos carries a signal wire.

Moving the grid in the power grid stage would place and route the whole top
again, whose results swing by tens of picoseconds between near-equal inputs
(runs 53 to 55 and 60 to 63).

Runs 65 and 66, the taps moved in the ECO stage
-----------------------------------------------

The ECO stage now moves each SRAM clock tap that stands more than 3 um from
the nearest M5 pair that crosses its row next to that pair. The cells
between shift by the tap's width towards its old place, so that every cell
stays on its sites, and the nets of the moved cells are routed again
(``flow/rta_top/eco_placement.tcl``). On this layout it moves two taps::

    eco taps: sram_clock_tap_5_1 moved 3.834 um to 172.854 um, beside the strap at 173.400 um, 7 cells shifted
    eco taps: sram_clock_tap_12_1 moved 3.348 um to 172.692 um, beside the strap at 173.400 um, 5 cells shifted

In run 65 the edit came before the ECO's routing. The router's passes then
took a different course through the crowded mouth of the channel between
SRAMs 4 and 5 (x = 117 to 131 um, y = 345 to 360 um), far from the moved
cells, and its clearing rounds went from 33 to 28 to 25 violations. In
run 66 (commit 7b51ace) the edit comes after the clearing rounds, so the
repairs and their routing repeat run 64 exactly, and only the 47 nets of
the moved cells are routed again:

.. list-table::
   :header-rows: 1

   * - run
     - edit
     - setup SS (ps)
     - hold FF (ps)
     - router violations
   * - 64
     - none
     - +6.5
     - +6.5
     - 0
   * - 65
     - before the ECO's routing
     - +6.3
     - +6.7
     - 25
   * - 66
     - after the clearing rounds
     - +6.5
     - +6.5
     - 0

Test modes met setup by +62.9 ps and hold by +7.4 ps, as in run 64. The
partition's flow repeated run 64's layout byte for byte.

Sign-off of run 66
------------------

The top's whole sign-off ran on run 66's build with 8 jobs, beside the
project checks, after the partition's run 64 had ended on the same GDS::

    SIGNOFF OPEN rta_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 7541 s
    PASS  levels       1 of 1 items passed, 0 s
    fail drop/VDD: 5.0163 % (at most 1.8), 35.1 mV at u_antenna0 (154.656, 590.049)
    fail drop/VSS: 4.0621 % (at most 1.8), 28.4 mV at u_antenna3 (156.064, 91.572)

With the partition's run found, sign-off counted each partition at the
73.98 mW of that run (396.3 mW in all, against 100.4 mW in run 64) and
hung each one's current on one node at the middle of its supply straps,
as in run 58. Run 64's reading of 1.872% was made while no finished
partition run was found, with the partitions' current left out. The
earlier conclusion that the one-node reading no longer occurs with this
version was wrong, and ``rta_top:ir`` is a tool row again, with
``make func-ir`` standing in. In the same channel row, the drop from the
rows' west end to the via stacks on VDD fell from 4.8 mV (run 64) to
1.4 mV, and the channel's worst VSS drop reads 10.4 mV beside the raised
partition nodes, against 13.1 mV before.

The rest passed: setup +10.0 ps in func at SS and +65.0 ps in shift and
capture, hold +2.6 ps at FF on the FFT port paths into ``u_antenna0``, DRC
in the 403 windows that the deck drew, LVS, lines 97.5% and branches 95.2%.
The bench's four new directed runs (``late_last``, ``silent_pilots``,
``aliased_bin``, ``comb_one``) caught every mutant of the top's all draw
(30 of 30) and 18 of 20 of its control draw; the two survivors change
nothing that a legal input shows at the ports (README, Status). Sign-off's
bench, coverage and mutant checks of the partition alone, on the same
build, caught 30 of 30 and 20 of 20.

Every project check that was run on M23 passed: ``make func-ir`` at 11.922 mV VDD and
11.751 mV VSS against 14.175 mV, SLVT 25.05%, hold buffers 2.65%, phase 0
skew 80.5 ps, the scan simulation of 16 chains and 60,041 flops,
equivalence, flat timing in every mode and corner, shift IR 5.104 and
5.552 mV, the bump sources, the top's floorplan check and the four-state runs. The
partition's own checks and the accumulator proof were not run again, and
neither was the partition's whole sign-off: its GDS and RTL are those of
run 64, and only the bench grew.
