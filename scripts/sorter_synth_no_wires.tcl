# Sorter loop of the synthesized netlist with pin loads alone
read_liberty $::env(CELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design iru
read_sdc $::env(SDC)
set loop_ends [get_pins -hierarchical {u_sequencer.u_sorter.g_element*.u_element.*/D}]
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -to $loop_ends] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    regexp {g_element\[(\d+)\]} $start -> from
    regexp {g_element\[(\d+)\]} $finish -> to
    if {![info exists seen($from,$to)]} {
        set seen($from,$to) 1
        puts [format "pair e%s->e%s slack %.3f %s %s" $from $to [get_property $end slack] $start $finish]
    }
}
