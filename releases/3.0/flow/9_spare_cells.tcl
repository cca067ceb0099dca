# Spare cells: small groups spread over the logic area for later metal-only changes
source [file join [file dirname [info script]] settings.tcl]
open_stage 9_detail_place
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::micron}
}

proc area_of {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc clocked {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Cell area, and the logic area as the rows that the macro keep-outs left
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
    }
}
set logic_area 0.0
set rows_by_height [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set logic_area [expr {$logic_area + [microns [$box dx]] * [microns [$box dy]]}]
    dict lappend rows_by_height [$box yMin] $row
}

# One group: its cells, then tie cells for all their inputs
set members {}
set inputs {}
foreach {role name} $spare_cells {
    set master [$db findMaster $name]
    lappend members $role $master
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [list $role [$mterm getName]]
        }
    }
}
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_output [$mterm getName]
    }
}
set ties {}
for {set tie 0} {$tie * $spare_tie_loads < [llength $inputs]} {incr tie} {
    lappend ties tie$tie $tie_master
}
set members [concat $ties $members]

# Two rows a group, cells from west to east and the first half in the lower row
set group_area 0.0
set group_width 0
foreach {role master} $members {
    set group_area [expr {$group_area + [area_of $master]}]
    incr group_width [$master getWidth]
}
set layout {}
set upper 0
set offset 0
set span 0
foreach {role master} $members {
    if {!$upper && $offset > 0 && $offset + [$master getWidth] > $group_width / 2} {
        set span $offset
        set upper 1
        set offset 0
    }
    lappend layout $role $master $upper $offset
    incr offset [$master getWidth]
}
set span [expr {max($span, $offset)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Count from the share of the cell area, and a square pitch over the logic area
set groups [expr {max(1, round($spare_share * $cell_area / $group_area))}]
set pitch [expr {sqrt($logic_area / $groups)}]

# The row at height y that holds the span from x, or NULL
proc row_at {x y width} {
    if {![dict exists $::rows_by_height $y]} {
        return NULL
    }
    foreach row [dict get $::rows_by_height $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    return NULL
}

proc clear_of_blockages {x0 y0 x1 y1} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            return 0
        }
    }
    return 1
}

# Lattice points over the core at about the given pitch, where both rows of a group lie outside the keep-outs
proc lattice {pitch} {
    set core [$::block getCoreArea]
    set columns [expr {max(1, round([microns [$core dx]] / $pitch))}]
    set lines [expr {max(1, round([microns [$core dy]] / $pitch))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $lines}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set center_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
            set center_y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
            set x [expr {[$core xMin] + round(($center_x - $::span / 2.0 - [$core xMin]) / $::site_width) * $::site_width}]
            set y [expr {[$core yMin] + round(($center_y - $::row_height - [$core yMin]) / $::row_height) * $::row_height}]
            if {[row_at $x $y $::span] ne "NULL" && [row_at $x [expr {$y + $::row_height}] $::span] ne "NULL"
                && [clear_of_blockages $x $y [expr {$x + $::span}] [expr {$y + 2 * $::row_height}]]} {
                lappend points [list $x $y]
            }
        }
    }
    list $columns $lines [microns $step_x] [microns $step_y] $points
}

# The keep-outs drop some lattice points, so of the lattices within 15% of the pitch the one whose count
# comes nearest the wanted one is taken.
set best {}
for {set percent -15} {$percent <= 15} {incr percent} {
    set candidate [lattice [expr {$pitch * (1.0 + $percent / 100.0)}]]
    set miss [expr {abs([llength [lindex $candidate end]] - $groups)}]
    if {$best eq "" || $miss < $best_miss} {
        set best $candidate
        set best_miss $miss
    }
}
lassign $best columns lines step_x step_y points

