source [file dirname [info script]]/common.tcl

set handoff $::env(HANDOFF_DIR)
set readback $::env(READBACK_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(READBACK_STEP)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
set report [open $::env(READBACK_OUT) w]

# VIEWS
# The chip reads the block as one Liberty cell under a top that only ties its ports through. The block itself is
# read from the hand-off netlist and parasitics, to show that its constraints stand alone.
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
if {$step eq "chip"} {
    read_liberty $handoff/${top}_${mode}_$corner.lib
    read_verilog $readback/chip.v
    link_design chip
    read_constraints $readback/chip_${mode}_$corner.sdc
} else {
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
    read_verilog $handoff/$top.v
    link_design $top
    read_spef $handoff/${top}_$corner.spef
    # A grade's read-back reads that grade's stand-alone constraints (func_133_CORNER.sdc).
    set grade [expr {[info exists ::env(READBACK_GRADE)] && $::env(READBACK_GRADE) ne "" ? "_$::env(READBACK_GRADE)" : ""}]
    read_constraints $handoff/${mode}${grade}_$corner.sdc
    if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
        error "the constraints reached the sign-off installation's helpers"
    }
    check_constraints
}
set_propagated_clock [all_clocks]

# PORT SLACKS
# The worst setup and hold slack of the paths that start or end at each port, INF where none is timed
foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
    set object [get_ports $port]
    puts $report [format "port %s %s %s %s" $port [get_property $object direction] \
        [get_property $object slack_max] [get_property $object slack_min]]
}
foreach delay {max min} {
    with_output_to_variable text {report_worst_slack -$delay -digits 4}
    puts $report "worst $delay [lindex $text end]"
}
close $report

# PATHS
foreach port {det_data[0] det_ready vox_out_data[0] ring_in_data[0] ring_out_data[0]} {
    foreach delay {max min} {
        if {[get_property [get_ports $port] direction] eq "input"} {
            report_checks -from [get_ports $port] -path_delay $delay -digits 4
        } else {
            report_checks -to [get_ports $port] -path_delay $delay -digits 4
        }
    }
}
