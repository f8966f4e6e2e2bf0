set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set step $::env(FILL_STEP)
set report [open $::env(FILL_REPORT) w]
set_thread_count 2

# LAYOUT
# A fresh database from the DEF takes every layer's resistance from the technology LEF, so vias count at the kit's
# 20 ohm (4 and 2.2 ohm on the top vias) as in sign-off's extraction.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
if {$step eq "time"} {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(FILL_CELL_CORNER).lib
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$::env(FILL_SRAM_CORNER).lib
    }
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

# EXTRACTION
# The bare layout loses its fill shapes first, and gives the figures that the fill is measured against.
if {$step eq "extract"} {
    set fills [$block getFills]
    puts $report "fills [llength $fills]"
    if {!$::env(FILL_KEEP)} {
        foreach fill $fills { odb::dbFill_destroy $fill }
    }
    puts $report "kept [llength [$block getFills]]"
    foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        puts $report "via $layer [[[ord::get_db_tech] findLayer $layer] getResistance]"
    }
    define_process_corner -ext_model_index 0 nominal
    # The technology LEF gives each wire layer the kit's maximum sheet resistance.
    set resistance [expr {$::env(FILL_MAX_RESISTANCE) ? {-lef_res} : {}}]
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules {*}$resistance
    write_spef $::env(FILL_SPEF)
}

# TIMING
# One corner a session, with the constraints that sign-off reads.
if {$step eq "time"} {
    # The parasitics come before the constraints, so that the port budgets count from the registers' mean arrival
    # as extracted, and again after them, so that the timer reaches the loads that the constraints set. Sign-off
    # reads them in this order.
    read_spef $::env(FILL_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FILL_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(FILL_SPEF)
    # A driver without parasitics counts only where its net has a load, such as never on the unused read port of a
    # two-port SRAM.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        incr unannotated
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    puts $report "unannotated $unannotated loaded [llength $loaded] [lrange $loaded 0 9]"
    # The fill's share of the insertion delay moves every port's arc by as much.
    foreach clock {clk ring_clk} {
        puts $report [format "arrival %s %.4f" $clock [mean_clock_arrival $clock]]
    }
    foreach {check delay} {setup max hold min} {
        with_output_to_variable text {report_checks -path_delay $delay -group_path_count 1 -format end -digits 3}
        set worst ""
        set endpoint ""
        foreach {line pin slack} [regexp -all -line -inline {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint $pin
            }
        }
        if {$worst eq ""} { error "no $check slack in the report:\n$text" }
        puts $report "$check $worst $endpoint"
    }
}
puts $report "done"
close $report
