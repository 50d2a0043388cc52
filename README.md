# Chaconne-RTA

Chaconne-RTA is the multi-TRP receive timing aligner of a 5G handset modem.
It serves four receive antennas on one 100 MHz carrier (30 kHz spacing,
4,096-point FFT). For every symbol it measures each TRP's delay profile and
Doppler from that symbol's own tracking pilots, returns a window offset to
the FFT, and sends one derotated copy of the symbol per TRP to channel
estimation. It is implemented in ASAP7 at 1474.56 MHz as four identical
antenna partitions (`rta_antenna`) and a top (`rta_top`), handed to chip
integration as one hard macro. It is built for two TRPs (`NUM_TRP = 2` in
`rta_pkg`, which accepts 2 to 4), the value that the first synthesis count
pointed to, and at that size it holds 40 SRAM macros: six in each partition
and sixteen in the top.

![routed top, M21](runs/images/rta_top_route_m21.png)

The design is **not signed off**. Run 58, one `make signoff` from a clean
clone at commit e546a02 (layout M21), gave SIGNOFF PASS at `rta_antenna` and SIGNOFF OPEN at `rta_top`, with only the static IR tool row open, and one own check failed, `func_ir`
(`runs/top_11_clean_signoff.rst`). The top's static IR check stays open as
a fault of the sign-off command, which puts each partition's whole current
on one node, and the project's functional IR check misses by 0.6 mV on VSS
at one short row between two ramp SRAMs. The table gives what was reached
and which run made each figure.

| target | limit | measured | run |
|---|---|---|---|
| window offset after the last tracking pilot | 24 cycles | 23 cycles | run 58, both levels' benches |
| burst accepted per symbol | 4,096 cycles | 4,096 cycles | run 58 |
| read-out per symbol | 4,096 cycles | 4,096 cycles | run 58 |
| mutants caught, partition / top | 85% of all and 70% of control | 86.7% and 95% / 96.7% and 90% | run 58 |
| coverage, partition / top | 90% of lines and branches | 99.8% and 99.8% / 97.5% and 95.2% | run 58 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +7.0 ps at SS, hold +7.0 ps at FF, 74.0 mW, IR 0.51% | run 58 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, DRC and LVS among them; only the static IR tool row is open; 396.4 mW | run 58 |
| top setup at SS, sign-off | clean | +7.3 ps in func, +51.3 ps in shift and capture | run 58 |
| top hold at FF, sign-off | clean | +3.3 ps, on a held FFT port net into `u_antenna0` | run 58 |
| top setup / hold in the flow, func | clean | +7.3 / +5.3 ps after the ECO, no router violation | run 58 |
| top static IR in sign-off | 1.8% | 5.02% VDD (35.1 mV at `u_antenna0`) and 4.06% VSS (28.4 mV at `u_antenna3`), with each partition's current on one node (tool row) | run 58 |
| top functional IR, own check | 14.175 mV | 11.357 mV VDD; 14.781 mV VSS at one short row between ramp SRAMs 6 and 7 (listed miss `func_ir`) | `make func-ir` in run 58 |
| shift IR at 1.25 times the shift peak, both levels added | 3% per rail, 18.9 mV | 5.109 mV VDD (0.81%), 5.553 mV VSS (0.88%) | `make shift-ir LEVEL=rta_top` in run 58 |
| SLVT share | 28% | partition 11.12%, top 26.49% | `make check-cells` in run 58 |
| hold buffers | under 7% of cell area | partition 1.09%, top 2.52% | same |
| skew within each shift phase | 120 ps | partition 24.4 ps; top 74.6 ps in phase 0 and 24.4 ps in phases 1 to 3 | `make check-skew` in run 58 |
| flat timing across the levels | clean | passes in every mode and corner; func setup at SS +9.0 ps between registers, +10.4 ps from the inputs; hold at FF +6.6 ps | `make flat-timing` in run 58 |
| scan shift simulation | every chain | 16 chains, 60,041 flops at the top and 11,145 in the partition, 8 patterns, no unknown or wrong bit | `make scan-sim` in run 58 |
| equivalence with the RTL | proved | both levels' last netlists proved equal; sign-off's equiv and rtl pass at both levels | `make equivalence` in run 58, sign-off's equiv and rtl checks |

## Using the repository

You need the installed tools that `tools/README.rst` lists, the ASAP7 kit
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS signs a level off.
Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run.

