# Detailed placement after repair of slew, load and fanout
source [file join [file dirname [info script]] settings.tcl]
open_stage 7_global_place
read_sdc $::env(SDC)
estimate_parasitics -placement

# scan_en and scan_mode are constant under case analysis, so their nets need -case_ports to get a tree
repair_design -case_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set summary $::env(BUILD)/9_detail_place.rpt
tee -file $summary {report_wns -digits 3}
tee -file $summary -append {report_tns -digits 3}
tee -file $summary -append {report_worst_slack -max -digits 3}
tee -file $summary -append {report_design_area}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $::env(BUILD)/9_detail_place_setup.rpt

save_stage 9_detail_place
