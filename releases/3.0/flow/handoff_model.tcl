# Hand-off: the block's timing model at one corner, in a session that loads that corner alone
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set handoff $::env(HANDOFF)
set corner $::env(CORNER)

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(BUILD)/$::env(FINAL).odb
read_spef $handoff/$::env(DESIGN)_$corner.spef

# The model's constraints leave out the ports' driving cell, which the model would otherwise count into
# every arc
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name $::env(DESIGN)_$corner $handoff/$::env(DESIGN)_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3 -digits 3
