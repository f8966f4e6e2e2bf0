source [file dirname [info script]]/common.tcl

load_stage scan_swap
read_constraints $::env(FLOW_SDC)

# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 is left to the chip, so the block's supply pins are its TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_vertical
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width -pitch $strap_pitch -offset $strap_offset
# A Metal5 strap near a rail of the other net blocks that rail's via stack to TopMetal1, so the offset and spacing keep them apart.
add_pdn_stripe -grid core -layer $strap_layer_horizontal -width $strap_width -pitch $strap_pitch -offset $rail_strap_offset -spacing $rail_strap_spacing
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_horizontal $strap_layer_vertical]

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, and only Metal5 crosses them.
define_pdn_grid -macro -name sram -cells $srams -voltage_domains CORE -halo $halo -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer_horizontal -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_horizontal]
add_pdn_connect -grid sram -layers [list $strap_layer_horizontal $strap_layer_vertical]

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_constraints
check_macros
save_stage pdn
