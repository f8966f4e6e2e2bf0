source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 8

load_corner_stage $::env(FINAL_FROM)
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers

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
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage_timing final $build/final/timing.rpt
check_antennas -report_file $build/final/antenna.rpt
