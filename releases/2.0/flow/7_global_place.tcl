# Global placement, timing driven at the slow corner in functional mode
source [file join [file dirname [info script]] settings.tcl]
open_stage 6_scan
read_sdc $::env(SDC)

# A buffer at every port. scan_en and scan_mode are constant under case analysis in both modes, so
# buffer_ports passes them over and they get theirs here.
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer
}

# The ring's ring_clk registers and clock gates in a fence along the east side of the macro rows, from the north
# edge to the south edge: its shift register runs from ring_in on the north edge to ring_out below it on the
# south edge, and scan chain 7, which holds these registers, runs between the same edges. Unfenced, the placer
# drew them west along the north band toward the settings' users, and chain 7 ended 1,960 um from scan_out[7].
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set rows_end 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set rows_end [expr {max($rows_end, [[$inst getBBox] xMax])}]
    }
}
set core [$block getCoreArea]
set fence_x [expr {$rows_end + round($macro_halo * $micron)}]
set region [odb::dbRegion_create $block ring_fence]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $fence_x [$core yMin] [expr {$fence_x + round($ring_fence_width * $micron)}] [$core yMax]
set group [odb::dbGroup_create $region ring_fence]
set members [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
    dict set members [sta::sta_to_db_inst $cell] 1
}
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
    dict set members [$iterm getInst] 1
}
foreach inst [dict keys $members] {
    $group addInst $inst
}
puts "ring fence: [dict size $members] cells, x [expr {double($fence_x) / $micron}] um, $ring_fence_width um wide"

global_placement -timing_driven -density $place_density

save_stage 7_global_place
