# Setup endpoints of the functional mode at the slow corner, worst path to each, below a slack bound.
# STAGE names the database; with a SPEF the clocks are propagated, else they are ideal and the wires
# are estimated from placement.
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(STAGE)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC)

set bound $::env(SLACK_BOUND)
set stream [open $::env(REPORT) w]
puts $stream "slack\tstartpoint\tendpoint"
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $stream [format "%.3f\t%s\t%s" [get_property $end slack] $start $finish]
}
close $stream
puts "endpoints below $bound ns: [llength $ends]"
report_worst_slack -max -digits 3
