source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

load_corner_stage $::env(FINAL_FROM)
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers

check_port_buffers
check_constraints
check_macros
check_supplies
check_placement -verbose

# FINAL VIEWS
file mkdir $build/final
write_db $build/final/final.odb
write_def $build/final/$top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final/$top.v

# FINAL TIMING
read_extracted_parasitics $build/final
report_stage_timing final $build/final/timing.rpt
check_antennas -report_file $build/final/antenna.rpt

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $build/final/summary.txt w]
puts $summary [format "cells %d\ncell_area_um2 %.0f\ncore_area_um2 %.0f" $cells $cell_area $core_area]
close $summary
puts [exec cat $build/final/summary.txt]
