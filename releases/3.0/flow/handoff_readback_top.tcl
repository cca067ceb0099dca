# Read-back of the hand-off views: the block placed from its abstract and timed from its Liberty at one corner
set corner $::env(CORNER)
set report $::env(READBACK)/top_$corner.rpt
set design $::env(DESIGN)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(READBACK_LEF)
read_liberty $::env(HANDOFF)/${design}_$corner.lib
read_verilog [file join [file dirname [info script]] handoff_readback_top.v]
link_design iru_readback

# A small die with a margin round the block
set margin 40.0
set master [[ord::get_db] findMaster $design]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set core [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
initialize_floorplan -site CoreSite -die_area $die -core_area $core
place_inst -name u_iru -location [list $margin $margin] -status FIXED

# Outline, pins and obstructions of the placed block, in microns
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $::micron}]
    }
}

proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getName]
    }
    set via [$shape getTechVia]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set inst [[ord::get_db_block] findInst u_iru]
set channel [open $report w]
puts $channel "outline [microns [$inst getBBox]]"
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend layers {*}[shape_layers $shape]
        }
    }
    puts $channel "pin [$mterm getName] [$mterm getSigType] [microns [$iterm getBBox]] [lsort -unique $layers]"
}
set obstructions {}
foreach shape [$master getObstructions] {
    foreach layer [shape_layers $shape] {
        dict incr obstructions $layer
    }
}
dict for {layer count} $obstructions {
    puts $channel "obstruction $layer $count"
}
close $channel

# The SoC's clocks at the block's periods, the block's margins, and the port load that the models were
# written with. Every port is timed at the block's pin against both clocks, so that each arc meets its own.
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set ::clock_tree_built 1
source $::env(MARGINS_SDC)
source $::env(BOUNDARY_SDC)

set inputs [all_inputs -no_clocks]
set_input_delay 0.0 -clock clk $inputs
set_input_delay 0.0 -clock ring_clk -add_delay $inputs
set_output_delay 0.0 -clock clk [all_outputs]
set_output_delay 0.0 -clock ring_clk -add_delay [all_outputs]

# Worst path from each input and to each output, then the clock latency with the block's own tree
foreach port $inputs {
    report_checks -from $port -path_delay min_max -format full -digits 4 >> $report
}
foreach port [all_outputs] {
    report_checks -to $port -path_delay min_max -format full -digits 4 >> $report
}
tee -quiet -file $report -append {puts "latency with the block's tree"}
tee -quiet -file $report -append {report_clock_latency -include_internal_latency -digits 4}
