# Scan chains: stitched by location on the placed flops
source [file join [file dirname [info script]] settings.tcl]
open_stage 9_spare_cells
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc forbidden_end {name} {
    set name [string map {\\ ""} $name]
    foreach pattern $::scan_forbidden_ends {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Flops by clock, the spares aside
set on_ring [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
    dict set on_ring [sta::sta_to_db_inst $cell] 1
}
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[dict exists $on_ring $inst]} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set core_chains [expr {$scan_chain_count - 1}]
puts "scan flops: [llength $core_flops] on clk, [llength $ring_flops] on ring_clk"

# Order of one chain. The flops are split at their median height into an outward and a return half, each cut into
# columns that are walked up and down in turn. Outward runs west from the ports at the east end and the return
# comes back east, so both ends of the chain lie near its ports.
proc snake {flops column_width} {
    set points {}
    foreach inst $flops {
        lappend points [list $inst {*}[center $inst]]
    }
    set by_height [lsort -real -index 2 $points]
    set half [expr {[llength $by_height] / 2}]
    set upper [lrange $by_height $half end]
    set lower [lrange $by_height 0 [expr {$half - 1}]]
    set order {}
    foreach part [list $upper $lower] direction {west east} {
        set columns [dict create]
        foreach point $part {
            dict lappend columns [expr {int(floor([lindex $point 1] / $column_width))}] $point
        }
        set keys [lsort -integer [dict keys $columns]]
        if {$direction eq "west"} {
            set keys [lreverse $keys]
        }
        set up 0
        foreach key $keys {
            set column [lsort -real -index 2 [dict get $columns $key]]
            if {!$up} {
                set column [lreverse $column]
            }
            set up [expr {!$up}]
            foreach point $column {
                lappend order [lindex $point 0]
            }
        }
    }
    return $order
}

# Core flops in bands of equal count, from south to north
set by_height {}
foreach inst $core_flops {
    lappend by_height [list $inst [lindex [center $inst] 1]]
}
set by_height [lsort -real -index 1 $by_height]
set count [llength $by_height]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set flops {}
    foreach item [lrange $by_height $first $last] {
        lappend flops [lindex $item 0]
    }
    lappend chains [snake $flops $scan_column_width]
}
lappend chains [snake $ring_flops $scan_column_width]

# A synchronizer's first stage must not drive a scan output, so the last flop that may end the chain moves to its end.
set ordered {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [forbidden_end [[lindex $chain $end] getName]]} {
        incr end -1
    }
    if {$end < 0} {
        error "no flop may end a chain of [llength $chain]"
    }
    set last [lindex $chain $end]
    set chain [lreplace $chain $end $end]
    lappend chain $last
    lappend ordered $chain
}
set chains $ordered

# Nets left without loads, and the buffers, inverters and ties that drove only them, are removed
proc sweep {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)_?} [[$inst getMaster] getName]]} {
            return
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc place_near {inst location} {
    set master [$inst getMaster]
    set box [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(round([lindex $location 0] * $::micron), [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max(round([lindex $location 1] * $::micron), [$box yMin]), [$box yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitching: scan_in through a new buffer to the first flop, each Q to the next SCD, the last Q to the
# buffer of scan_out, whose tie-low from the RTL is swept away
set index 0
foreach chain $chains {
    set in_port "scan_in\[$index\]"
    set out_port "scan_out\[$index\]"

    set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
    set head [odb::dbNet_create $block "scan_in_$index"]
    [$buffer findITerm X] connect $head
    place_near $buffer [port_location $in_port]

    set previous $head
    foreach flop $chain {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    set port_net [[$block findBTerm $out_port] getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
        sweep $old
    } else {
        if {$driver ne "NULL"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] eq $port_net} {
                    $iterm disconnect
                }
            }
            sweep [[lindex [$driver getITerms] 0] getNet]
        }
        set driver [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$index"]
        [$driver findITerm A] connect $previous
        [$driver findITerm X] connect $port_net
        place_near $driver [port_location $out_port]
    }
    incr index
}
connect_supplies

# Chain order for the shift simulation: one line a chain, then its flops from scan_in to scan_out
set report [open $::env(BUILD)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
set index 0
foreach chain $chains {
    set clock [expr {$index == $scan_chain_count - 1 ? "ring_clk" : "clk"}]
    set wire 0.0
    set last [port_location "scan_in\[$index\]"]
    foreach flop $chain {
        set here [center $flop]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        set last $here
    }
    puts [format "chain %d %-5s %5d flops, %8.0f um between flops, ends on %s" $index $clock [llength $chain] $wire \
        [[lindex $chain end] getName]]
    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $chain]"
    foreach flop $chain {
        puts $report "  [$flop getName]"
    }
    incr index
}
close $report

puts "ports buffered anew: [buffer_bare_ports $scan_port_buffer]"

# The new port buffers are legalized, and the longer scan wires repaired
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

save_stage 10_scan_chains
