source [file dirname [info script]]/common.tcl

load_stage spares
read_constraints $::env(FLOW_SDC)
read_wire_values
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(75.6 * $dbu)}]

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# Walks back from a clock pin through clock gates and buffers to the clock port.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set term [$inst findITerm $input]
        if {$term eq "NULL"} break
        set net [$term getNet]
    }
    return unknown
}

# Serpentine order in bands of twenty rows, so that neighbours in a chain are neighbours on the die.
proc by_location {a b} {
    global band
    lassign [lindex $a 1] ax ay
    lassign [lindex $b 1] bx by
    set arow [expr {$ay / $band}]
    set brow [expr {$by / $band}]
    if {$arow != $brow} { return [expr {$arow - $brow}] }
    if {$arow % 2} { return [expr {$bx - $ax}] }
    return [expr {$ax - $bx}]
}

# SCAN FLOPS BY CLOCK
set domains {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk ring_clk}} {
        error "scan flop [$inst getName] is clocked from $root"
    }
    dict set flops [$inst getName] $inst
    dict lappend domains $root [$inst getName]
}

# SYNCHRONIZERS
# A first stage goes into its chain right before its second stage, so that its Q feeds only that flop and no chain ends on it.
set follower {}
dict for {name inst} $flops {
    if {![regexp {^(.*)\.stage1(_reg|\$.*)?$} $name -> prefix]} continue
    set q [[$inst findITerm Q] getNet]
    foreach term [$q getITerms] {
        set reader [[$term getInst] getName]
        if {[[$term getMTerm] getName] eq "D" && [string match $prefix.stage2* $reader]} {
            dict set follower $name $reader
        }
    }
    if {![dict exists $follower $name]} {
        error "synchronizer stage $name has no second stage on its Q"
    }
}
if {![dict size $follower]} {
    error "no synchronizer's first stage found among the scan flops"
}
set seconds [dict values $follower]

proc units_of {names} {
    global flops follower seconds
    set units {}
    foreach name $names {
        if {$name in $seconds} continue
        set members [list $name]
        if {[dict exists $follower $name]} { lappend members [dict get $follower $name] }
        lappend units [list $members [[dict get $flops $name] getLocation]]
    }
    lsort -command by_location $units
}

# CHAINS
set chains {}
set units [units_of [dict get $domains clk]]
set total [llength [dict get $domains clk]]
set index 0
set count 0
set chain {}
foreach unit $units {
    set members [lindex $unit 0]
    if {$count >= ($index + 1) * $total / double($clk_chains) && $index < $clk_chains - 1} {
        lappend chains [list clk $chain]
        set chain {}
        incr index
    }
    lappend chain {*}$members
    incr count [llength $members]
}
lappend chains [list clk $chain]
set ring_units [units_of [dict get $domains ring_clk]]
lappend chains [list ring_clk [concat {*}[lmap unit $ring_units {lindex $unit 0}]]]

# STITCH
set test_mode [port_net test_mode]
set report [open $build/scan_stitch/chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry clock members
    set previous [port_net scan_in\[$index\]]
    foreach name $members {
        set scan_data [[dict get $flops $name] findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[[dict get $flops $name] findITerm Q] getNet]
    }

    # The RTL ties scan_out low; that tie gives way to a gate that opens the chain only in test mode.
    set out [port_net scan_out\[$index\]]
    set old [driver_of $out]
    while {$old ne "NULL"} {
        set inst [$old getInst]
        $old disconnect
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        set used [llength [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]]
        if {$used} break
        set next NULL
        foreach term $inputs {
            set net [$term getNet]
            $term disconnect
            if {$net ne "NULL" && [llength [$net getITerms]] == 1} { set next [driver_of $net] }
        }
        odb::dbInst_destroy $inst
        set old $next
    }
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $out
    lassign [[dict get $flops [lindex $members end]] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts $report "chain $index $clock [llength $members] [lindex $members 0] [lindex $members end]"
    puts "scan chain $index on $clock: [llength $members] flops"
    incr index
}
close $report

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, so it is buffered as a tree of clusters by location.
set enable [port_net scan_en]
set sinks [lmap term [$enable getITerms] {list $term [[$term getInst] getLocation]}]
set level 0
while {[llength $sinks] > $scan_fanout} {
    set sinks [lsort -command by_location $sinks]
    set next {}
    for {set first 0} {$first < [llength $sinks]} {incr first $scan_fanout} {
        set group [lrange $sinks $first [expr {$first + $scan_fanout - 1}]]
        set name scan_en_buffer_${level}_[llength $next]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
        set net [odb::dbNet_create $block ${name}_out]
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink term location
            $term disconnect
            $term connect $net
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $enable
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] [$buffer getLocation]]
    }
    set sinks $next
    incr level
}
puts "scan_en tree: $level levels"

global_connect
check_constraints
check_macros
check_supplies
save_stage scan_stitch
