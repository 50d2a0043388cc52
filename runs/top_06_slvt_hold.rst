SLVT hold padding at the top, and the whole sign-off of M19
============================================================

Run 36 left the top with one timing miss, hold at FF on ``aligned_ready[6]``
and ``[7]`` into ``u_antenna3`` (``top_05_eco_repair.rst``), and one DRC
fault, a V4 spacing next to a pin of ``u_antenna1``. This record follows the
fix of both, from a new machine with empty build folders, up to the routed
top M19 and its whole sign-off. Figures are func mode, setup at SS and hold
at FF, from the flow's stage reports, in ps, unless a line says otherwise.

Both levels rebuilt
-------------------

Both levels were built again from empty build folders on a new machine.
The partition at commit c5adeb5 gave the same stage figures as before
(routed +11.3 / +6.9, ECO +11.3 / +7.3, 70,696 cells), and its GDS, DEF and
netlist are byte for byte those that its whole sign-off S9 below judged.
The top at commit 08dd6ad, which adds the cut shapes near the partition's
edge to its abstract (the V4 fix tried as M18), reproduced M18 to the tenth
of a ps: routed -10.6 / -16.9, ECO +0.7 / -4.4, 86,153 cells, no router
violation.

Run 39 (S9) is the partition's whole sign-off of that build, SIGNOFF PASS
with setup +10.7 ps, hold +7.2 ps and 73.1 mW, as S8.

The hold window at the top's ports
----------------------------------

On M17 the three RVT delay cells ahead of ``u_antenna3/aligned_ready[0]``
gave 43.1 ps at FF and 117.7 ps at SS: 2.7 times as much at SS, with the 5%
derate each way. The partition's registers stand level with the top's at
SS and about 48 ps behind them at FF, because the long wires of the
partition's clock branch lose less of their delay from SS to FF than the
top's buffer-dominated tree, so every ps of hold at FF on these ports costs
2.7 ps of setup at SS, which they did not have.

The kit's Liberty gives the threshold's share of that ratio. At the middle
of the tables, the SS over FF delay of each cell is:

===========  =====  =====  =====
cell         RVT    LVT    SLVT
===========  =====  =====  =====
HB1xp67      2.03   1.91   1.83
HB2xp67      1.98   1.83   1.74
HB3xp67      1.99   1.82   1.71
BUFx2        2.03   1.91   1.81
BUFx4        1.96   1.82   1.73
===========  =====  =====  =====

(Liberty of the INVBUF group, rise delay at the third slew and fourth load
index; the table was read by a scratch script that is not committed.) An
SLVT cell thus pays about 12% less setup at SS for the same hold at FF.

Commit d21c216 routes every hold repair of the flow through one procedure,
``repair_hold`` (``flow/common/setup.tcl``), which frees the level's delay
cells and, where the level names ``hold_vt``, bars the buffers of the
other thresholds for the repair. The top names SL; the ECO's in-place swap
may also choose SLVT HB1xp67 and HB2xp67. The shared global-route stage
now also frees the level's delay cells for its hold repair, which it did
not before.

Trials
------

Both trials ran in a scratch copy of the checkout with its own build folder.

Trial A, SLVT padding at both levels. The partition came out at ECO +14.9
/ +7.4 with 71,244 cells (548 more), and its own ``aligned_ready`` paths
read +39.2 ps of setup at SS against +39.7 ps with RVT padding: the
partition's padding there is shared on the trunk of each input and gave
the top almost nothing. The top on those views found 1,079 hold misses at
its tree stage, against 25 on the RVT partition, most on the scan inputs of
its own registers (worst -124.9 ps), and ended the stage at -253.3 ps of
setup; at global route 2,985 endpoints missed hold and the repair had
added 23,603 buffers when the trial was stopped. Why the partition's new
views changed the top's tree stage this much was not looked into; the
partition keeps RVT padding.

Trial B, SLVT padding at the top alone, at six threads, and M19, the
main build of commit d21c216 at eight threads, gave the same figures to the
tenth of a ps:

