# Metal-only change, second step: the touched nets routed in a scratch session read from the patched DEF.
# Every other net is held: it is made special and its wire becomes special wire of the same shapes, so
# that the routers treat it as fixed and route only the touched nets, on the patch's layers.
source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD)/16_eco_patched.def
source $::env(PLATFORM)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The touched nets and the layers, as the first step wrote them
set touched {}
set channel [open $::env(BUILD)/16_eco_nets.txt]
foreach line [split [read $channel] \n] {
    switch -- [lindex [split $line] 0] {
        layers { set eco_layers [lrange [split $line] 1 2] }
        net {
            # Names keep the database's escapes, so the line is not read as a Tcl list
            if {![regexp {^net (\S+)$} $line -> name]} {
                error "cannot read line '$line' of 16_eco_nets.txt"
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the patched DEF"
            }
            if {[$net getWire] ne "NULL"} {
                error "touched net $name still has a wire"
            }
            lappend touched [$net getName]
        }
        "" {}
        default { error "cannot read line '$line' of 16_eco_nets.txt" }
    }
}
close $channel
if {![info exists eco_layers] || [llength $touched] == 0} {
    error "16_eco_nets.txt names no layers or no nets"
}

# Hold every other routed net
set held 0
set held_nets {}
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    $net setSpecial
    lappend held_nets $net
    incr held
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
puts "held $held nets with $held_shapes shapes; routing [llength $touched] nets on [join $eco_layers { to }]"

set_routing_layers -signal [join $eco_layers -]
foreach {layer adjustment} $route_adjustments {
    if {[$tech findLayer $layer] ne "NULL"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_report_file $::env(BUILD)/16_eco_congestion.rpt
detailed_route -output_drc $::env(BUILD)/16_eco_drc.rpt \
    -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers 1]

# Nothing else may have been routed
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getName] ni $touched} {
        error "net [$net getName] was routed, though held"
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "touched net $name has no wire after routing"
    }
}
puts "router violations [router_violations $::env(BUILD)/16_eco_drc.rpt]"
# The held wires are not written: the DEF cannot give some of their shapes as special wire, and only the
# touched nets' wiring is taken from this session
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $::env(BUILD)/16_eco_scratch.def
