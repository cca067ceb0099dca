# Layout settings, by stage

# Floorplan
set core_utilization 0.52
set core_aspect 4.0
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite

# Macros
set north_row_master RM_IHPSG13_1P_256x64_c2_bm_bist
set south_row_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_halo 20.0
set macro_channel 30.0
set macro_gap 20.16

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_group_length 240.0

# Routing: signals stay below TopMetal1, which carries the supply straps, and TopMetal2 is left to the SoC
set signal_layers Metal1-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# Placement
set place_density 0.60
set dont_use_cells {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_sdfbbp_1}

# Each flip-flop with reset has a scan twin of the same drive
proc scan_twin {master} {
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} $master -> base]} {
        return sg13g2_s$base
    }
    return ""
}

# Supply pins of every cell, the SRAMs' periphery (VDD!) and array (VDDARRAY!) included
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Libraries, the previous stage's database and the wire values of the platform
proc open_stage {previous} {
    read_liberty $::env(CELL_SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(BUILD)/$previous.odb
    set_dont_use $::dont_use_cells
    source $::env(PLATFORM)/setRC.tcl
    set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
    write_db $::env(BUILD)/$name.odb
    write_def $::env(BUILD)/$name.def
}
