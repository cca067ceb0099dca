# Timing repair behind the tree: both modes, setup at the slow corner, hold at both corners
source [file join [file dirname [info script]] settings.tcl]

# The tree is built, so the SDC propagates the clocks and counts port budgets from the mean arrival
set ::clock_tree_built 1
open_scenes 11_clock_tree {estimate_parasitics -placement}

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Summary by scene
set summary $::env(BUILD)/12_repair_timing.rpt
tee -file $summary {report_design_area}
report_scenes $summary
tee -file $summary -append {report_tns -max -digits 3}
tee -file $summary -append {report_tns -min -digits 3}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $summary -append {report_clock_skew}

report_sram_hold $::env(BUILD)/12_sram_hold.rpt

report_checks -path_delay max -scenes slow_1p08V_125C -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 3 > $::env(BUILD)/12_repair_timing_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $::env(BUILD)/12_repair_timing_hold.rpt

save_stage 12_repair_timing
