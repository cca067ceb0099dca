# gatesyn script: iru at the slow corner
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# The first library sets the units, so the standard cells come before the SRAMs
read_liberty $::env(CELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

# Without the technology LEF the wire load model of the library is used, which doubles the area
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)

# Registers keep their names and polarity, also where they are constant or equal, so that sign-off's
# register pairing and the equivalence check follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are only those of the RTL, because an inferred gate would have no scan enable.
synthesize -stages $out/1_synth_stages

report_results > $out/1_synth_results.txt
report_cell_usage > $out/1_synth_cells.txt
report_checks -path_count 20 > $out/1_synth_paths.txt

# Counts with and without buffers
set counts [dict create cells 0 buffers 0 inverters 0 registers 0 macros 0]
set areas [dict create cells 0.0 buffers 0.0 macros 0.0]
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
        dict set areas buffers [expr {[dict get $areas buffers] + $area}]
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
}
dict set counts registers [expr {[llength [all_registers -cells]] - [dict get $counts macros]}]
set stream [open $out/1_synth_counts.txt w]
puts $stream [format "%-28s %10s" "figure" "value"]
puts $stream [format "%-28s %10d" "cells" [dict get $counts cells]]
puts $stream [format "%-28s %10d" "cells without buffers" [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $stream [format "%-28s %10d" "buffers" [dict get $counts buffers]]
puts $stream [format "%-28s %10d" "inverters" [dict get $counts inverters]]
puts $stream [format "%-28s %10d" "registers" [dict get $counts registers]]
puts $stream [format "%-28s %10d" "macros" [dict get $counts macros]]
puts $stream [format "%-28s %10.1f" "cell area um2" [dict get $areas cells]]
puts $stream [format "%-28s %10.1f" "cell area without buffers" [expr {[dict get $areas cells] - [dict get $areas buffers]}]]
puts $stream [format "%-28s %10.1f" "macro area um2" [dict get $areas macros]]
close $stream

write_netlist $out/1_synth.v

# Word-level reference of the RTL for the equivalence check, with the stages above as its hints
write_reference -findings $out/1_synth_reference.found $out/1_synth_reference.v
