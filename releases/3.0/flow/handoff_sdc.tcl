# Hand-off: the constraints of both modes as the timer reads them, written out whole
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set handoff $::env(HANDOFF)
set design $::env(DESIGN)

# All three corners in one session, each on its own parasitics. The port budgets then take the register
# nearest the mean clock arrival at every corner as their reference pin, since the written file can name
# only one.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set libraries [dict create \
    slow_1p08V_125C [list $::env(CELL_SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] \
    typ_1p20V_25C [list $::env(CELL_TYP_LIB) {*}$::env(MACRO_TYP_LIBS)] \
    fast_1p32V_m40C [list $::env(CELL_FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]
dict for {corner files} $libraries {
    foreach lib $files {
        read_liberty $lib
    }
}
read_db $::env(BUILD)/$::env(FINAL).odb
foreach corner $corners {
    read_spef -name $corner $handoff/${design}_$corner.spef
}

foreach mode {func shift} {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef $corner
    }
}
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# With several corners loaded, the writer names the slow library in every set_driving_cell, which a session
# of another corner can't read. The line is written with the cell alone, so that each corner takes its own.
foreach mode {func shift} {
    set path $handoff/${design}_$mode.sdc
    write_sdc -mode $mode -map_hpins $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    set channel [open $path w]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $channel
}
