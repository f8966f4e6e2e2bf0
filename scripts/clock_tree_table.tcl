set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set layout $::env(TREE_LAYOUT)
set report [open $::env(TREE_REPORT) w]
set_thread_count 2

# VIEWS
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(TREE_CELL_CORNER).lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$::env(TREE_SRAM_CORNER).lib
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_def $layout
}
puts $report "layout $layout"

# TREE STRUCTURE
# Every input pin on a clock net is written with the cell that drives its net, so that the tree can be rebuilt and
# sorted outside. Buffers, inverters, delay cells and clock gates pass the clock on; anything else ends a branch.
set block [ord::get_db_block]

proc passes_clock {master pin} {
    if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} { return 1 }
    expr {[string match sg13g2_slgcp* $master] && $pin eq "CLK"}
}

proc walk {clock net parent} {
    global report sinks
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[passes_clock $master $pin]} {
            puts $report "cell $clock [$inst getName] $master $parent"
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    walk $clock [$out getNet] [$inst getName]
                }
            }
        } else {
            puts $report "sink $clock [$inst getName]/$pin $master $parent"
            lappend sinks [$inst getName]/$pin
        }
    }
}

set sinks {}
foreach clock {clk ring_clk} {
    set net [$block findNet $clock]
    if {$net eq "NULL"} {
        error "the layout has no net $clock"
    }
    walk $clock $net port
}

# INSERTION DELAY
# Late and early rising arrival at every clock pin that the walk reached, with the func mode's constraints and the
# parasitics given
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TREE_SPEF)
puts $report "parasitics $::env(TREE_SPEF)"

foreach name $sinks {
    set pin [get_pins $name]
    puts $report "arrival $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
puts $report "done"
close $report
