# CORNERS
# From the clock tree on, repairs see the slow and the fast corner at once, as sign-off times both.
proc read_corner_views {} {
    global kit srams
    define_corners slow fast
    set ::timing_corners {slow fast}
    read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach sram $srams {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
    }
}

proc load_corner_stage {stage} {
    global build
    read_corner_views
    read_db $build/$stage/$stage.odb
}

# The SDC is read again once the tree stands, so that the port budgets count from the registers' mean arrival.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# EXTRACTION
# The router's extraction of the routed layout, scaled to each corner as sign-off scales its own and read one file a
# corner. The typical file stays in the folder.
proc read_extracted_parasitics {folder} {
    global corner_capacitance flow_dir
    file mkdir $folder
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $folder/extracted.spef
    set scale [file normalize $flow_dir/../scripts/scale_spef.py]
    # The corners are scaled side by side, and a scaling that fails stops the stage when its pipe is closed.
    set pipes {}
    dict for {corner factor} $corner_capacitance {
        lappend pipes [open [list | python3 $scale --factor $factor $folder/extracted.spef $folder/extracted_$corner.spef] r]
    }
    foreach pipe $pipes {
        read $pipe
        close $pipe
    }
    # As in sign-off, the constraints are read again on these parasitics, so that the port budgets count from the
    # registers' mean arrival as extracted, and the files once more after them, since the timer reaches a load that
    # the constraints set only when the parasitics are read.
    foreach pass {parasitics constraints} {
        dict for {corner factor} $corner_capacitance {
            read_spef -corner $corner $folder/extracted_$corner.spef
        }
        if {$pass eq "parasitics"} { read_built_constraints }
    }
    dict for {corner factor} $corner_capacitance {
        file delete $folder/extracted_$corner.spef
    }
}

# ARRIVALS
# Clock arrival of a rising edge at a pin at the slow corner, midway between early and late; empty if inverted.
proc rising_arrival {pin {corner slow}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
    foreach clock {clk ring_clk} {
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2}]
        }
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# REPORTS
proc corner_slack {corner delay} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1 -digits 3}
    set worst ""
    foreach {all slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# One line a corner for the run table, then the worst paths.
proc report_stage_timing {stage report} {
    set file [open $report w]
    foreach corner {slow fast} {
        set line "$stage $corner: setup [corner_slack $corner max] hold [corner_slack $corner min]"
        puts $line
        puts $file $line
    }
    with_output_to_variable setup_total {report_tns -max -digits 3}
    with_output_to_variable hold_total {report_tns -min -digits 3}
    puts $file "[string trim $setup_total], [string trim $hold_total]"
    puts "[string trim $setup_total], [string trim $hold_total]"
    close $file
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    }
    report_clock_skew -digits 3 >> $report
    report_clock_latency -digits 3 >> $report
}

# PORTS
# Every port that is not a clock meets exactly one buffer, delay cell or inverter, and nothing else but antenna diodes.
proc check_port_buffers {} {
    set bare {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$term getName] in {clk ring_clk}} continue
        set cells [lmap pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            expr {[$master getType] eq "CORE_ANTENNACELL" ? [continue] : [$master getName]}
        }]
        if {[llength $cells] != 1 || ![string match -nocase {sg13g2_[bdi][unl][fyv]*} [lindex $cells 0]]} {
            lappend bare [$term getName]
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] ports meet logic with no buffer between, such as [lrange $bare 0 4]"
    }
}
