# Global placement, timing driven at the slow corner in functional mode
source [file join [file dirname [info script]] settings.tcl]
open_stage 6_scan
read_sdc $::env(SDC)

# A buffer at every port. scan_en and scan_mode are constant under case analysis in both modes, so
# buffer_ports passes them over and they get theirs here.
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer
}

global_placement -timing_driven -density $place_density

save_stage 7_global_place
