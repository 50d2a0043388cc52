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
run (S6, `runs/antenna_05_signoff.rst`) ended in SIGNOFF PASS. The top is
routed from committed files, but with router violations, setup and hold
misses and too many hold buffers, and its sign-off lists the failures
(`runs/top_03_first_route.rst`, `signoff/pending`). The table gives what was
reached and which run made each figure.

| target | limit | measured | run |
|---|---|---|---|
| window offset after the last tracking pilot | 24 cycles | 22 cycles | top bench `workload`, `signoff run --only design,bench` at 698abbb |
| burst accepted per symbol | 4,096 cycles | 4,096 cycles | same run |
| read-out per symbol | 4,096 cycles | 4,096 cycles | same run |
| mutants caught, top / partition | 26 of 30, 14 of 20 in control | 28/30 and 19/20 / 27/30 and 20/20 | `--only mutants` at c7fdb81 |
| coverage of lines / branches, partition and top | 90% | 99.8 / 99.8%, 97.3 / 94.9% | `--only coverage` at c7fdb81 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +10.7 ps, hold +7.2 ps, 73.1 mW | whole run S6 on the route of f859d5c, `runs/antenna_05_signoff.rst` |
| partition setup / hold, func, shift, capture | clean at SS / FF | flow: +11.3 / +7.3 ps (func), +249.8 / +7.3 ps (test modes) | 9_eco at f859d5c |
| router violations, partition | 0 | 0 | 9_eco at f859d5c |
| partition static IR, func | 0.6% of the supply | 0.58% VDD, 0.53% VSS, with every SRAM at 4.1 mW | S6 |
| shift IR at 1.25 times the shift peak, both levels added | 3% per rail | partition 0.15%; not run on the routed top | `runs/power_01_partition_ir.rst` |
| SLVT share | 28% | partition 7.6%, top 17.4% | `make check-cells` on the 14:54 route of 0c6c406; the same script on the routed top M3 |
| hold buffers | under 7% of cell area | partition 1.3%, top 11.7% | same runs |
| skew within each shift phase | 120 ps | partition 26.7 ps; not run on the routed top | `make check-skew` on the partition's route of 0c6c406 |
| partition utilization | 62% | 61.5% | `make check-floorplan` at 3112bda |
| top setup / hold after the tree | clean | -38.3 / -26.7 ps | M3, `runs/top_03_first_route.rst` |
| top global route | no overflow | 5 gcell edges, setup -47.8 ps | M3 |
| top capture mode after the test-hold repair | clean | setup +197.3 ps, hold +5.9 ps at FF | M3 |
| router violations, top | 0 | 4,051 after routing, 5,800 after the ECO (4,020 shorts at the partition pins, since mended in the abstract) | M3 |
| top sign-off on a routed layout | SIGNOFF PASS | func setup -299.6 ps and hold -39.8 ps at FF, 197 LVS shorts, static IR 4.96% / 4.02% against 1.8%, and u_antenna0's scan_in pins in equiv and rtl (a tool row); shift and capture timing, electrical, parasitics, power, macros and gatesim pass; drc, clocks and the constraint checks had not ended when this table was written | whole run on M3, the route of f859d5c, `signoff/pending` |
| equivalence with the RTL | proved | partition's and top's 9_eco netlists | `make equivalence` in CI |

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

The test command is `make ci`. A dry run from a clean clone of commit
94945af, which took the top through its clock tree only, passed 14 of its
15 steps in about 60 minutes. No clean-clone dry run was made of the
current flow, which routes the top as well: its top stages took about 30
minutes for the clock tree, 5 for the global route and 15 for the detailed
route in the build runs of `runs/top_03_first_route.rst`, so the landing
checks now take well over the aim of 30 minutes.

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
- the partition routed and signed off (SIGNOFF PASS on its whole run S6);
- the top placed, clocked, routed and taken through its ECO from committed
  files, with its GDS, and a whole sign-off run on that layout;
- the test-mode port constraints of the top, a buffer at every top port,
  the phase-0 balance of the hclk tree and the clock balance of the
  partition branches;
- equivalence of each level's last netlist with the RTL, in CI;
- the scan shift simulation, the layout metric scripts and the shift IR
  script, run on the partition.

Open:
- the top's clk tree spreads its registers over about 200 ps, which draws
  about 24,000 hold buffers (11.7% of cell area) and leaves setup misses,
  router violations and, on the run after the abstract was mended, a
  congested global route (`runs/top_03_first_route.rst`);
- the held FFT and stream port nets miss hold by up to 47 ps at FF;
- flat timing, shift-phase skew and shift IR at the top, and the scan shift
  simulation of the routed top, are not yet run.

`signoff/pending` lists every open item with its reason. The project's own
checks are in `scripts/` and `tools/sim.mk`, and `tools/README.rst` names
the tool that runs each step.
