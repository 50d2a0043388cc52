Runs
====

``signoff.csv`` holds the figures of the last whole sign-off run of each
level, as ``signoff run CONFIG --record`` writes them; commit it after
such a run. The table below has one row per run that reached a stage. Slacks are func mode at SS with 5%
OCV and 20 ps uncertainty, from the stage's own report; hold, overflow and
DRC are blank until the stage that measures them has run. Area is placed
standard-cell area plus SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - rta_antenna
     - 924ac5b (NUM_TRP 4)
     - synthesis
     - -138 (estimate)
     -
     -
     -
     -
     - 28,137
     - ``antenna_01_trial_synthesis.rst``
   * - 2
     - rta_antenna
     - a5b274b
     - placement
     - -12.5
     - -12.5
     -
     -
     -
     - 19,024
     - ``antenna_02_placement.rst``
   * - 3
     - rta_top
     - 5f54367
     - placement
     - +15.6
     - 0
     -
     -
     -
     - 12,650 cells + 22,464 SRAMs
     - ``top_01_placement.rst``
   * - 4
     - rta_antenna
     - 0284aaf
     - detailed routing
     - +23.8
     - 0
     - +5.6
     - 0
     - 0
     - 10,759 cells + 8,424 SRAMs
     - ``antenna_03_route.rst``
   * - 5
     - rta_antenna
     - e61edfc
     - detailed routing
     - +15.8
     - 0
     - +6.1
     - 0
     - 0
     - 10,729 cells + 8,424 SRAMs
     - ``antenna_04_second_repair.rst``
   * - 6
     - rta_top
     - e61edfc
     - placement
     - -14.5
     - -89.3
     -
     -
     -
     -
     - ``antenna_04_second_repair.rst``
   * - 7
     - rta_antenna
     - e61edfc
     - whole sign-off (S1)
     - +21.9 (sign-off)
     - 0
     - +5.9 (sign-off)
     -
     - 0
     - 10,729 cells + 6 SRAMs
     - ``antenna_05_signoff.rst``
   * - 8
     - rta_top
     - working tree, fixes in 830c2cb to 9baa51d
     - clock tree (T1 to T3)
     - -446.5 to -121.4
     -
     - +1.1 to -68.1
     - 4,245 (T3)
     -
     -
     - ``top_02_clock_tree.rst``
   * - 9
     - rta_antenna
     - 0c6c406
     - ECO, whole sign-off (S2)
     - +1.3 (flow), -1.9 (sign-off)
     - 0 (flow), -6.8 (sign-off)
     - +8.1
     - 0
     - 0
     - 10,702 cells + 6 SRAMs
     - ``antenna_05_signoff.rst``
   * - 10
     - rta_top
     - 8122ecd
     - global route (T5)
     - -94.3
     - -9,036.4
     - +5.2
     - 2,941
     -
     - 14,680 cells + 16 SRAMs
     - ``top_02_clock_tree.rst``
   * - 11
     - rta_top
     - 320e8a1 (scratch copy)
     - global route
     - -288.8
     - -27,154.8
     - -1.0
     - 98
     -
     - 14,444 cells + 16 SRAMs
     - ``top_02_clock_tree.rst``
   * - 12
     - rta_antenna
     - 3112bda
     - ECO
     - +6.0
     - 0
     - +7.3
     - 0
     - 0
     - 10,702 cells + 6 SRAMs
     - ``antenna_05_signoff.rst``
   * - 13
     - rta_antenna
     - 3112bda
     - sign-off checks (S3)
     - passes (sign-off)
     - 0
     - passes (sign-off)
     - 0
     - 0
     - 10,702 cells + 6 SRAMs
     - ``antenna_05_signoff.rst``
   * - 14
     - rta_top
     - 3453f38 (scratch copy)
     - detailed route
     - -225.3
     - -17,058.7
     - +2.3
     - 98
     - 4,395
     - 14,444 cells + 16 SRAMs
     - ``top_02_clock_tree.rst``
   * - 15
     - rta_antenna
     - 3112bda
     - whole sign-off (S4), SIGNOFF PASS
     - +1.3 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 10,702 cells + 6 SRAMs
     - ``antenna_05_signoff.rst``
   * - 16
     - rta_antenna
     - f859d5c
     - whole sign-off (S6), SIGNOFF PASS
     - +10.7 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 10,706 cells + 6 SRAMs
     - ``antenna_05_signoff.rst``
   * - 17
     - rta_top
     - 46cc387 (scratch M0)
     - global routing
     - -218.0
     - -23,512.9
     - +3.9
     - 85
     -
     - 13,625 cells + 16 SRAMs
     - ``top_03_first_route.rst``
   * - 18
     - rta_top
     - ad95e48 (M1)
     - global routing
     - -111.3
     - -9,621.5
     - +5.2
     - 2
     -
     - 14,198 cells + 16 SRAMs
     - ``top_03_first_route.rst``
   * - 19
     - rta_top
     - f859d5c (M3)
     - ECO on the detailed route
     - -323.5 (-18.9 routed)
     - -11,241.6
     - -42.2
     - 5
     - 5,800 (4,051 routed)
     - 14,973 cells + 16 SRAMs
     - ``top_03_first_route.rst``
   * - 20
     - rta_top
     - 3553288 (M4)
     - global routing
     - -1,275.3
     - -49,224.8
     - -16.8
     - 169
     -
     - 14,845 cells + 16 SRAMs
     - ``top_03_first_route.rst``
   * - 21
     - rta_top
     - f859d5c (M3)
     - whole sign-off, not finished at this record
     - -299.6 (sign-off)
     - -9,626
     - -39.8 (sign-off)
     - 5
     - 5,800 (router), 197 LVS shorts
     - 14,973 cells + 16 SRAMs
     - ``top_03_first_route.rst``
   * - 22
     - rta_top
     - 4b0290e + scratch (M5)
     - clock tree
     - -245.8
     - -12,815.9
     - -48.6
     -
     -
     - 13,288 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 23
     - rta_top
     - 4b0290e + scratch (M6)
     - ECO
     - -19.2
     - -81.1
     - -36.0
     - 4
     - 1
     - 13,635 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 24
     - rta_top
     - 11622d1 (M7)
     - ECO
     - -91.9
     - -541.6
     - -33.0
     - 1
     - 0
     - 13,138 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 25
     - rta_top
     - scratch (M8)
     - ECO
     - -95.2
     - -805.0
     - +1.7
     - 3
     - 0
     - 13,367 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 26
     - rta_top
     - scratch (M9)
     - ECO
     - -30.1
     - -805.8
     - +1.5
     - 3
     - 1
     - 13,178 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 27
     - rta_top
     - scratch (M10)
     - clock tree
     - -178.3
     - -9,084.7
     - +1.4
     -
     -
     - 12,829 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 28
     - rta_top
     - scratch (M11)
     - detailed route
     - -24.6
     - -178.9
     - -6.5
     - 3
     - 0
     - 13,174 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 29
     - rta_top
     - scratch (M12)
     - capture hold repair
     - -49.4 (tree)
     - -1,743.6
     - +3.0
     -
     -
     - 13,167 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 30
     - rta_top
     - 66cdae6 (M13)
     - ECO, shift and capture timing
     - -71.1
     - -305.2
     - +1.5
     - 9
     - 0
     - 13,398 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 31
     - rta_top
     - 66cdae6 + scratch (M15)
     - ECO
     - -48.6
     - -834.4
     - +0.8
     - 2
     - 0
     - 13,328 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 32
     - rta_antenna
     - 66cdae6 (S7)
     - whole sign-off, SIGNOFF PASS
     - +10.7 (sign-off)
     -
     - +7.2 (sign-off)
     - 0
     - 0
     - 10,706 cells + 6 SRAMs
     - ``antenna_05_signoff.rst``
   * - 33
     - rta_top
     - 66cdae6 (M13)
     - whole sign-off, DRC not run on its GDS; LVS alone passes
     - -54.9 (sign-off)
     - -148.6
     - hold clean (sign-off)
     - 9
     - 0 (router), LVS clean
     - 13,398 cells + 16 SRAMs
     - ``top_04_tree_chains_ports.rst``
   * - 34
     - rta_top
     - 0754abb (M17), again from an empty build folder at e9e45c3
     - ECO
     - +0.7
     - 0.0
     - -4.0
     - 1
     - 0
     - 13,213.8 (86,148 cells) + 16 SRAMs
     - ``top_05_eco_repair.rst``
   * - 35
     - rta_top
     - 0754abb (M17)
     - whole sign-off, cut off in its DRC check when the machine stopped; the final netlist's simulation failed 12 of 24 runs
     - +1.5 (sign-off)
     -
     - -7.0 (sign-off)
     - 1
     -
     - 13,213.8 + 16 SRAMs
     - ``top_05_eco_repair.rst``
   * - 36
     - rta_top
     - e9e45c3 (M17)
     - whole sign-off
     - +1.5 (sign-off)
     -
     - -7.0 (sign-off)
     - 1
     - see the record
     - 13,213.8 + 16 SRAMs
     - ``top_05_eco_repair.rst``
   * - 37
     - rta_antenna
     - e9e45c3 (S8)
     - whole sign-off, SIGNOFF PASS
     - +10.7 (sign-off)
     -
     - +7.2 (sign-off)
     - 0
     - 0
     - 10,706 + 6 SRAMs
     - ``top_05_eco_repair.rst``
   * - 38
     - rta_top
     - 08dd6ad (M18 rebuilt)
     - ECO, GDS
     - +0.7
     -
     - -4.4
     - 1
     - 0
     - 13,214.4 + 16 SRAMs
     - ``top_06_slvt_hold.rst``
   * - 39
     - rta_antenna
     - c5adeb5 (S9)
     - whole sign-off, SIGNOFF PASS
     - +10.7 (sign-off)
     -
     - +7.2 (sign-off)
     - 0
     - 0
     - 10,706 + 6 SRAMs
     - ``top_06_slvt_hold.rst``
   * - 40
     - rta_top
     - trial, SLVT hold padding at both levels
     - global route, stopped
     - -253.3 (tree stage)
     -
     - +2.2 (tree stage)
     -
     -
     - 13,175.9 (tree stage)
     - ``top_06_slvt_hold.rst``
   * - 41
     - rta_top
     - d21c216 (M19)
     - ECO, GDS
     - +1.3
     -
     - +5.2
     - 1
     - 0
     - 13,217.7 + 16 SRAMs
     - ``top_06_slvt_hold.rst``
   * - 42
     - rta_top
     - d21c216 (M19)
     - whole sign-off, SIGNOFF FAIL on pending rows that no longer failed, and IR
     - +0.7 (sign-off)
     -
     - +4.0 (sign-off)
     - 1
     - 0 judged in 403 windows
     - 13,217.7 + 16 SRAMs
     - ``top_06_slvt_hold.rst``
   * - 43
     - rta_top
     - b9379f3 (M19)
     - whole sign-off, SIGNOFF OPEN, IR alone (tool row)
     - +0.7 (sign-off)
     -
     - +4.0 (sign-off)
     - 1
     - 0 judged in 403 windows
     - 13,217.7 + 16 SRAMs
     - ``top_06_slvt_hold.rst``
   * - 44
     - rta_top
     - 6a9de17, M9 3.0 um over the PLL keep-out
     - ECO, GDS
     - +2.9
     -
     - +3.4
     - 2
     - 0
     - 13,279.9 + 16 SRAMs
     - ``power_03_pll_corner_grid.rst``
   * - 45
     - rta_top
     - da8d49d, partition clock branches aimed by the partition's register arrival, on M19's partition
     - ECO, GDS
     - +3.6
     -
     - +5.7
     - 3
     - 0
     - 13,255.3 + 16 SRAMs
     - ``top_08_partition_clock_aim.rst``
   * - 46
     - rta_antenna
     - d75a277 with the resynchronization RTL of dbf12ac, pins four tracks apart, SLVT clock tree
     - ECO, views
     - +9.6
     - 0.0
     - +7.1
     - 0
     - 0
     - 10,719.9 + 6 SRAMs
     - ``function_02_resync.rst``
   * - 47
     - rta_top
     - d75a277 with the resynchronization RTL of dbf12ac, on run 46's partition
     - global route, stopped
     - -45.9
     - -122.1
     - +0.5
     - 204
     -
     - 13,765.7 + 16 SRAMs
     - ``function_02_resync.rst``
   * - 48
     - rta_antenna
     - 6bc2bf2 (M20), clean-clone make signoff
     - whole sign-off, SIGNOFF PASS
     - +3.0 (sign-off)
     -
     - +8.6 (sign-off)
     - 0
     - 0 judged
     - 10,632.8 + 6 SRAMs
     - ``top_09_clean_signoff.rst``
   * - 48
     - rta_top
     - 6bc2bf2 (M20), clean-clone make signoff
     - whole sign-off, SIGNOFF FAIL (gatesim, slack), IR open (tool row)
     - -30.2 (sign-off, one endpoint)
     - -30.2
     - +6.9 (sign-off)
     - 4
     - 0 judged in 403 windows
     - 13,491.5 + 16 SRAMs
     - ``top_09_clean_signoff.rst``
   * - 49
     - rta_top
     - run 48's build, sign-off's IR check again
     - IR only, open (tool row)
     -
     -
     -
     -
     -
     - 13,491.5 + 16 SRAMs
     - ``top_10_resync_closure.rst``
   * - 50
     - rta_top
     - 8ef0f67 (M20 RTL) with the port register move of f2d20b4
     - ECO
     - +20.8
     - 0.0
     - +7.2
     - 4
     - 0
     - 13,073.3 + 16 SRAMs
     - ``top_10_resync_closure.rst``
   * - 51
     - rta_antenna
     - f2d20b4 (resynchronization RTL)
     - ECO
     - +9.6
     - 0.0
     - +7.1
     - 0
     - 0
     - not kept
     - ``top_10_resync_closure.rst``
   * - 52
     - rta_top
     - f2d20b4, on run 51's partition
     - ECO
     - +4.8
     -
     - +5.0
     - 100
     - 0
     - not kept
     - ``top_10_resync_closure.rst``
   * - 53
     - rta_top
     - 2b116db (port gates moved, scan heads on clk)
     - global route, stopped
     - -88.1
     -
     - -0.9
     - 230
     -
     - not kept
     - ``top_10_resync_closure.rst``
   * - 54
     - rta_top
     - 6349258 (loop filter flat-top register)
     - clock tree, stopped
     - -185.3
     -
     - +3.9
     -
     -
     - 13,158.2 + 16 SRAMs
     - ``top_10_resync_closure.rst``
   * - 55
     - rta_top
     - 8ef0f67 (M20 RTL) with the changes up to 6349258 and both faults mended, not kept as a commit
     - clock tree, stopped
     - -75.0
     -
     - +7.4
     -
     -
     - 13,160.4 + 16 SRAMs
     - ``top_10_resync_closure.rst``
   * - 56
     - rta_top
     - 3f53956 (resynchronization, both faults mended)
     - ECO; sign-off slack +6.8 / +3.3
     - +7.3
     - 0.0
     - +5.3
     - 23
     - 0
     - 13,741.2 + 16 SRAMs
     - ``top_10_resync_closure.rst``
   * - 57
     - rta_antenna
     - 6382417 (M21), clean-clone make signoff
     - whole sign-off, SIGNOFF PASS
     - +7.0 (sign-off)
     -
     - +7.0 (sign-off)
     - 0
     - 0 judged
     - 10,719.9 + 6 SRAMs
     - ``top_11_clean_signoff.rst``
   * - 57
     - rta_top
     - 6382417 (M21), clean-clone make signoff
     - whole sign-off, SIGNOFF FAIL (electrical), IR open (tool row)
     - +6.8 (sign-off)
     -
     - +3.3 (sign-off)
     - 23
     - 0 judged
     - 13,741.2 + 16 SRAMs
     - ``top_11_clean_signoff.rst``
   * - 58
     - rta_antenna
     - e546a02 (M21), clean-clone make signoff
     - whole sign-off, SIGNOFF PASS
     - +7.0 (sign-off)
     -
     - +7.0 (sign-off)
     - 0
     - 0 judged
     - 10,719.9 + 6 SRAMs
     - ``top_11_clean_signoff.rst``
   * - 58
     - rta_top
     - e546a02 (M21), clean-clone make signoff
     - whole sign-off, SIGNOFF OPEN (IR tool row only)
     - +7.3 ps (sign-off)
     -
     - +3.3 ps (sign-off)
     - 23
     - 0 judged
     - 13,741.5 + 16 SRAMs
     - ``top_11_clean_signoff.rst``
   * - 59
     - rta_antenna
     - 21dc605 (M21 layout, narrowed retimed list)
     - whole sign-off, SIGNOFF PASS
     - +7.0 (sign-off)
     -
     - +7.0 (sign-off)
     - 0
     - 0 judged
     - 10,719.9 + 6 SRAMs
     - ``top_12_window_fixes.rst``
   * - 60
     - rta_top
     - 5d9e5f4 (M22, window fixes)
     - ECO, 42 router violations
     - +6.4
     - 0.0
     - +6.6
     - 308
     - 42
     - 13,720.0 + 16 SRAMs
     - ``top_12_window_fixes.rst``
   * - 61
     - rta_top
     - SRAM wrappers fenced into their pin channels (not committed)
     - clock tree, stopped
     - -199.7
     - -34,337
     -
     -
     -
     -
     - ``top_12_window_fixes.rst``
   * - 62
     - rta_top
     - half density in the gap between the SRAM rows (not committed)
     - placement, stopped
     - -103.3
     - -9,166
     -
     -
     -
     -
     - ``top_12_window_fixes.rst``
   * - 63
     - rta_top
     - half density in the box of the overflow (not committed)
     - global route, refused by the route stage
     - -29.5
     - -176.5
     - -10.0
     - 491
     -
     -
     - ``top_12_window_fixes.rst``
   * - 64
     - rta_antenna
     - 3dbf768 (M21 layout)
     - whole sign-off, SIGNOFF PASS
     - +7.0 (sign-off)
     -
     - +7.0 (sign-off)
     - 0
     - 0 judged
     - 10,719.9 + 6 SRAMs
     - ``top_12_window_fixes.rst``
   * - 64
     - rta_top
     - 3dbf768 (M22, nets at the violations routed again)
     - whole sign-off, SIGNOFF FAIL (levels, runs overlapped), IR open
     - +10.7 (sign-off)
     -
     - +2.3 (sign-off)
     - 308
     - 0 judged
     - 13,720.0 + 16 SRAMs
     - ``top_12_window_fixes.rst``
   * - 65
     - rta_top
     - SRAM clock taps moved before the ECO's routing (not committed)
     - ECO, 25 router violations
     - +6.3
     - 0.0
     - +6.7
     - 308
     - 25
     - 13,720.0 + 16 SRAMs
     - ``top_13_sram_taps.rst``
   * - 66
     - rta_top
     - 7b51ace (M23, SRAM clock taps beside the channel straps)
     - whole sign-off, SIGNOFF OPEN, IR tool row open
     - +10.0 (sign-off)
     -
     - +2.6 (sign-off)
     - 308
     - 0 judged
     - 13,720.0 + 16 SRAMs
     - ``top_13_sram_taps.rst``
   * - 67
     - rta_antenna
     - c8869d4 (M24, pilot store kept empty through a symbol in flight)
     - whole sign-off, SIGNOFF PASS
     - +6.3 (sign-off)
     -
     - +8.7 (sign-off)
     - 0
     - 0 judged
     - 10,659.9 + 6 SRAMs
     - ``function_03_apply_in_symbol.rst``
   * - 67
     - rta_top
     - c8869d4 (on the M24 partition)
     - ECO, flat setup -8.6 ps on the ready inputs
     - +6.6
     - 0.0
     - +6.9
     - 28
     - 0
     - 13,752.9 + 16 SRAMs
     - ``function_03_apply_in_symbol.rst``
   * - 68
     - rta_top
     - fef6aa3 (M24, hold cells off the ready input paths)
     - whole sign-off, SIGNOFF OPEN, IR tool row open
     - +11.7 (sign-off)
     -
     - +7.0 (sign-off)
     - 28
     - 0 judged
     - 13,752.7 + 16 SRAMs
     - ``function_03_apply_in_symbol.rst``
