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

![routed top, M24](runs/images/rta_top_route_m24.png)

The design is **not signed off**. Run 68, at commit fef6aa3 (layout M24),
gave SIGNOFF OPEN at `rta_top`: 28 checks passed, levels, DRC, LVS and
slack among them, and only the static IR check is open, because the
sign-off command hangs each partition's whole current on one node (a
'tool:' row of `signoff/pending`). The project's own functional IR check
stands in for it and passes. The partition gave SIGNOFF PASS on the same
layout in run 67 (`runs/function_03_apply_in_symbol.rst`). Every project
check passed at both levels. The table gives what was reached and which
run made each figure.

| target | limit | measured | run |
|---|---|---|---|
| window offset after the last tracking pilot | 24 cycles | 23 cycles | run 67, the partition's bench |
| burst accepted per symbol | 4,096 cycles | 4,096 cycles | run 67 |
| read-out per symbol | 4,096 cycles | 4,096 cycles | run 67 |
| mutants caught, partition / top | 85% of all and 70% of control | 100% and 100% / 100% and 90% | runs 67 and 68 |
| coverage, partition / top | 90% of lines and branches | 99.8% and 99.8% / 97.5% and 95.2% | runs 67 and 68 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +6.3 ps at SS, hold +8.7 ps at FF, 73.4 mW, IR 0.52% | run 67 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, levels, DRC and LVS among them; IR open (tool row); 394.5 mW with the partitions | run 68 |
| top setup at SS, sign-off | clean | +11.7 ps in func, +65.6 ps in shift and capture | run 68 |
| top hold at FF, sign-off | clean | +7.0 ps, on a scan input between two channel registers | run 68 |
| top setup / hold in the flow, func | clean | +6.4 / +6.9 ps after the ECO, no router violation | run 68 |
| top static IR in sign-off | 1.8% | 4.97% VDD, 4.03% VSS, each partition's current on one node (tool row) | run 68 |
| top functional IR, own check | 14.175 mV | 11.785 mV VDD, 12.351 mV VSS | `make func-ir` in run 68 |
| shift IR at 1.25 times the shift peak, both levels added | 3% per rail, 18.9 mV | 5.428 mV VDD (0.86%), 5.514 mV VSS (0.88%) | `make shift-ir LEVEL=rta_top` in run 68 |
| SLVT share | 28% | partition 8.24%, top 23.84% | `make check-cells` in runs 67 and 68 |
| hold buffers | under 7% of cell area | partition 1.07%, top 2.29% | same |
| skew within each shift phase | 120 ps | partition 19.9 ps; top 56.2 ps in phase 0 and 19.9 ps in phases 1 to 3 | `make check-skew` in runs 67 and 68 |
| flat timing across the levels | clean | passes in every mode and corner, +1.7 ps at SS on the paths from input ports | `make flat-timing` in run 68 |
| scan shift simulation | every chain | 16 chains, 60,049 flops at the top and 11,147 in the partition, 8 patterns, no unknown or wrong bit | `make scan-sim` in runs 67 and 68 |
| equivalence with the RTL | proved | both levels' last netlists proved equal by `make equivalence`; sign-off's equiv and rtl pass at both levels, the partition's rtl check with 630 points on random runs (Status) | runs 67 and 68 |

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

The test command is `make ci`. The last landing's CI run took 2,849 s.
Runs 59 to 68 were made in build folders from committed files, with
8 threads, not from a clean clone. In runs 67 and 68 the partition's flow
took about 7 minutes, the top's 32, the partition's whole sign-off 62
beside the top's flow, and the top's whole sign-off 147 minutes
(`runs/function_03_apply_in_symbol.rst`).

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
- an apply that empties a TRP's pilot store after a symbol's first beat
  now leaves the store empty through that symbol's end, so the next symbol
  gives no Doppler estimate instead of pairing pilots of two settings, with
  bench run `apply_in_symbol` (seed 25) that fails on the RTL before the fix
  (Design review, W3);
- the partition, rebuilt from synthesis with that fix and signed off
  (run 67);
- the flat setup of the ready inputs of the output streams, which the
  partition's timing view read 16.5 ps better than the flat netlists: the
  top's ECO stage now takes hold cells off such port paths where hold
  allows (`runs/function_03_apply_in_symbol.rst`);
- a moved symbol now also moves the main path kept for a TRP without
  pilots, and the count of issued offsets steps at the edge that makes an
  offset outstanding, each with a bench run that fails on the RTL before
  the fix (`kept_path`, `snapshot_offset`; Design review, W1 and W2);
- a stage report whose constraints time no endpoint now fails the stage;
- the top's router violations at the mouth of the crowded SRAM pin
  channel, now routed again by the ECO stage on the nets that meet them
  (`runs/top_12_window_fixes.rst`);
- the SRAM clock tap at the far end of a channel row from its only M5
  pair, now moved beside the pair by the ECO stage, which cut the drop
  along that row from 4.8 to 1.4 mV (`runs/top_13_sram_taps.rst`);
- the levels check of the top, which passes when the partition's run has
  ended before the top's starts;
- six of the eight mutants that had survived the benches, each now caught
  by a directed run, with the other two listed below;
- the project's functional IR check of the top, which passes on M24
  (11.785 mV VDD, 12.351 mV VSS against 14.175 mV);
- the resynchronization of the antennas, the faults of the interface
  read-through, the FFT port registers beside their ports, the scan
  segments that start on a `clk` register, the split Doppler accumulator
  with its proof, and the partition clock branches aimed by the partition's
  register arrival (`runs/top_10_resync_closure.rst`,
  `runs/top_11_clean_signoff.rst`).

