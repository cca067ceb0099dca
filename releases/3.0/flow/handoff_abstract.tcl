# Hand-off: the block's abstract and its parasitics on the kit's nominal rules
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set handoff $::env(HANDOFF)

read_liberty $::env(CELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(BUILD)/$::env(FINAL).odb
write_abstract_lef $handoff/$::env(DESIGN).lef

source $::env(PLATFORM)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $handoff/$::env(DESIGN)_nominal.spef
