# Layout settings, by stage

# Floorplan: release 3.0, the 4:1 strip of the long-chirp derivative. The die is sized from its own netlist at
# 52% start utilization, and the stage stops on a die over the release's bound of 2,250,000 um2.
set core_utilization 0.52
set core_aspect 4.0
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set die_area_goal 2250000.0

# Macros
set north_row_master RM_IHPSG13_1P_512x64_c2_bm_bist
set south_row_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_halo 20.0
set macro_channel 30.0
set macro_gap 20.16

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Release 1.5's plan: release 1.4's order of the pins within each edge's group, made by make pin-plan
set pin_plan ../../1.5/flow/pin_plan.tcl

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

# Spare cells: one group of these cells, by role, at this share of the cell area. The inputs are tied low,
# no tie cell taking more loads than the kit's fanout limit of 8.
set spare_cells {inv sg13g2_inv_1 buf sg13g2_buf_2 nand sg13g2_nand2_1 nor sg13g2_nor2_1 mux sg13g2_mux2_1
    flop sg13g2_sdfrbpq_1}
set spare_tie sg13g2_tielo
set spare_tie_loads 8
set spare_share 0.01

# Scan chains. The last chain takes the ring_clk flops, and no chain may end on a synchronizer's first stage.
set scan_chain_count 8
set scan_forbidden_ends {*_sync.first_stage* *_reset_sync.stages\\[0\\]*}
set scan_column_width 20.0
set scan_port_buffer sg13g2_buf_2

# Clock tree. The kit's fanout limit of 8 binds the tree's leaves too. The tree keeps the default wire rule,
# since the builder's own rules name TopMetal2, which is left to the SoC. The SRAM branch's lead is its
# distance ahead of the registers' mean arrival at the slow corner, and the stage stops if the lead ends outside
# the plan by more than the tolerance in either direction. The 512-word macros' longer access needs a lead of
# 0.65 ns, and the branch rooted on an 8x buffer gave 0.584 ns in a first trial, so the root is a 16x buffer.
set cts_cluster_size 8
set cts_ndr none
set sram_branch_root sg13g2_buf_16
set sram_branch_delay sg13g2_buf_2
set sram_clock_lead 0.65
set sram_clock_lead_tolerance 0.05

# Timing repair. Hold into the SRAMs needs a margin, and delay cells are allowed for hold alone.
set setup_margin 0.0
set hold_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Global routing: capacity kept free by layer, then antenna repair with diodes
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Detailed routing
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed database, on extracted wires: setup first, then hold to about release 1.4's margin. Release
# 1.5's two delay cells behind ring_in's pin buffer keep the skew that ring_out to the next ring_in tolerates at the
# fast corner.
set eco_setup_margin 0.3
set eco_hold_margin 0.07
set ring_in_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}

# Each flip-flop with reset has a scan twin of the same drive
proc scan_twin {master} {
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} $master -> base]} {
        return sg13g2_s$base
    }
    return ""
}

# A buffer alone at every port, clock ports aside, where repairs have left logic on the port's net
proc buffer_bare_ports {cell} {
    set block [ord::get_db_block]
    set added 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [$term getName] in {clk ring_clk}} {
            continue
        }
        set others 0
        foreach iterm [$net getITerms] {
            set facing [expr {[$term getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {$facing && ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                incr others
            }
        }
        if {$others} {
            set name [string map {[ _ ] _} [$term getName]]
            insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${name}_port -net_name ${name}_port
            incr added
        }
    }
    return $added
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

# From the clock tree on, both modes at both sign-off corners in one session: setup counts at the slow corner,
# hold at both. The SRAMs' fast view is characterized at -55 C, the kit's nearest to the cells' -40 C. The scenes
# and the wire values come before the SDC, whose port budgets look up the registers' clock arrivals as it is read.
set scenes {slow_1p08V_125C fast_1p32V_m40C shift_slow_1p08V_125C shift_fast_1p32V_m40C}

proc open_scenes {previous parasitics} {
    foreach lib [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS) $::env(CELL_FAST_LIB) $::env(MACRO_FAST_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(BUILD)/$previous.odb
    time_scenes $parasitics
}

proc time_scenes {parasitics} {
    set slow [list $::env(CELL_SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
    set fast [list $::env(CELL_FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]
    set_dont_use $::dont_use_cells
    source $::env(PLATFORM)/setRC.tcl
    set_routing_layers -signal $::signal_layers

    set_mode func
    define_scene slow_1p08V_125C -mode func -liberty $slow
    define_scene fast_1p32V_m40C -mode func -liberty $fast
    set_mode shift
    define_scene shift_slow_1p08V_125C -mode shift -liberty $slow
    define_scene shift_fast_1p32V_m40C -mode shift -liberty $fast
    uplevel #0 $parasitics
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    set_mode func
}

# Worst slack of each scene and path group, appended to a report
proc report_scenes {path} {
    foreach scene $::scenes {
        foreach delay {max min} {
            tee -file $path -append [list puts "\n$scene, [expr {$delay eq "max" ? "setup" : "hold"}]"]
            tee -file $path -append [list report_checks -path_delay $delay -scenes $scene -format slack_only -digits 3]
        }
    }
}

# Hold at the SRAMs' input pins at both corners, and the delay cells that hold repair added
proc report_sram_hold {path} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK" && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    tee -file $path [list puts "hold at [llength $pins] SRAM input pins"]
    foreach scene {slow_1p08V_125C fast_1p32V_m40C} {
        tee -file $path -append [list report_checks -path_delay min -scenes $scene -to $pins -format end \
            -group_path_count 10 -digits 3]
    }

    set count 0
    set area 0.0
    set micron [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $::hold_cells} {
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        }
    }
    tee -file $path -append [list puts [format "delay cells %d, %.1f um2" $count $area]]
    foreach scene {slow_1p08V_125C fast_1p32V_m40C} {
        report_checks -path_delay min -scenes $scene -to $pins -group_path_count 3 -digits 3 \
            -fields {slew capacitance fanout} >> $path
    }
}

# Markers in a report of the detailed router
proc router_violations {path} {
    set channel [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

proc save_stage {name} {
    write_db $::env(BUILD)/$name.odb
    write_def $::env(BUILD)/$name.def
}

# Sign-off's extraction has left a segment off a net where four segments and a via meet at one point on one
# layer, so such nets are routed again, for at most three rounds. Returns the nets routed again.
proc reroute_junctions {stage} {
    set junction_check [file join [file dirname [info script]] checks wire_junctions.py]
    set block [ord::get_db_block]
    set rerouted {}
    for {set round 1} {$round <= 3} {incr round} {
        write_def $::env(BUILD)/${stage}_junctions.def
        set nets [exec python3 $junction_check $::env(BUILD)/${stage}_junctions.def]
        file delete $::env(BUILD)/${stage}_junctions.def
        if {$nets eq ""} {
            return $rerouted
        }
        global_route -start_incremental
        foreach name $nets {
            odb::dbWire_destroy [[$block findNet $name] getWire]
            lappend rerouted $name
        }
        global_route -end_incremental
        detailed_route -output_drc $::env(BUILD)/${stage}_drc.rpt \
            -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
            -top_routing_layer [lindex [split $::signal_layers -] 1]
    }
    error "nets with four segments and a via at one point after three rounds: $nets"
}
