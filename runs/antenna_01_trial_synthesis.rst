Partition trial synthesis at four TRPs
======================================

The first synthesis of ``rta_antenna`` at ``NUM_TRP = 4`` (slow corner,
RVT, LVT and SLVT allowed, registers kept) gave 126,103 cells, 17,221
registers and 28,137 um2 including the eight SRAMs (11,008 um2). The plan
had counted 68,000 instances and 8,200 um2 of cells. The synthesis estimate
missed the 678 ps clock by 138 ps in the correlator's product stage.

Synthesized alone, the units per TRP were:

=====================  =======  ===========
unit                   cells    area (um2)
=====================  =======  ===========
``rta_correlator``     16,584   2,185
``rta_doppler``        5,355    732
``rta_derotator``      5,071    764
``rta_gold_sequence``  1,418    201
=====================  =======  ===========

About 28,400 cells a TRP and 12,000 shared. At 62% utilization and a
90.18 um slab the netlist would have needed a partition about 480 um wide,
against the floorplan's 312 um, and 126,000 cells exceed the roughly
110,000 that one sign-off run fits on this machine.

Decision: ``NUM_TRP`` was set to 2, the value within 2 to 4 that comes
nearest the planned 68,000 cells. The next synthesis gave 62,426 cells for
the partition and 52,215 for the top's own logic.
