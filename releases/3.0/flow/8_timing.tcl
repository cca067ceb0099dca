# Timing after global placement: slow corner, functional mode, with the SDC's derates and uncertainties
source [file join [file dirname [info script]] settings.tcl]
open_stage 7_global_place
read_sdc $::env(SDC)
estimate_parasitics -placement

set summary $::env(BUILD)/8_timing.rpt
tee -file $summary {report_wns -digits 3}
tee -file $summary -append {report_tns -digits 3}
tee -file $summary -append {report_worst_slack -max -digits 3}
tee -file $summary -append {report_worst_slack -min -digits 3}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $::env(BUILD)/8_timing_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $::env(BUILD)/8_timing_hold.rpt
