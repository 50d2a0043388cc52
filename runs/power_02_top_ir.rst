Top IR drop in sign-off and in the flow's check
===============================================

Run 43, the whole sign-off of the routed top M19 (commit d21c216), ended
SIGNOFF OPEN with the IR drop as its only open check, under the tool row
``rta_top:ir``. This record reads sign-off's own solve files of that run to
show where each partition's current enters the grid, and compares the M8
and M9 resistance of the flow's IR checks with sign-off's. Every figure
rests on the SRAM's typical-only placeholder model and the specification's
SRAM power, so all of them are estimates.

The quotes below come from ``scripts/ir_block_entry.py``, run as
``scripts/ir_block_entry.py build/signoff/rta_top/ir build/signoff/rta_top/layout/final.def
build/rta_antenna/final/rta_antenna.lef --net VDD`` (and ``--net VSS``) on
run 43's output folder. Line numbers are those of sign-off's files.

How sign-off feeds a partition
------------------------------

Sign-off solves at 0.7 V, the supply of the typical corner, and gives each
partition the 73.11 mW of the partition's own run, which is 104.44 mA at
that supply (not the 116.0 mA that 0.63 V would give)::

  VDD.tcl:7:  set ::so::volts "0.7"
  VDD.tcl:8:  ... "u_antenna0" "0.07310931876790033" ... "u_antenna1" "0.07310931876790033" ...
              "u_antenna2" "0.07310931876790033" "u_antenna3" "0.07310931876790033" ...
  VDD.tcl:25:     if {[dict exists $::so::watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name] }
  VDD.tcl:40: analyze_power_grid -net $::so::net -voltage_file $::so::stem.voltage.csv -enable_em -em_outfile $::so::stem.current.csv

Line 8 is one list of about 4 MB, and the partitions' entries start at its
column 3,488,121. Line 25 gives the whole instance one power figure. The
solver draws that current at one terminal node of the instance's supply
pin, placed at the mean of the pin's shapes (the voltage file lists it on
M1 at x = 154.656 um, the partition's middle), and joins it with fixed
0.001 ohm links to one node on each pin shape, nearest that shape's middle.
The partition's 17 VDD pins on M6 each run its whole width, so all 17 nodes
lie at x = 154.54 um, where the VDD stub on M7 crosses them. Their currents
add up to exactly the partition's current. For ``u_antenna0``, the four
largest::

  VDD.current.csv:1485961: M6,143.7400,552.2490,M6,154.5400,552.2490,8.772e-04
  VDD.current.csv:1486301: M6,154.5400,552.2490,M6,165.3400,552.2490,9.130e-04
  VDD.current.csv:1486302: M6,154.5400,552.2490,M7,154.5400,552.1100,8.201e-03
  VDD.current.csv:1485991: M6,143.7400,633.2490,M6,154.5400,633.2490,1.280e-03
  VDD.current.csv:1486331: M6,154.5400,633.2490,M6,165.3400,633.2490,6.479e-04
  VDD.current.csv:1486332: M6,154.5400,633.2490,M7,154.5400,633.2490,7.597e-03
  VDD.current.csv:1485965: M6,143.7400,563.0490,M6,154.5400,563.0490,7.582e-04
  VDD.current.csv:1486305: M6,154.5400,563.0490,M6,165.3400,563.0490,1.073e-03
  VDD.current.csv:1486306: M6,154.5400,563.0490,M7,154.5400,562.8900,7.610e-03
  VDD.current.csv:1485987: M6,143.7400,622.4490,M6,154.5400,622.4490,1.202e-03
  VDD.current.csv:1486327: M6,154.5400,622.4490,M6,165.3400,622.4490,6.479e-04
  VDD.current.csv:1486328: M6,154.5400,622.4490,M7,154.5400,622.4490,7.338e-03

