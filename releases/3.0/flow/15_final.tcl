# Final database, netlist and the routed block's figures on extracted wires
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

# Release 1.1 runs this stage on its patched database, under its own names
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "14_detail_route"}]
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "15_final"}]

# Extraction drops the router's patches, so the database and the DEF are written first
foreach lib [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS) $::env(CELL_FAST_LIB) $::env(MACRO_FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(BUILD)/$routed.odb
save_stage $final
write_verilog -remove_cells $filler_cells $::env(BUILD)/$final.v

time_scenes {
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $::env(BUILD)/$final.spef
    read_spef $::env(BUILD)/$final.spef
}

set summary $::env(BUILD)/$final.rpt
tee -file $summary {report_design_area}
report_scenes $summary
tee -file $summary -append {report_tns -max -digits 3}
tee -file $summary -append {report_tns -min -digits 3}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $summary -append {report_clock_latency}
tee -file $summary -append [list puts "antenna violations [check_antennas]"]
tee -file $summary -append \
    [list puts "router violations [router_violations $::env(BUILD)/${routed}_drc.rpt]"]

report_sram_hold $::env(BUILD)/${final}_sram_hold.rpt

report_checks -path_delay max -scenes slow_1p08V_125C -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 3 > $::env(BUILD)/${final}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $::env(BUILD)/${final}_hold.rpt