# Flip-flops and clock gates stay where detailed placement put them, so that the clock tree sees the same
# sinks as without spares. Each group goes to the nearest place within a quarter step of its lattice point
# that no clocked cell covers, and the logic under it gives way.
set clocked_cells {}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [clocked [$inst getMaster]]} {
        lappend clocked_cells $inst
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
dict for {height stretches} $taken {
    dict set taken $height [lsort -integer -index 0 $stretches]
}

# Stretches of the rows at height y between x0 and x1 that no clocked cell covers
proc clear_stretches {y x0 x1} {
    set clear {}
    if {![dict exists $::rows_by_height $y]} {
        return $clear
    }
    set cells [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    foreach row [dict get $::rows_by_height $y] {
        set box [$row getBBox]
        set left [expr {max($x0, [$box xMin])}]
        set end [expr {min($x1, [$box xMax])}]
        foreach cell $cells {
            lassign $cell cell_left cell_right
            if {$cell_right <= $left || $cell_left >= $end} {
                continue
            }
            if {$cell_left > $left} {
                lappend clear [list $left $cell_left]
            }
            set left [expr {max($left, $cell_right)}]
        }
        if {$end > $left} {
            lappend clear [list $left $end]
        }
    }
    return $clear
}

# Nearest place to x, y within the window where both rows are clear over the span, as {x y}, or empty
proc nearest_clear {x y window} {
    set best {}
    set best_cost 0
    set first [expr {$y - $window / $::row_height * $::row_height}]
    for {set height $first} {$height <= $y + $window} {incr height $::row_height} {
        set upper_height [expr {$height + $::row_height}]
        foreach lower [clear_stretches $height [expr {$x - $window}] [expr {$x + $window + $::span}]] {
            foreach upper [clear_stretches $upper_height [expr {$x - $window}] [expr {$x + $window + $::span}]] {
                set left [expr {max([lindex $lower 0], [lindex $upper 0])}]
                set right [expr {min([lindex $lower 1], [lindex $upper 1])}]
                if {$right - $left < $::span} {
                    continue
                }
                set at [expr {min(max($x, $left), $right - $::span)}]
                set cost [expr {abs($at - $x) + abs($height - $y)}]
                if {![llength $best] || $cost < $best_cost} {
                    set best [list $at $height]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# Groups, each input tied in turn, no tie cell taking more than spare_tie_loads of them
set window [expr {int(min($step_x, $step_y) / 4.0 * $micron)}]
set spares {}
set group 0
foreach point $points {
    set place [nearest_clear {*}$point $window]
    if {![llength $place]} {
        error "no place clear of clocked cells near [microns [lindex $point 0]] [microns [lindex $point 1]] um"
    }
    lassign $place x y
    foreach {role master upper offset} $layout {
        set row [row_at $x [expr {$y + $upper * $row_height}] $span]
        set inst [odb::dbInst_create $block $master spare_${group}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$x + $offset}] [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend spares $inst
    }
    set index 0
    foreach input $inputs {
        lassign $input role pin
        set tie spare_${group}_tie[expr {$index / $spare_tie_loads}]
        set net [$block findNet ${tie}_out]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${tie}_out]
            [[$block findInst $tie] findITerm $tie_output] connect $net
        }
        [[$block findInst spare_${group}_$role] findITerm $pin] connect $net
        incr index
    }
    incr group
}
connect_supplies

# Repair, the tree builder and the later legalizations leave the spares as they are
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# The logic under each group gives way, the clocked cells locked meanwhile
set before [dict create]
foreach inst [$block getInsts] {
    dict set before $inst [$inst getLocation]
}
foreach inst $clocked_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $clocked_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {inst location} $before {
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
foreach inst $spares {
    if {![$inst isFixed]} {
        error "[$inst getName] lost its fixed place"
    }
}

set spare_area [expr {$group * $group_area}]
estimate_parasitics -placement
set figures [list \
    "cell area before (um2)" [format %.1f $cell_area] \
    "logic area (um2)" [format %.1f $logic_area] \
    "group area (um2)" [format %.2f $group_area] \
    "group size (um)" [format "%.2f x %.2f" [microns $span] [microns [expr {2 * $row_height}]]] \
    "groups wanted" $groups \
    "pitch wanted (um)" [format %.1f $pitch] \
    "lattice (um)" [format "%d x %d at %.1f x %.1f" $columns $lines $step_x $step_y] \
    "groups placed" $group \
    "spare cells" [llength $spares] \
    "spare area (um2)" [format %.1f $spare_area] \
    "share of the cell area (%)" [format %.2f [expr {100.0 * $spare_area / $cell_area}]] \
    "logic cells moved" $moved]
set summary $::env(BUILD)/9_spare_cells.rpt
set report [open $summary w]
foreach {name value} $figures {
    puts [format "%-28s %s" $name $value]
    puts $report [format "%-28s %s" $name $value]
}
puts $report "\ngroup    x (um)    y (um)"
for {set index 0} {$index < $group} {incr index} {
    set box [[$block findInst spare_${index}_[lindex $layout 0]] getBBox]
    puts $report [format "%5d %9.2f %9.2f" $index [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
tee -file $summary -append {report_worst_slack -max -digits 3}
tee -file $summary -append {report_design_area}

save_stage 9_spare_cells
