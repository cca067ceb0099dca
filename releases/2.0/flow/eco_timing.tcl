# Worst paths through the patched pins, on one final database with its extraction, at both corners and modes
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

foreach lib [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS) $::env(CELL_FAST_LIB) $::env(MACRO_FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(BUILD)/$::env(FINAL).odb
time_scenes [list read_spef $::env(BUILD)/$::env(FINAL).spef]

set pins [get_pins $::env(ECO_PINS)]
set report $::env(REPORT)
tee -file $report [list puts "paths through $::env(ECO_PINS) in $::env(BUILD)/$::env(FINAL)"]
foreach scene $scenes {
    foreach delay {max min} {
        tee -file $report -append [list puts "\n$scene, [expr {$delay eq "max" ? "setup" : "hold"}]"]
        tee -file $report -append [list report_checks -path_delay $delay -scenes $scene -through $pins \
            -format end -digits 3]
    }
}
