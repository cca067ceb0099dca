# Global routing, timing repair on its wires, and antenna repair
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_scenes 12_repair_timing {estimate_parasitics -placement}

# Metal2 and Metal3 are kept the emptiest, since pin access crowds them and slows detailed routing most
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(BUILD)/13_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repairs on the global routes, rerouted incrementally
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

unset_dont_use $antenna_diode
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set_dont_use $antenna_diode
check_placement -verbose

estimate_parasitics -global_routing
set summary $::env(BUILD)/13_global_route.rpt
tee -file $summary {report_design_area}
report_scenes $summary
tee -file $summary -append {report_tns -max -digits 3}
tee -file $summary -append {report_tns -min -digits 3}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $summary -append [list puts "antenna violations [check_antennas]"]

save_stage 13_global_route
