# Power grid: Metal1 rails, TopMetal1 straps over the block, Metal5 straps across the SRAMs
source [file join [file dirname [info script]] settings.tcl]
open_stage 4_pins

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Its TopMetal1 straps are the block's supply pins, where the SoC's TopMetal2 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid. The macros' supply pins run upright on Metal4, so Metal5 straps across each macro meet them
# and the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [list $north_row_master $south_row_master] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 5_grid
