# Hand-off: the block's timing model of one mode at one corner, in a session that loads that corner alone. The
# functional mode's models are iru_CORNER, the shift mode's iru_shift_CORNER (MODEL_TAG shift_).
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
set model $::env(DESIGN)_[expr {[info exists ::env(MODEL_TAG)] ? $::env(MODEL_TAG) : ""}]$corner
write_timing_model -library_name $model $handoff/$model.lib
report_checks -path_delay min_max -format end -group_path_count 3 -digits 3
