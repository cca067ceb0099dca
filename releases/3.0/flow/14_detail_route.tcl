# Filler cells and detailed routing
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_scenes 13_global_route {estimate_parasitics -global_routing}

# Plain fillers only, since the kit's decap cells break M1.b
filler_placement $filler_cells
connect_supplies
check_placement -verbose

detailed_route -output_drc $::env(BUILD)/14_detail_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

# Long wires that the router bent can break antenna rules again
set antennas [check_antennas]
if {$antennas} {
    unset_dont_use $antenna_diode
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    set_dont_use $antenna_diode
    detailed_route -output_drc $::env(BUILD)/14_detail_route_drc.rpt
    set antennas [check_antennas]
}

set rerouted [reroute_junctions 14_detail_route]
set antennas [check_antennas]

set summary $::env(BUILD)/14_detail_route.rpt
tee -file $summary [list puts "antenna violations $antennas"]
tee -file $summary -append [list puts "nets routed again at a junction of four segments and a via: [llength $rerouted] $rerouted"]
tee -file $summary -append \
    [list puts "router violations [router_violations $::env(BUILD)/14_detail_route_drc.rpt]"]

save_stage 14_detail_route
