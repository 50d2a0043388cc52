# Chaconne-RTA

Chaconne-RTA is the multi-TRP receive timing aligner of a 5G handset modem.
It serves four receive antennas on one 100 MHz carrier (30 kHz spacing,
4,096-point FFT). For every symbol it measures each TRP's delay profile and
Doppler from that symbol's own tracking pilots, returns a window offset to
the FFT, and sends one derotated copy of the symbol per TRP to channel
estimation. It is implemented in ASAP7 at 1474.56 MHz as four identical
antenna partitions (`rta_antenna`) and a top (`rta_top`). It is built for
two TRPs (`NUM_TRP = 2` in `rta_pkg`, which accepts 2 to 4), the value that
the first synthesis count pointed to, and at that size it holds 40 SRAM
macros: six in each partition and sixteen in the top.

![routed partition](runs/images/rta_antenna_route.png)

The design is **not signed off**. The partition signs off: its whole runs
S7 (`runs/antenna_05_signoff.rst`), S8 (run 37) and S9 (run 39, on this
commit's RTL and layout) ended in SIGNOFF PASS. The top is routed from
committed files (M19, run 41) with no router violation, and meets setup and
hold in every mode in sign-off. Its whole sign-off (run 43,
`runs/top_06_slvt_hold.rst`) ended in SIGNOFF OPEN, with every check passed
but one. The static IR check of the top fails in sign-off because it hangs
each partition's current on one node; that is a tool row in
`signoff/pending`, and the project's own functional IR check, which spreads
that current over the partition's straps, stands in and passes. The table
gives what was reached and which run made each figure.

| target | limit | measured | run |
|---|---|---|---|
| window offset after the last tracking pilot | 24 cycles | 22 cycles | top bench `workload`, run 42 |
| burst accepted per symbol | 4,096 cycles | 4,096 cycles | same run |
| read-out per symbol | 4,096 cycles | 4,096 cycles | same run |
| mutants caught, top / partition | 26 of 30, 14 of 20 in control | 28/30 (93.3%) and 19/20 (95.0%) by the design's own bench / 27/30 (90.0%) and 20/20 | run 42 at d21c216; S9 (run 39) |
| coverage of lines / branches, partition and top | 90% | 99.8 / 99.8%, 97.3 / 95.0% | the partition at c7fdb81; run 42 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +10.7 ps, hold +7.2 ps, 73.1 mW | S7 at 66cdae6, S8 (run 37) at e9e45c3 and S9 (run 39) at c5adeb5, on the same layout |
| partition setup / hold, func, shift, capture | clean at SS / FF | flow: +11.3 / +7.3 ps (func), +249.8 / +7.3 ps (test modes) | 9_eco at f859d5c, again at c5adeb5 and d21c216 |
| router violations, partition | 0 | 0 | 9_eco at f859d5c |
| partition static IR, func | 0.6% of the supply | 0.58% VDD, 0.53% VSS, with every SRAM at 4.1 mW | S6, S7 |
| top static IR, func, in sign-off | 1.8% | 4.96% VDD (34.7 mV), 4.02% VSS (28.1 mV), with each partition's 73.1 mW on one node (tool row); run 36's 1.49% had left the partitions' current out | run 42 |
| top functional IR, own check with each partition's current spread over its straps | 14.175 mV | 12.21 mV VDD, 13.30 mV VSS (at `u_antenna3`) | `make func-ir` on M19 |
| shift IR at 1.25 times the shift peak, both levels added | 3% per rail | 0.99% VDD, 1.00% VSS | `make shift-ir LEVEL=rta_top` on M19 |
| SLVT share | 28% | partition 8.68%, top 23.43% | `make check-cells` on the partition at d21c216 and on M19 |
| hold buffers | under 7% of cell area | partition 1.29%, top 2.97% | same runs |
| skew within each shift phase | 120 ps | partition 18.6 ps; top 77.1 ps in phase 0, 18.6 ps in phases 1 to 3 | `make check-skew` on the partition at d21c216 and on M19 |
| partition utilization | 62% | 61.5% | `make check-floorplan` at 3112bda |
| top setup / hold after the tree | clean | -9.4 / +2.5 ps, then +16.7 / +5.7 ps after the test-mode hold repair | M19 |
| top global route | no overflow | 1 gcell edge, setup +2.1 ps, hold +3.9 ps | M19 |
| router violations, top | 0 | 0 after routing and after the ECO | M19 |
| top func setup / hold after the ECO | clean | +1.3 / +5.2 ps (+12.6 / -3.4 ps after routing) | M19 |
| top shift and capture after the ECO | clean | setup +54.1 ps, hold +7.1 ps at FF | M19 |
| flat timing across the levels | clean | func setup -19.6 ps inside `u_antenna3` (the partition alone +22.8 ps on the same path), hold +7.1 ps at FF; shift and capture clean | `make flat-timing` on M19 |
| scan shift simulation | every chain | 16 chains, 59,915 flops, 8 patterns, no unknown or wrong bit | `make scan-sim LEVEL=rta_top` on M19 |
| top sign-off on a routed layout | SIGNOFF PASS | SIGNOFF OPEN on M19: every check passes but the static IR, a tool row; setup +0.7 ps at SS, hold +4.0 ps at FF; DRC clean in the 403 windows that the deck ran; LVS, equiv, rtl, netlist simulation, power (392.38 mW), clocks, electrical, corners, crossings, sdc, levels, bench and coverage pass | run 43 (commit b9379f3); run 42 before the pending list was brought up to date |
| equivalence with the RTL | proved | partition's and top's 9_eco netlists; sign-off's equiv and rtl checks at both levels | `make equivalence` in CI; S9 and run 43 |

## Using the repository

You need the installed tools that `tools/README.rst` lists, the ASAP7 kit
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`,
which is the project's sign-off. Make `build/` a link to a folder outside
the checkout (for example under `/var/cache`) before a long run.

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutant checks at both levels, both levels through detailed routing, their ECO and mode timing, the stage limits of both, equivalence of each level's last netlist, sign-off's early check on each placed design, the floorplan check and the four-state reset simulation |
| `make signoff` | both levels to GDS from the checkout, the whole sign-off at each level, then the project's own checks |
| `make final LEVEL=rta_antenna` | the partition through stitching, clock tree, routing, ECO, GDS, routed views and mode timing |
| `make eco LEVEL=rta_top` | the top on the partition's routed views, through its detailed route and ECO; its first pass routes however the global route stands and stops the router after 10 passes |
| `make check-floorplan LEVEL=...` | holds a placed level to the floorplan and scan targets |
| `make check-cells`, `check-skew`, `flat-timing`, `shift-ir`, `scan-sim`, `equivalence` | the project's own checks of a routed level |
| `make fourstate` | every reset alone in the four-state simulator |
| `make handoff` | both levels to GDS and their checks, then one folder a level under `build/handoff` with the database, DEF, GDS, netlist, LEF, Liberty, SPEF, a standalone SDC per mode, the pin order and the shift-phase plan, each read back (Integration notes, Hand-off views) |

The test command is `make ci`. The last landing's CI run took 8,183 s,
with the top's stages of the flow before this one. At commit 41eeb6b,
`make ci THREADS=6` in a fresh clone with an empty HOME and an empty build
folder passed all 15 steps in 2,043 s, beside a whole sign-off run of the
top, and its top DEF was the same, byte for byte, as M19's (`.ci/run`'s
package step was not part of that run). On the machine of runs 38 to 43, from empty build folders, `make
final` took the partition to its views in about 5 minutes and the top in
about 20, with 8 threads; a whole sign-off took about 25 minutes at the
partition (run 39) and about 67 at the top (run 42), with 8 jobs. No
clean-clone run of `make signoff` was made.

## Documents

- `doc/spec.rst`: the specification and plan, with the floorplan, clocking
  and budgets.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: tool versions and which tool runs each step.

## Status

The RTL is frozen at commit 698abbb. Later RTL changes need a reason from a
report, a review or a failing test, written in the commit. The outline at
RTL freeze, from the measured cell area:

| level | die (um) | area (um2) | utilization |
|---|---|---|---|
| `rta_antenna` | 302.4 x 90.18 | 27,270 | 61.5% of the rows beside the SRAMs (`make check-floorplan`) |
| `rta_top` | 309.312 x 640.17 | 198,012 | set by the four partitions, their channels and a 199.8 um centre slab for the sixteen ramp SRAMs |

Closed:
- the specification, the reference model and the testbench, with coverage
  above the bars at both levels;
- the RTL of every unit at full size, and RTL freeze;
- the partition routed and signed off (SIGNOFF PASS on its whole runs S6
  to S9);
- the top placed, clocked, routed with no router violation and taken
  through its ECO from committed files, with its GDS, clean in LVS and in
  the DRC windows that sign-off ran;
- the top's setup and hold in every mode in sign-off (func +0.7 ps at SS
  and +4.0 ps at FF on run 42), with hold padding of SLVT cells, which lose
  less of their delay from SS to FF than RVT ones
  (`runs/top_06_slvt_hold.rst`);
- the V4 spacing fault at a partition pin, with the partition's cut shapes
  near its edge in its abstract;
- the equivalence of the top with its RTL in sign-off, with u_antenna0's
  scan_in pins held at 0 as inserted scan;
- the netlist simulation of the top's final netlist;
- the top's hold buffers (2.97% of cell area), SLVT share (23.43%) and the
  shift-phase skew (77.1 ps in phase 0);
- the project's own checks on the routed top: cell shares, shift-phase
  skew, the scan shift simulation, shift and functional IR, and flat
  timing in shift and capture;
- equivalence of each level's last netlist with the RTL, in CI.

Open:
- the top's static IR in sign-off, a tool row: the solver hangs each
  partition's whole current on one node at the middle of its supply straps
  and reads 4.96% VDD and 4.02% VSS against 1.8%; the project's own check
  `make func-ir`, with that current spread over the straps, stands in and
  reads 12.21 mV VDD and 13.30 mV VSS against 14.175 mV; run 36's pass at
  1.49% had left the partitions' current out, and its figures are
  withdrawn;
- flat timing of the top, which fails func setup by 19.6 ps inside
  `u_antenna3` from a term for inputs that switch together that the timer
  adds only in the flat reading;
- the top's hold margin on the stream and FFT ports into the partitions,
  4.0 ps at FF in sign-off, which rests on the SLVT padding: the
  partition's registers still lag the top's by about 48 ps at FF;
- SLVT hold padding inside the partition was tried and dropped: on its
  views the top's tree stage found 1,079 hold misses and fell to -253 ps
  of setup, for a cause that was not looked into;
- the CI run time, 34 minutes in the clean-clone run at six threads,
  over the 30 minutes aimed at; no clean-clone run of `make signoff`.
