Clock arrival at the partition boundary
=======================================

Measurement
-----------

The partitions' registers were said to arrive level with the top's at SS
and about 48 ps behind them at FF. To measure it, a probe read the flat
routed design of M19 (commit d21c216) with both levels' extracted
parasitics, one corner a session, and took the mean clock arrival at the
top's registers that drive each partition's inputs and at the partition's
registers that capture them (236 and 368 registers for each copy). Read
this way the partitions lag by about the same at both corners.

.. list-table::
   :header-rows: 1

   * - copy
     - top registers SS / FF (ps)
     - partition registers SS / FF (ps)
     - lag SS / FF (ps)
   * - ``u_antenna0``
     - 453.2 / 294.2
     - 515.4 / 351.8
     - 62.2 / 57.6
   * - ``u_antenna1``
     - 460.0 / 295.1
     - 501.5 / 333.8
     - 41.5 / 38.7
   * - ``u_antenna2``
     - 464.2 / 295.6
     - 476.2 / 319.6
     - 12.0 / 24.0
   * - ``u_antenna3``
     - 460.1 / 296.5
     - 507.9 / 344.5
     - 47.8 / 48.0

Cause
-----

The top's tree builder aims each partition's clock pin by the partition's
timing view, whose clock tree paths run from 133 ps (the SRAMs, tapped
about 60 ps ahead) to 247 ps (the latest register) at SS. It aimed the pin
187.8 ps ahead of the top's registers, while the mean clock arrival at the
partition's own registers is 214.5 ps behind its pin (the partition's
routed run at SS, in the flat reading 220 ps). The clock tree stage then
added one delay stage to three of the four branches, because on the
global route they read 16 to 30 ps early against that aim.

The make-up of the two trees is not the cause. The lag differs by at most
12 ps between SS and FF, so the wire-heavy partition branch and the
buffer-heavy top tree scale alike to within that.

Fix
---

Each level's view stage now writes the mean register clock arrival at each
corner beside its Liberty (``rta_antenna_SS_clock.txt``). The top's clock
tree stage aims each partition branch by that figure, delays its own tree
below the core clock mux when the partitions lag, and delays a partition
branch when it leads (commit da8d49d).

On a trial of the top with the partition of M19 and this fix, the tree
stage found the branches 1.8 to 10.4 ps behind on global-route wires and
added no delay stage. The flat reading of the routed trial gave:

.. list-table::
   :header-rows: 1

   * - copy
     - lag at SS, M19 / trial (ps)
     - lag at FF, M19 / trial (ps)
   * - ``u_antenna0``
     - 62.2 / 31.8
     - 57.6 / 41.4
   * - ``u_antenna1``
     - 41.5 / 17.1
     - 38.7 / 24.4
   * - ``u_antenna2``
     - 12.0 / 10.6
     - 24.0 / 22.8
   * - ``u_antenna3``
     - 47.8 / 23.1
     - 48.0 / 37.0

The flow's ECO stage of the trial read +3.6 ps setup and +5.7 ps hold,
against M19's +1.3 and +5.2 ps.

What is left
------------

The branches still lag by 11 to 32 ps at SS and 23 to 41 ps at FF. The tree
stage judges the branches on global-route wires, on which the top's own
leaves read about 30 ps slower than once extracted, while the long
partition branches read about the same. A balance on the routed and
extracted design, in the ECO stage, was not tried. The lag at FF exceeds
that at SS by up to 14 ps on the trial.
