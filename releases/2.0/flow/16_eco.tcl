# Metal-only change on the routed database of the release before, first step: cells rewired as the patch
# file says, the touched nets' wires taken off, and the patched DEF and the list of those nets written
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

foreach lib [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_BASE)
set_dont_use $dont_use_cells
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
    expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}
}

# The database escapes the brackets of bus bits, and the patch writes them plain
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

set losing {}
set gaining {}
set moved 0
set used {}
set eco_layers {}
foreach {number line} [patch_lines $::env(ECO_PATCH)] {
    switch -- [lindex $line 0] {
        net {
            set name [lindex $line 1]
            if {[llength $line] != 2 || [find_object Net $name] ne "NULL"} {
                error "patch line $number: a new net needs a name that is not in use: $line"
            }
            odb::dbNet_create $block $name
        }
        use {
            if {[llength $line] != 3} {
                error "patch line $number: expected use INSTANCE CELL: $line"
            }
            lassign $line kind inst_name cell
            set inst [find_object Inst $inst_name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
                error "patch line $number: no instance $inst_name of $cell"
            }
            if {![$inst isDoNotTouch]} {
                error "patch line $number: $inst_name is not a held spare cell"
            }
            $inst setDoNotTouch 0
            lappend used $inst_name
        }
        layers {
            if {[llength $line] != 3 || [llength $eco_layers] != 0} {
                error "patch line $number: expected one line layers BOTTOM TOP: $line"
            }
            foreach layer [lrange $line 1 2] {
                if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
                    error "patch line $number: no layer $layer"
                }
            }
            set eco_layers [lrange $line 1 2]
        }
        pin {
            if {[llength $line] != 6} {
                error "patch line $number: expected pin INSTANCE CELL PIN FROM TO: $line"
            }
            lassign $line kind inst_name cell pin from to
            set inst [find_object Inst $inst_name]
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
            set target [find_object Net $to]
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

# Every touched net is routed again from scratch, in a session of its own (16_eco_route.tcl) in which all
# other wires are held, since the router moves the wires around a change when it may. A net that gained
# pins is rerouted whole too, so that its new branch keeps to the patch's layers.
set touched [lsort -unique [concat $losing $gaining]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength [$block getInsts]] != $cells_before} {
    error "the patch changed the number of cells from $cells_before to [llength [$block getInsts]]"
}

set channel [open $::env(BUILD)/16_eco_nets.txt w]
puts $channel "layers [expr {[llength $eco_layers] ? $eco_layers : [split $signal_layers -]}]"
foreach net $touched {
    puts $channel "net [$net getName]"
    puts "rerouted net [net_name $net], [llength [$net getITerms]] pins"
}
close $channel

set summary $::env(BUILD)/16_eco_patch.rpt
tee -file $summary [list puts "patch $::env(ECO_PATCH) on $::env(ECO_BASE)"]
tee -file $summary -append [list puts "spare cells used [llength $used]: [join $used {, }]"]
tee -file $summary -append [list puts "pins moved $moved, nets rerouted [llength $touched]"]
write_def $::env(BUILD)/16_eco_patched.def
