The partition's first whole sign-off runs
=========================================

Two whole runs of ``signoff run signoff/rta_antenna.toml`` were made on the
routed partition, in all three modes at SS and FF, a third run of the
checks that the second had failed, and a fourth whole run (S4), which
passed. The first (S1) read the
route of commit e61edfc. The second (S2, with ``--record``) read the route
of the flow at commit 0c6c406, which had the new edge budgets, the M5
straps at 2.7 um and the ECO stage.

S1
--

24 checks passed, among them equiv, lvs, macros, crossings, electrical,
slack (setup +21.9 ps, hold +5.9 ps), clocks, drc, gatesim, power
(64.8 mW), bench, coverage and mutants. These failed::

  FAIL  structure  fail latch: 16 latches not listed under [[allow]] ... scan_lockup_0 ...
                   fail unread_input: 68 unread inputs ... config_window_shift[12] ... ramp_data[100] ...
  FAIL  ir         fail drop/VDD: 0.86843 % (at most 0.6), 6.08 mV at clkbuf_4_1_0_clk (105.786, 27.27)
                   fail drop/VSS: 0.96929 % (at most 0.6), 6.79 mV at clkbuf_4_1_0_clk (105.786, 27)
  FAIL  rtl        fail registers: 332 of 11525 registers' next states differ from the RTL:
                   g_stream[0].u_derotator.imag_carry[13] ...
  ERROR record     runs/signoff.csv has no row for rta_antenna

The lockups and the unread inputs (the ramp word's upper half and the
window offset's top bits, which the two-TRP build does not use) are now
listed with their reasons (commit f6e7205). The worst drop sat where rows
start beside an SRAM halo, 3.5 um from the nearest M5 strap, so the M5
straps now stand 2.7 um apart; the partition's global route then needed
0.20 of its tracks kept back, not 0.25. The derotator's carry-save
registers are re-formed by synthesis, which the register-by-register check
cannot pair; the equivalence check proves the routed netlist equal to the
RTL, so they are listed under ``[[retimed]]``. The record needs a run with
``--record``.

S2
--

structure, rtl's derotator items, drc, lvs, gatesim, crossings, bench and
coverage passed. These did not::

  FAIL  slack       fail setup/func/SS: -0.001855 ns (at least 0), fft_data[0] to beat_data[0]$_DFF_P_/D;
                    4 of 22772 endpoints miss, by 0.006756 ns in all
  FAIL  electrical  fail slew/func/SS: 12 pins over; worst rebuffer8049/A 0.3506 ns (at most 0.32) ...
  ERROR power, ir   power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The flow had read setup +1.3 ps on that route, so the ECO stage now
repairs setup to a 6 ps margin. The slew misses are on the scan-enable
tree, constant in the flow's functional session and so hidden from its
repair; the ECO stage now repairs slew with the test controls free
(commit 3112bda). Sign-off refuses a negative SRAM power, which had been
set to take the SRAM Liberty's 4.10 mW back down to the specification's
figure, so each SRAM now counts 4.101 mW (commit 340615b).

S3
--

S3 ran slack, electrical, power, IR, clocks and routing alone on the
partition routed at commit 3112bda, and all passed: setup and hold in every
mode and corner, slew and load, and static IR at 0.44% of VDD (3.06 mV)
and 0.41% of VSS (2.89 mV) against 0.6%, with every SRAM at 4.1 mW.

=========================  ===============  ===============  =================
figure                     S1 layout        S2 layout        S3 layout
=========================  ===============  ===============  =================
flow setup WNS, SS         +15.8 ps         +1.3 ps          +6.0 ps
flow hold WNS, FF          +6.1 ps          +8.1 ps          +7.3 ps
sign-off setup, SS         +21.9 ps         -1.9 ps          passes
sign-off slew misses       0                12               0
sign-off IR, VDD / VSS     0.87 / 0.97%     not run          0.44 / 0.41%
router violations          0                0                0
=========================  ===============  ===============  =================

Not run in S2: power and IR, stopped by the SRAM figure. S3 left out the
other checks, which S2 had passed on a layout that differs only by the ECO
stage's repairs.

S4
--

The whole run with ``--record`` on the partition routed at commit 3112bda
(its width since fixed as a setting at the same 302.4 um) ended::

  SIGNOFF PASS rta_antenna: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup slack +1.3 ps, hold slack +6.4 ps, 72.7 mW and 27,270 um2 of
die. ``runs/signoff.csv`` holds its figures.

S5 and S6
---------

The top's sign-off failed ``min_period`` on every partition pin: the SS view
gave a least clock period of 717.7 ps against the 678.2 ps core clock. The
views are written with ``scan_en`` and ``test_mode`` free, and with
``test_mode`` free the SRAM wrappers' test paths counted at the core clock::

  Startpoint: beat_data[16]$_DFF_P_
  Endpoint: u_buffer.g_sram[2].u_sram.read_data[112]$_DFFE_PP_
    ... 5 rebuffers ... _090730_/Y (AO332x1_ASAP7_75t_R)
    -39.55   slack (VIOLATED)

With ``test_mode`` at 0 the least period was 666.1 ps. The ECO stage now
repairs setup a second time with the test controls free (commit 46cc387),
which brought the SS view to 667.7 ps. S5, a whole run on that route, was
stopped after its slack check passed, when the partition's edge budgets
changed for the top's port buffers (commit b552b07). S6 is the whole run
with ``--record`` on the route of commit f859d5c::

  SIGNOFF PASS rta_antenna: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ===========  ===========
figure                 S4           S6
=====================  ===========  ===========
setup slack (ps)       +1.3         +10.7
hold slack (ps)        +6.4         +7.2
power (mW)             72.7         73.1
IR drop VDD / VSS (%)  0.44 / 0.41  0.58 / 0.53
SS view least period   717.7 ps     665.9 ps
=====================  ===========  ===========

The worst drop of S6 sits at an SRAM clock tap buffer
(``sram_clock_tap_2_1``), 0.02 points under the 0.6% limit.

S7
--

The merged GDS carried a time stamp, so every rebuild of the same layout
gave a new file, and the top's levels check, which wants the partition's
own run on the same GDS, no longer found S6's. The merge now writes no
time stamps (commit f31af44). The partition's flow at commit 66cdae6
rebuilt the same ECO database as S6's (the same sha256 of its DEF, LEF and
Liberty views), and S7, a whole run with ``--record`` on that build, ended
in SIGNOFF PASS with every figure of S6 unchanged in ``signoff.csv``::

  SIGNOFF PASS rta_antenna: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
