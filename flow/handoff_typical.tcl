source [file dirname [info script]]/common.tcl

set corner typ_1p20V_25C
set report [open $::env(READBACK_OUT) w]

# VIEWS
# The SRAMs' typical view has the same voltage and temperature as the cells'.
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $top
read_spef $::env(READBACK_SPEF)

# ANNOTATION
# Each driver without parasitics, with the number of loads on its net. A net with no load has no wire to extract.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        puts $report "unannotated $count"
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        puts $report "partial $count"
        set section partial
    } elseif {[string trim $line] ne "" && $section ne ""} {
        set driver [string trim $line]
        set object [get_pins -quiet $driver]
        if {![llength $object]} { set object [get_ports $driver] }
        set net [get_nets -of_objects $object]
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        puts $report [format "driver %s %s %d" $section $driver $loads]
    }
}

# CONSTRAINTS
# The working constraints, with the tree built, and the helper that they source
set ::clock_tree_built 1
read_constraints $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
check_constraints

# SLACKS AND CLOCK ARRIVAL
foreach delay {max min} {
    with_output_to_variable text { report_worst_slack -$delay -digits 4 }
    puts $report "worst $delay [lindex $text end]"
}
foreach clock {clk ring_clk} {
    puts $report [format "arrival %s %.4f" $clock [mean_clock_arrival $clock]]
}
close $report

# PATHS
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
