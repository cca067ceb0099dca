# Floorplan: the 4:1 outline of release 3.0, sized from its own netlist at the start utilization
source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)

# Cell and macro area. Every flop is counted at the size of its scan twin, which replaces it right after the
# floorplan, so the start utilization holds for the design with scan.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die is core_aspect times as wide as tall and the core sits inside it by the margins on each side:
# (aspect h - 2 mx)(h - 2 my) = core area, solved for the die height h. The margins are whole sites and rows,
# so the core stays on the placement grid.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_master $found
    }
}
set site_width [expr {double([$site_master getWidth]) / $micron}]
set row_height [expr {double([$site_master getHeight]) / $micron}]
set mx $core_margin_x
set my $core_margin_y
set a $core_aspect

proc core_size {cells macros} {
    set core_area [expr {($cells + $macros) / $::core_utilization}]
    set b [expr {-2.0 * ($::a * $::my + $::mx)}]
    set c [expr {4.0 * $::mx * $::my - $core_area}]
    set height [expr {(-$b + sqrt($b * $b - 4.0 * $::a * $c)) / (2.0 * $::a)}]
    set rows [expr {round(($height - 2.0 * $::my) / $::row_height)}]
    set core_height [expr {$rows * $::row_height}]
    set width [expr {$::a * ($core_height + 2.0 * $::my)}]
    set sites [expr {round(($width - 2.0 * $::mx) / $::site_width)}]
    return [list [expr {$sites * $::site_width}] $core_height]
}

lassign [core_size $cell_area $macro_area] core_width core_height
set die_width [expr {$core_width + 2.0 * $mx}]
set die_height [expr {$core_height + 2.0 * $my}]

# The die-area goal, and the largest cell area with scan whose die, rounded to rows and sites as above, stays
# within it
set die_area [expr {$die_width * $die_height}]
set low 0.0
set high [expr {$core_utilization * $die_area_goal}]
while {$high - $low > 1.0} {
    set middle [expr {($low + $high) / 2.0}]
    lassign [core_size $middle $macro_area] width height
    if {($width + 2.0 * $mx) * ($height + 2.0 * $my) <= $die_area_goal} {
        set low $middle
    } else {
        set high $middle
    }
}
set cell_ceiling $low
if {$die_area > $die_area_goal} {
    error [format "die %.2f x %.2f um is %.0f um2, over the goal of %.0f um2" $die_width $die_height $die_area \
        $die_area_goal]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

set figures [list \
    "cell area with scan (um2)" [format %.1f $cell_area] \
    "macro area (um2)" [format %.1f $macro_area] \
    "core (um)" [format "%.2f x %.2f" $core_width $core_height] \
    "die (um)" [format "%.2f x %.2f" $die_width $die_height] \
    "die area (um2)" [format "%.0f (goal at most %.0f)" $die_area $die_area_goal] \
    "cell area ceiling (um2)" [format "%.0f with scan, after rounding to rows and sites" $cell_ceiling] \
    "outline ratio" [format %.3f [expr {$die_width / $die_height}]] \
    "start utilization (%)" [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]]
set report [open $::env(BUILD)/2_floorplan.rpt w]
foreach {name value} $figures {
    puts [format "%-28s %s" $name $value]
    puts $report [format "%-28s %s" $name $value]
}
close $report

save_stage 2_floorplan
