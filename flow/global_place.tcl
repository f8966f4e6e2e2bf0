source [file dirname [info script]]/common.tcl

load_stage pdn
read_constraints $::env(FLOW_SDC)
read_wire_values
set_routing_layers -signal $routing_layers

# GLOBAL PLACEMENT
# Timing-driven placement has failed on IHP in other flows, so a failure falls back to placement by wire length.
if {[catch {global_placement -timing_driven -density $placement_density -random_seed $placement_seed} message]} {
    puts "timing-driven placement failed ($message), placing by wire length"
    global_placement -density $placement_density -random_seed $placement_seed
}

check_constraints
check_macros
check_supplies
save_stage global_place