| command | what it does |
|---|---|
| `make ci` | the landing checks, in two lanes side by side: sign-off's lock, design, bench, coverage and mutant checks at both levels, the four-state reset simulation and the accumulator proof; and both levels through detailed routing, their ECO and mode timing, the stage limits, equivalence of each level's last netlist, sign-off's early check and the floorplan check on each placed and stitched design |
| `make signoff` | both levels to GDS from the checkout, the whole sign-off at each level, then the project's own checks |
| `make handoff` | one folder a level under `build/handoff` with the database, DEF, GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, a standalone SDC per mode, the pin order and the shift-phase plan, each read back (Integration notes, Hand-off views) |
| `make final LEVEL=rta_antenna` | the partition through stitching, clock tree, routing, ECO, GDS, routed views and mode timing |
| `make eco LEVEL=rta_top` | the top on the partition's routed views, through its detailed route and ECO |
| `make check-floorplan LEVEL=...` | holds a placed and stitched level to the floorplan and scan targets |
| `make check-cells`, `check-skew`, `flat-timing`, `shift-ir`, `func-ir`, `check-bumps`, `scan-sim`, `equivalence` | the project's own checks of a routed level |
| `make fourstate` | every reset alone in the four-state simulator |
| `make accumulator-proof` | the split Doppler accumulator against a plain one, and three broken copies that must fail |

The test command is `make ci`. The last landing's CI run took 1,244 s.
Run 58 took 113 minutes for `make signoff` from an empty build
folder with 8 threads (partition flow 196 s, top flow 1,460 s beside the partition's sign-off of 1,949 s, top sign-off 4,389 s, then the own checks, of which `func_ir` failed).

## Documents

- `doc/spec.rst`: the specification and plan as built, with the floorplan,
  clocking, power grid, shift-phase plan and budgets.
- `doc/interface.rst`: ports and registers, and the outcome wherever
  requests can meet.
- `doc/integration.rst`: the hand-off set, pin order, clocks, resets,
  power-up order, power and the test protocol.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: tool versions and which tool runs each step.

## Status

The RTL is frozen at commit 698abbb; later RTL changes give their reason
from a report, a review or a failing test. The outline at RTL freeze is a
goal of the locked limits at both levels.

| level | die (um) | area (um2) |
|---|---|---|
| `rta_antenna` | 302.4 x 90.18 | 27,270 |
| `rta_top` | 309.312 x 640.17 | 198,012 |

Closed in this state:
- the partition, signed off from a clean clone (run 58);
- the resynchronization of the antennas, with its rule, review, model,
  RTL and bench runs, now in the top as well (`runs/function_02_resync.rst`,
  `runs/top_10_resync_closure.rst`);
- the two faults that the interface read-through found: an apply pending
  across a core reset now reaches every partition before the first beat,
  and a core reset keeps `STATUS.spread` and the main bins, each with a
  bench run (`apply_reset`, `status_reset`); a first beat offered soon
  after the previous bin 4095 waits for the release (`burst_close`);
- the top's one setup miss of M20, an FFT port register far from its
  port, now placed beside it, with setup and hold met in every mode
  (run 58) and flat timing clean;
- the placed top's scan segments, which now start on a `clk` register, so
  its early check bounds every crossing;
- the split Doppler accumulator with its proof, the flat check judging port
  paths, the IR checks on sign-off's M8 and M9 resistance, and the
  partition clock branches aimed by the partition's register arrival.

Open, each row of `signoff/pending` with its reason:

- `rta_top:ir`: tool: sign-off's IR solver hangs each partition's whole current on one node at the middle of its supply straps and reads 5.02% VDD (35.1 mV at `u_antenna0`) and 4.06% VSS (28.4 mV at `u_antenna3`) against 1.8%; run 49 ran it again on run 48's build with the same figures; the project's `make func-ir`, with that current spread over the straps and sign-off's own M8 and M9 resistance, stands in (`runs/power_02_top_ir.rst`);
- `func_ir`: that stand-in reads 14.781 mV VSS against 14.175 mV at one short row in the pin channel between ramp SRAMs 6 and 7, where two SRAM clock taps and a clock leaf buffer stand together; VDD reads 11.357 mV (runs 57 and 58, `runs/top_11_clean_signoff.rst`).

The top's result swings by tens of picoseconds between netlists that
differ by a few gates (runs 53 to 55), so a later change of the top's RTL
can bring timing misses back (`runs/top_10_resync_closure.rst`).

## Release 1.0

Release 1.0 is not made. Run 58 gave SIGNOFF PASS at `rta_antenna` and
SIGNOFF OPEN at `rta_top` with only the tool row `rta_top:ir`, but the
project's own functional IR check fails (`func_ir`), and no attempt to mend
it has been made yet. `signoff run --release` was not run at either level.
The hand-off set of M21 was built and read back by `make handoff` from run
58's build (`runs/top_11_clean_signoff.rst`).