Sign-off's rtl check of the partition proves all 755 outputs and 10,842 of
11,472 register next states (run 67). The derotators' carry-save registers
are listed as retimed, and their rounding sign bits and points in the
correlators' bin powers and the pilot sequence generators, 630 compare
points in all, are left to its 64 random runs of 20,000 cycles. `make equivalence` proves both levels'
netlists in full.

Open, the row of `signoff/pending` with its reason:

- `rta_top:ir` (tool): once sign-off finds the partition's own run, its
  solver hangs each partition's whole current on one node at the middle of
  its supply straps, and reads 4.97% VDD and 4.03% VSS against 1.8%
  (run 68, as in runs 58 and 66). `make func-ir`, which spreads each
  partition's current over its straps, stands in and passes at 11.785 mV
  VDD and 12.351 mV VSS against 14.175 mV.

Eight mutants survived every bench run in runs 59 and 64, five of the
partition and three of the top. Six of them now fail a directed run that
the second bench of both levels holds, as the table shows. Each was applied
by hand to a copy of the RTL and run in the simulator, and each new run
passes on the RTL in the simulator and in Verilator. In runs 67 and 68
sign-off's mutant checks caught every mutant of both levels' draws but these two of the top.
The last row of the table is a fault outside the draws, in which a main
path one unit off changes `window_offset` only where the path lies on a
sample boundary. It passed all 25 earlier runs, and `path_bins`, which
places the earliest and latest main paths on such boundaries in every bin,
fails on it and on a one-unit error either way in every bin
(`runs/function_04_path_bins.rst`).
The bench now also checks `fft_ready` at the end of every burst: it must be
low in the cycle after bin 4095 moves, and high while bin 4094 is awaited
once every earlier symbol has been read out.

| mutant | run that fails on it |
|---|---|
| a late bin 4095 no longer keeps `fft_ready` low after it | `late_last` (seed 21) |
| a late bin 4094 lowers `fft_ready` every other cycle | `late_last` |
| a zero low Booth digit of TRP 1's pilot is taken as two | `silent_pilots` (seed 22) |
| the last bit of TRP 0's lane 1 sine is inverted in quadrants 1 and 3 | `aliased_bin` (seed 23) |
| bit 7 of that sine is dropped in the doubled Booth row 3 of one product in `u_antenna0` | `aliased_bin` |
| bin 1 of TRP 1 takes bin 3's phase at the comb 1 load step | `comb_one` (seed 24) |
| 3 · `half_spacing` one unit (1/16 sample) large in window arbitration, so bin 5's main path is late and bin 2's early | `path_bins` (seed 26) |

The other two change nothing that a legal input can show at the ports,
and stand as weaknesses of the benches:

- The top's second loop filter loads its latched offset (`symbol_delta`)
  in every cycle instead of at the start of an update. Its source, the
  window's `loop_delta`, changes only when the next symbol is combined.
  No partition takes that symbol's first beat before the release, and the
  release waits for the end of this update, so every load between the
  update's start and the gain step that reads it takes the same value.
  Sign-off's proof cuts the partitions out and cannot see this hold.
- The ramp store's bank 1 SRAM is enabled while `test_mode` is 1. In
  `test_mode` the wrapper's read register takes the write data, so nothing
  that the macro reads reaches a register, and in functional mode every
  read-out reads only words that the ramp writer wrote for its symbol. The
  extra accesses in capture and their power are seen by no port, and the
  bench holds `test_mode` at 0.

Further weaknesses of the bench and the model:

- The model takes an apply as landing when the bench's write ends, so a
  run must apply well inside a symbol. No run applies at the edge of a
  first beat or of bin 4095, and none sets `preset` in an apply inside a
  symbol, which the model would take at the symbol's end while the
  correlators take their bin centres at its first beat. For a symbol that
  an apply lands in, the model finds the last pilot for window arbitration
  from the new comb, which matters only with `window_enable` set.
- With no Doppler on the channel, `TRP_DOPPLER` settles near -50 (in
  1/65536 turn a symbol) at pilot amplitudes of 2,000 in bench run
  `apply_in_symbol`. The specified Doppler sum rounds each product down
  by 16 bits, so its imaginary part leans by about half a unit a pilot,
  which weighs more the smaller the pilots. The RTL and the model share
  that arithmetic, so no bench run flags it.
- `path_bins` places only TRPs 0 and 1, with one `half_spacing` and small
  positive paths, so no negative path or wrap of the 17-bit main path is
  placed on a sample boundary. Like every directed run beyond the design's
  twelve, it stands in an extra bench, which sign-off's mutant and coverage
  checks count and a release does not.

The crowding at the mouth of the pin channel between ramp SRAMs 4 and 5,
where the read data of the SRAMs and the combining adders meet, is not
mended. The top's result swings by tens of picoseconds and by hundreds of
overflowed gcells between netlists that differ by a few gates (runs 53 to
55 and 60 to 63), so a later change of the top's RTL can bring timing or
routing misses back.

## Release 1.0

Release 1.0 is not made, because the top is not signed off
(`rta_top:ir`). `signoff run --release` was not run at either level. The
hand-off set of M24 was built and read back by `make handoff` from the
build of runs 67 and 68 in 2,385 s, and every read-back passed (top func
SDC 7.406 ps setup and 6.880 ps hold in both the project's and the
hand-off's constraints). The pin order and shift-phase plan in the
integration notes were generated from it. The partition's rebuild moved
the FFT pins by up to 20 um and swapped the two streams of each antenna on
the east edge against M22's hand-off (Integration notes, Pin order).
