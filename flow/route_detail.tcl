source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

load_corner_stage global_route
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers

# DETAILED ROUTE
file mkdir $build/route
detailed_route -output_drc $build/route/drc.rpt -verbose 1

# ANTENNAS
# The router cures most antenna violations itself, and a second round with diodes takes what it leaves.
set antennas [check_antennas -report_file $build/route/antenna.rpt]
puts "antenna violations after routing: $antennas"
if {$antennas} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $build/route/drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/route/antenna.rpt]
    puts "antenna violations after the second round: $antennas"
}

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

check_constraints
check_macros
check_supplies
save_stage route

# ROUTED TIMING
# The database is saved first, because extraction drops the router's patches.
read_extracted_parasitics $build/route
report_stage_timing route $build/route/timing.rpt
