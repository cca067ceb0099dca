# Metal-only change, last step: the spliced DEF read as the ECO's database, with its checks
source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD)/16_eco_spliced.def

set summary $::env(BUILD)/16_eco.rpt
file copy -force $::env(BUILD)/16_eco_patch.rpt $summary
set channel [open $::env(BUILD)/16_eco_nets.txt]
tee -file $summary -append [list puts "routed on [lrange [lindex [split [read $channel] \n] 0] 1 2]"]
close $channel
tee -file $summary -append [list puts "antenna violations [check_antennas]"]
tee -file $summary -append [list puts "router violations [router_violations $::env(BUILD)/16_eco_drc.rpt]"]
save_stage 16_eco
