# Checks of a placed database in one mode: constraints, macros and supplies
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(CHECK_STAGE)
open_stage $stage

set failures {}

# Every constraint must read cleanly; an object that matches nothing is only a warning to the timer
tee -variable sdc_log [list read_sdc $::env(SDC)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "constraints: $line"
    }
}

# No unconstrained endpoint, unclocked register, port without delay or untimed loop
tee -variable setup_log {check_setup -verbose}
foreach line [split [string trim $setup_log] "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}

# Macros: inside the core, on the manufacturing grid, fixed, and clear of each other
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend failures "no macro found"
}

# Supplies: every supply pin on a net, and each net's grid in one piece. Before legalization the cells
# sit off the rails, so only the grid and the macros are checked then.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
set legal [expr {[string index $stage 0] >= 9}]
foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
        lappend failures "power grid: $net is not connected ($message)"
    }
}

puts "checks of $stage in mode $::env(MODE): [llength $failures] failures"
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
