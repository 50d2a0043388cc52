The top's ECO and its whole sign-off on M17
===========================================

On M13 the top's ECO turned a route of -25.2 ps into -71.1 ps of setup,
because its slew repair with the test controls free buffered 879 nets and
rerouted 3,359 (``top_04_tree_chains_ports.rst``). This record follows the
changes to the scan-enable tree, to the test-mode port budgets and to the
ECO, up to run M17, which the main build made from commit 0754abb and
reproduced from empty build folders at that commit and at e9e45c3, and the
whole sign-off of M17. Figures are func mode, setup at SS and hold at FF, from
the flow's stage reports, in ps, unless a line says otherwise.

==========================  ================  ====================
figure                      M13               M17
==========================  ================  ====================
tree stage setup / hold     -49.4 / +3.0      -16.2 / -14.0
after capture hold repair   --                -9.2 / +5.9
global route setup / hold   -35.5 / +4.0      -20.0 / -15.8
global route overflow       9 edges           1 edge
routed setup / hold         -25.2 / -13.7     -12.6 / -16.5
router violations           0                 0
ECO setup / hold            -71.1 / +1.5      +0.7 / -4.0
ECO slew repair             879 nets          13 buffers on 4 nets
ECO hold repair             --                152 buffers
nets the ECO rerouted       3,359             340
cells / cell area (um2)     --                86,148 / 13,213.8
==========================  ================  ====================

What changed
------------

