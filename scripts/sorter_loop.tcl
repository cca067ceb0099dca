# Sorter decision loop after detailed placement: worst paths into the elements, their delay split by cell and
# wire, and every held-bin net. Run from the repository, since the SDC sources its parts by relative path.
read_liberty $::env(CELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal Metal1-Metal5
estimate_parasitics -placement
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst_name} {
    set inst [$::block findInst $inst_name]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc element_of {name} {
    if {[regexp {g_element\[(\d+)\]\.u_element\.([a-z_]+)} $name -> index register]} {
        return "e$index.$register"
    }
    return "-"
}

# Worst paths into the elements' registers
set stream [open $::env(REPORT_PATHS) w]
puts $stream "slack\tcell_ns\twire_ns\tcells\tlength_um\tstart\tend\tstart_element\tend_element"
set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -to [get_pins -hierarchical {u_sequencer.u_sorter.g_element*.u_element.*/D}]]
foreach end $ends {
    set points [get_property $end points]
    set cell 0.0
    set wire 0.0
    set length 0.0
    set cells 0
    set previous_arrival ""
    set previous_xy ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival ne ""} {
            set increment [expr {$arrival - $previous_arrival}]
            if {[get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $increment}]
            } else {
                set cell [expr {$cell + $increment}]
                incr cells
            }
        }
        set previous_arrival $arrival
        set xy [centre [get_full_name [get_property $pin instance]]]
        if {$previous_xy ne ""} {
            set length [expr {$length + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
        }
        set previous_xy $xy
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $stream [format "%.3f\t%.3f\t%.3f\t%d\t%.1f\t%s\t%s\t%s\t%s" [get_property $end slack] $cell $wire $cells $length \
        $start $finish [element_of $start] [element_of $finish]]
}
close $stream

# The worst one in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
    -to [get_pins -hierarchical {u_sequencer.u_sorter.g_element*.u_element.*/D}] > $::env(REPORT_WORST)

# Points of the worst path with their places
set stream [open $::env(REPORT_POINTS) w]
puts $stream "pin\tmaster\tarrival_ns\tx_um\ty_um"
foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    set inst [get_property $pin instance]
    set xy [centre [get_full_name $inst]]
    puts $stream [format "%s\t%s\t%.3f\t%.1f\t%.1f" [get_full_name $pin] [get_property $inst ref_name] \
        [get_property $point arrival] [lindex $xy 0] [lindex $xy 1]]
}
close $stream

# Held-bin nets: fanout, half perimeter, farthest load from the driver, pin capacitance
set stream [open $::env(REPORT_NETS) w]
puts $stream "net\telement\tbit\tfanout\thpwl_um\tfarthest_um\tcap_ff\tloads_past_150um"
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {g_element\\?\[(\d+)\\?\]\.u_element\.held_bin\\?\[(\d+)\\?\]$} $name -> index bit]} {
        continue
    }
    set xs {}
    set ys {}
    set driver ""
    set farthest 0.0
    set outside 0
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        set xy [centre $inst_name]
        lappend xs [lindex $xy 0]
        lappend ys [lindex $xy 1]
        if {[$iterm isOutputSignal]} {
            set driver $xy
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst_name [[$iterm getInst] getName]
        if {$driver ne ""} {
            set xy [centre $inst_name]
            set distance [expr {abs([lindex $xy 0] - [lindex $driver 0]) + abs([lindex $xy 1] - [lindex $driver 1])}]
            if {$distance > 150.0} {
                incr outside
            }
            if {$distance > $farthest} {
                set farthest $distance
            }
        }
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sta_net [get_nets -quiet $name]
    set cap [expr {[llength $sta_net] ? [sta::Net_capacitance [lindex $sta_net 0] [sta::cmd_corner] max] * 1e15 : -1}]
    puts $stream [format "%s\t%d\t%d\t%d\t%.1f\t%.1f\t%.2f\t%d" $name $index $bit [expr {[llength [$net getITerms]] - 1}] $hpwl $farthest $cap $outside]
}
close $stream
