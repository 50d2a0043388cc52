Window fixes and the crowded SRAM channel (M22)
===============================================

Two faults of the window logic were mended in the top's RTL at commit
354ffa7: a moved symbol now also moves the main path that window
arbitration keeps for a TRP without pilots, and the count of issued
offsets steps at the edge that makes an offset outstanding (Design
review, W1 and W2). Bench runs ``kept_path`` and ``snapshot_offset`` fail
on the RTL before the fix with 65,145 and 6 errors and pass after it. The
partition's RTL did not change, and its flow repeated run 58's layout.
Every run below used 8 threads, and sign-off version 1.6d.

Run 59, partition sign-off with the narrowed retimed list
---------------------------------------------------------

Sign-off's ``[[retimed]]`` list of the partition now names only the
derotator's carry-save registers. Its rtl check passed alone first::

    PASS  rtl          7 of 7 items passed, 977 s
            note: not a full proof: 649 of 34799 compare points rest on 20000 random cycles

All 755 outputs and 10,821 of 11,470 register next states were proved.
Three rounding sign bits of the derotators are unmatched, and 646 points
in the correlators' bin powers and the pilot sequence generators were left
undecided by its solver, so those rest on its 64 random runs. The whole
partition sign-off then gave ``SIGNOFF PASS rta_antenna: 29 passed``.

Run 60, M22 with the stock ECO
------------------------------

The top's new netlist placed at +21.0 ps, came out of the clock tree at
-22.4 ps and met setup again at the global route, but that route
overflowed in 308 gcell edges against 23 on M21:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - overflow
     - router violations
   * - clock tree
     - -22.4
     - -9.5
     -
     -
   * - global route
     - -3.2
     - -0.5
     - 308
     -
   * - detailed route
     - +9.6
     - -0.5
     -
     - 66
   * - ECO
     - +6.4
     - +6.6
     -
     - 42

Every one of the 42 violations lay at x = 117 to 129 um, y = 346 to
367 um, 19 of them M6 shorts along the pin edges of ramp SRAMs 4 and 5,
where their pin channel opens into the gap between the SRAM rows. The
overflow sat in the same place, x = 100 to 145 um, y = 320 to 380 um, as
in run 53. Of the nets in the overflowed gcells at x = 100 to 120 um,
y = 340 to 370 um, traced back and forward to registers, 728 ran inside
the SRAM wrappers, from a macro to its read register, 131 from the
profile channels to the combining adders and 83 inside the adders. The wrapper registers of banks 0 to 3 stood up to 100 um east of
their macros, next to the read mux, so the macros' read data crossed the
other SRAMs on M6, the only horizontal layer free above them. The pin
channel between SRAMs 4 and 5 was 57% full, the gap between the rows 66%,
and the top's area east of the SRAMs 22%.

Runs 61 to 63, placement changes that did not close
---------------------------------------------------

Three placements aimed at that crowding, each from the floorplan or
placement stage in a build of its own, were stopped once they could not
close, and none was kept:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 61
     - each SRAM wrapper's registers fenced into the pin channel beside
       its macro
     - placement -21.5 ps, clock tree repair stuck at -199.7 ps on 754
       endpoints, worst at the SRAMs' write data, which now had to reach
       the wrapper registers in every channel; stopped
   * - 62
     - at most half of the rows filled in the gap between the SRAM rows
       during global placement
     - placement -103.3 ps; stopped. A first try that kept the blockage
       through legalization failed its placement check on the taps under
       it.
   * - 63
     - at most half of the rows filled in the box of the overflow (x = 100
       to 150 um, y = 320 to 380 um) during global placement
     - placement +21.2 ps, clock tree -51.0 ps, global route -29.5 ps with
       491 overflowed edges; the route stage refused it

Run 64, M22 with the nets at the violations routed again
--------------------------------------------------------

Started on run 60's ECO database in a separate session, the router routed
the 130 nets whose wires met one of the 42 violations again from the
guides. In 30 passes they fell to 0, with setup at +0.6 ps and hold at
+6.5 ps in that session's extraction. Rerouting every net within 0.5 um of
a violation (761 nets) left 9 and cost 35 ps of setup, and the whole top's
router passes had swung between 60 and 85 markers. The ECO stage now does
the first in up to two rounds (commit 3dbf768). On the flow's own
database the first round left 1 violation and the second, on 16 nets,
none::

    eco: clearing round 1, 42 violations on 130 nets
    eco: clearing round 2, 1 violations on 16 nets
    9_eco: setup_wns_ss_ps 6.5
    9_eco: hold_wns_ff_ps 6.5
    9_eco: router_violations 0

Test modes met setup by +62.9 ps and hold by +7.4 ps. The crowding itself
is not mended: the read data of sixteen SRAMs and the combining adders
still meet at that channel, and another netlist can overflow there again.

Sign-off of run 64
------------------

Both levels' whole sign-off ran on this build, the partition's with 4 jobs
beside the top's with 8, with every project check beside them. The top's
run was started before the partition's had ended, so its levels check
found no finished partition run on that GDS and failed; ``make signoff``
runs the two in order::

    SIGNOFF PASS rta_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rta_top (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The partition repeated run 58: setup +7.0 ps at SS, hold +7.0 ps at FF,
74.0 mW, IR 0.51%, mutants 86.7% and 95%, lines 99.8% and branches 99.8%.
At the top, setup read +10.7 ps in func at SS and +64.8 ps in shift and
capture, and hold +2.3 ps at FF on the FFT port paths into ``u_antenna0``.
Mutants were caught at 96.7% of all and 90% of control, with three
survivors (a stuck twiddle sine bit, a loop filter's update start stuck at
1, and a stuck ``test_mode`` at one SRAM wrapper's enable).

Sign-off's static IR check, run again as its earlier tool row asked, no
longer hangs each partition's current on one node and gave::

    fail drop/VSS: 1.872 % (at most 1.8), 13.1 mV at sram_clock_tap_5_1 (169.506, 364.5)

with 1.75% on VDD. The spot is the short row in the pin channel between
ramp SRAMs 6 and 7 where the project's functional IR check had found its
worst VSS drop on M21. On M22 that check passes, at 11.923 mV on VDD and
11.751 mV on VSS against 14.175 mV, so the two analyses now disagree
there; the grid in that channel was not strengthened in this state, and
the row stands in the pending list as a miss of the design.

The project checks all passed: floorplan and scan targets at both levels,
SLVT 11.12% and 25.05%, hold buffers 1.09% and 2.65%, shift-phase skew
24.4 ps in the partition and 80.5 ps in the top's phase 0, the scan
simulation of 16 chains (60,041 flops at the top, 11,145 in the
partition), equivalence of both netlists, flat timing in every mode and
corner (func setup +9.6 ps between registers and +1.9 ps from the inputs,
hold at FF +5.3 ps), shift IR 5.104 and 5.552 mV, the committed bump
sources, the four-state runs and the accumulator proof.
