# Scan flop swap

# Swap every flop for its scan twin, with SE on the scan_en port and SI on a
# shared tie-low net until the chains are stitched.
proc swap_scan_flops {} {
    global scan_twins tie_low
    set db [ord::get_db]
    set block [ord::get_db_block]

    # find the scan enable net
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        error "scan: no scan_en port"
    }
    set enable [$port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        $port connect $enable
    }

    # Make one tie net for every SI and hold it from repair, which would give
    # each flop a tie cell of its own. Stitching replaces the net.
    lassign $tie_low tie_master tie_pin
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie_low]
    set tie_net [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm $tie_pin] connect $tie_net

    # rebuild each flop as its twin, under the same name and nets
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} continue
        if {![dict exists $scan_twins $base]} continue
        set twin [$db findMaster [dict get $scan_twins $base]$suffix]
        if {$twin eq "NULL"} {
            error "scan: no twin for $master"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $tie_net
        incr swapped
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    puts "scan: swapped $swapped flops for scan flops"
    return $swapped
}
