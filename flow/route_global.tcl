source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

load_corner_stage cts
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers

# GLOBAL ROUTE
# Capacity cuts on the lower layers keep Metal2 from crowding, which is what slows the detailed route most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# A route that ends with overflow stops the stage, and the congestion report tells where.
file mkdir $build/global_route
global_route -congestion_report_file $build/global_route/congestion.rpt -verbose

# GLOBAL ROUTE TIMING
# Repair on global routes is slow and gains little, so a setup miss of over 0.3 ns stops the stage here.
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair $build/global_route/timing_before_repair.rpt
set setup [corner_slack slow max]
if {$setup < -0.3} {
    error "setup slack on global routes is $setup ns; see $build/global_route/timing_before_repair.rpt"
}

# REPAIR
repair_design
repair_timing -setup -hold -hold_margin 0.1 -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $build/global_route/antenna.rpt

estimate_parasitics -global_routing
report_stage_timing global_route $build/global_route/timing.rpt

check_constraints
check_macros
check_supplies
save_stage global_route
