# Pin placement of release 2.0, by edge: samples in, clk and rst_n in the middle of the west edge, samples out in
# the middle of the east edge, ring and scan inputs on the north edge east of the macro rows, and the ring and
# scan outputs on the south edge, each at the x of its input
source [file join [file dirname [info script]] settings.tcl]
open_stage 3_macros

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $micron}]

# A group's names in order: a bus written as name[high:low] stands for its bits from high to low
proc expand {names} {
    set out {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend out "$base\[$bit\]"
            }
        } else {
            lappend out $name
        }
    }
    foreach name $out {
        if {[$::block findBTerm $name] eq "NULL"} {
            error "pin $name of the plan is not a port"
        }
    }
    return $out
}

# Pins stand on tracks: Metal2 every track_pitch_x in x on the north and south edges, Metal3 every
# track_pitch_y in y on the west and east edges, each pin 0.72 um deep into the die
proc on_grid {value pitch} {
    expr {round($value / $pitch) * $pitch}
}
proc place_side {name side position} {
    switch $side {
        west  { place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0.36 $position] \
                    -pin_size {0.72 0.2} -placed_status }
        east  { place_pin -pin_name $name -layer $::pin_layer_horizontal \
                    -location [list [expr {$::die_right - 0.36}] $position] -pin_size {0.72 0.2} -placed_status }
        north { place_pin -pin_name $name -layer $::pin_layer_vertical \
                    -location [list $position [expr {$::die_top - 0.36}]] -pin_size {0.2 0.72} -placed_status }
        south { place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $position 0.36] \
                    -pin_size {0.2 0.72} -placed_status }
    }
}

# West and east: each group centred on the middle of its edge, from north to south
foreach {side group} [list west $pin_group_west east $pin_group_east] {
    set names [expand $group]
    set top [expr {$die_top / 2.0 + ([llength $names] - 1) * $pin_pitch_side / 2.0}]
    set index 0
    foreach name $names {
        place_side $name $side [on_grid [expr {$top - $index * $pin_pitch_side}] $track_pitch_y]
        incr index
    }
}

# North and south: east of both macro rows and their halos, so that no pin lies above a macro. The broadcast
# ring and scan controls come first on the north edge, then the chained pairs, the ring's and chain 7's next to
# them since the ring logic sits there, then the core chains' pairs spread over the rest of the edge, one in the
# middle of each chain's riser.
set rows_end 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set rows_end [expr {max($rows_end, double([[$inst getBBox] xMax]) / $micron)}]
    }
}
set x [expr {$rows_end + $macro_halo + $pin_pitch_top}]
foreach name [expand $pin_group_north] {
    place_side $name north [on_grid $x $track_pitch_x]
    set x [expr {$x + $pin_pitch_top}]
}
set pairs {}
foreach {input output} [expand $chained_pins] {
    lappend pairs $input $output
}
set x [expr {$x + $pin_pitch_top}]
set core_pairs {}
foreach {input output} $pairs {
    if {$input in {ring_in scan_in[7]}} {
        place_side $input north [on_grid $x $track_pitch_x]
        place_side $output south [on_grid $x $track_pitch_x]
        set x [expr {$x + $pin_pitch_top}]
    } else {
        lappend core_pairs $input $output
    }
}
set riser_start [expr {$x + $pin_pitch_top}]
set riser_width [expr {($core_right - $riser_start) / ([llength $core_pairs] / 2)}]
set index 0
foreach {input output} $core_pairs {
    set middle [on_grid [expr {$riser_start + ($index + 0.5) * $riser_width}] $track_pitch_x]
    place_side $input north $middle
    place_side $output south $middle
    incr index
}

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] eq "SIGNAL" && [lindex [$term getBPins] 0] eq ""} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place in the plan: $unplaced"
}
puts [format "risers from %.2f um, %.2f um wide" $riser_start $riser_width]

save_stage 4_pins
