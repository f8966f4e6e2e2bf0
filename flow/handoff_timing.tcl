source [file dirname [info script]]/common.tcl

set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)

# VIEWS
# One corner a session, because with several loaded the fast model takes the slow corner's minimum period. The SRAMs'
# fast view exists only at -55 C.
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_verilog $handoff/$top.v
link_design $top
read_spef $handoff/${top}_$corner.spef

# MEAN CLOCK ARRIVAL
# The working constraints, with the tree built, as sign-off reads them, and the helper that they source. The arrival at
# the tree's root is the share of the port's driving cell and wire.
if {$step eq "arrival"} {
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    set file [open $::env(HANDOFF_OUT) w]
    foreach clock {clk ring_clk} {
        set mean [mean_clock_arrival $clock]
        set root [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
        if {[llength $root] != 1} { error "$clock drives [llength $root] pins, not one root buffer" }
        set at_root [expr {([get_property $root arrival_max_rise] + [get_property $root arrival_min_rise]) / 2}]
        puts $file [format "%s %.4f %.4f" $clock $mean $at_root]
        puts [format "%s %s %s: mean arrival %.4f ns, %.4f ns of it at the root" $mode $corner $clock $mean $at_root]
    }
    close $file
}

# TIMING MODEL
# From the stand-alone constraints less their driving cells, which the model would otherwise count into every arc.
# The model's delays (clock to output, clock tree) come out without the derates and its setup and hold checks with
# them, so the chip must derate the block's cell as it derates its own.
if {$step eq "model"} {
    set constraints $handoff/work/${mode}_${corner}_model.sdc
    set source [open $::env(HANDOFF_SDC)]
    set target [open $constraints w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} { puts $target $line }
    }
    close $source
    close $target
    read_constraints $constraints
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(HANDOFF_OUT)
}
