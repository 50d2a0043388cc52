# Chaconne-RTA

Chaconne-RTA is the multi-TRP receive timing aligner of a 5G handset modem.
It serves four receive antennas on one 100 MHz carrier (30 kHz spacing,
4,096-point FFT). For every symbol it measures each TRP's delay profile and
Doppler from that symbol's own tracking pilots, returns a window offset to
the FFT, and sends one derotated copy of the symbol per TRP to channel
estimation. It is implemented in ASAP7 at 1474.56 MHz as four identical
antenna partitions (`rta_antenna`) and a top (`rta_top`) with 48 SRAM
macros in all. It is built for two TRPs (`NUM_TRP = 2` in `rta_pkg`, which
accepts 2 to 4), the value that the first synthesis count pointed to.

![routed partition](runs/images/rta_antenna_route.png)

The design is **not signed off**. The table gives what was reached at the
commit that last changed it, and which run made each figure.

| target | limit | measured | run |
|---|---|---|---|
| window offset after the last tracking pilot | 24 cycles | 22 cycles | bench `workload`, `signoff run --only bench` at 2a1a843 |
| burst accepted per symbol | 4,096 cycles | 4,096 cycles | bench `workload` at 2a1a843 |
| read-out per symbol | 4,096 cycles | 4,096 cycles | bench `workload` at 2a1a843 |
| mutants caught, top / partition | 85% all, 70% control | 29/30 and 19/20 / 27/30 and 20/20 | `runs/function_01_mutants.rst` |
| partition placed setup WNS, func, SS | -34 ps (placement goal) | +15.2 ps | `runs/antenna_04_second_repair.rst` |
| top placed setup WNS, func, SS | -34 ps (placement goal) | -14.5 ps | `runs/antenna_04_second_repair.rst` |
| partition routed setup / hold, func, shift, capture | clean at SS / FF | +15.8 / +6.1 ps (func), +256.8 / +6.1 ps (shift, capture) | `runs/antenna_04_second_repair.rst` |
| router violations, partition | 0 | 0 | `runs/antenna_03_route.rst` |
| top setup and hold after the tree | clean | not run (top not clocked or routed) | |
| SLVT share | 28% | 12.0% of partition cells (routed) | `runs/antenna_03_route.rst` |
| hold buffers | under 7% of cell area | 0.9% (partition) | `runs/antenna_03_route.rst` |
| skew within each shift phase | 120 ps | not run | |
| static IR drop | 3% per rail at 1.25 x peak | not run | |
| partition utilization | 62% | 61.3% | `runs/antenna_02_placement.rst` |

## Using the repository

You need the installed tools that `tools/README.rst` lists, the ASAP7 kit
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`,
which is the project's sign-off. Make `build/` a link to a folder outside
the checkout (for example under `/var/cache`) before a long run.

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench and mutant checks at both levels, the flow through routing at the partition and placement at the top, sign-off's early constraint check on each placed design, and the floorplan check |
| `make place LEVEL=rta_antenna` | synthesis, floorplan, power grid and placement of the partition |
| `make final LEVEL=rta_antenna` | the partition on through stitching, clock tree, routing, GDS and routed views |
| `make abstract LEVEL=rta_antenna` | the partition's LEF and timing views for the top, from placement |
| `make fourstate` | every reset alone in the four-state simulator |
| `make place LEVEL=rta_top` | the same for the top, on the partition's views |
| `make check-floorplan LEVEL=...` | holds a placed level to the floorplan and scan targets |

The test command is `make ci`.

## Documents

- `doc/spec.rst`: the specification and plan, with the floorplan, clocking
  and budgets.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: tool versions and which tool runs each step.

## Status

Closed:
- the specification, the reference model and the testbench;
- the RTL of every unit at full size;
- the mutant checks at both levels;
- placement at both levels within the placement goal;
- the partition's routing with clean setup, hold and router checks in every mode.

Open:
- the top's clock tree and routing;
- whole sign-off runs at both levels;
- the scan shift simulation;
- flat timing across the hierarchy;
- the skew, SLVT and shift-IR scripts;
- equivalence checking in CI;
- RTL freeze.

`signoff/pending` lists every open item with its reason. The project's own
checks are `scripts/check_floorplan.tcl`, `scripts/check_route.sh` and the
four-state reset simulation (`make fourstate`), and CI runs each of them.
