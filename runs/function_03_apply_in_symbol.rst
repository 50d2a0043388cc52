Pilot store emptied inside a symbol (M24)
=========================================

An apply that changed a TRP's comb, band or ``nid`` after a symbol's first
beat emptied the TRP's pilot store, and that symbol's bin 4095 marked the
store valid again with pilots taken under the old settings. The next
symbol then paired pilots of two combs. Bench run ``apply_in_symbol``
(seed 25) moves TRP 1 at 200 samples from comb 3 to comb 1 with an apply
written at bin 1000 of symbol 7. On the RTL before the fix it failed with
32,104 errors::

    TRP_DOPPLER of TRP 1 after symbols 4 to 10: -50 -54 -54 -55 1689 -421 109

The model expects -55 after symbol 8, and every word of TRP 1's streams
differs from symbol 9 on. A flag in ``rta_doppler``, set by a restart after
the first beat and cleared by the first beat, now blocks the set at the
symbol's end (commit c8869d4). The run then reads -55 after symbol 8 and
passes, and the other 24 bench runs pass with the model that keeps the
settings a partition took at the first beat (Design review, W3).

The partition's RTL changed, so both levels were built again from
synthesis in the build folder from committed files, with 8 threads and
sign-off version 1.6d. This layout is M24.

Run 67, both levels from synthesis
----------------------------------

The partition's flow took about 7 minutes and the top's 32 minutes. The
partition met setup by +7.1 ps and hold by +8.8 ps after its ECO, with no
overflow and no router violation, on 70,352 cells. The top's global route
overflowed in 28 gcell edges against 308 on M23, and its ECO ended at
+6.6 ps setup and +6.9 ps hold with no router violation. The ECO stage
moved five SRAM clock taps beside their channel straps.

The project's flat timing then failed on the ready inputs of the output
streams, while the top's own timing, with the partitions as views, met
them::

    flat_timing: FAIL func_SS setup, paths from input ports: WNS -8.6 ps at u_antenna0/g_stream[1].u_derotator.aligned_data[0]$_DFFE_PP_/D, TNS -11.6 ps

The path runs from ``aligned_ready[1]`` through the top's input buffer, a
BUFx2 and an HB1xp67 hold cell (24.4 ps at SS) to ``u_antenna0``, then
through the partition's input buffer and the queue's read logic to the
output register. The second miss was ``aligned_ready[5]`` into
``u_antenna2`` at -3.0 ps. On M23 the same path had +1.9 ps.

.. list-table::
   :header-rows: 1

   * - ``aligned_ready[1]`` into ``u_antenna0``
     - setup SS (ps)
     - hold FF (ps)
   * - top with the partition's timing view
     - +7.9
     - +21.1
   * - flat, both netlists and their parasitics
     - -8.6
     - +24.8

The view folds the partition's clock and data paths from the pin into one
arc, so the 5% OCV derate reaches that arc alone, and the view reads setup
16.5 ps better than the flat netlist. The hold cell was not needed for
hold in either reading.

Run 68, hold cells off the ready paths
--------------------------------------

The top's ECO stage now takes each HB1xp67 hold cell off a port path into
a partition where the view keeps less than 20 ps of setup and the hold at
FF keeps 8 ps after the cell's 12 ps (commit fef6aa3). On M24 that took
four cells::

    eco holds: hold344710 taken off aligned_ready[1] ahead of u_antenna0/aligned_ready[1], setup 7.8 ps and hold 21.2 ps before
    eco holds: u_antenna0/aligned_ready[1] now setup 35.2 ps at SS and hold 8.8 ps at FF on the estimated wires
    eco holds: 4 hold cells taken off port paths into the partitions

.. list-table::
   :header-rows: 1

   * - run
     - flow setup / hold (ps)
     - flat setup, input ports (ps)
     - flat hold at FF, input ports (ps)
     - router violations
   * - 67
     - +6.6 / +6.9
     - -8.6
     - +15.4
     - 0
   * - 68
     - +6.4 / +6.9
     - +1.7
     - +12.3
     - 0

Flat timing then passed in every mode and corner: between registers
+6.4 ps setup at SS and +6.9 ps hold at FF, paths from input ports +1.7 ps
and +12.3 ps, and paths to output ports +33.7 ps and +23.5 ps. The thinnest
input path, ``aligned_ready[4]`` into ``u_antenna2``, had no hold cell to
take off.

Project checks of M24
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - partition (run 67)
     - top (run 68)
   * - ``check-floorplan``
     - pass
     - pass (run 67's placement, which run 68 keeps)
   * - ``check-cells``
     - SLVT 8.24%, hold buffers 1.07%
     - SLVT 23.84%, hold buffers 2.29%
   * - ``check-skew``
     - 19.9 ps
     - 56.2 ps in phase 0, 19.9 ps in phases 1 to 3
   * - ``scan-sim``
     - 16 chains, 11,147 flops
     - 16 chains, 60,049 flops
   * - ``equivalence``
     - equivalent
     - equivalent
   * - ``func-ir``
     -
     - 11.785 mV VDD, 12.351 mV VSS against 14.175 mV
   * - ``shift-ir``
     -
     - 5.428 mV VDD (0.862%), 5.514 mV VSS (0.875%) against 18.9 mV
   * - ``flat-timing``
     -
     - passes (above)
   * - ``check-bumps``, ``fourstate``, ``accumulator-proof``
     -
     - pass

Sign-off
--------

The partition's whole sign-off ran on run 67's layout with 8 jobs, beside
the top's flow, in 62 minutes. The top's ran on run 68's layout after it,
in 147 minutes, beside the hand-off build::

    SIGNOFF PASS rta_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rta_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 4.9736 % (at most 1.8), 34.8 mV at u_antenna0 (154.656, 590.049)
    fail drop/VSS: 4.0294 % (at most 1.8), 28.2 mV at u_antenna3 (156.064, 91.572)

.. list-table::
   :header-rows: 1

   * - figure
     - ``rta_antenna`` (run 67)
     - ``rta_top`` (run 68)
   * - setup at SS, func
     - +6.3 ps
     - +11.7 ps (+65.6 ps in shift and capture)
   * - hold at FF
     - +8.7 ps
     - +7.0 ps
   * - static IR
     - 0.49% VDD, 0.52% VSS against 0.6%
     - 4.97% VDD, 4.03% VSS against 1.8% (tool row)
   * - power
     - 73.35 mW
     - 394.5 mW with the partitions
   * - lines and branches
     - 99.8% and 99.8%
     - 97.5% and 95.2%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 18 of 20
   * - DRC
     - clean in 62 of 310 windows
     - clean in 403 of 2,015 windows

The top's IR reading is the solver's fault of runs 58 and 66 again, each
partition's current on one node, and ``make func-ir`` stands in. The two
surviving mutants of the top are the two that no legal input shows
(README, Status). The partition's rtl check proved all 755 outputs and
10,842 of 11,472 register next states, and left 630 compare points to its
random runs. The hand-off set of M24 was built by ``make handoff`` in
2,385 s and every read-back passed. It moves the FFT pins by up to 20 um
and swaps the two streams of each antenna on the east edge against M22.

No clean-clone ``make signoff`` was run. Both levels were built and signed
off in one build folder from committed files, the steps of ``make
signoff`` run by hand in its order, with the partition's own checks run
on run 67 and the top's on run 68.