At each node about 8 mA goes straight up the via to the stub and about
1 mA runs each way along the pin. The one M7 stub at x = 154.54 um takes
72.96 mA of the 104.44 mA (69.9%), and the next stubs 6.2 mA or less. Its
largest segments and its vias up to M8::

  VDD.current.csv:1509003: M7,154.5400,573.2800,M7,154.5400,573.8490,5.459e-03
  VDD.current.csv:1509111: M7,154.5400,632.8900,M7,154.5400,633.2490,4.689e-03
  VDD.current.csv:1508957: M7,154.5400,552.1100,M8,154.3060,552.5000,3.712e-03
  (110 M7-M8 vias on that stub carry 68.75 mA up)

The worst pins of the VDD solve are the partitions' own nodes, and the next
are the top's cells in the north strip right above that stub::

  VDD.voltage.csv:1067972: u_antenna0,VDD,M1,154.6560,590.0490,0.665297  (34.703 mV)
  VDD.voltage.csv:1067974: u_antenna1,VDD,M1,154.6560,488.0010,0.667043  (32.957 mV)
  VDD.voltage.csv:1067977: u_antenna3,VDD,M1,154.6560,97.9590,0.667580   (32.420 mV)
  VDD.voltage.csv:1067976: u_antenna2,VDD,M1,154.6560,200.0070,0.668157  (31.843 mV)
  VDD.voltage.csv:724999: FILLER_2361_2904,VDD,M1,157.4100,638.5500,0.674553  (25.447 mV)

==============  ===========  ========================  ==================
partition       node drop    stub at 154.54 um (VDD)   stub at 153.74 um
                (VDD)                                  (VSS)
==============  ===========  ========================  ==================
``u_antenna0``  34.70 mV     72.96 mA, 69.9%           49.41 mA, 47.3%
``u_antenna1``  32.96 mV     72.68 mA, 69.6%           49.17 mA, 47.1%
``u_antenna2``  31.84 mV     74.30 mA, 71.1%           50.50 mA, 48.4%
``u_antenna3``  32.42 mV     72.60 mA, 69.5%           50.34 mA, 48.2%
==============  ===========  ========================  ==================

VSS has 20 pin shapes, three of them short pieces along one edge whose
middles lie next to the stubs at x = 88.94, 164.54 and 240.14 um, so its
current spreads a little more. Its worst node is ``u_antenna3`` at 28.1 mV.
The largest segment current of the VDD solve, 11.91 mA (the solver's
maximum of 1.19e-02 A), is the via from the pin at y = 243.207 um of
``u_antenna2`` to its stub. The top's cells near the stub also read more
than the top's 1.8% (25.4 mV is 3.6%), because they share the M7 and M8
that carry the concentrated current. Most of sign-off's drop thus comes
from the way the solver attaches a block, as the tool row states.

The retry of ``signoff run signoff/rta_top.toml --only power,ir`` on the
same build (12 minutes with 4 jobs) ended SIGNOFF PARTIAL with the same
open IR check: 4.9576% on VDD (34.7 mV at ``u_antenna0``), 4.0193% on VSS
(28.1 mV at ``u_antenna3``) and 392.38 mW. Its voltage and current files of
both nets are byte for byte those of run 43.

Mesh resistance of the flow's checks
------------------------------------

At M19, ``make func-ir`` and ``make shift-ir`` gave M8 and M9 8.4e-3 and
8.9e-3 with ``set_layer_rc``, the kit's extraction rules for the two layers
at their 0.04 um minimum width, since the platform's RC settings stop at
M7. A small
session on the technology LEF, with one SS Liberty loaded, showed the
units (resistance 1 kohm, distance 1 um) and what the solver makes of the
figure: 8.4e-3 became 0.336 ohm per square on M8, which is 8.4 ohm/um times
the layer's LEF width of 0.04 um, and 8.9e-3 became 0.356 ohm per square on
M9. Sign-off's script sets the layers itself::

  VDD.tcl:9: set ::so::ohms [list ... "M6" "0.38" "V6" "8.2" "M7" "0.401" "V7" "8.2" "M8" "0.401" "V8" "6.3" "M9" "0.401" "V9" "6.3" "Pad" "0.401"]
  VDD.tcl:18: dict for {layer ohms} $::so::ohms { [$tech findLayer $layer] setResistance $ohms }

