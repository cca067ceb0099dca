# Macro placement: chirp buffers along the north edge, work banks along the south edge
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set site_width 0.48

# Macros found by master, west to east in the order of their names
set north {}
set south {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    switch [$master getName] \
        $north_row_master { lappend north [$inst getName] } \
        $south_row_master { lappend south [$inst getName] } \
        default { lappend others [$inst getName] }
}
if {[llength $others]} {
    error "macros without a place in the floorplan: $others"
}
if {![llength $north] || ![llength $south]} {
    error "found [llength $north] chirp buffers and [llength $south] work banks"
}

# Both rows start at the west end of the core and step east by the macro width and the gap, rounded up to
# whole sites. A chirp buffer keeps R0, so its pins face south into the core. A work bank is mirrored
# about the x axis (MX), so its pins face north.
foreach {row orientation} [list $north R0 $south MX] {
    set x $core_left
    foreach name [lsort -dictionary $row] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $micron}]
        set height [expr {double([$master getHeight]) / $micron}]
        set y [expr {$orientation eq "R0" ? $core_top - $height : $core_bottom}]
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
