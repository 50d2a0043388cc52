Clean-clone sign-off of M21
===========================

Layout M21 is the resynchronization RTL with the two interface faults
mended, the FFT port registers beside their ports, every top scan segment
starting on a ``clk`` register and the loop filter's registered flat-top
test (``top_10_resync_closure.rst``). Each run below is one ``make
signoff`` with 8 threads in a fresh clone with an empty HOME and an empty
build folder. Sign-off's lock check compared the locked limits at both
levels.

Run 57, commit 6382417
----------------------

The run took 106 minutes and ended with::

    signoff: 3 steps failed: signoff_top scan_rta_antenna func_ir

::

    SIGNOFF PASS rta_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rta_top (not signed off): 27 passed; failed: electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both flows repeated runs 51 and 56 file for file. The top's one failure
was the slew at the input of the scan-enable root::

    fail slew/func/SS: 1 pins over; worst scan_enable_root328660/A 0.3373 ns (at most 0.32)

The root stands at the die's centre and took the ``scan_en`` port's own
net, 294 um from the north edge, because the placement's port buffering
skips inputs under case analysis. The flow's extraction read 303 ps there,
so its ECO, which repairs only the nets that miss, left it. The ECO stage
now stands a BUFx16f at the ``scan_en`` pin (commit 6bed782). On run 56's
routed top that ECO read the same +7.3 ps setup and +5.3 ps hold, with no
router violation.

The partition's scan shift simulation failed in pattern 7::

    ERROR: tb/scan/scan_tb.sv:138: scan: chain 1 unloads X from release_in$_DFF_P_
    ERROR: tb/scan/scan_tb.sv:138: scan: chain 1 unloads X from discard_in$_DFF_P_

The scan bench left the partition's two new resynchronization inputs
unconnected, so their input registers captured X. It now ties them low
(commit e546a02). The top's scan simulation, which drives them from the
top, passed with 16 chains and 60,041 flops.

The functional IR check failed on VSS::

    drop_VSS_mv 14.781
    drop_VSS_at 169.5060 380.7000 clkbuf_leaf_5__020322_
    partition_pin_drop_VSS_mv 11.754
    limit_mv 14.175

The worst drop lies in a short row of the pin channel between ramp SRAMs
6 and 7, where an SRAM clock tap, a clock leaf buffer and a second tap
stand side by side. The rest of the die stays under 12 mV, as on M20. This
was not mended in this state and stands in the pending list as
``func_ir``.

Run 58, commit e546a02
----------------------

The run took 113 minutes and ended with::

    signoff: 1 steps failed: func_ir

::

    SIGNOFF PASS rta_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rta_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The partition repeated run 57 file for file: setup +7.0 ps at SS, hold
+7.0 ps at FF, 74.0 mW, IR 0.51%, mutants 86.7% and 95%, coverage 99.8%
of lines and branches, window latency 23 cycles. At the top, setup read
+7.3 ps in func at SS and hold +3.3 ps at FF, on a held FFT port net into
``u_antenna0``; 396.4 mW; mutants 96.7% and 90%; coverage 97.5% and 95.2%.
The electrical check passed with the pin buffer. The static IR check read
5.02% VDD and 4.06% VSS, the tool row. The partition's scan simulation
passed (16 chains, 11,145 flops).

Own checks: SLVT 11.12% and 26.49%, hold buffers 1.09% and 2.52%; shift
skew 24.4 ps at the partition and 74.6 ps in phase 0 at the top; flat
timing, scan simulation at both levels, equivalence at both levels, shift
IR (5.109 mV VDD, 5.553 mV VSS), bumps, four-state and the accumulator
proof passed. ``func_ir`` failed as in run 57 (14.781 mV VSS), since the
row was listed only after this run had started.

``make handoff`` then built and read back the hand-off set from run 58's
build in 1,206 s, once the pin order script knew the partition's symbol
release and discard pins (commit 77ce0ab); the pin order and shift-phase
plan files were generated again with the label of this run after the
manifest was written (Chaconne-RTA integration notes, Hand-off views).
