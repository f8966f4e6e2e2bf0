set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set report [open $::env(CHECK_REPORT) w]
set_thread_count 2

# VIEWS
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$::env(CHECK_SRAM_CORNER).lib
}
if {$::env(CHECK_DEF) ne ""} {
    read_def $::env(CHECK_DEF)
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
}

# CELL CLASSES
# Buffers, delay cells and inverters are walked through and not counted, so the clock tree and the repairs' buffers
# drop out. Every other cell with an output is logic, unless it holds state.
proc cell_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} { return pass }
    if {[regexp {^sg13g2_(s?dfr|sdfbb|dl[hl])} $name]} { return register }
    if {[regexp {^sg13g2_s?lgcp} $name]} { return gate }
    if {[regexp {^sg13g2_tie} $name]} { return tie }
    if {![llength [outputs $inst]]} { return none }
    return logic
}

proc outputs {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    return $nets
}

proc inputs {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    return $nets
}

proc loads {net} {
    lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# What a register, clock gate or macro pin is to the port that reaches it
proc end_kind {term class} {
    set pin [[$term getMTerm] getName]
    if {$class eq "macro"} { return "sram:[regsub {\[\d+\]$} $pin ""]" }
    set kinds [dict get {
        gate {CLK clock:gate GATE gate:enable SCE gate:test}
        register {D flop:D SCD flop:scan_in SCE flop:scan_enable RESET_B flop:reset SET_B flop:set CLK clock:flop}
    } $class]
    expr {[dict exists $kinds $pin] ? [dict get $kinds $pin] : "$class:$pin"}
}

# Nets reached from a net through buffers and inverters
proc through_buffers {net} {
    set seen [list $net]
    for {set i 0} {$i < [llength $seen]} {incr i} {
        foreach term [loads [lindex $seen $i]] {
            set inst [$term getInst]
            if {[cell_class $inst] ne "pass"} continue
            foreach out [outputs $inst] {
                if {$out ni $seen} { lappend seen $out }
            }
        }
    }
    return $seen
}

# A mux2 entered at S whose output reaches only flop D pins, each flop feeding its own Q back to A0 or A1, is that
# flop's enable.
proc enable_mux {term} {
    set inst [$term getInst]
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$term getMTerm] getName] ne "S"} { return 0 }
    set data {}
    foreach pin {A0 A1} { lappend data [[$inst findITerm $pin] getNet] }
    set flops 0
    foreach net [through_buffers [lindex [outputs $inst] 0]] {
        foreach load [loads $net] {
            set reader [$load getInst]
            set class [cell_class $reader]
            if {$class eq "pass"} continue
            if {$class ne "register" || [[$load getMTerm] getName] ne "D"} { return 0 }
            set q [$reader findITerm Q]
            if {$q eq "NULL" || [$q getNet] eq "NULL"} { return 0 }
            set held 0
            foreach net [through_buffers [$q getNet]] {
                if {$net in $data} { set held 1 }
            }
            if {!$held} { return 0 }
            incr flops
        }
    }
    return [expr {$flops > 0}]
}

# LONGEST PATHS
# Logic cells on the longest path into a net from a register, a port or a tie, and where that path starts
proc depth_to {net} {
    global backward
    if {[info exists backward($net)]} {
        if {$backward($net) eq "open"} { error "combinational loop through net [$net getName]" }
        return $backward($net)
    }
    set backward($net) open
    set best {0 ""}
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { set best [list 0 port:[$term getName]] }
        }
    } else {
        set inst [$driver getInst]
        set class [cell_class $inst]
        switch $class {
            pass {
                set best [depth_to [lindex [inputs $inst] 0]]
            }
            logic {
                set best {0 ""}
                foreach in [inputs $inst] {
                    set up [depth_to $in]
                    if {[lindex $best 1] eq "" || [lindex $up 0] > [lindex $best 0]} { set best $up }
                }
                set best [list [expr {[lindex $best 0] + 1}] [lindex $best 1]]
            }
            default {
                set best [list 0 $class:[pin_name $driver]]
            }
        }
    }
    set backward($net) $best
    return $best
}

