# gatesyn script: one module of the design, mapped onto the spare cells' types, for a metal-only change.
# Arguments: the output netlist, then the RTL files. SPARE_TOP names the module (iru_ring, release 1.1's
# change, where it is not set).
set out [lindex $argv 0]
set_thread_count $::env(THREADS)
read_liberty $::env(CELL_SLOW_LIB)

# Flip-flops and clock gates stay as the main synthesis maps them, since the change keeps every register
set spare_types [concat $::env(SPARE_TYPES) sg13g2_dfrbpq_1 sg13g2_lgcp_1 sg13g2_tiehi sg13g2_tielo]
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name ni $spare_types} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set top [expr {[info exists ::env(SPARE_TOP)] ? $::env(SPARE_TOP) : "iru_ring"}]
read_rtl -top $top {*}[lrange $argv 1 end]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
synthesize
report_cell_usage
write_netlist $out
