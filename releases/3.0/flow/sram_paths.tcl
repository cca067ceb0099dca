# Read paths of the SRAMs: setup at the slow corner and hold at the fast one, from the macros' data outputs to
# their registers, on the final database with the parasitics of one corner
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_scenes $::env(FINAL) [list read_spef $::env(SPEF)]

set block [ord::get_db_block]
set scene $::env(CORNER)
set delay [expr {[string match slow* $scene] ? "max" : "min"}]
set report [open $::env(REPORT) w]
puts $report [format "%-26s %-18s %-5s %9s %s" macro scene check "slack ns" "worst endpoint"]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set paths [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay $delay -scenes $scene \
        -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no $delay paths from $name/A_DOUT* at $scene"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    puts $report [format "%-26s %-18s %-5s %9.3f %s (%d endpoints)" $name $scene \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]] [llength $paths]]
}
close $report
puts [exec cat $::env(REPORT)]
