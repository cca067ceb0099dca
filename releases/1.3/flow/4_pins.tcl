# Pin placement: samples in on the north edge, samples out on the south edge, ring and scan at the east end
source [file join [file dirname [info script]] settings.tcl]
open_stage 3_macros

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $micron}]

# Port names by pattern
proc ports_matching {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# East end of each macro row
set north_end 0.0
set south_end 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set east [expr {double([[$inst getBBox] xMax]) / $micron}]
    switch [$master getName] \
        $north_row_master { set north_end [expr {max($north_end, $east)}] } \
        $south_row_master { set south_end [expr {max($south_end, $east)}] }
}

# Each group starts one halo east of its macro row, so that no pin lies above a macro
set north_start [expr {$north_end + $macro_halo}]
set south_start [expr {$south_end + $macro_halo}]
set north_stop [expr {min($north_start + $pin_group_length, $core_right)}]
set south_stop [expr {min($south_start + $pin_group_length, $core_right)}]

# Pins kept from an earlier release stand where they stood, in the same order. Else the placer orders them
# within their groups by the netlist.
if {[info exists kept_pins]} {
    source [file join [file dirname [info script]] $kept_pins]
} else {
    set_io_pin_constraint -pin_names [ports_matching {in_* clk rst_n}] -region top:$north_start-$north_stop
    set_io_pin_constraint -pin_names [ports_matching {out_*}] -region bottom:$south_start-$south_stop
    set_io_pin_constraint -pin_names [ports_matching {ring_* scan_*}] -region right:*

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

save_stage 4_pins
