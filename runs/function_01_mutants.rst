Mutant checks at both levels
============================

``signoff run signoff/NAME.toml --only bench,mutants`` at both levels. The
first run at the top level failed before drawing any mutant: with no mutant
on, the bench did not pass on the RTL as the mutant reader writes it. The
Doppler estimator wrote one lane of a word at a variable offset
(``fresh[32*merge_lane +: 32]``); the reader turned it into a part-select
partly out of range, which the simulator read as zero, so lanes 1 to 3 of
every stored pilot word were lost. The lane update was rewritten with
constant indices (commit 7ce5b0e), with no change to the netlist that
synthesis makes of it.

The next run caught 25 of 30 mutants over all modules at the top, against
a floor of 26. The survivors showed gaps in the stimulus: no narrow pilot
band, combs 2 and 3 unused, no masked symbol inside a pilot slot, no
negative window offset and no offset issued by a moved symbol. A twelfth
run, ``narrow_band``, covers them (commit 2a1a843).

===========  =======  ========  ========  ========
level        draw     before    after     floor
===========  =======  ========  ========  ========
rta_top      all      25 / 30   29 / 30   26
rta_top      control  14 / 20   19 / 20   14
rta_antenna  all      26 / 30   27 / 30   26
rta_antenna  control  16 / 20   20 / 20   14
===========  =======  ========  ========  ========

Survivors that no test reaches, with the reason:

- Top 10: a stuck bit in Booth row 3 of a correlator product moves each
  product by a quarter of its lowest result bit, far below the power
  resolution after 819 pilots.
- Top 100: ``test_mode`` stuck at 0 in one ramp-store wrapper only enables
  the macro while ``test_mode`` is high; the wrapper returns the write data
  either way and ``test_mode`` is static, so no functional run shows it.
- Partition 8 and 11: each moves one correlator term by about one lowest
  bit, randomized by the descrambling, so no bin power changes.
- Partition 17: comb 1's bin 1 starting from another phase turns every
  pilot of that bin by the same angle, which changes its power only by
  rounding.

Two top mutants (26 and 98) are caught by a single symbol of
``narrow_band``; another seed or stimulus could let them survive.

Later draw at commit c7fdb81
----------------------------

The channel change of commit 698abbb, which leaves the first stage of each
qualified channel ungated, moved the top's draw: the top now catches 28 of
30 and 19 of 20. Top 10 survives as above. Top 23 is new: it inverts the
scan-enable input of one channel clock gate, so that the gate passes every
clock edge in functional operation. The channel registers behind it are
read only in the cycle in which all four profiles have arrived, so the
extra loads change nothing at the ports, and no port-level test can catch
it.

A clock gate check was then added to the testbench
(``tb/rta_clock_gate_check.sv``). It is bound to every ICG cell and stops a
run at the first gated edge whose enable and ``scan_en`` were both low.
Sign-off's design check refuses a bench that reaches inside the design, so
the check runs as a second bench of the top (``[[extra_bench]]``, the
``powerup`` run), which the mutant check counts and a release does not.
It was seen to fail on a copy of the RTL with that one gate's scan-enable
inverted, in the simulator and in Verilator (``gated clock rose with enable
and scan_en low``), and to pass on the RTL in the ``powerup``,
``reset_core``, ``workload`` and ``narrow_band`` runs.

===========================================  ========  =========  ==========
run, at commit 4b0290e with the check        top 23    all draw   control
===========================================  ========  =========  ==========
``--only design,bench,mutants``, no extra    survived  28 / 30    19 / 20
``--only bench,mutants``, extra bench        caught    29 / 30    19 / 20
===========================================  ========  =========  ==========

Top 10 and top 99 (``test_mode`` stuck at 0 in one ramp-store wrapper, like
top 100 before) survive for the reasons given above. At a release, where
the extra bench does not count, top 23 stands as a survivor again.
