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

![routed top, M20](runs/images/rta_top_route_m20.png)

The design is **not signed off**. Run 48, one `make signoff` from a clean
clone at commit 6bc2bf2 (layout M20), gave SIGNOFF PASS at `rta_antenna`
and SIGNOFF FAIL at `rta_top` (`runs/top_09_clean_signoff.rst`). At the
top one endpoint misses setup, a port path into the sequencer, and the
static IR check stays open as a fault of the sign-off command. The table
gives what was reached and which run made each figure.

| target | limit | measured | run |
|---|---|---|---|
| window offset after the last tracking pilot | 24 cycles | 22 cycles | run 48, both levels' benches |
| burst accepted per symbol | 4,096 cycles | 4,096 cycles | run 48 |
| read-out per symbol | 4,096 cycles | 4,096 cycles | run 48 |
| mutants caught, partition / top | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20 / 29 of 30 and 19 of 20 | run 48 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +3.0 ps at SS, hold +8.6 ps at FF, 72.7 mW, IR 0.55% | run 48 |
| partition setup / hold in the flow, func | clean at SS / FF | +9.2 / +8.6 ps after the ECO, no router violation | run 48 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass, DRC and LVS among them; netlist simulation failed on a simulation assertion, mended at 17b7333 (24 of 24 on a rerun on run 48's build); setup misses on one endpoint; static IR open (tool row) | run 48 |
| top setup at SS, sign-off | clean | -30.2 ps in func and -8.0 ps in shift and capture, on the one endpoint `fft_first[0]` to `u_sequencer.first` | run 48 |
| top hold at FF, sign-off | clean | +6.9 ps in every mode | run 48 |
| top setup / hold in the flow, func | clean | -22.1 / +6.9 ps after the ECO, no router violation | run 48 |
| top static IR in sign-off | 1.8% | 4.93% VDD (34.5 mV at `u_antenna0`), 3.99% VSS (27.9 mV at `u_antenna3`), with each partition's current on one node (tool row) | run 48 |
| top functional IR, own check | 14.175 mV | 11.88 mV VDD, 11.78 mV VSS, with sign-off's M8 and M9 resistance | `make func-ir` in run 48 |
| shift IR at 1.25 times the shift peak, both levels added | 3% per rail, 18.9 mV | 4.95 mV VDD (0.79%), 5.34 mV VSS (0.85%) | `make shift-ir LEVEL=rta_top` in run 48 |
| SLVT share | 28% | partition 8.52%, top 25.35% | `make check-cells` in run 48 |
| hold buffers | under 7% of cell area | partition 1.01%, top 2.46% | same |
| skew within each shift phase | 120 ps | partition 24.5 ps; top 66.8 ps in phase 0 and 24.5 ps in phases 1 to 3 | `make check-skew` in run 48 |
| flat timing across the levels | clean | between registers setup +5.5 ps at SS and hold +6.9 ps at FF; the input path `fft_first[0]` to `u_sequencer.first` fails by 16.2 ps (func) and 3.8 and 4.2 ps (shift, capture) | `make flat-timing` in run 48 |
| scan shift simulation | every chain | 16 chains, 59,931 flops at the top and 11,139 in the partition, 8 patterns, no unknown or wrong bit | `make scan-sim` in run 48 |
| equivalence with the RTL | proved | both levels' last netlists proved equal; sign-off's equiv and rtl pass at both levels | `make equivalence` in run 48, sign-off's equiv and rtl checks |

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

The test command is `make ci`. The last landing's CI run took 1,705 s,
before the two lanes. Run 48 took 139.5 minutes (partition flow 195 s, top flow 936 s beside the partition's sign-off of 2,060 s, top sign-off 5,724 s, then the own checks), and failed two steps, the top's sign-off and flat timing for `make signoff` from an
empty build folder with 8 threads.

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
- the partition, signed off from a clean clone (run 48);
- the top routed with no router violation, clean in LVS and DRC as sign-off
  ran them, with every other endpoint meeting setup and hold in every mode
  (run 48);
- the split Doppler accumulator, which takes the ripple of about 30 full
  adders out of one cycle, with its proof;
- the flat check, which now judges the port paths from the same mean clock
  arrival as sign-off;
- the project's IR checks, which now take sign-off's M8 and M9 resistance,
  with wider M9 straps by the PLL corner (`runs/power_03_pll_corner_grid.rst`);
- the partition clock branches, aimed by the mean arrival at the
  partition's registers (`runs/top_08_partition_clock_aim.rst`);
- the partition's early check on its stitched placement.

Open, each row of `signoff/pending` with its reason:

- `antenna_resync`: antennas whose first beats carry different symbols are only reported (`STATUS.misaligned`); the resynchronization was built and taken out again (`runs/function_02_resync.rst`);
- `flat_timing_top`: flat timing of M20 fails only on the input path `fft_first[0]` to `u_sequencer.first`: -16.2 ps func setup at SS, -3.8 and -4.2 ps in shift and capture; paths between registers meet (run 48);
- `rta_top:ir`: tool: sign-off's IR solver hangs each partition's whole current on one node at the middle of its supply straps and reads 4.93% VDD and 3.99% VSS on M20 against 1.8%; the project's `make func-ir`, with that current spread over the straps and sign-off's own M8 and M9 resistance, stands in and reads 11.88 mV VDD and 11.78 mV VSS against 14.175 mV (run 48, `runs/power_02_top_ir.rst`);
- `burst_spacing`: a first beat 10 cycles or fewer after the previous bin 4095 loses a profile, and in simulation the block then stopped; the interface asks for 11 cycles (design review A1);
- `apply_across_reset`: an apply pending across a core reset reaches the partitions 3 cycles after the core loads it, so a first beat at edge 9 or 10 takes the old pilot settings in the partitions;
- `spread_reset`: a core reset clears `STATUS.spread` and `TRP_PATH` bits 2:0, which the specification keeps;
- `rta_top:slack`: one endpoint misses setup in sign-off on M20: `fft_first[0]` to `u_sequencer.first`, -30.2 ps in func and -8.0 ps in shift and capture at SS; the register stands on an early leaf, 66 ps ahead of the port budget's reference (run 48, `runs/top_09_clean_signoff.rst`);
- `route_limits_top`: the top's flow ECO stage reads -22.1 ps func setup on that endpoint;
- `early/rta_top:constrained:crossings/func`: on the placed top the first stitching hops from a clk register into an hclk register's scan input, which no bound covers; the clock tree stage stitches again, and the routed top bounds every crossing (run 48).

Tried and dropped: the resynchronization of the antennas was specified,
reviewed (findings F1 to F8), modelled, built and passed every bench run,
coverage and mutant check, and closed in the partition, but the top did not
close with it (global route overflowing in 204 gcells, setup -45.9 ps), so
it was taken out of this state (`runs/function_02_resync.rst`).

## Release 1.0

Release 1.0 is not made. It needs a commit whose clean-clone `make
signoff` gives SIGNOFF PASS at `rta_antenna` and, at `rta_top`, SIGNOFF
PASS or SIGNOFF OPEN with only true tool rows, with its `make handoff`
recorded. Run 48 gave SIGNOFF FAIL at the top, so `signoff run --release`
was not run at either level. The top could not pass `--release` in any
case while the row `rta_top:ir` stands, since the release bars allow
nothing open. The hand-off views of M20 were built by `make handoff` from
run 48's build, with the script fix of commit 20c232f
(`runs/top_09_clean_signoff.rst`).
