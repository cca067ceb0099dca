# Metal-only change on the routed database of the release before: cells rewired as the patch file says,
# and only the nets that it touches routed again
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

foreach lib [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_BASE)
set_dont_use $dont_use_cells
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Patch
proc patch_lines {path} {
    set channel [open $path]
    set lines {}
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line ne ""} {
            lappend lines $number $line
        }
    }
    close $channel
    return $lines
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

global_route -start_incremental

set losing {}
set gaining {}
set moved 0
foreach {number line} [patch_lines $::env(ECO_PATCH)] {
    switch -- [lindex $line 0] {
        net {
            set name [lindex $line 1]
            if {[llength $line] != 2 || [$block findNet $name] ne "NULL"} {
                error "patch line $number: a new net needs a name that is not in use: $line"
            }
            odb::dbNet_create $block $name
        }
        pin {
            if {[llength $line] != 6} {
                error "patch line $number: expected pin INSTANCE CELL PIN FROM TO: $line"
            }
            lassign $line kind inst_name cell pin from to
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
                error "patch line $number: no instance $inst_name of $cell"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "patch line $number: $cell has no pin $pin"
            }
            set net [$iterm getNet]
            if {[net_name $net] ne $from} {
                error "patch line $number: $inst_name/$pin is on [net_name $net], not $from"
            }
            set target [$block findNet $to]
            if {$target eq "NULL"} {
                error "patch line $number: no net $to"
            }

            # The spares and their ties are dont_touch against the layout's own commands, and stay so
            set held {}
            foreach object [list $inst $net $target] {
                if {$object ne "NULL" && [$object isDoNotTouch]} {
                    $object setDoNotTouch 0
                    lappend held $object
                }
            }
            if {$net ne "NULL"} {
                $iterm disconnect
                lappend losing $net
            }
            $iterm connect $target
            foreach object $held {
                $object setDoNotTouch 1
            }
            lappend gaining $target
            incr moved
        }
        default {
            error "patch line $number: unknown kind [lindex $line 0]"
        }
    }
}

# A net that lost a pin is routed again from scratch, since its old wire still reaches that pin. A net that
# only gained pins keeps its wire, and the router adds the branches.
set losing [lsort -unique $losing]
set touched [lsort -unique [concat $losing $gaining]]
foreach net $losing {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach net $touched {
    puts "rerouted net [$net getName], [llength [$net getITerms]] pins"
}
puts "patch: $moved pins moved, [llength $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/16_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

if {[llength [$block getInsts]] != $cells_before} {
    error "the patch changed the number of cells from $cells_before to [llength [$block getInsts]]"
}

set summary $::env(BUILD)/16_eco.rpt
tee -file $summary [list puts "patch $::env(ECO_PATCH) on $::env(ECO_BASE)"]
tee -file $summary -append [list puts "pins moved $moved, nets rerouted [llength $touched]"]
tee -file $summary -append [list puts "antenna violations [check_antennas]"]
tee -file $summary -append [list puts "router violations [router_violations $::env(BUILD)/16_eco_drc.rpt]"]

save_stage 16_eco