==============================================  ===================  ===================
figure                                          M18 (rebuilt)        M19
==============================================  ===================  ===================
tree stage setup / hold                         -16.2 / -14.0        -9.4 / +2.5
after capture hold repair                       -9.2 / +5.9          +16.7 / +5.7
global route setup / hold                       -20.0 / -15.8        +2.1 / +3.9
global route overflow                           1 edge               1 edge
routed setup / hold                             -10.6 / -16.9        +12.6 / -3.4
router violations                               0                    0
ECO hold repair                                 154 buffers          268 buffers
ECO in-place swaps                              4                    0
nets the ECO rerouted                           343                  539
ECO setup / hold                                +0.7 / -4.4          +1.3 / +5.2
shift and capture after the ECO, setup / hold   +29.9 / +7.0         +54.4 / +7.1
cells / cell area (um2)                         86,153 / 13,214.4    86,468 / 13,217.7
==============================================  ===================  ===================

The ``aligned_ready`` pins of M19, read on its ECO database with the
flow's extraction (setup at SS / hold at FF, ps):

==============  ==============  ==============
partition       ``[0]``         ``[1]``
==============  ==============  ==============
``u_antenna0``  +1.7 / +7.1     +1.3 / +6.1
``u_antenna1``  +21.3 / +9.7    +31.8 / +7.0
``u_antenna2``  +13.8 / +16.4   +23.9 / +14.4
``u_antenna3``  +13.8 / +5.6    +8.6 / +10.8
==============  ==============  ==============

On ``u_antenna3/aligned_ready[0]`` the padding is now a BUFx2 and HB3xp67
and HB1xp67 of SLVT behind the port buffer: 37.2 ps at FF for 83.6 ps at
SS, a ratio of 2.25 against 2.7 before.

.. image:: images/rta_top_route_m19.png
   :width: 300

Checks of the project on M19
----------------------------

Each was run by its make target on M19's ECO database at commit d21c216,
while the top's whole sign-off ran:

==========================  ==========================================
check                       result on M19
==========================  ==========================================
``check-floorplan``         pass at both levels
``check-cells``             pass; top SLVT 23.43% (18.03% on M17),
                            hold buffers 2.97% of cell area (6,422
                            cells); partition SLVT 8.68%, hold buffers
                            1.29%
``check-skew``              pass; top phase 0 77.1 ps at SS, phases 1
                            to 3 18.6 ps; partition 18.6 ps
``scan-sim``                pass; top 16 chains, 59,915 flops, 8
                            patterns; partition 11,135 flops
``shift-ir`` at the top     pass, 0.99% VDD and 1.00% VSS with the
                            partition's share, against 3%
``func-ir``                 pass, 12.21 mV VDD (1.94%) and 13.30 mV VSS
                            (2.11%) against 14.175 mV
``check-bumps``             pass
``equivalence``             equivalent at both levels with ``scan_en``
                            and ``test_mode`` at 0
``fourstate``               pass
``flat-timing``             fails func setup at SS by 19.6 ps (-50.7 ps
                            in all) inside ``u_antenna3``, on the Doppler
                            accumulator path of ``top_05_eco_repair.rst``;
                            hold in every mode and setup in shift and
                            capture pass; the worst port path in func
                            hold at FF reads +7.1 ps
==========================  ==========================================

The whole sign-off of M19
-------------------------

