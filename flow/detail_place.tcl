source [file dirname [info script]]/common.tcl

load_stage scan_stitch
read_constraints $::env(FLOW_SDC)
read_wire_values
set_routing_layers -signal $routing_layers

# RESET TREES
# The trees go in ahead of repair, so that repair times the rest with their loads and their cells are legalized
# with the others.
source $flow_dir/reset_tree.tcl

# REPAIR
# A setup repair here closes the few input paths that placement leaves short, ahead of the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# PLACED TIMING
estimate_parasitics -placement
set report $build/placed/timing.rpt
file mkdir $build/placed
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_reset_trees $build/placed/reset_tree.rpt

check_constraints
check_macros
check_supplies
save_stage placed
write_verilog $build/placed/placed.v
