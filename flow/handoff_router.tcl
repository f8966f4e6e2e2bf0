source [file dirname [info script]]/common.tcl

set handoff $::env(HANDOFF_DIR)
set readback $::env(READBACK_DIR)
set report [open $::env(READBACK_OUT) w]

# VIEWS
# The standard-cell LEF gives only the site of the rows.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $handoff/$top.lef
read_verilog $readback/chip.v
link_design chip

# FLOORPLAN
# The margin is a whole number of both track pitches (0.48 and 0.42), so the block's pins stay on the tracks that
# it was routed on.
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
set inst [$chip_block findInst u_$top]
set master [$inst getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 60.48
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
puts $report [format "block %s %.2f %.2f at %.2f %.2f in a die of %.2f %.2f" [$master getName] $width $height $margin $margin $die_width $die_height]

# SUPPLY
# The chip reaches the block's TopMetal1 straps from TopMetal2, with only the vias between them in the block's grid.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid chip -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 30.0
define_pdn_grid -macro -name block -instances u_$top -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$chip_block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} { incr vias }
        }
    }
    puts $report "supply $net TopVia2 $vias"
    check_power_grid -net $net
}

# SIGNALS
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $readback/router_drc.rpt -verbose 1

set nets 0
set routed 0
foreach net [$chip_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    if {[$net getWire] ne "NULL"} { incr routed }
}
set violations 0
if {[file exists $readback/router_drc.rpt]} {
    set file [open $readback/router_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts $report "signals $nets routed $routed violations $violations"
close $report
