# Netlist of a placed or routed level

source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef] $extra_lefs] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# leave out the cells without logic
set empty_cells [list $tap_cell]
if {[info exists fill_cells]} {
    lappend empty_cells {*}$fill_cells
}
write_verilog -remove_cells $empty_cells $::env(NETLIST_FILE)
puts "def_netlist: wrote $::env(NETLIST_FILE) from $::env(DEF_FILE)"
