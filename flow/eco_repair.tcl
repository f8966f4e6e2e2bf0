source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

load_corner_stage route
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# The repair aims at the same targets as the release's ECO stage, on the layout timed with the metal fill that
# follows: 0.12 ns of setup and 0.07 ns of hold. Only the ECO's own cells may change: every cell of the start is
# held, so that no start cell moves, changes size or goes. Cells that were held already (the spares) stay held
# when the others are released.
set setup_margin 0.12
set hold_margin 0.07
set handle [open $build/route/new_cells.txt]
set new_cells {}
foreach name [split [string trim [read $handle]] \n] {
    dict set new_cells $name 1
}
close $handle
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}

# FILLED TIMING
metal_fill
read_extracted_parasitics $build/eco/filled
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
report_stage_timing eco_before $build/eco/timing_before.rpt
set worst_setup [expr {min([corner_slack slow max], [corner_slack fast max])}]
set worst_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]

# FANOUT
# Nets that the ECO left with more than eight loads, which repair_design buffers.
proc overloaded {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {$loads > 8} { incr count }
    }
    return $count
}
set overloaded [overloaded]
puts "ECO repair: setup $worst_setup, hold $worst_hold, nets over eight loads $overloaded"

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
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin || $overloaded} {
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    if {$overloaded} { repair_design }
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap
    set locked {}
    foreach inst $held {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set after [net_pins]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "ECO repair: $touched nets changed, nets over eight loads now [overloaded]"
    global_route -end_incremental
    detailed_route -output_drc $build/eco/drc.rpt -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set antennas [check_antennas -report_file $build/eco/antenna.rpt]
    puts "antenna violations after the repair: $antennas"
} else {
    puts "ECO repair: nothing to repair"
}
foreach inst $held {
    $inst setDoNotTouch 0
}

check_port_buffers
check_constraints
check_macros
check_supplies
save_stage eco

read_extracted_parasitics $build/eco
report_stage_timing eco $build/eco/timing.rpt
