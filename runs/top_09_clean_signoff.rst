Clean-clone sign-off of M20
===========================

Run
---

Run 48 is one ``make signoff`` with 8 threads in a fresh clone of commit
6bc2bf2, with an empty HOME and an empty build folder. It rebuilt both
levels to GDS (layout M20), ran the whole sign-off at each level, the
partition's beside the top's flow, and then the project's own checks.
M20 differs from M19 in the split Doppler accumulator, the partition's
pins four tracks apart, the partition clock branches aimed by the
partition's register arrival, the SLVT clock trees, sign-off's M8 and M9
resistance in the top's IR checks and the wider M9 straps by the PLL
corner.

The run took 139.5 minutes and ended with::

    signoff: 2 steps failed: signoff_top flat_timing

Every other step passed: both flows, the partition's sign-off, and the
floorplan, cell share, skew, scan shift, equivalence, shift IR, functional
IR, bump, four-state and accumulator proof checks. The figures of the own
checks below come from runs of the same targets by hand on the same build
while the top's sign-off was still running, which passed and failed alike.

Verdicts
--------

::

    SIGNOFF PASS rta_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rta_top (not signed off): 25 passed; failed: gatesim, slack; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - other figures
   * - ``rta_antenna``
     - +3.0 func, +129.0 shift and capture
     - +8.6
     - 72.7 mW, IR 0.55%, mutants 27 of 30 and 20 of 20, window latency
       22 cycles
   * - ``rta_top``
     - -30.2 func, -8.0 shift and capture, one endpoint
     - +6.9
     - 391.5 mW; DRC clean in the 403 windows that the deck ran, LVS, equiv and rtl pass; mutants 29 of 30 and 19 of 20; window latency 22 cycles; IR 4.93% VDD and 3.99% VSS (tool row)

Top failures
------------

Netlist simulation failed in all 24 runs on the partition's simulation
assertion that no Doppler carry is pending when the top samples the sums::

    %Error: rta_antenna.sv:413: Assertion failed in rta_tb.dut.u_u_antenna1.g_sum_check[0]: Doppler sum of TRP 0 read with a carry pending

The top's netlist simulation runs the partitions from their RTL, from
random and all-ones starts, in which ``profile_valid`` and the carries hold
any value until the first reset. The assertion now waits for the
partition's reset (commit 17b7333, which changes no netlist), and
``signoff run signoff/rta_top.toml --only gatesim`` at that commit on run
48's build passed 24 of 24.

One endpoint misses setup::

    fail setup/func/SS: -0.03018 ns (at least 0), fft_first[0] to u_sequencer.first$_DFF_P_/D; 1 of 33096 endpoints miss, by 0.03018 ns in all
    fail setup/shift/SS: -0.00798 ns (at least 0), fft_first[0] to u_sequencer.first$_DFF_P_/D; 1 of 32056 endpoints miss, by 0.00798 ns in all

The register that takes antenna 0's ``fft_first`` for the sequencer stands
on an early leaf of the top's tree. In the flow's reading of the ECO stage
its clock arrives at 460.2 ps at SS, 66 ps ahead of the 526.3 ps at which
the port budget's reference stands, and the route from the west port at
``u_antenna0`` to the centre slab takes about 350 ps through 14 buffers.
The same path met timing on M19. The tree stage of M20 delayed the top's
own tree by one stage (30 ps) because ``u_antenna3`` stood 17.9 ps behind,
and three partition branches by one stage each. A trial of the top, not in this state, that
delays its own tree only by what every partition lags added no stage and read -15.2 ps on the
same endpoint after the ECO, so the stage explains part of the miss only.
The flow's ECO stage read -22.1 ps on it.

The static IR check stays open as a fault of the sign-off command, which
puts each partition's whole current on one node (``runs/power_02_top_ir.rst``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-cells``
     - partition SLVT 8.52%, hold buffers 1.01%; top SLVT 25.35%, hold
       buffers 2.46%
   * - ``check-skew``
     - partition 24.5 ps; top 66.8 ps in phase 0 and 24.5 ps in phases 1
       to 3, against 120 ps
   * - ``func-ir``
     - 11.88 mV VDD, 11.78 mV VSS against 14.175 mV
   * - ``shift-ir``
     - top and partition together 4.95 mV VDD (0.79%) and 5.34 mV VSS
       (0.85%) against 18.9 mV
   * - ``check-bumps``
     - passes
   * - ``scan-sim``
     - both levels pass
   * - ``equivalence``
     - both levels proved equal to their RTL
   * - ``flat-timing``
     - fails on the same port path only: func setup at SS -16.2 ps at
       ``u_sequencer.first`` from the inputs, -3.8 and -4.2 ps in shift and
       capture; paths between registers +5.5 ps at SS and +6.9 ps hold at
       FF, outputs +40.3 ps
   * - ``fourstate``, ``accumulator-proof``
     - both pass (1 proof, 3 broken copies refuted)

Flat timing between registers now passes: the Doppler accumulator path
that failed by 19.6 ps on M19 has margin (``top_07_flat_timing.rst``).

Times
-----

The partition's flow took 195 s, the top's 936 s beside the partition's
sign-off of 2,060 s, and the top's sign-off 5,724 s, all with 8 threads or
jobs.

Hand-off views
--------------

``make handoff HANDOFF_FROM=...`` then built the hand-off set from run 48's
build, with the scripts of commit 20c232f: the views stage of 6bc2bf2
stopped on the standalone constraints, which carry no helper for the
register arrival that the flow's views now write, and 20c232f writes that
file only where the helper exists. Every read-back passed, and the whole target took 1,340 s:

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup at SS, project / hand-off SDC (ps)
     - hold at FF, project / hand-off SDC (ps)
   * - ``rta_antenna`` func
     - 8.882 / 8.882
     - 8.612 / 8.612
   * - ``rta_antenna`` shift and capture
     - 136.210 / 136.210
     - 8.612 / 8.612
   * - ``rta_top`` func
     - -23.664 / -23.664
     - 6.903 / 6.903
   * - ``rta_top`` shift
     - -0.741 / -0.741
     - 6.903 / 6.903
   * - ``rta_top`` capture
     - +1.135 / +1.135
     - 6.903 / 6.903

The top's LEF and its three Liberty views linked beside a parent netlist
and timed at SS, TT and FF, with 621 pins and 1,208 arcs each.

These slacks come from OpenROAD's timer on the final netlist and both
extraction corners, which are one set of rules in this kit, so they differ
from sign-off's a little.
