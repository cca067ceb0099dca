# Clock tree: the registers' tree first, then an early branch for the SRAM clock pins
source [file join [file dirname [info script]] settings.tcl]
open_stage 10_scan_chains
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# A plan given from outside, for the stage's kept bad input alone
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
    set sram_clock_lead $::env(SRAM_CLOCK_LEAD)
}

# The SRAMs' input hold (about 0.85 ns slow) exceeds a flop's clock-to-output, so their clock pins come off the
# clock while the registers' tree is built, and get a shorter branch of their own after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr

# Early branch from the clock port, built by the tree builder on its own net
set port [$block findBTerm clk]
set root [odb::dbInst_create $block [$db findMaster $sram_branch_root] sram_clock_root]
[$root findITerm A] connect [$port getNet]
set branch [odb::dbNet_create $block sram_clock]
[$root findITerm X] connect $branch
foreach pin $sram_clock_pins {
    $pin connect $branch
}
set box [[lindex [$port getBPins] 0] getBBox]
$root setLocation [$box xMin] [expr {[[$block getCoreArea] yMax] - [[$root getMaster] getHeight]}]
$root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr
detailed_placement

# The branch should lead the registers' mean arrival by sram_clock_lead at the slow corner. Where it leads by
# more, buffers go in ahead of its root, one at a time.
set ::clock_tree_built 1
proc sram_lead {} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $::sram_clock_pins {
        lappend arrivals [get_property [get_pins [[$pin getInst] getName]/A_CLK] arrival_max_rise]
    }
    expr {[mean_clock_arrival clk] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set lead [sram_lead]
set added 0
while {$lead > $sram_clock_lead + $sram_clock_lead_tolerance && $added < 8} {
    insert_buffer -buffer_cell $sram_branch_delay -load_pins [get_pins sram_clock_root/A] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
    detailed_placement
    incr added
    set lead [sram_lead]
}

# The stage stops where the lead ends outside its plan by more than the tolerance, either way: too short a lead
# takes the SRAM reads' margin, too long a one puts hold repair on the SRAM inputs
set miss [expr {$lead - $sram_clock_lead}]
if {abs($miss) > $sram_clock_lead_tolerance} {
    error [format "SRAM branch lead %.3f ns is %+.3f ns off its plan of %.3f ns, beyond %.3f ns, after %d buffers" \
        $lead $miss $sram_clock_lead $sram_clock_lead_tolerance $added]
}

set lines [list \
    [format "registers' mean clk arrival, slow (ns)  %.3f" [mean_clock_arrival clk]] \
    [format "SRAM branch lead, slow (ns)             %.3f" $lead] \
    [format "buffers ahead of the SRAM branch        %d" $added]]
foreach pin $sram_clock_pins {
    set name [[$pin getInst] getName]/A_CLK
    lappend lines [format "%-34s arrival %.3f ns  slew %.3f ns" $name \
        [get_property [get_pins $name] arrival_max_rise] [get_property [get_pins $name] slew_max_rise]]
}
set report [open $::env(BUILD)/11_clock_tree.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
report_clock_latency
report_cts

save_stage 11_clock_tree
