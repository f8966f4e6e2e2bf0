source [file dirname [info script]]/common.tcl

read_layouts
read_views
read_verilog $build/synth/$top.v
link_design $top
read_constraints $::env(FLOW_SDC)
check_constraints

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.48
set row_height 3.78
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# SUPPLY NETS
# The connection rules are kept in the database, so every later stage connects its new cells by global_connect.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# TRACKS
# Pitches of 0.48 in x and 0.42 in y fall on the cells' pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$die_width - $core_margin_x}]
set top_edge [expr {$die_height - $core_margin_y}]
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
# Places measured from the west or south edge round up, those from the east or north edge round down, so no channel shrinks.
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}
lassign [macro_size u_row_ram0.u_sram] row_width row_height_macro
lassign [macro_size u_kernel_ram.u_sram] kernel_width kernel_height
lassign [macro_size u_band_ram0.u_sram] band_width band_height

# The row buffers stand along the north edge with their pins facing south, leaving the ring's gap between them.
set row_y [snap_down [expr {$top_edge - $channel - $row_height_macro}] 0.42]
place_macro -macro_name u_row_ram0.u_sram -location [list [snap_up [expr {$left + $channel}] 0.48] $row_y] -orientation R0 -exact
place_macro -macro_name u_row_ram1.u_sram -location [list [snap_down [expr {$right - $channel - $row_width}] 0.48] $row_y] -orientation R0 -exact

# The kernel SRAM sits mid-die under the row buffers, pins facing south to the lanes.
set kernel_y [snap_down [expr {$row_y - $kernel_channel - $kernel_height}] 0.42]
place_macro -macro_name u_kernel_ram.u_sram -location [list [snap_down [expr {($left + $right - $kernel_width) / 2}] 0.48] $kernel_y] -orientation R0 -exact

# The band SRAMs form a 2 x 2 block at the south-west, the lower pair mirrored so that both pairs face the channel between them.
set band_x0 [snap_up [expr {$left + $channel}] 0.48]
set band_x1 [snap_up [expr {$band_x0 + $band_width + $channel}] 0.48]
set band_y0 [snap_up [expr {$bottom + $channel}] 0.42]
set band_y1 [snap_up [expr {$band_y0 + $band_height + $band_channel}] 0.42]
place_macro -macro_name u_band_ram0.u_sram -location [list $band_x0 $band_y0] -orientation MX -exact
place_macro -macro_name u_band_ram1.u_sram -location [list $band_x1 $band_y0] -orientation MX -exact
place_macro -macro_name u_band_ram2.u_sram -location [list $band_x0 $band_y1] -orientation R0 -exact
place_macro -macro_name u_band_ram3.u_sram -location [list $band_x1 $band_y1] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# KEEP-OUTS
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {round(($x0 - $halo) * $dbu)}] [expr {round(($y0 - $halo) * $dbu)}] \
        [expr {round(($x1 + $halo) * $dbu)}] [expr {round(($y1 + $halo) * $dbu)}]
}

# NARROW CHANNELS
# A soft blockage keeps the placer from filling a narrow channel, which the router needs for the wires that pass it.
proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
set core_box [list $left $bottom $right $top_edge]
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 - $left <= $narrow_channel} { soft_blockage $left $y0 [expr {$x0 - $halo}] $y1 }
    if {$right - $x1 <= $narrow_channel} { soft_blockage [expr {$x1 + $halo}] $y0 $right $y1 }
    if {$y0 - $bottom <= $narrow_channel} { soft_blockage $x0 $bottom $x1 [expr {$y0 - $halo}] }
    if {$top_edge - $y1 <= $narrow_channel} { soft_blockage $x0 [expr {$y1 + $halo}] $x1 $top_edge }
    foreach other $macro_boxes {
        lassign $other u0 v0 u1 v1
        set gap [expr {$u0 - $x1}]
        if {$gap > 0 && $gap <= $narrow_channel && $v0 < $y1 && $y0 < $v1} {
            soft_blockage [expr {$x1 + $halo}] [expr {max($y0, $v0)}] [expr {$u0 - $halo}] [expr {min($y1, $v1)}]
        }
        set gap [expr {$v0 - $y1}]
        if {$gap > 0 && $gap <= $narrow_channel && $u0 < $x1 && $x0 < $u1} {
            soft_blockage [expr {max($x0, $u0)}] [expr {$y1 + $halo}] [expr {min($x1, $u1)}] [expr {$v0 - $halo}]
        }
    }
}

# ROWS
# The kit has no tap or end-cap cells, so rows are only cut round the macros.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
proc ports_like {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName]; break }
        }
    }
    return $names
}
set middle [expr {$die_height / 2}]
set ring_gap_start [expr {double([[[$block findInst u_row_ram0.u_sram] getBBox] xMax]) / $dbu}]
set ring_gap_end [expr {double([[[$block findInst u_row_ram1.u_sram] getBBox] xMin]) / $dbu}]
set_io_pin_constraint -region left:* -pin_names [ports_like {det_*}]
set_io_pin_constraint -region right:$middle-$top_edge -pin_names [ports_like {frow_*}]
set_io_pin_constraint -region right:$bottom-$middle -pin_names [ports_like {band_* vox_*}]
set_io_pin_constraint -region top:$ring_gap_start-$ring_gap_end -pin_names [ports_like {ring_*}]
set_io_pin_constraint -region bottom:* -pin_names [ports_like {clk rst_n scan_* test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

set_routing_layers -signal $routing_layers

check_macros
check_supplies
save_stage floorplan
set outline [open $build/floorplan/outline.txt w]
puts $outline [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ndie_um %.2f %.2f\ncore_um %.2f %.2f %.2f %.2f" \
    $cell_area $macro_area $die_width $die_height $left $bottom $right $top_edge]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $outline [format "macro %s %.2f %.2f %s" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
close $outline
