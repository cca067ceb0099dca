# Read-back of the hand-off views: the block's own port timing at one corner, from the routed database
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
set report $::env(READBACK)/block_$corner.rpt

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(BUILD)/$::env(FINAL).odb
read_spef $::env(HANDOFF)/$::env(DESIGN)_$corner.spef

# The constraints the models were written from, read with the tree flag down so that the port budgets are
# plain delays from the clock edge. A reference pin would bring the tree's latency and reconvergence credit
# into the port paths, which the model leaves out. The clocks are propagated afterwards.
set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# A Liberty cell can't carry set_max_delay -ignore_clock_latency, so the model times the resets' release as a
# recovery check against their clock. Their setup side is timed the same way here.
unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]

# Worst path from each input and to each output, then the clock latencies with and without the derates
close [open $report w]
foreach port [all_inputs -no_clocks] {
    report_checks -from $port -path_delay min_max -format full -digits 4 >> $report
}
foreach port [all_outputs] {
    report_checks -to $port -path_delay min_max -format full -digits 4 >> $report
}
tee -quiet -file $report -append {puts "latency with derates"}
tee -quiet -file $report -append {report_clock_latency -digits 4}
unset_timing_derate
tee -quiet -file $report -append {puts "latency without derates"}
tee -quiet -file $report -append {report_clock_latency -digits 4}
