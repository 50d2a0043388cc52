Port registers and the top with the resynchronization
=====================================================

Cause
-----

On M20 one endpoint missed setup in sign-off: ``fft_first[0]`` into
``u_sequencer.first``, -30.2 ps in func at SS (run 48). The register
stood at (152.7, 442.8) um, at the north edge of the centre slab and
halfway across the die, pulled there by the sequencer logic that it
feeds. The port is on the west edge beside ``u_antenna0``, so the input
travelled about 300 um through 14 buffers, 350 ps, against a budget that
leaves the top about 400 ps from the port. The sequencer's other port
register, ``beat``, had landed at the west end of the north channel by
chance, at (15.6, 542.2) um, and met timing.

Fix
---

The top's placement now follows every FFT port through up to four gates
to the top's registers that it reaches, and moves those registers and
gates to the west end of the top's row nearest the port, before the scan
chains are stitched. On the resynchronization netlist this moves
``u_sequencer.first``, ``u_sequencer.beat`` and the three gates ahead of
``beat`` into the north channel. Their outputs then have a whole cycle to
reach the centre slab.

Two more changes went into the same layouts:

- Each top scan segment now starts on a core clock flop, in placement and
  again when the clock tree stage stitches by leaf. The scan inputs are
  timed against ``clk``, and the placement's stitching of M20 had started
  segment 15 on ``u_ahb_regs.shadow_global[7]``, an hclk register, which
  the early check of the placed top failed on
  (``early/rta_top:constrained:crossings/func``).
- The loop filter registers its flat-top test at the first divide step.
  The old test read the whole 47-bit divisor in the error step, ahead of
  the negation and the sum into ``delay_error``, and that path missed by
  79.2 ps at the top's placement with the resynchronization RTL. The
  divide steps shift the curvature down to bit 0 and never out, so the
  divisor is zero at the error step exactly when it is zero at the first
  divide step.

The resynchronization of the antennas came back (``function_02_resync.rst``),
with the two RTL faults of the interface read-through mended in the top
(``apply_across_reset``, ``spread_reset``) and three bench runs for them
(``apply_reset``, ``status_reset``, ``burst_close``).

Runs
----

Every run below is the top's flow with 8, 7 or 6 threads on the
partition of run 51, which came out the same, file for file, at 8 and 10
threads. Slacks are the flow's own, func at SS.

.. list-table::
   :header-rows: 1

   * - run
     - netlist and layout
     - placement
     - clock tree
     - global route (overflow)
     - ECO, setup / hold
   * - 50
     - M20 RTL of 8ef0f67, port register moved as in f2d20b4
     - +20.9
     - not kept
     - +4.7 (4)
     - +20.8 / +7.2
   * - 52
     - resynchronization, port register moved (f2d20b4)
     - -70.5
     - -32.3
     - -8.4 (100)
     - +4.8 / +5.0
   * - 53
     - and the gates with it, scan heads on ``clk`` (2b116db)
     - -79.2
     - -36.2
     - -88.1 (230), stopped
     -
   * - 54
     - and the loop filter's flat-top register (6349258), with the
       placer's routability option on its second pass (not committed)
     - +21.5
     - -185.3, stopped
     -
     -
   * - 55
     - M20 RTL with the same changes and the two faults mended (not kept
       as a commit)
     - +20.9
     - -75.0, stopped
     -
     -
   * - 56
     - resynchronization with the two faults mended (3f53956)
     - +20.5
     - -0.2
     - -9.5 (23)
     - +7.3 / +5.3

Run 50 showed the fix on the M20 RTL: the endpoint that failed by 22.1 ps
in the flow met with the rest, and the worst ECO slack rose to +20.8 ps.
The routability option of run 54 gave the same placement, file for
file, with a density cap of 0.99 and of 0.7, so it was dropped. Runs 53 to 55 show how far the top's clock tree and global route stage can
move on small changes of the netlist. In run 53 the global route
overflowed at x = 100 to 145 um, y = 320 to 380 um, between the two rows
of ramp SRAMs, where the read mux of ``u_ramp_store`` and the adder tree of
``u_combine`` meet under the partitions' result pins. In run 54 the clock
tree stage's repair ended at -185.3 ps on the combining adders, whose
first-stage registers drove their fan-out with 190 ps of slew. Run 55
shows that the M20 RTL with these changes missed as well, so the misses do
not come from the resynchronization alone. Each of these runs was stopped
once it was clear that it would not close, and no setting was changed to
make one of them pass.

Sign-off's slack check on run 56's ECO database, with its own extraction:

::

    setup/func/SS pass 0.006811 ns (at least 0), aligned_ready[1] to u_antenna0/aligned_ready[1]
    hold/func/FF pass 0.003311 ns (at least 0), fft_data[11] to u_antenna0/fft_data[11]
    hold/shift/FF pass 0.006747 ns (at least 0), g_channel[0].u_config.g_stage[0].data_q[83]$_DFF_P_/QN to g_channel[1].u_config.g_stage[0].data_q[82]$_DFF_P_/SI
    fail pending/* nothing fails under the pending row rta_top:slack: remove the row

Both worst paths are the held port nets that pass straight through the
top to a partition pin. Flat timing of run 56 passed in every mode and
corner: func setup at SS +9.0 ps between registers, +10.4 ps from the
inputs, +25.4 ps to the outputs; hold at FF +6.6 ps between registers.
The early check of run 54's placed top passed every crossing, and asked
for the row ``early/rta_top:constrained:crossings/func`` to go.

Run 49 ran sign-off's IR check again on run 48's build, with the same
sign-off version, since the tool row says that the solver puts each
partition's current on one node. It read the same 4.93% VDD and 3.99% VSS,
so the row ``rta_top:ir`` stands.

Not settled
-----------

The top's result still swings by tens of picoseconds between netlists that
differ by a few gates, and the congestion between the ramp SRAM rows
returns in some of them. Run 56 closed, and the flow repeats it exactly at
8 threads, but a later change of the top's RTL can bring the misses back.
The read mux and the combining adders sharing one channel is the likely
cause. It was not changed here.
