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
S7 (`runs/antenna_05_signoff.rst`) and S8 (run 37, on this commit's RTL)
ended in SIGNOFF PASS. The top is routed from committed files (M17, run
34) with no router violation, and its whole sign-off (run 36,
`runs/top_05_eco_repair.rst`) ended in SIGNOFF FAIL: setup passes in every
mode, hold misses by 7.0 ps at FF on two stream ports into `u_antenna3`,
one V4 spacing fault lies where the top's router met a partition pin, and
two equivalence items are tool rows; `signoff/pending` lists each. The
table gives what was reached and which run made each figure.

| target | limit | measured | run |
|---|---|---|---|
| window offset after the last tracking pilot | 24 cycles | 22 cycles | top bench `workload`, run 36 |
| burst accepted per symbol | 4,096 cycles | 4,096 cycles | same run |
| read-out per symbol | 4,096 cycles | 4,096 cycles | same run |
| mutants caught, top / partition | 26 of 30, 14 of 20 in control | 28/30 (93.3%) and 19/20 (95.0%) by the design's own bench / 27/30 and 20/20 | run 36 at e9e45c3; the partition at c7fdb81 |
| coverage of lines / branches, partition and top | 90% | 99.8 / 99.8%, 97.3 / 95.0% | the partition at c7fdb81; run 36 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +10.7 ps, hold +7.2 ps | S7 at 66cdae6 and S8 (run 37) at e9e45c3, on the same layout |
| partition setup / hold, func, shift, capture | clean at SS / FF | flow: +11.3 / +7.3 ps (func), +249.8 / +7.3 ps (test modes) | 9_eco at f859d5c |
| router violations, partition | 0 | 0 | 9_eco at f859d5c |
| partition static IR, func | 0.6% of the supply | 0.58% VDD, 0.53% VSS, with every SRAM at 4.1 mW | S6, S7 |
| top static IR, func, in sign-off | 1.8% | 1.49% VDD (10.4 mV), 1.39% VSS (9.7 mV) | run 36 |
| top functional IR, own check with each partition's current spread over its straps | 14.175 mV | 12.21 mV VDD, 13.30 mV VSS (at `u_antenna3`) | `make func-ir` on M17 |
| shift IR at 1.25 times the shift peak, both levels added | 3% per rail | 0.99% VDD, 1.00% VSS | `make shift-ir LEVEL=rta_top` on M17 |
| SLVT share | 28% | partition 7.6%, top 18.03% | `make check-cells` on the 14:54 route of 0c6c406; on M17 |
| hold buffers | under 7% of cell area | partition 1.3%, top 2.78% | same runs |
| skew within each shift phase | 120 ps | partition 26.7 ps; top 76.9 ps in phase 0, 18.6 ps in phases 1 to 3 | `make check-skew` on the partition's route of 0c6c406; on M17 |
| partition utilization | 62% | 61.5% | `make check-floorplan` at 3112bda |
| top setup / hold after the tree | clean | -16.2 / -14.0 ps, then -9.2 / +5.9 ps after the test-mode hold repair | M17 |
| top global route | no overflow | 1 gcell edge, setup -20.0 ps, hold -15.8 ps | M17 |
| router violations, top | 0 | 0 after routing and after the ECO | M17 |
| top func setup / hold after the ECO | clean | +0.7 / -4.0 ps (-12.6 / -16.5 ps after routing) | M17 |
| top shift and capture after the ECO | clean | setup +35.2 ps, hold +7.0 ps at FF | M17 |
| flat timing across the levels | clean | func setup -19.6 ps inside `u_antenna2` (the partition alone +22.8 ps on the same path), hold +7.0 ps at FF; shift and capture clean | `make flat-timing` on M17 |
| scan shift simulation | every chain | 16 chains, 59,915 flops, 8 patterns, no unknown or wrong bit | `make scan-sim LEVEL=rta_top` on M17 |
| top sign-off on a routed layout | SIGNOFF PASS | SIGNOFF FAIL on M17: setup +1.5 ps at SS; hold -7.0 ps at FF on `aligned_ready[6]` and `[7]` into `u_antenna3`; one V4.S.1-2-3 marker next to a pin of `u_antenna1` in the 403 windows that the deck ran; the netlist simulation, LVS, IR, power, clocks, electrical, corners, crossings, sdc, bench and coverage pass; u_antenna0's scan_in pins in equiv and rtl (tool rows); levels wanted the partition's own run on this GDS, and passed in a run of its own after S8 | run 36 (commit e9e45c3) |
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
with the top's stages of the flow before this one. From an empty build
folder at commit e9e45c3, `make eco gds modes route-image LEVEL=rta_top
THREADS=8` took both levels to the top's ECO, GDS and mode timing in about
20 minutes. A whole sign-off run of the top took 7,771 s with 8 jobs, most
of it in DRC. No clean-clone dry run of `make ci` or `make signoff` was made.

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
- the partition routed and signed off (SIGNOFF PASS on its whole runs S6,
  S7 and S8);
- the top placed, clocked, routed with no router violation and taken
  through its ECO from committed files, with its GDS, clean in LVS;
- the top's setup in every mode in sign-off (+1.5 ps at SS in func mode),
  after the scan-enable spines and an ECO that repairs only what misses;
- the top's static IR in sign-off (1.49% VDD, 1.39% VSS against 1.8%), and
  the own functional IR check of the top;
- the netlist simulation of the top's final netlist, whose queue
  assertions now wait for a reset longer than the reset pipeline;
- the test-mode budgets of the partitions' ports in sign-off's sdc check;
- the top's hold buffers (2.78% of cell area) and the shift-phase skew
  (76.9 ps in phase 0);
- the project's own checks on the routed top: cell shares, shift-phase
  skew, the scan shift simulation, shift and functional IR, and flat
  timing in shift and capture;
- equivalence of each level's last netlist with the RTL, in CI.

Open:
- hold at FF on `aligned_ready[6]` and `[7]` into `u_antenna3`, -7.0 ps in
  sign-off: at SS the tree puts the partition's registers on the top's
  mean, at FF they lag it by about 48 ps, and the delay cells that mend
  hold at FF cost 2.7 times as much at SS, where these ports keep only
  0.7 to 13 ps of setup; the window opens only inside the partition
  (`runs/top_05_eco_repair.rst`);
- one V4 spacing fault (24 nm against 33 nm) between the top's via on the
  wire to `u_antenna1/fft_data[9]` and the partition's own via at that pin,
  which the partition's abstract does not show the top's router, since it
  carries no cut layers; a scratch script over every partition edge found
  no other such pair; the fix, the partition's cut shapes near its edge in
  the abstract's obstructions, was tried on a scratch build (M18) and goes
  in with the next layout run and its whole sign-off;
- flat timing of the top, which fails func setup by 19.6 ps inside
  `u_antenna2` from a term for inputs that switch together that the timer
  adds only in the flat reading;
- u_antenna0's scan_in pins in sign-off's equivalence checks (tool rows);
- the CI run time, far over the 30 minutes aimed at.

`signoff/pending` lists every open item with its reason. The project's own
checks are in `scripts/` and `tools/sim.mk`, and `tools/README.rst` names
the tool that runs each step.
