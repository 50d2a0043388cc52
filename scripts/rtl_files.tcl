#!/usr/bin/env tclsh
# RTL files of one level

lassign $argv rtl_dir top
set stops [lrange $argv 2 end]

# name every module by its file
set sources [dict create]
foreach file [lsort [glob -nocomplain -directory $rtl_dir *.sv]] {
    dict set sources [file rootname [file tail $file]] $file
}
if {![dict exists $sources $top]} {
    puts stderr "rtl_files: no $rtl_dir/$top.sv"
    exit 1
}

# strip the comments and collect the words of a file
proc words_of {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    return [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} $text]
}

# follow instances from the top, down to the modules named as stops
set found [list $top]
set queue [list $top]
while {[llength $queue]} {
    set queue [lassign $queue module]
    if {$module in $stops} continue
    foreach word [lsort -unique [words_of [dict get $sources $module]]] {
        if {$word ne $module && [dict exists $sources $word] && $word ni $found} {
            lappend found $word
            lappend queue $word
        }
    }
}

# put packages first
set packages [lsearch -all -inline -glob $found *_pkg]
set modules [lsort [lsearch -all -inline -not -glob $found *_pkg]]
puts [join [lmap module [concat [lsort $packages] $modules] { dict get $sources $module }] " "]
