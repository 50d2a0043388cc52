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

The design is **not signed off**. The partition signs off: its last whole
run (S4, `runs/antenna_05_signoff.rst`) ended in SIGNOFF PASS. The top is
placed, clocked and routed globally, and a scratch run routed it in detail
with thousands of router violations. The table gives what was reached and which run made each
figure.

| target | limit | measured | run |
|---|---|---|---|
| window offset after the last tracking pilot | 24 cycles | 22 cycles | top bench `workload`, `signoff run --only design,bench` at 698abbb |
| burst accepted per symbol | 4,096 cycles | 4,096 cycles | same run |
| read-out per symbol | 4,096 cycles | 4,096 cycles | same run |
| mutants caught, top / partition | 26 of 30, 14 of 20 in control | 28/30 and 19/20 / 27/30 and 20/20 | `--only mutants` at c7fdb81 |
| coverage of lines / branches, partition and top | 90% | 99.8 / 99.8%, 97.3 / 94.9% | `--only coverage` at c7fdb81 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +1.3 ps, hold +6.4 ps | whole run S4 on the route of 3112bda, `runs/antenna_05_signoff.rst` |
| partition setup / hold, func, shift, capture | clean at SS / FF | flow: +6.0 / +7.3 ps (func), +246 / +7.3 ps (test modes) | `runs/antenna_05_signoff.rst` |
| router violations, partition | 0 | 0 | 9_eco at 3112bda |
| partition static IR, func | 0.6% of the supply | 0.44% VDD, 0.41% VSS, with every SRAM at 4.1 mW (S3) | `runs/antenna_05_signoff.rst` |
| shift IR at 1.25 times the shift peak, both levels added | 3% per rail | partition 0.15%; top not routed | `runs/power_01_partition_ir.rst` |
| SLVT share | 28% | partition 7.6% | `make check-cells` on the 14:54 route of 0c6c406 |
| hold buffers | under 7% of cell area | partition 1.3% | same run |
| skew within each shift phase | 120 ps | partition 26.7 ps; top not routed | `make check-skew` on the same route |
| partition utilization | 62% | 61.5% | `make check-floorplan` at 3112bda |
| top setup / hold after the tree | clean | -43.4 / -22.5 ps | `runs/top_02_clock_tree.rst`, T5 |
| top global route | no overflow | 98 gcell edges, setup -288.8 ps | `runs/top_02_clock_tree.rst` |
| top capture mode after the test-hold repair | clean | setup -1,371.8 ps, hold -486.2 ps at FF | `runs/top_02_clock_tree.rst` |
| top sign-off on a routed layout | SIGNOFF PASS | gatesim, equiv, lvs, parasitics, electrical and slack fail (func setup -221 ps) | whole run on the scratch detailed route of 3453f38, `signoff/pending` |
| equivalence with the RTL | proved | partition's 9_eco netlist, top's global-route netlist | `make equivalence` in CI |

## Using the repository

You need the installed tools that `tools/README.rst` lists, the ASAP7 kit
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`,
which is the project's sign-off. Make `build/` a link to a folder outside
the checkout (for example under `/var/cache`) before a long run.

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through routing and its ECO, the top through its clock tree, the stage limits of both, equivalence of each level's last netlist, sign-off's early check on each placed design, the floorplan check and the four-state reset simulation |
| `make signoff` | both levels to GDS from the checkout, the whole sign-off at each level, then the project's own checks |
| `make final LEVEL=rta_antenna` | the partition through stitching, clock tree, routing, ECO, GDS, routed views and mode timing |
| `make global-route LEVEL=rta_top` | the top on the partition's routed views, through its global route (`make final` goes on to a detailed route however the global route stands) |
| `make check-floorplan LEVEL=...` | holds a placed level to the floorplan and scan targets |
| `make check-cells`, `check-skew`, `flat-timing`, `shift-ir`, `scan-sim`, `equivalence` | the project's own checks of a routed level |
| `make fourstate` | every reset alone in the four-state simulator |

The test command is `make ci`. A dry run from a clean clone of commit
94945af passed 14 of its 15 steps in about 60 minutes on a loaded machine,
against an aim of 30; the early check of the top then failed on two scan
constraints that now stand in `signoff/pending`.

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
- the partition routed and signed off (SIGNOFF PASS on its whole run S4);
- the top placed, clocked and routed globally on the partition's routed
  views;
- equivalence of each level's last netlist with the RTL, in CI;
- the scan shift simulation, the layout metric scripts and the shift IR
  script, run on the partition.

Open:
- the top's capture-mode timing, its congestion, its timing after the tree
  and a clean detailed route, GDS and sign-off (`runs/top_02_clock_tree.rst`);
- flat timing, shift-phase skew, the hold-buffer share and shift IR at the
  top, which need a routed top.
- CI takes the top through its clock tree only, since its test-hold repair
  and global route take over half an hour until the capture-mode misses
  are mended.

`signoff/pending` lists every open item with its reason. The project's own
checks are in `scripts/` and `tools/sim.mk`, and `tools/README.rst` names
the tool that runs each step.
