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

# Order of one stripe. The flops are split at their median height into an outward and a return half, each cut
# into columns that are walked up and down in turn. Outward runs west from the east end of the stripe and the
# return comes back east, so both ends of the stripe lie next to its chain's riser.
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

# Order of a riser or of the ring's flops, from north to south: slabs of the given height from the top down,
# each walked east and west in turn
proc descend {flops slab_height} {
    set slabs [dict create]
    foreach inst $flops {
        set point [list $inst {*}[center $inst]]
        dict lappend slabs [expr {int(floor([lindex $point 2] / $slab_height))}] $point
    }
    set order {}
    set east 0
    foreach key [lreverse [lsort -integer [dict keys $slabs]]] {
        set slab [lsort -real -index 1 [dict get $slabs $key]]
        if {!$east} {
            set slab [lreverse $slab]
        }
        set east [expr {!$east}]
        foreach point $slab {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Risers: equal bands, one a core chain in the order of their scan_in pins from west to east, as wide as the
# pins' spacing. The placer leaves the column east of the macro rows, where the pins stand, to the ring's fence
# and puts no core flop there, so the risers end at the macro rows' east end instead.
set core_right [expr {double([[$block getCoreArea] xMax]) / $micron}]
set rows_end 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set rows_end [expr {max($rows_end, double([[$inst getBBox] xMax]) / $micron)}]
    }
}
set pin_x {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend pin_x [list $chain [lindex [port_location "scan_in\[$chain\]"] 0]]
}
set pin_x [lsort -real -index 1 $pin_x]
set riser_width [expr {2.0 * ($core_right - [lindex $pin_x end 1])}]
set riser_start [expr {$rows_end - $core_chains * $riser_width}]
set riser_of [dict create]
set riser 0
foreach item $pin_x {
    dict set riser_of [lindex $item 0] $riser
    incr riser
}
puts [format "risers from %.2f um, %.2f um wide" $riser_start $riser_width]

# Each core flop east of riser_start goes to the riser under it, the rest to the stripes
set riser_flops [dict create]
set stripe_flops {}
foreach inst $core_flops {
    set x [lindex [center $inst] 0]
    if {$x >= $riser_start} {
        dict lappend riser_flops [expr {min($core_chains - 1, int(floor(($x - $riser_start) / $riser_width)))}] $inst
    } else {
        lappend stripe_flops [list $inst [lindex [center $inst] 1]]
    }
}

# Stripes from north to south, each sized so that every core chain holds an equal share of the core flops with
# its riser's. A stripe starts and ends at its east end, next to the risers. The chain of the northernmost stripe
# has little riser above it and the chain of the southernmost little below it, so those two stripes go to the two
# westmost risers, where the hop from the stripe's east end to the pin is shortest; the middle stripes go to the
# other risers from west to east.
set stripe_order [list [lindex $pin_x 0] {*}[lrange $pin_x 2 end] [lindex $pin_x 1]]
set count [llength $core_flops]
set stripe_flops [lreverse [lsort -real -index 1 $stripe_flops]]
set chains [lrepeat $scan_chain_count {}]
set stripe_top [dict create]
set first 0
set placed_count 0
foreach item $stripe_order {
    set chain [lindex $item 0]
    set riser [dict get $riser_of $chain]
    set in_riser [expr {[dict exists $riser_flops $riser] ? [llength [dict get $riser_flops $riser]] : 0}]
    set share [expr {($chain + 1) * $count / $core_chains - $chain * $count / $core_chains}]
    set take [expr {max(0, $share - $in_riser)}]
    if {$item eq [lindex $stripe_order end]} {
        set take [expr {[llength $stripe_flops] - $first}]
    }
    set stripe {}
    foreach entry [lrange $stripe_flops $first [expr {$first + $take - 1}]] {
        lappend stripe [lindex $entry 0]
    }
    set top [expr {$first < [llength $stripe_flops] ? [lindex $stripe_flops $first 1] : 0.0}]
    incr first $take

    # The riser above the stripe's top, the stripe, then the riser below it
    set above {}
    set below {}
    if {[dict exists $riser_flops $riser]} {
        foreach inst [dict get $riser_flops $riser] {
            if {[lindex [center $inst] 1] > $top} {
                lappend above $inst
            } else {
                lappend below $inst
            }
        }
    }
    lset chains $chain [concat [descend $above $scan_slab_height] [snake $stripe $scan_column_width] \
        [descend $below $scan_slab_height]]
}
lset chains $core_chains [descend $ring_flops $scan_slab_height]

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


proc place_near {inst location} {
    set master [$inst getMaster]
    set box [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(round([lindex $location 0] * $::micron), [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max(round([lindex $location 1] * $::micron), [$box yMin]), [$box yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitching: scan_in through a new buffer to the first flop, each Q to the next SCD, the last Q through the
# lock-up latch and its mux to the buffer of scan_out, whose tie-low from the RTL is swept away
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

    # Lock-up latch: open while the chain's clock is low, so that scan_out changes half a shift period after the
    # edge that moved the chain, and the next instance's first flop keeps that margin of hold whatever the skew
    # between the two instances. While scan_en is low the mux passes it by, so that in the functional mode the
    # port follows the last flop as before. Its reset is tied inactive.
    set clock_port [expr {$index == $scan_chain_count - 1 ? "ring_clk" : "clk"}]
    set last [lindex $chain end]
    set enable [[$last findITerm SCE] getNet]
    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_latch] "scan_lockup_$index"]
    set tie [odb::dbInst_create $block [$db findMaster $scan_lockup_tie] "scan_lockup_tie_$index"]
    set mux [odb::dbInst_create $block [$db findMaster $scan_lockup_mux] "scan_lockup_mux_$index"]
    set tie_net [odb::dbNet_create $block "scan_lockup_hi_$index"]
    set latched [odb::dbNet_create $block "scan_lockup_q_$index"]
    set passed [odb::dbNet_create $block "scan_lockup_out_$index"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$block findBTerm $clock_port] getNet]
    [$latch findITerm Q] connect $latched
    [$mux findITerm A0] connect $previous
    [$mux findITerm A1] connect $latched
    [$mux findITerm S] connect $enable
    [$mux findITerm X] connect $passed
    foreach inst [list $latch $tie $mux] {
        place_near $inst [port_location $out_port]
    }
    set previous $passed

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
    set first [center [lindex $chain 0]]
    set in_at [port_location "scan_in\[$index\]"]
    set out_at [port_location "scan_out\[$index\]"]
    set hop_in [expr {abs([lindex $first 0] - [lindex $in_at 0]) + abs([lindex $first 1] - [lindex $in_at 1])}]
    set hop_out [expr {abs([lindex $here 0] - [lindex $out_at 0]) + abs([lindex $here 1] - [lindex $out_at 1])}]
    puts [format "chain %d %-5s %5d flops, %8.0f um between flops, hops %5.0f um in and %5.0f um out, ends on %s" \
        $index $clock [llength $chain] $wire $hop_in $hop_out [[lindex $chain end] getName]]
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
