# Pin placement: samples in on the north edge, samples out on the south edge, ring and scan at the east end,
# each group in release 1.4's order
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] $pin_plan]
open_stage 3_macros

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $micron}]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]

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

proc next_track {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# North and south: each group starts on the first track one halo east of its macro row, with release 1.4's
# spacing
foreach {side row_end plan} [list north $north_end $pin_plan_north south $south_end $pin_plan_south] {
    set start [next_track [expr {$row_end + $macro_halo}] $track_pitch_x]
    set y [expr {$side eq "north" ? $die_top - 0.36 : 0.36}]
    foreach item $plan {
        lassign $item name offset
        set x [expr {$start + $offset}]
        if {$x > $core_right} {
            error "$name at x $x um is beyond the core's east end"
        }
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -pin_size {0.2 0.72} -placed_status
    }
    puts [format "%s pins from x %.2f um, %d pins" $side $start [llength $plan]]
}

# East: release 1.4's heights scaled to this die, on tracks, one track at least between neighbours so that the
# order holds
set last -1.0
foreach item $pin_plan_east {
    lassign $item name share
    set y [expr {round($share * $die_top / $track_pitch_y) * $track_pitch_y}]
    set y [expr {max($y, $last + $track_pitch_y, 2.0 * $track_pitch_y)}]
    if {$y > $die_top - 2.0 * $track_pitch_y} {
        error "$name at y $y um is off the east edge"
    }
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_right - 0.36}] $y] \
        -pin_size {0.72 0.2} -placed_status
    set last $y
}

# Every signal port must have its place
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] eq "SIGNAL" && [lindex [$term getBPins] 0] eq ""} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place in the plan: $unplaced"
}

save_stage 4_pins
