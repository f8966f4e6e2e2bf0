source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

load_corner_stage placed
read_constraints $::env(FLOW_SDC)
read_wire_values
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc count_gates {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
set gates_before [count_gates]

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports passes over the ports that func mode holds constant
# (scan_en, test_mode and the gated scan outputs), though they switch in shift mode, so these get theirs one by one.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}
for {set chain 0} {$chain < $clk_chains + 1} {incr chain} {
    insert_buffer -net scan_out\[$chain\] -buffer_cell sg13g2_buf_1 -buffer_name scan_out_buffer_$chain -net_name scan_out_buffered_$chain
}
detailed_placement

# SRAM CLOCK PINS
# The SRAM clock pins leave clk while the tree is built, so that the tree does not balance them against the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni {A_CLK B_CLK}} continue
        if {[[$term getNet] getName] ne "clk"} {
            error "[$inst getName]/[[$term getMTerm] getName] is not on clk"
        }
        dict lappend sram_clocks [$inst getName] $term
        $term disconnect
    }
}

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no cluster is larger. The tree is planned for power as well
# as timing (change P10 of the record "Power of release 1.4"): its leaves aim at a slew of 160 ps at the slow corner,
# the first one loaded, with 200 ps as the limit at the registers. Sign-off judges clock slew at typical against
# 150 ps, about two thirds of the slow corner's. Left to the libraries' pace, the leaves aimed at 92.5 ps and took
# buf_8 and buf_16 where buf_2 and inv_2 serve now; the clock tree's power at 8.5 ns fell from 11.19 to 8.85 mW on
# the same placement (record "Power recovery layout"). Arguments: sinks per leaf, skew bound, slew aim at the leaves and
# slew limit at the registers, in ns.
source [file dirname [info script]]/../tools/clock_tree.tcl
build_clock_trees 8 0.15 0.16 0.2
if {[count_gates] != $gates_before} {
    error "the tree changed the clock gates: $gates_before before, [count_gates] after"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM clock is taken from a net of the tree about 0.8 ns ahead of the registers at its DOUT pins, through a
# buffer of its own at the pins. This advance covers the SRAM input hold of up to 0.95 ns at the slow corner and
# gives the SRAM read path its margin at 7.5 ns. Only the tree's first two levels come that early, so SRAMs may
# share a tap while it has room for a load.
set sram_advance 0.8

proc dout_registers {inst} {
    set registers {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set reader [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$reader getMaster] getName]]} {
                lappend registers $reader
            }
        }
    }
    return $registers
}

# Nets of the ungated tree of clk that carry the clock's own polarity and have room for one more load
proc tree_taps {} {
    set block [ord::get_db_block]
    set taps {}
    set front [list [list [$block findNet clk] 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net inverted
            if {!$inverted && [llength [$net getITerms]] <= 8 && [$net getName] ne "clk"} {
                set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                lappend taps [list $net $driver]
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend next [list [[$inst findITerm X] getNet] $inverted]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                }
            }
        }
        set front $next
    }
    return $taps
}

set taps {}
foreach tap [tree_taps] {
    lassign $tap net driver
    set arrival [rising_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$arrival ne ""} { lappend taps [list $net $driver $arrival] }
}
puts "tree taps for the SRAM clocks: [llength $taps]"

