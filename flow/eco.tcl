source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

load_corner_stage route
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Sign-off reads the slow corner with 12% more wire capacitance and the fast one with 12% less than this
# extraction, so the ECO keeps margins that cover both.
set setup_margin 0.05
set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }

# ROUTED TIMING
file mkdir $build/eco
extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing eco_before $build/eco/timing_before.rpt
set worst_setup [expr {min([corner_slack slow max], [corner_slack fast max])}]
set worst_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
            list [[$term getInst] getName] [[$term getMTerm] getName] [[$term getInst] getLocation]
        }]]
    }
    return $pins
}

# REPAIR
# Only nets whose pins changed or moved lose their wires; the router keeps the rest.
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap
    detailed_placement
    set after [net_pins]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "ECO: $touched nets changed"
    global_route -end_incremental
    detailed_route -output_drc $build/eco/drc.rpt -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set antennas [check_antennas -report_file $build/eco/antenna.rpt]
    puts "antenna violations after the ECO: $antennas"
} else {
    puts "ECO: nothing to repair"
}

check_port_buffers
check_constraints
check_macros
check_supplies
save_stage eco

extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing eco $build/eco/timing.rpt
