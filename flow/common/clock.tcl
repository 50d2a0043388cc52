# Clock tree helpers

# clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "cts: no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Take the SRAM clock pins off their nets before the tree is built, or the
# builder gives them a tree of their own, clocked well after the registers.
# Returns each SRAM's clock net by instance name.
proc detach_sram_clocks {} {
    global macro_master
    set sram_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        set pin [$inst findITerm clk]
        dict set sram_nets [$inst getName] [$pin getNet]
        $pin disconnect
    }
    puts "cts: [dict size $sram_nets] SRAM clock pins taken off the tree"
    return $sram_nets
}

# Clock each SRAM through a short branch of its own, driven from the level of
# the tree that brings it nearest the aim ahead of the registers. The branch
# starts beside the driver of that level, so that its wire loads no branch
# that registers hang on, and a far SRAM gets a second buffer halfway. Only
# levels of the SRAM's own clock net's tree are tried.
proc tap_sram_clocks {sram_nets clock register_mean} {
    global sram_tap_reach sram_tap_buffer sram_clock_lead sram_tap_window
    set block [ord::get_db_block]

    # levels of the tree with their drivers and arrivals, by the root net they hang from
    set tree_nets {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
            if {[catch {clock_arrival $pin $clock SS} arrival]} continue
            lappend tree_nets [list $net $driver $arrival [tree_root $net]]
        }
    }

    set reach [ord::microns_to_dbu $sram_tap_reach]
    set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
    set index 0
    dict for {name root} $sram_nets {
        set pin [[$block findInst $name] findITerm clk]
        set box [$pin getBBox]
        set pin_x [$box xCenter]
        set pin_y [$box yCenter]

        # make the branch: first buffer, second buffer, SRAM
        set first [odb::dbInst_create $block $tap_master sram_clock_tap_${index}_0]
        set second [odb::dbInst_create $block $tap_master sram_clock_tap_${index}_1]
        set first_net [odb::dbNet_create $block sram_clock_tap_net_${index}_0]
        set second_net [odb::dbNet_create $block sram_clock_tap_net_${index}_1]
        foreach branch_net [list $first_net $second_net] {
            $branch_net setSigType CLOCK
        }
        [$first findITerm Y] connect $first_net
        [$second findITerm Y] connect $second_net
        set input [$first findITerm A]

        # try each level near enough, with one buffer and with two
        set best ""
        foreach candidate $tree_nets {
            lassign $candidate tap driver arrival tap_root
            if {$tap_root ne [$root getName]} continue
            lassign [$driver getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
            if {$register_mean - $arrival < $sram_clock_lead} continue
            if {$register_mean - $arrival > $sram_clock_lead + $sram_tap_window} continue
            $input connect $tap
            $first setLocation $x $y
            $first setPlacementStatus PLACED
            $second setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
            $second setPlacementStatus PLACED
            foreach buffers {1 2} {
                if {$buffers == 1} {
                    $pin connect $first_net
                } else {
                    [$second findITerm A] connect $first_net
                    $pin connect $second_net
                }
                estimate_parasitics -placement
                set lead [expr {$register_mean - [clock_arrival [get_pins $name/clk] $clock SS]}]
                $pin disconnect
                [$second findITerm A] disconnect
                if {$best eq "" || abs($lead - $sram_clock_lead) < abs($best_lead - $sram_clock_lead)} {
                    set best [list $tap $x $y $buffers]
                    set best_lead $lead
                }
            }
            $input disconnect
        }
        if {$best eq ""} {
            error "cts: no level of the tree within $sram_tap_reach um of $name"
        }

        # keep the best branch
        lassign $best tap x y buffers
        $input connect $tap
        $first setLocation $x $y
        if {$buffers == 1} {
            $pin connect $first_net
            odb::dbInst_destroy $second
            odb::dbNet_destroy $second_net
        } else {
            $second setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
            [$second findITerm A] connect $first_net
            $pin connect $second_net
        }
        puts [format "cts: %s from %s through %d buffers, %.1f ps ahead of the registers" $name [$tap getName] $buffers $best_lead]
        incr index
    }
}

# the net at the root of the tree that a clock net hangs from, through buffers
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}