Run 42 is the whole sign-off of M19 at commit d21c216, with the
partition's run S9 in the same build. It took about 3,910 s with 8 jobs
and ended in SIGNOFF FAIL, every failure but one a pending row that no
longer failed::

  OPEN  equiv        5 of 6 items passed (u_antenna0's scan_in pins, tool row)
  OPEN  rtl          4 of 6 items passed (the same cause, tool row)
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
          note: each rta_antenna counts with the 73.11 mW of its own run
  FAIL  slack        54 of 55 items passed
          fail pending/*: nothing fails under the pending row rta_top:slack: remove the row
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.9576 % (at most 1.8), 34.7 mV at u_antenna0 (154.656, 590.049)
          fail drop/VSS: 4.0193 % (at most 1.8), 28.1 mV at u_antenna3 (156.064, 91.572)
  FAIL  drc          3 of 4 items passed
          fail pending/rule/V4.S.1-2-3: nothing fails under the pending row
          rta_top:drc:rule/V4.S.1-2-3: remove the row
          note: the deck ran on 403 of the die's 2015 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  figures: setup_slack_ns=0.000713 hold_slack_ns=0.003968 power_mw=392.38 cell_area_um2=13218

Every other check passed: lock, size, structure, design, bench, coverage
(lines 97.3%, branches 95.0%), crossings, grid, gatesim (24 of 24 runs),
placement, mutants (93.3% and 95.0%), macros, parasitics, electrical,
corners, exceptions, constrained, clocks, sdc, routing and goals. The worst
paths in sign-off's reports, by mode and corner (read from run 43, which
timed the same layout with the same figures):

==========  ==============  ==================================================
mode        setup at SS     hold at FF
==========  ==============  ==================================================
func        +0.7 ps         +4.0 ps, ``fft_symbol[44]`` into ``u_antenna3``
shift       +36.9 ps        +7.1 ps
capture     +36.9 ps        +7.1 ps
==========  ==============  ==================================================

- Setup and hold now pass in every mode, and the V4 fault is gone in the
  403 windows that the deck ran, window 240 among them. The rows
  ``rta_top:slack``, ``route_limits_top`` and
  ``rta_top:drc:rule/V4.S.1-2-3`` are removed.
- The IR drop reads exactly what it read on M3 and M13 (4.96% VDD, 34.7 mV,
  at the middle of ``u_antenna0``'s supply straps). Run 36 read 1.49%
  because its build held no run of the partition's own when the top's run
  started (its levels check failed for that reason), so sign-off counted
  the partitions with no current: its power figure was 99.98 mW, against
  392.38 mW here with 73.11 mW for each partition. The pass of run 36 and
  the removal of the IR row after it were therefore wrong. The row returns
  as the tool row it was: the solver hangs each partition's current on one
  node, and ``make func-ir``, which spreads it over the partition's straps,
  stands in (12.21 mV VDD and 13.30 mV VSS against 14.175 mV on M19).
- The two equivalence rows were not the tool's: sign-off's
  ``[[inserted]]`` table holds instance pins at a constant as well as
  ports. Commit e7d6646 holds ``u_antenna0``'s 16 scan_in pins at 0 in
  both designs, since the partition's RTL reads no scan_in and its own
  equivalence check, with ``scan_en`` at 0, leaves them only its chains.
  With that configuration ``--only equiv`` passed 6 of 6 items and
  ``--only rtl`` 7 of 7 on M19, each in an output folder of its own, and
  both rows are removed.

Run 43 is the whole sign-off of M19 again, at commit b9379f3, with the
pending list and the equivalence configuration above. It took about
4,490 s with 8 jobs, beside the clean-clone CI run below, and ended in
SIGNOFF OPEN, with one open check::

  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 4.9576 % (at most 1.8), 34.7 mV at u_antenna0 (154.656, 590.049) [open: tool: ...]
          fail drop/VSS: 4.0193 % (at most 1.8), 28.1 mV at u_antenna3 (156.064, 91.572) [open: tool: ...]
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        54 of 54 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 403 of the die's 2015 windows; --seed draws others
          note: 345269 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN rta_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.000713 hold_slack_ns=0.003968 power_mw=392.38 cell_area_um2=13218

The top is therefore not signed off: the IR tool row stays open, and the
DRC deck judged 403 of the die's 2,015 windows, as sign-off draws them.

The landing checks from a clean clone
-------------------------------------

At commit 41eeb6b, ``make ci THREADS=6`` ran in a fresh clone with an
empty HOME and an empty build folder, beside run 43, and passed all 15
steps in 2,043 s: sign-off's function checks at the top (652 s) and the
partition (204 s), both flows (the top's ECO and mode timing 587 s), the
routed limits, equivalence, the early checks, the floorplan checks and the
four-state simulation. Its top DEF was byte for byte M19's. The package
installs of the CI entry script were not part of that run.
