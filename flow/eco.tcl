source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

load_corner_stage route
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# The layout is timed here with the metal fill that the next stage adds, which costs setup at the slow corner and
# delays the clocks. Repair aims at the own check's targets of the filled layout (0.1 ns of setup, 0.05 ns of hold),
# and a further 0.02 ns covers the nets that it changes, which it times on estimates and which the final fill
# surrounds a little differently.
set setup_margin 0.12
set hold_margin 0.07
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }

# FILLED TIMING
# The fill shapes are deleted again once extracted, so that the ECO routes as the router left the layout.
metal_fill
read_extracted_parasitics $build/eco/filled
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
report_stage_timing eco_before $build/eco/timing_before.rpt
set worst_setup [expr {min([corner_slack slow max], [corner_slack fast max])}]
set worst_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
# Slew and capacitance are judged on the extracted wires too: the estimates of the earlier stages can pass a long net
# that the extraction finds over the limit (an SRAM enable pin at 0.66 ns against 0.60 ns).
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: setup $worst_setup ns, hold $worst_hold ns, $electrical slew and capacitance violations"

# Repair times the changed nets on estimates, which pass such a pin again, so each input pin over its slew limit on
# the extracted wires gets a buffer of its own in front of it.
report_check_types -max_slew -violators > $build/eco/slew_before.rpt
set slew_pins {}
set handle [open $build/eco/slew_before.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        set term [[ord::get_db_block] findITerm $pin]
        if {$term ne "NULL" && [$term isInputSignal]} { lappend slew_pins $pin }
    }
}
close $handle
puts "ECO: [llength $slew_pins] input pins over their slew limit: $slew_pins"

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
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin || $electrical > 0} {
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    set count 0
    foreach pin $slew_pins {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -buffer_name slew_buffer_$count -net_name slew_net_$count
        incr count
    }
    repair_design -slew_margin 10 -cap_margin 10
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

# The spare flops stay open to the tree builder and the repairs up to here, and are held from now on. Held from
# the clock tree on, they changed the repairs' choices of 20 other cells, and no repair of release 1.3 changed a
# spare flop.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

check_port_buffers
check_constraints
check_macros
check_supplies
save_stage eco

# Timing of the repaired layout without fill, as sign-off extracts it
read_extracted_parasitics $build/eco
report_stage_timing eco $build/eco/timing.rpt
