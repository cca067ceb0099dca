# Clock tree figures of a final database: cells on the clock nets, insertion delay and skew at the registers
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

set final $::env(FINAL)
open_scenes $final [list read_spef $::env(BUILD)/$final.spef]

# Cells on the clock network, from the clock ports through buffers, inverters and gates
set block [ord::get_db_block]
set cells [dict create]
set gates {}
set registers {}
set nets {}
foreach port {clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            dict incr cells $master
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[regexp {lgcp} $master] && $pin eq "CLK"} {
            lappend gates [$inst getName]
            lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {$pin eq "CLK" && [[$inst getMaster] isSequential]} {
            lappend registers [$inst getName]/CLK
        }
    }
}

set lines {}
set total 0
foreach master [lsort [dict keys $cells]] {
    lappend lines [format "%-28s %6d" $master [dict get $cells $master]]
    incr total [dict get $cells $master]
}
lappend lines [format "%-28s %6d" "clock buffers and inverters" $total]
lappend lines [format "%-28s %6d" "clock gates" [llength $gates]]
lappend lines [format "%-28s %6d" "register clock pins" [llength $registers]]

# Arrival at every register clock pin of clk. The property gives the latest arrival over the scenes, which is
# the slow corner's with the late derate, and the earliest, which is the fast corner's with the early derate.
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    foreach name $registers {
        set pin [get_pins $name]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk"} {
            continue
        }
        lappend arrivals [get_property $pin $property]
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "%-5s clk insertion delay mean %.3f ns, from %.3f to %.3f ns, skew %.3f ns, %d pins" \
        $corner $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
        [llength $arrivals]]
}

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
