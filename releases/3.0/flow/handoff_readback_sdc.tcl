# Read-back of the hand-off views: worst slack of the routed block at one corner under one set of constraints
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(BUILD)/$::env(FINAL).odb
read_spef $::env(HANDOFF)/$::env(DESIGN)_$::env(CORNER).spef
read_sdc $::env(SDC)

tee -quiet -file $::env(REPORT) {report_worst_slack -max -digits 4}
tee -quiet -file $::env(REPORT) -append {report_worst_slack -min -digits 4}
