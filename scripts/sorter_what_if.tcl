# Sorter loop with every held-index load beyond 150 um of its register moved onto the register, in memory only,
# then timed again. Nothing is written back.
read_liberty $::env(CELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal Metal1-Metal5
estimate_parasitics -placement
read_sdc $::env(SDC)

set loop_ends [get_pins -hierarchical {u_sequencer.u_sorter.g_element*.u_element.*/D}]
proc worst {label} {
    set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -to $::loop_ends] 0]
    puts [format "%s: worst loop slack %.3f ns, %s to %s" $label [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
worst before

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set moved 0
foreach net [$block getNets] {
    if {![regexp {g_element\\?\[(\d+)\\?\]\.u_element\.held_bin\\?\[(\d+)\\?\]$} [$net getName] -> index bit]} {
        continue
    }
    if {$bit < $::env(INDEX_LOW) || $bit > $::env(INDEX_LOW) + 8} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getLocation]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst isFixed]} {
            continue
        }
        set here [$inst getLocation]
        if {abs([lindex $here 0] - [lindex $driver 0]) + abs([lindex $here 1] - [lindex $driver 1]) > 150 * $dbu} {
            $inst setLocation [lindex $driver 0] [lindex $driver 1]
            incr moved
        }
    }
}
puts "moved $moved loads"
estimate_parasitics -placement
worst after
report_checks -path_delay max -fields {cap fanout} -digits 3 -to $loop_ends
