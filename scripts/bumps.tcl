# Bump feed points of rta_top

set block [ord::get_db_block]
set die [$block getDieArea]
set right [ord::dbu_to_microns [$die xMax]]
set top [ord::dbu_to_microns [$die yMax]]
set pll_x [expr {$right - $pll_size}]

# collect the M9 straps of each supply
foreach net {VDD VSS} {
    dict set straps $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set strap [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $edge }]
            dict lappend straps $net $strap
        }
    }
}

# VDD and VSS bumps alternate on the grid, and none lies over the PLL keep-out
set half [expr {$bump_pad / 2}]
set steps {-8.0 -4.0 0.0 4.0 8.0}
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set pads [dict create VDD {} VSS {}]
for {set column 0} {$bump_offset + $column * $bump_pitch < $right} {incr column} {
    set x [expr {$bump_offset + $column * $bump_pitch}]
    for {set row 0} {$bump_offset + $row * $bump_pitch < $top} {incr row} {
        set y [expr {$bump_offset + $row * $bump_pitch}]
        if {$x + $half > $pll_x && $y - $half < $pll_size} {
            puts "bumps: none at $x $y, over the PLL"
            continue
        }
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        dict incr bumps $net
        dict lappend pads $net [list $x $y]

        # feed the bump at points along each strap of its net under the pad
        set points 0
        foreach strap [dict get $straps $net] {
            lassign $strap x1 y1 x2 y2
            if {$x1 < $x - $half || $x2 > $x + $half} {
                continue
            }
            foreach step $steps {
                if {$y + $step >= $y1 && $y + $step <= $y2} {
                    dict lappend sources $net [list M9 [expr {($x1 + $x2) / 2}] [expr {$y + $step}]]
                    incr points
                }
            }
        }
        if {!$points} {
            error "bumps: no $net strap under the bump at $x $y"
        }
    }
}

# write the TOML of power.sources
set file [open $results/bumps.toml w]
puts $file "# feed points under the bumps of rta_top, written by scripts/bumps.tcl"
puts $file "\[power\]"
foreach net {VDD VSS} {
    set points [lmap point [dict get $sources $net] { format {["%s", %.3f, %.3f]} {*}$point }]
    puts $file "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $file

# write the pads as sources for the flow's own grid analysis
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
    set file [open $results/bumps_$net.vsrc w]
    foreach pad [dict get $pads $net] {
        puts $file [join [concat $pad $bump_pad $volts] ", "]
    }
    close $file
}
puts "bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps,\
    [llength [dict get $sources VDD]] and [llength [dict get $sources VSS]] feed points, in $results/bumps.toml"
