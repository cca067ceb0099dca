# Hold ECO on the routed database
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

# Repair works on the global routes' estimate, and the routed wires differ from it: the SRAMs' data pins lose
# hold margin at the fast corner and the butterfly's product paths come out slower. Both are repaired here on
# the extracted wires, setup first, and only the nets that the repairs touch are routed again.
open_scenes 14_detail_route {
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $::env(BUILD)/14_hold_eco_routed.spef
    read_spef $::env(BUILD)/14_hold_eco_routed.spef
}
set summary $::env(BUILD)/14_hold_eco.rpt
tee -file $summary [list puts "before the ECO, on extracted wires"]
report_scenes $summary

set before [llength [[ord::get_db_block] getInsts]]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin

# ring_in meets the ring_out of the instance ahead by a wire of the SoC's, so the delay from the pin to the ring's
# first register sets how much later this instance's ring_clk may come than that one's. The settings' delay cells
# go behind the pin's buffer, one after the other.
set block [ord::get_db_block]
set driver NULL
foreach iterm [[[$block findBTerm ring_in] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    error "ring_in has no port buffer"
}
foreach cell $ring_in_delay_cells {
    insert_buffer -net [[[$driver findITerm X] getNet] getName] -buffer_cell $cell -buffer_name ring_in_delay \
        -net_name ring_in_delayed
    set net [[$driver findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "ring_in's delay cell $cell left [llength $loads] loads on [$net getName]"
    }
    set driver [lindex $loads 0]
}
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/14_hold_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

filler_placement $filler_cells
connect_supplies
check_placement -verbose

set antennas [check_antennas]
if {$antennas} {
    unset_dont_use $antenna_diode
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    set_dont_use $antenna_diode
    detailed_route -output_drc $::env(BUILD)/14_hold_eco_drc.rpt
    set antennas [check_antennas]
}
set rerouted [reroute_junctions 14_hold_eco]
set antennas [check_antennas]

set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hold_cells && [string match hold* [$inst getName]]} {
        incr added
    }
}
tee -file $summary -append [list puts "cells $before before the ECO, [llength [$block getInsts]] after, fillers included"]
tee -file $summary -append [list puts "delay cells $added in the layout"]
tee -file $summary -append [list puts "antenna violations $antennas"]
tee -file $summary -append [list puts "nets routed again at a junction of four segments and a via: [llength $rerouted] $rerouted"]
tee -file $summary -append [list puts "router violations [router_violations $::env(BUILD)/14_hold_eco_drc.rpt]"]

save_stage 14_hold_eco