- A spine buffer for each half of the die now stands between the
  scan-enable root and the trunks of that half (``scan_enable_spine_patch``
  in the top's settings). On M13's route only the five trunk inputs missed
  their slew limit with the test controls free (540 to 731 ps at SS); with
  the spines none of them does.
- ``u_antenna0``'s shift and capture port budgets count from the mean
  arrival of phase 0, which also clocks the top's registers, and no longer
  from the partition's clock pin. The other partitions keep their pin as
  the reference, since their phases clock no register of the top.
- The ECO repairs only what misses. Nets that meet their slew, load and
  fan-out limits with the test controls free are held during the repair,
  and cells that the repair leaves alone are locked while the new ones are
  legalized, so that no existing wire moves. Hold misses at partition pins
  are mended by changing one of the buffers ahead of the pin in place to a
  delay cell (HB1xp67 or HB2xp67), choosing the one that leaves the most of
  both setup and hold.

Trials of the ECO on M13's route
--------------------------------

The ECO was first tried on M13's routed database in a scratch copy, to
judge each part alone:

=====================================  ==============  ==========  ==============
ECO on M13's route                     setup / hold    nets        nets rerouted
                                                       buffered
=====================================  ==============  ==========  ==============
as in M13                              -71.1 / +1.5    879         3,359
repair of misses only, cells locked    -2.4 / -6.8     6           532
and a delay cell inserted before each  -138.1 / +1.4   6           --
missing partition pin
and a driver changed in place instead  -2.4 / -6.0     6           --
=====================================  ==============  ==========  ==============

The inserted delay cells could only be legalized far from their pins, and
each brought a wire of about 8 fF and 100 to 130 ps of setup loss, so the
committed ECO changes an existing driver in place.

The hold miss that remains
--------------------------

M17's ECO ends with one hold miss at FF, on ``aligned_ready[6]`` into
``u_antenna3``::

  273.2 ^ aligned_ready[6] (in)           input delay at the mean arrival
  284.5 ^ input271624/Y (HB1xp67)         changed in place by the ECO
  296.2 ^ hold320071/Y (HB1xp67)
  316.5 ^ u_antenna3/aligned_ready[0]
  -4.0    slack at FF

The ECO's log shows the choice it had::

  eco: input271624 ahead of u_antenna3/aligned_ready[0] becomes HB1xp67_ASAP7_75t_R, hold -3.8 ps, setup 12.9 ps

The same port path at SS, from the ECO database of M17 read again with
both corners (falling edges bind at SS)::

  490.0 + 270.0   mean arrival and input budget
  +30.0           input271624 (HB1xp67)
  +30.9           hold320071 (HB1xp67)
  +56.8           hold308937 (HB2xp67)
  878.6           at u_antenna3/aligned_ready[0], required 892.0: +13.3

At FF the partition's clock pin sees the edge at 209.3 ps and its timing
view asks for 103.2 ps of hold behind it, so with the 8 ps of hold
uncertainty the data must reach the pin 47.6 ps after the top's mean
arrival (272.9 ps). At SS the tree puts the partition's registers on the
top's mean, but the partition's pin, its long branch wires and its own tree
lose about a third of their delay from SS to FF, and the top's
buffer-dominated tree about half. The three delay cells give 43.1 ps at FF
and 117.7 ps at SS, a ratio of 2.7, so the last 4 ps of hold at FF cost
about 11 ps of setup at SS, more than these ports keep. The worst setup
endpoints of the whole top at SS are the same ``aligned_ready`` pins of
``u_antenna1`` and ``u_antenna0`` (+0.7 and +1.4 ps), so moving a
partition's clock earlier only trades the hold miss for a setup miss. A
wire costs the same delay at both corners, but buffering the partition's
branch more finely moves only about 6 ps at FF, estimated from the
branch's 36 ps of wire delay at FF. The window opens only where the
partition's own path from ``aligned_ready``, which steers its output
queues in the same cycle, gets shorter, or where the partition pads its
short branches itself, which its own setup budget of 330 ps does not allow
today. It is left open.

Checks of the project on M17
----------------------------

Each was run by its make target on M17's ECO database and its SPEF, at
commit 0754abb; ``flat-timing`` and ``fourstate`` were run again at
e9e45c3, on the rebuilt M17, with the same results:

==========================  ==========================================
check                       result on M17
==========================  ==========================================
``check-floorplan``         pass
``check-cells``             pass, SLVT 18.03%, hold buffers 2.78% of
                            cell area (6,046 cells)
``check-skew``              pass, phase 0 76.9 ps at SS, phases 1 to 3
                            18.6 ps
``scan-sim``                pass, 16 chains, 59,915 flops, 8 patterns
``shift-ir`` at the top     pass, 0.99% VDD and 1.00% VSS with the
                            partition's share, against 3%
``func-ir``                 pass, 12.21 mV VDD (1.94%) and 13.30 mV VSS
                            (2.11%) against 14.175 mV
``equivalence``             equivalent with ``scan_en`` and
                            ``test_mode`` at 0
``fourstate``               pass
``flat-timing``             fails func setup at SS by 19.6 ps inside
                            ``u_antenna2``; hold in every mode and setup
                            in shift and capture pass; port paths, which
                            it shows but does not judge, read -54.9 ps
                            at worst in func setup
==========================  ==========================================

The sign-off script ran the shift IR check at the partition only, because
``make shift-ir`` without ``LEVEL=rta_top`` solves the partition's share
alone; it now passes the top's level.

The flat setup miss lies inside a partition, on a Doppler accumulator::

  u_antenna2/g_trp[1].u_doppler.u_product.result[2]$_DFF_P_
    -> u_antenna2/g_trp[1].u_doppler.total_imag[31]$_DFFE_PP_   -19.6 ps (flat)
  the same path, the partition alone, same script and SPEF       +22.8 ps

The timer's report of the arcs shows the difference. In the flat design
each full adder of the carry chain gets an added delay for inputs that
switch together (8 to 12 ps an arc), which the partition read alone does
not get. With that term turned off in the flat design, the path reads
+22.8 ps, exactly as alone. Why the timer applies the term in one reading
and not in the other was not found. The partition's own sign-off, which
reads it alone, passes at +10.7 ps. The flat check is left as it is and
the miss is listed.

The whole sign-off of M17
-------------------------

A first whole run of M17 (run 35, commit 0754abb) was cut off in its DRC
check when the machine stopped. Its timing matched run 36 below, and the
final netlist's simulation failed 12 of its 24 bench runs, every one from
the random start values of the second seed, in the partition's assertion
that every ramp word finds a buffered bin. The assertion armed itself on
the first low of the partition's reset, and the seven registers between
the reset port and the partition's reset register (three of the
synchronizer, the core reset, the shared and the control channel stage,
and the partition's own) can start low and pulse that reset for a cycle
before the port reset arrives. Commit e9e45c3 arms the partition's queue
assertions only after a reset that stayed low for more than seven cycles;
synthesis output is unchanged.

Run 36 is the whole sign-off of M17 at commit e9e45c3, rebuilt from an
empty build folder on another machine with the same ECO summary to the
tenth of a ps. It took 7,771 s with 8 jobs and ended in SIGNOFF FAIL::

  PASS  bench        20 of 20 items passed
  PASS  coverage     4 of 4 items passed (lines 97.3%, branches 95.0%)
  FAIL  gatesim      24 of 25 items passed
          fail pending/*: nothing fails under the pending row rta_top:gatesim: remove the row
  OPEN  equiv        5 of 6 items passed (u_antenna0's scan_in pins, tool row)
  PASS  mutants      2 of 2 items passed (93.3% and 95.0% by the design's own bench)
  OPEN  rtl          4 of 6 items passed (the same cause, tool row)
  PASS  lvs          7 of 7 items passed
  OPEN  slack        53 of 54 items passed
          fail hold/func/FF: -0.007033 ns (at least 0), aligned_ready[6] to
          u_antenna3/aligned_ready[0]; 2 of 33072 endpoints miss, by 0.009837 ns in all
  FAIL  sdc          37 of 38 items passed
          fail pending/*: nothing fails under the pending row rta_top:sdc: remove the row
  PASS  ir           2 of 2 items passed
          drop/VDD 1.4904 % (at most 1.8), 10.4 mV; drop/VSS 1.3903 % (at most 1.8), 9.73 mV
  FAIL  drc          3 of 4 items passed
          fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (3.49, 477.90) in rta_top
          note: the deck ran on 403 of the die's 2015 windows
  FAIL  levels       0 of 1 items passed
          fail rta_antenna: no run of its own has judged this GDS
  figures: setup_slack_ns=0.001499 hold_slack_ns=-0.007033 power_mw=99.985 cell_area_um2=13214

Every other check passed: lock, size, structure, design, crossings,
placement, grid, electrical, parasitics, corners, power (99.98 mW at TT),
exceptions, constrained, clocks and goals.

- The final netlist's simulation now passes all 24 runs, the test-mode
  port budgets pass the sdc check, and the static IR passes at 1.49% and
  1.39% against 1.8%. Their three pending rows are removed. The IR row was
  a tool row: the drop read 4.96% on M13 with each partition's current on
  one node; whether signoff 1.6d now spreads that current or M17's layout
  made the difference was not looked into. Correction, from run 42
  (``top_06_slvt_hold.rst``): neither. Run 36's build held no run of the
  partition's own, so the partitions were counted with no current (power
  99.98 mW against 392.38 mW on run 42); with it the drop reads 4.96% VDD
  again, and the IR row is back as a tool row.
- The V4 fault lies between the top's via on the wire to
  ``u_antenna1/fft_data[9]`` at (3.468, 477.900) and the partition's own
  V4 at that pin, at (3.516, 477.900), read from the GDS: 24 nm apart. The
  partition's abstract has obstructions on M1 to M6 but none on a cut
  layer, so the top's router cannot see the partition's vias near the edge.
  It is listed in ``signoff/pending`` with its fix, which changes the top's
  layout and so waits for the next layout run.
- levels wants a run of the partition's own on the GDS that the top reads,
  which this machine's build had made afresh. The partition's whole run S8
  (run 37, commit e9e45c3) followed and ended in SIGNOFF PASS in 3,571 s,
  with every figure as in S7 (setup +10.7 ps, hold +7.2 ps, 73.1 mW); the
  top's levels check then passed in a run of its own (``--only levels``).

A trial of the fix for the V4 fault
-----------------------------------

In a scratch copy of the checkout at commit 918c0b6, the partition's
abstract stage added the cut shapes of its signal wires within a micron of
the edge to the abstract's obstructions (16,422 shapes on V1 to V5), and
the top was built again from synthesis on those views (trial M18). Its
figures against M17's:

==========================  ================  ====================
figure                      M17               M18 (trial)
==========================  ================  ====================
tree stage setup / hold     -16.2 / -14.0     -16.2 / -14.0
global route setup / hold   -20.0 / -15.8     -20.0 / -15.8
routed setup / hold         -12.6 / -16.5     -10.6 / -16.9
router violations           0                 0
ECO setup / hold            +0.7 / -4.0       +0.7 / -4.4
shift and capture after     +35.2 / +7.0      +29.9 / +7.0
the ECO, setup / hold
==========================  ================  ====================

A scratch KLayout script that compares the top's cut shapes with the
partitions' within a micron on both sides of every partition edge, for V1
to V7 at the deck's spacings, found on M17 the one pair that sign-off's
DRC reported (24 nm on V4) and no other, and on M18 none.

Sign-off on M18, ``--only drc,slack,lvs`` with its own output folder:
LVS passed 7 of 7; slack read setup +1.4 ps at SS in func mode and hold
-7.5 ps at FF on the same port, ``aligned_ready[6]`` into ``u_antenna3``
(2 endpoints, -10.9 ps in all), against +1.5 and -7.0 ps on M17.
DRC had covered 269 of its 403 windows when this record was written,
window 240 among them, with no V4.S.1-2-3 marker where M17 had one; the
rest was not read, since the machine that held the trial stopped before
it was.

The change to ``flow/stages/abstract.tcl`` that made M18's views::

  diff --git a/flow/stages/abstract.tcl b/flow/stages/abstract.tcl
  index b012100..53a7471 100644
  --- a/flow/stages/abstract.tcl
  +++ b/flow/stages/abstract.tcl
  @@ -120,9 +120,60 @@ proc free_pins {path} {
       return [dict size $dropped]
   }

  +# Add the cut shapes of the signal wires within a micron of the edge to the
  +# obstructions. The abstract closes only the metal layers, so the level
  +# above could drop a via next to one of the level's own vias at a pin: on the
  +# top M17 one V4 stood 24 nm from a partition's V4, where the rule asks for
  +# 33 nm.
  +proc add_cut_obstructions {path band} {
  +    set block [ord::get_db_block]
  +    set die [$block getDieArea]
  +    set band [ord::microns_to_dbu $band]
  +    set inner [list [expr {[$die xMin] + $band}] [expr {[$die yMin] + $band}] \
  +        [expr {[$die xMax] - $band}] [expr {[$die yMax] - $band}]]
  +    set rects {}
  +    set shapes [odb::dbWireShapeItr]
  +    set shape [odb::dbShape]
  +    foreach net [$block getNets] {
  +        if {[$net getSigType] in {POWER GROUND}} continue
  +        set wire [$net getWire]
  +        if {$wire eq "NULL"} continue
  +        $shapes begin $wire
  +        while {[$shapes next $shape]} {
  +            if {![$shape isVia]} continue
  +            lassign [$shape getViaXY] x y
  +            if {$x > [lindex $inner 0] && $x < [lindex $inner 2] && $y > [lindex $inner 1] && $y < [lindex $inner 3]} continue
  +            set via [$shape getTechVia]
  +            if {$via eq "NULL"} {
  +                set via [$shape getVia]
  +            }
  +            foreach box [$via getBoxes] {
  +                set layer [$box getTechLayer]
  +                if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
  +                lappend rects [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;" [$layer getName] \
  +                    [ord::dbu_to_microns [expr {$x + [$box xMin]}]] [ord::dbu_to_microns [expr {$y + [$box yMin]}]] \
  +                    [ord::dbu_to_microns [expr {$x + [$box xMax]}]] [ord::dbu_to_microns [expr {$y + [$box yMax]}]]]
  +            }
  +        }
  +    }
  +    set channel [open $path]
  +    set text [read $channel]
  +    close $channel
  +    set end [string last "\n  END\nEND " $text]
  +    if {[string first "\n  OBS\n" $text] < 0 || $end < 0} {
  +        error "abstract: no obstruction section in $path"
  +    }
  +    set text "[string range $text 0 $end][join $rects \n][string range $text $end end]"
  +    set channel [open $path w]
  +    puts -nonewline $channel $text
  +    close $channel
  +    return [llength $rects]
  +}
  +
   # The obstructions keep the exact shapes within a micron of the edge, where
   # the level above reaches the pins, and close the rest of each layer.
   if {$corner eq "SS"} {
       write_abstract 1.0 $views/$level.lef
       puts "abstract: wrote $views/$level.lef, [free_pins $views/$level.lef] pin wires moved into their ports"
  +    puts "abstract: [add_cut_obstructions $views/$level.lef 1.0] cut shapes near the edge added to the obstructions"
   }

The fix changes the top's layout, and run 36 judged M17, so it is not in
the committed flow yet: it goes in with the next layout run of the top and
a whole sign-off of that layout.

.. image:: images/rta_top_route_m17.png
   :width: 300

The routed top of M17, drawn from its ECO database without the supply grid.
