Flat timing across the levels
=============================

Miss
----

On M19 (commit d21c216) the flat reading of the top, with the partition's
netlist and parasitics under each copy, failed func setup at SS by
19.6 ps (-50.7 ps in all) on
``u_antenna3/g_trp[1].u_doppler.u_product.result[2]`` to ``total_imag[31]``.
The same path read +22.8 ps with the partition timed alone, with the same
script and parasitics.

Cause
-----

The router's timer adds a term for the inputs of a gate that switch
together, and it picks the gates that get the term differently in each
reading. The delay calculation of one full adder of the carry chain,
``_104086_`` from A to CON, has the same input slew (78.689 ps), load (Ceff
1.801 fF) and table value (35.085 ps) in both readings. Only the flat one
adds::

    Inputs that switch together: delay 11.943, slew 12.130

Three full adders of the chain read 49.50, 54.40 and 51.56 ps flat against
36.96, 45.36 and 39.03 ps alone, which takes the path from +22.8 to
-19.6 ps. No setting differs between the two scripts, and the parasitics
on the nets are the same. Wrapped alone in a one-instance top with no
constraints or parasitics, the partition gets the term on ``_104086_/A``,
``_104087_/A`` and ``_104089_/CI``, and as its own top it does not. The
timer's list of such gates holds 13,379, 13,266, 13,375 and 13,271 gates in
``u_antenna0`` to ``u_antenna3`` and 13,260 in the partition alone, all from
one netlist. ``_104086_`` is on the list in ``u_antenna2`` and ``u_antenna3``
only, which is why the miss moved from ``u_antenna2`` on M17 to
``u_antenna3`` on M19.

OpenSTA on the same flat netlist, parasitics and constraints reads the
path at +22.86 ps with no such term. Sign-off's partition run, which times
the partition alone, reads the same endpoint at +27.2 ps::

    slack max setup 0 0.027241 g_trp[1].u_doppler.total_imag[31]$_DFFE_PP_/D ... u_product.result[2]$_DFF_P_/QN

Sign-off's top run times the partitions by their views, so it has no such
path. Sign-off's timer therefore matches the partition read alone and
OpenSTA. The flat check keeps the term, which is the reading that is not
kinder.

Fix
---

The weak structure was a ripple of about 30 full adders from the product
register into a 32-bit accumulator in one 678 ps cycle. Each Doppler sum
now adds in two 16-bit halves through written-out prefix carry networks,
with the low half's carry registered and added into the high half a cycle
later (commits 9c4b635 and 9d1fba1). The sum that leaves the unit equals a
plain accumulator's in every cycle that does not follow an add, which a
k-induction proof holds (``make accumulator-proof``, with three broken
copies that must fail), and the top reads it with ``profile_valid``, two
cycles after the last add. A simulation assertion in the partition fails
on a read with a carry pending. On the partition's placement the worst
Doppler accumulator endpoint went from +24.9 to +78.3 ps. The correlator
sums share the one-cycle structure but sit 17 to 34 ps from the cycle at
placement, mostly in the fan-out of the descrambling before the adder, and
were left as they are.

Port paths
----------

The flat check showed the port paths but did not judge them, because read
flat the mean clock arrival that the port budgets count from took in the
partitions' registers too (491.3 ps for clk at SS on M19, against 463.2 ps
over the top's own registers). The check now stops the clock at each
copy's first clock pin while the constraints are read, so the mean is
taken over the top's own registers as sign-off takes it (463.5 ps at
sign-off's reference pin), and it judges paths from the inputs and to the
outputs beside those between registers. A scratch copy of the constraints
with the reference moved to the clock buffer's output failed, as it
should, with output setup at -407.9 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - design
     - func SS setup, registers / inputs / outputs (ps)
     - func FF hold, registers / inputs / outputs (ps)
   * - M19, d21c216
     - -19.6 (-50.7 in all) / +2.7 / +11.0
     - +7.1 / +6.5 / +41.5
   * - M20, 6bc2bf2 (run 48)
     - +5.5 / -16.2 (``fft_first[0]`` to ``u_sequencer.first``) / +40.3
     - +6.9 / +10.8 / +55.5
