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
run (S7, `runs/antenna_05_signoff.rst`) ended in SIGNOFF PASS. The top is
routed from committed files with no router violation and hold met, but its
setup misses after the ECO, and its sign-off lists the failures
(`runs/top_04_tree_chains_ports.rst`, `signoff/pending`). The table gives
what was reached and which run made each figure.

| target | limit | measured | run |
|---|---|---|---|
| window offset after the last tracking pilot | 24 cycles | 22 cycles | top bench `workload`, `signoff run --only design,bench` at 698abbb |
| burst accepted per symbol | 4,096 cycles | 4,096 cycles | same run |
| read-out per symbol | 4,096 cycles | 4,096 cycles | same run |
| mutants caught, top / partition | 26 of 30, 14 of 20 in control | 29/30 and 19/20, with the clock gate check as a second bench (28/30 by the design's own bench, which binds at a release) / 27/30 and 20/20 | whole top run on M13 (commit 66cdae6); the partition at c7fdb81 |
| coverage of lines / branches, partition and top | 90% | 99.8 / 99.8%, 97.3 / 94.9% | `--only coverage` at c7fdb81 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +10.7 ps, hold +7.2 ps, 73.1 mW | whole runs S6 and S7 on the same layout, S7 at 66cdae6, `runs/antenna_05_signoff.rst` |
| partition setup / hold, func, shift, capture | clean at SS / FF | flow: +11.3 / +7.3 ps (func), +249.8 / +7.3 ps (test modes) | 9_eco at f859d5c |
| router violations, partition | 0 | 0 | 9_eco at f859d5c |
| partition static IR, func | 0.6% of the supply | 0.58% VDD, 0.53% VSS, with every SRAM at 4.1 mW | S6, S7 |
| shift IR at 1.25 times the shift peak, both levels added | 3% per rail | partition 0.15%, top with partitions 0.88% VDD and 0.95% VSS | `runs/power_01_partition_ir.rst`; `scripts/shift_ir.tcl` on the routed top M13 |
| SLVT share | 28% | partition 7.6%, top 20.5% | `make check-cells` on the 14:54 route of 0c6c406; the same script on the routed top M13 (commit 66cdae6) |
| hold buffers | under 7% of cell area | partition 1.3%, top 2.07% | same runs |
| skew within each shift phase | 120 ps | partition 26.7 ps; top 113.2 ps in phase 0, 18.6 ps in phases 1 to 3 | `make check-skew` on the partition's route of 0c6c406; `scripts/check_skew.tcl` on M13 |
| partition utilization | 62% | 61.5% | `make check-floorplan` at 3112bda |
| top setup / hold after the tree | clean | -49.4 / +3.0 ps | M13, `runs/top_04_tree_chains_ports.rst` |
| top global route | no overflow | 9 gcell edges, setup -35.5 ps, hold +4.0 ps | M13 |
| top shift and capture after the ECO | clean | setup +179.6 ps, hold +6.9 ps at FF | M13 |
| router violations, top | 0 | 0 after routing and after the ECO | M13 |
| top func setup / hold after the ECO | clean | -71.1 / +1.5 ps (-25.2 / -13.7 ps after routing) | M13 |
| flat timing across the levels | clean | func setup -71.1 ps (the same path), hold +6.9 ps at FF; shift and capture clean | `scripts/flat_timing.tcl` on M13 |
| scan shift simulation | every chain | 16 chains, 59,915 flops, 8 patterns, no unknown or wrong bit | `make scan-sim LEVEL=rta_top` on M13 |
| top sign-off on a routed layout | SIGNOFF PASS | on M13: func setup -54.9 ps at SS (11 endpoints); hold, shift and capture, electrical, parasitics, power, corners, macros, placement, grid, bench and coverage pass; LVS passes on its own run with the GDS of M13; static IR 4.96% / 4.02% against 1.8% from how the solver loads the partitions (a tool row); the final netlist's simulation fails from one random start; crossings failed on an entry that matched nothing, since removed; u_antenna0's scan_in pins in equiv and rtl (a tool row) | whole run on M13 (commit 66cdae6) and its own LVS run, `signoff/pending` |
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

The test command is `make ci`. The last landing's CI run took 8,183 s,
with the top's stages of the flow before this one. In the build runs of
`runs/top_04_tree_chains_ports.rst` the current flow takes the top from
placement through its ECO and mode timing in about 20 minutes on 8
threads, and the partition in about 12. No clean-clone dry run of the
current flow was made.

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
- the partition routed and signed off (SIGNOFF PASS on its whole runs S6 and S7);
- the top placed, clocked, routed with no router violation and taken
  through its ECO from committed files, with its GDS, clean in LVS, and
  with hold met at SS and FF in every mode in sign-off;
- the top's hold buffers (2.07% of cell area, from 11.7%), by stitching the
  scan segments again leaf by leaf after the tree, routing the tree on M5
  to M7 and padding hold with the kit's delay cells;
- hold at the partitions' FFT and stream inputs, padded in side rows kept
  open beside the port buffers;
- the project's own checks on the routed top: cell shares, shift-phase
  skew, flat timing in shift and capture, the scan shift simulation and
  shift IR;
- equivalence of each level's last netlist with the RTL, in CI;
- the clock gate check in the testbench, which catches top mutant 23.

Open:
- the top's setup after its ECO: sign-off reads -54.9 ps at SS on M13 (the
  flow -71.1 ps), because the ECO's slew repair with the test controls free
  buffers about 900 nets whose new wires detour; the scan-enable leaves of
  the densest patches and the root's wires to the trunks must meet their
  slew limit before the detailed route instead;
- the top's static IR in sign-off, which hangs each partition's current on
  one node at its centre (a tool row in `signoff/pending`); with the
  current spread over the partition's supply straps the router's grid
  analysis reads 2.0% to 2.4% at the SRAM clock taps, against 1.8%, and
  halving the M5 strap pitch is the proposed fix; no own functional IR
  check of the top is in place yet;
- the netlist simulation of the top's final netlist, which fails from one
  random start on a queue assertion of the partition;
- DRC of the top's GDS, not yet run on M13, whose LVS passes;
- the test-mode budgets of the partitions' FFT and stream ports, which count
  from each partition's clock pin and so read 135 ps off the tester's 2 ns
  against the mean clock arrival in sign-off's sdc check;
- u_antenna0's scan_in pins in sign-off's equivalence checks (tool rows);
- phase 0 keeps only 6.8 ps of margin on its 120 ps skew limit.

`signoff/pending` lists every open item with its reason. The project's own
checks are in `scripts/` and `tools/sim.mk`, and `tools/README.rst` names
the tool that runs each step.
