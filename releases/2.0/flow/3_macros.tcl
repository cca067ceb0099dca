# Macro placement of release 2.0: two rows along the north and south edges, from the west end, in the order of
# the west-to-east data flow
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]

# The macros, found by query: every instance of a block master, each matched to one entry of the plan
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
proc plan_match {pattern} {
    set found [lsearch -all -inline -glob $::macros $pattern]
    if {[llength $found] != 1} {
        error "macro plan entry $pattern matches [llength $found] macros: $found"
    }
    return [lindex $found 0]
}

# Why each stands where it does:
# - The samples enter at the middle of the west edge, where the chirp writer and the burst detector sit. The
#   two chirp buffers, which the writer fills and the engine reads, take the west end of both rows, so that
#   the writer lies between them with a short run to both pin edges.
# - The engine reads one pair of work banks and writes the other in every stage. Banks 0 and 1 stand east of
#   chirp buffer 0 on the north row and banks 2 and 3 east of chirp buffer 1 on the south row, so the engine
#   sits in the middle of the band between the rows with both pairs above and below it.
# - East of the rows the core is free of macros from edge to edge: the sorter's chain folds east there, the
#   output stage meets the sample output pins in the middle of the east edge, and the ring and scan pins
#   stand on the north and south edges above and below it.
# A north-row macro keeps N (R0), so its pins face south into the core; a south-row macro is flipped to FS
# (MX), so its pins face north. Each row steps east by the macro width and the gap, rounded up to whole sites.
set placed {}
foreach {row patterns} $macro_rows {
    set orientation [expr {$row eq "north" ? "R0" : "MX"}]
    set x $core_left
    foreach pattern $patterns {
        set name [plan_match $pattern]
        if {$name in $placed} {
            error "$name is in the macro plan twice"
        }
        lappend placed $name
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $micron}]
        set height [expr {double([$master getHeight]) / $micron}]
        set y [expr {$row eq "north" ? $core_top - $height : $core_bottom}]
        if {$x + $width > $core_right} {
            error "$name ends at [expr {$x + $width}] um, past the core edge at $core_right um"
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        # Halo of the macro in its own frame, left bottom right top, where the pins lie on the bottom edge
        set_macro_halo -macro_name $name -halo [list $macro_halo $macro_channel $macro_halo $macro_halo]
        set step [expr {ceil(($width + $macro_gap) / $site_width - 1e-6) * $site_width}]
        set x [expr {$x + $step}]
    }
}
set unplanned [lsearch -all -inline -not -exact $macros {}]
foreach name $placed {
    set unplanned [lsearch -all -inline -not -exact $unplanned $name]
}
if {[llength $unplanned]} {
    error "macros without a place in the plan: $unplanned"
}

# No rows within the halo beside a macro, nor within the channel along its pin edge. The same keep-out is
# a placement blockage too, so that global placement leaves it free before legalization does.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_channel
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set below [expr {[$inst getOrient] eq "R0" ? $macro_channel : $macro_halo}]
    set above [expr {[$inst getOrient] eq "R0" ? $macro_halo : $macro_channel}]
    set region [list \
        [expr {max([$die xMin], [$box xMin] - $macro_halo * $micron) / $micron}] \
        [expr {max([$die yMin], [$box yMin] - $below * $micron) / $micron}] \
        [expr {min([$die xMax], [$box xMax] + $macro_halo * $micron) / $micron}] \
        [expr {min([$die yMax], [$box yMax] + $above * $micron) / $micron}]]
    create_blockage -region $region -inst [$inst getName]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-28s %-4s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
            [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    }
}

save_stage 3_macros