# The first cell behind an output that is not a buffer
proc source_of {net} {
    while 1 {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} {
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
            }
            return [list undriven [$net getName]]
        }
        set inst [$driver getInst]
        set class [cell_class $inst]
        if {$class ne "pass"} { return [list $class [pin_name $driver] [[$inst getMaster] getName]] }
        set net [lindex [inputs $inst] 0]
    }
}

# INPUT CONES
# Every logic cell and state pin that an input reaches before its first registers, and each pin's logic cells on the
# longest path from the port
proc input_cone {net} {
    global cone
    array unset cone
    set cone($net) 0
    set nets [list $net]
    set cells {}
    set ends {}
    set pins {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach term [loads [lindex $nets $i]] {
            set inst [$term getInst]
            set class [cell_class $inst]
            set next {}
            switch $class {
                pass { set next [outputs $inst] }
                logic {
                    dict set cells [$inst getName] 1
                    if {[enable_mux $term]} {
                        dict incr ends flop:enable
                        lappend pins [list [pin_name $term] [$term getNet] 1]
                    } else {
                        set next [outputs $inst]
                    }
                }
                register - gate - macro {
                    dict incr ends [end_kind $term $class]
                    lappend pins [list [pin_name $term] [$term getNet] 0]
                }
            }
            foreach out $next {
                if {![info exists cone($out)]} {
                    set cone($out) ""
                    lappend nets $out
                }
            }
        }
    }
    set pins [lmap pin $pins {
        lassign $pin name net step
        list $name [expr {[cone_depth $net] + $step}]
    }]
    return [list [dict size $cells] $ends $pins]
}

proc cone_depth {net} {
    global cone
    if {$cone($net) ne ""} { return $cone($net) }
    set depth 0
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set step [expr {[cell_class $inst] eq "logic"}]
        foreach in [inputs $inst] {
            if {[info exists cone($in)]} { set depth [expr {max($depth, [cone_depth $in] + $step)}] }
        }
    }
    set cone($net) $depth
    return $depth
}

# NETLIST
set block [ord::get_db_block]
foreach port [lsort -dictionary -index 0 [lmap term [$block getBTerms] { list [$term getName] $term }]] {
    lassign $port name term
    set net [$term getNet]
    set direction [string tolower [$term getIoType]]
    if {[$term getSigType] in {POWER GROUND}} {
        puts $report "port $name supply"
        continue
    }
    if {$net eq "NULL"} {
        puts $report "port $name $direction open"
        continue
    }
    if {$direction eq "input"} {
        lassign [input_cone $net] cells ends pins
        set depth 0
        set end -
        foreach pin $pins {
            if {$end eq "-" || [lindex $pin 1] > $depth} { lassign $pin end depth }
        }
        set kinds [join [lmap {kind count} $ends { string cat $kind=$count }] ,]
        puts $report "port $name input $depth $cells [expr {$kinds eq "" ? "-" : $kinds}] $end"
        foreach pin $pins {
            puts $report "end $name [join $pin]"
        }
    } else {
        lassign [depth_to $net] depth start
        lassign [source_of $net] class pin master
        puts $report "port $name output $depth $class $pin [expr {$start eq "" ? "-" : $start}]"
    }
}

# SLACK
# Worst path from or to each port, setup and hold, read from the end-format report as the flow's stage reports are
proc port_slack {delay direction port} {
    with_output_to_variable text {report_checks -path_delay $delay -$direction $port -format end -group_path_count 1 \
        -digits 3}
    set worst ""
    foreach {all slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? "-" : $worst}
}

# The parasitics are read ahead of the SDC, whose port budgets count from the registers' mean clock arrival.
if {$::env(CHECK_SDC) ne ""} {
    if {$::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
        puts $report "parasitics $::env(CHECK_SPEF)"
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        puts $report "parasitics estimated from placement"
    }
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    foreach port [get_ports *] {
        set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
        puts $report "slack [get_full_name $port] [port_slack max $direction $port] [port_slack min $direction $port]"
    }
}

puts $report "done"
close $report