# Each SRAM gets a buffer at its clock pins, fed from a tap of the tree by a second buffer beside the tap, so that the
# long wire between the two loads no net of the tree. Up to twelve taps early enough for the advance are tried nearest
# first, each timed, and the one whose advance lies nearest sram_advance (0.8 ns) without falling under 0.72 ns is
# kept; a try within 0.04 ns ends the search. Delay cells at the pin buffer then take off what the advance has over
# 0.84 ns, each the one of buf_1 and dlygate4sd1_1 that lands nearest the advance.
proc sram_advance_now {inst pins} {
    estimate_parasitics -placement
    set registers [mean [lmap register [dout_registers $inst] {rising_arrival [$register getName]/CLK}]]
    expr {$registers - [rising_arrival [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]}
}

proc clock_buffer {master name x y} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Puts a delay cell of the given master between the pin buffer and the net that feeds it, at the pin buffer.
proc insert_trim {pin_buffer master name} {
    lassign [$pin_buffer getLocation] buffer_x buffer_y
    set trim [clock_buffer $master $name $buffer_x $buffer_y]
    set last [[$pin_buffer findITerm A] getNet]
    [$pin_buffer findITerm A] disconnect
    [$trim findITerm A] connect $last
    [$pin_buffer findITerm A] connect [[$trim findITerm X] getNet]
    return $trim
}

proc remove_trim {pin_buffer trim} {
    set last [[$trim findITerm A] getNet]
    set trim_net [[$trim findITerm X] getNet]
    [$pin_buffer findITerm A] disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $trim_net
    [$pin_buffer findITerm A] connect $last
}

set advance_floor [expr {$sram_advance - 0.08}]
set trim_above [expr {$sram_advance + 0.04}]
set sram_buffers {}
dict for {name pins} $sram_clocks {
    set inst [$block findInst $name]
    set register_arrival [mean [lmap register [dout_registers $inst] {rising_arrival [$register getName]/CLK}]]
    set aim [expr {$register_arrival - $sram_advance - 0.25}]
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set early {}
    set late {}
    foreach tap $taps {
        lassign $tap net driver arrival
        if {[llength [$net getITerms]] > 8} continue
        lassign [[$driver getInst] getLocation] tap_x tap_y
        set distance [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu}]
        if {$arrival <= $aim + 0.05} {
            lappend early [list $distance $net $tap_x $tap_y]
        } else {
            lappend late [list $arrival $net $tap_x $tap_y]
        }
    }
    set ranked [concat [lsort -real -index 0 $early] [lsort -real -index 0 $late]]
    set ranked [lrange $ranked 0 11]

    # The pin buffer stands just outside the macro's halo, in front of the clock pin.
    set macro_box [$inst getBBox]
    set gap [expr {round(($halo + 1.0) * $dbu)}]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set buffer_y [expr {[$macro_box yMin] - $gap - round(3.78 * $dbu)}]
    } else {
        set buffer_y [expr {[$macro_box yMax] + $gap}]
    }
    set pin_buffer [clock_buffer sg13g2_buf_8 ${name}_clock_buffer $pin_x $buffer_y]
    foreach pin $pins { $pin connect [[$pin_buffer findITerm X] getNet] }
    set feed [clock_buffer sg13g2_buf_8 ${name}_clock_feed 0 0]
    [$pin_buffer findITerm A] connect [[$feed findITerm X] getNet]

    # The best try is the one at or over the floor that lies nearest the advance, else the largest.
    set best {}
    foreach candidate $ranked {
        lassign $candidate key net tap_x tap_y
        $feed setLocation $tap_x $tap_y
        [$feed findITerm A] connect $net
        set advance [sram_advance_now $inst $pins]
        puts [format "  %s: tap %s gives %.3f ns" $name [$net getName] $advance]
        if {![llength $best]} {
            set better 1
        } elseif {$advance >= $advance_floor} {
            set best_advance [lindex $best 0]
            set better [expr {$best_advance < $advance_floor ||
                              abs($advance - $sram_advance) < abs($best_advance - $sram_advance)}]
        } else {
            set better [expr {$advance > [lindex $best 0]}]
        }
        if {$better} { set best [list $advance $net $tap_x $tap_y] }
        [$feed findITerm A] disconnect
        if {abs($advance - $sram_advance) <= 0.04} break
    }
    lassign $best advance net tap_x tap_y
    $feed setLocation $tap_x $tap_y
    [$feed findITerm A] connect $net
    lappend sram_buffers $pin_buffer $feed

    set trims 0
    while {$advance > $trim_above && $trims < 8} {
        set choice {}
        foreach master {sg13g2_buf_1 sg13g2_dlygate4sd1_1} {
            set trim [insert_trim $pin_buffer $master ${name}_clock_delay_$trims]
            set trimmed [sram_advance_now $inst $pins]
            remove_trim $pin_buffer $trim
            if {$trimmed >= $advance_floor &&
                (![llength $choice] || abs($trimmed - $sram_advance) < abs([lindex $choice 1] - $sram_advance))} {
                set choice [list $master $trimmed]
            }
        }
        if {![llength $choice] || abs([lindex $choice 1] - $sram_advance) >= abs($advance - $sram_advance)} break
        lassign $choice master advance
        lappend sram_buffers [insert_trim $pin_buffer $master ${name}_clock_delay_$trims]
        puts [format "  %s: delay cell %s gives %.3f ns" $name $master $advance]
        incr trims
    }
    puts [format "SRAM clock %s: tap %s, %d delay cells, advance %.3f ns" $name [$net getName] $trims $advance]
}
global_connect
detailed_placement
foreach buffer $sram_buffers {
    set_dont_touch [$buffer getName]
}
estimate_parasitics -placement

proc report_sram_clocks {file} {
    global sram_clocks sram_advance
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report [format "%-20s %8s %8s %8s" sram clock dout advance]
    set worst 0.0
    dict for {name pins} $sram_clocks {
        set inst [$block findInst $name]
        set clock [rising_arrival $name/[[[lindex $pins 0] getMTerm] getName]]
        set registers [mean [lmap register [dout_registers $inst] {rising_arrival [$register getName]/CLK}]]
        set advance [expr {$registers - $clock}]
        puts $report [format "%-20s %8.3f %8.3f %8.3f" $name $clock $registers $advance]
        set worst [expr {max($worst, abs($advance - $sram_advance))}]
    }
    close $report
    return $worst
}
file mkdir $build/cts
set off [report_sram_clocks $build/cts/sram_clocks.rpt]
puts [exec cat $build/cts/sram_clocks.rpt]
# The routed lead has come out up to 0.08 ns off this estimate either way, and the own check's window is 0.6 to 1.0 ns
# at the slow corner, so an SRAM more than 0.12 ns off the advance here stops the stage.
if {$off > 0.12} {
    error "an SRAM clock lies [format %.3f $off] ns off its advance"
}

# REPAIR
# Hold into the SRAMs needs a margin of 0.1 ns, which the repair keeps at every end.
read_built_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 0.1 -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# CLOCK TREE TIMING
estimate_parasitics -placement
set off [report_sram_clocks $build/cts/sram_clocks.rpt]
puts [exec cat $build/cts/sram_clocks.rpt]
if {$off > 0.12} {
    error "after repair an SRAM clock lies [format %.3f $off] ns off its advance"
}
report_stage_timing cts $build/cts/timing.rpt
set dout_pins {}
dict for {name pins} $sram_clocks {
    foreach term [[$block findInst $name] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend dout_pins $name/[[$term getMTerm] getName] }
    }
}
report_checks -path_delay max -through [get_pins $dout_pins] -group_path_count 10 -scenes slow -digits 3 > $build/cts/sram_dout.rpt
report_cts -out_file $build/cts/tree.rpt

check_port_buffers
check_constraints
check_macros
check_supplies
save_stage cts
