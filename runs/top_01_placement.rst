Top placement
=============

``make place LEVEL=rta_top THREADS=4`` at commit 5f54367, on the
partition's views written from its placed database (no clock-tree latency
yet).

.. image:: images/rta_top_place.png

The picture shows the floorplan: ``u_antenna0`` and ``u_antenna1`` at R0
north of the centre slab, ``u_antenna2`` and ``u_antenna3`` at MX south of
it, the sixteen ramp SRAMs in two rows of facing pairs, and the PLL
keep-out in the south-east corner. Standard cells are not drawn at this
resolution.

The first placements missed the clock by 0.5 to 1.4 ns. Repair buffers went
into the narrow side margins and the empty south strip, and the top's logic
spread into the channels between partitions, so channel and combining
paths crossed the die. The fixes were to give the side margins and the
south strip west of the clock zone no rows, to fence the top's cells into
the centre slab during the first global placement (the outer partitions'
channel registers excepted) and then lift the fence, to turn off the
placer's own buffering, which strung about 38,000 small buffers in one
trial, and to repair setup at placement.

=============================  =============================
item                           value
=============================  =============================
synthesis                      52,237 cells, 15,324 registers
placed cells                   81,423 (27,915 buffers)
cell area                      12,650 um2
die                            311.04 x 640.17 um
clk WNS / TNS at SS            +15.6 ps / 0
hclk WNS                       +183.0 ps
crossing bounds (max delay)    +28.8 ps
=============================  =============================

The tightest bound is ``hresetn`` into the first stage of its core-side
synchronizer: the AHB-Lite input delay of 1.25 ns sits inside the 1.35 ns
crossing bound, so that flop stands at the pin. The worst ``clk`` path runs
from the ramp writer's phase register into a phasor generator.

The grid's own static analysis at this stage, with the top's cells only and
the bumps as sources, read 2.1% on VDD, with the hot spot at the clock
muxes before any tree exists; it is not a sign-off figure. Not run: clock
tree, hold, routing, sign-off IR. The floorplan check passed, and sign-off's
early check passed lock, placement, exceptions, constrained and sdc on a
trial configuration.