These are ohms per square on a metal and ohms per cut on a via. Each metal
from M1 to M7 is the platform's value per length times its LEF width (M7:
12.5311 ohm/um times 0.032 um is 0.401), each via is the platform's value
per cut, and M8 and M9 take M7's 0.401. The same session fed 1 mA into one
1.6 um strap, 50 um from its source:

.. list-table::
   :header-rows: 1

   * - layer
     - per square, flow
     - per square, sign-off
     - 50 um strap, flow
     - 50 um strap, sign-off
     - solved, flow (OpenROAD / the router)
     - solved, sign-off (OpenROAD / the router)
   * - M8
     - 0.336 ohm
     - 0.401 ohm
     - 10.5 ohm
     - 12.5 ohm
     - 10.42 / 10.33 ohm
     - 12.43 / 12.33 ohm
   * - M9
     - 0.356 ohm
     - 0.401 ohm
     - 11.1 ohm
     - 12.5 ohm
     - 11.04 / 10.95 ohm
     - 12.43 / 12.33 ohm

The flow's check therefore took 16% less resistance on M8 and 11% less on
M9 than sign-off does, so it was the kinder of the two.
Sign-off's current file gives no segment widths, so it cannot give each
segment's drop, but on every M8 and M9 segment sign-off's value gives 1.19
(M8) and 1.13 (M9) times the flow's resistance. The busiest ones sit on the
mesh between the stub and the bumps east of it::

  VDD.current.csv:1580754: M8,165.5740,582.9680,M8,171.7590,583.1270,8.408e-03
  VDD.current.csv:1647634: M9,173.0130,583.1270,M9,173.0130,591.7590,5.062e-03

The flow's checks were run again on M19 with 1.0025e-2 on both layers,
which is sign-off's 0.401 ohm per square over 0.04 um, from a copy of each
script that only sets the two figures after the settings are read (not
committed):

==============================  ================  ======================
figure (mV)                     flow's figures    sign-off's on M8, M9
==============================  ================  ======================
func, worst VDD                 12.212            13.342
func, worst VSS                 13.295            14.819
func, worst top cell VSS        12.486            13.998
func, limit (top's share)       14.175            14.175
func, result                    PASS              FAIL on VSS
shift, VDD with the partition   6.228             6.661
shift, VSS with the partition   6.298             6.880
shift, limit                    18.9              18.9
==============================  ================  ======================

The worst func VSS point stays at the feed of ``u_antenna3`` at (298.590,
55.143), its east end next to the PLL corner, where a bump is missing. The
flow's M8 and M9 figures should be sign-off's, 1.0025e-2 on both, and with
them ``make func-ir`` misses the top's share by 0.64 mV on VSS. The run
itself left the settings alone. After it, ``m8_resistance`` and
``m9_resistance`` in the top's settings became 1.0025e-2, so the project's
figures now equal sign-off's on M8 and M9, and the miss on VSS stands until
the grid near the PLL corner changes.

The flow's checks on M19
------------------------

``make func-ir THREADS=4`` and ``make shift-ir LEVEL=rta_top THREADS=4`` ran
at commit 1eebde3 on M19's databases, linked file by file into a build
folder of their own so that nothing was written beside them. Both passed
with the figures of the left column above, equal to the thousandth of a mV
to the reports written when M19 was built. The partition's shift drop
was 1.558 mV on VDD and 1.230 mV on VSS against its 4.725 mV.

Not checked
-----------

The way the solver attaches a block was read in the solver's public source,
not in the installed build, and agrees with the currents above. The
segment widths of sign-off's solve, and the IR drop of the partition itself
with the new grid, were not measured. No sign-off run used the mesh figures
above, since sign-off sets its own.
