# Scan flops: each flop with reset becomes its scan twin
source [file join [file dirname [info script]] settings.tcl]
open_stage 5_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} {
        lappend flops $inst
    }
}

# The twin has two more pins, so odb cannot swap the master in place. The new instance takes the old one's
# name and nets. SCE goes to scan_en now, as it will in the chains. SCD takes the flop's own Q until the
# chains are stitched after global placement, which holds the flop in shift and needs no tie cells.
set swapped [dict create]
foreach old $flops {
    set name [$old getName]
    set twin [scan_twin [[$old getMaster] getName]]
    $old rename "$name.plain"
    set new [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$new findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set output [[$new findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "$name.scan_q"]
        [$new findITerm Q] connect $output
    }
    [$new findITerm SCD] connect $output
    [$new findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $old
    dict incr swapped $twin
}
connect_supplies

dict for {twin count} $swapped {
    puts [format "%-20s %6d" $twin $count]
}
puts [format "%-20s %6d" total [llength $flops]]

save_stage 6_scan
