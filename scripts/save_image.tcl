# Layout picture

source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef] $extra_lefs] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# draw the cells and macros about 900 pixels across, without the supply grid
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / [[ord::get_db_tech] getDbUnitsPerMicron] / 900.0}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
    puts "image: no picture written"
    exit 1
}
puts "image: wrote $::env(IMAGE_FILE)"
