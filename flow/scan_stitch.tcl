source [file dirname [info script]]/common.tcl

load_stage global_place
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

# SPARE CELLS
# A group is placed at the register of its slice nearest the slice's centre that keeps the group clear of the SRAMs
# and has mostly its own unit's registers round it. A part is cut into slices of equal count along its longer side.
set macros {}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[regexp {^(u_intake|u_filter|u_gather|u_regs|u_ring)\.} [$inst getName] -> unit]} {
        lappend registers [list [$inst getName] $unit {*}[$inst getLocation]]
    }
}

proc macro_distance {x y} {
    global macros
    set nearest 1e30
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    return $nearest
}

proc unit_share {x y unit} {
    global registers spare_neighbours
    set distances [lmap register $registers {
        lassign $register name owner rx ry
        list [expr {hypot($rx - $x, $ry - $y)}] $owner
    }]
    set nearest [lrange [lsort -real -index 0 $distances] 0 [expr {$spare_neighbours - 1}]]
    set own [llength [lmap entry $nearest {expr {[lindex $entry 1] eq $unit ? 1 : [continue]}}]]
    return [expr {double($own) / $spare_neighbours}]
}

proc spare_place {part slice slices reach} {
    global registers
    set members [lmap register $registers {expr {[string match $part.* [lindex $register 0]] ? $register : [continue]}}]
    if {![llength $members]} {
        error "spare cells: no registers under $part"
    }
    set xs [lsort -integer [lmap member $members {lindex $member 2}]]
    set ys [lsort -integer [lmap member $members {lindex $member 3}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 2 : 3}]
    set members [lsort -integer -index $axis [lsort -index 0 $members]]
    set count [llength $members]
    set members [lrange $members [expr {($slice - 1) * $count / $slices}] [expr {$slice * $count / $slices - 1}]]
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 2]}]
        set y [expr {$y + [lindex $member 3]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set unit [lindex [split $part .] 0]
    set candidates [lmap member $members {
        list [expr {hypot([lindex $member 2] - $x, [lindex $member 3] - $y)}] [lindex $member 2] [lindex $member 3]
    }]
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance cx cy
        if {[macro_distance $cx $cy] >= $reach && [unit_share $cx $cy $unit] > 0.5} {
            return [list $cx $cy]
        }
    }
    error "spare cells: no place for slice $slice of $slices of $part"
}

# Inputs are tied low but for the flops' resets. A tie cell drives at most spare_tie_fanout pins.
proc tie_net {group level} {
    global block db ties tie_nets spare_tie_fanout spare_cells
    if {![dict exists $ties $level] || [dict get $ties $level loads] >= $spare_tie_fanout} {
        set index [expr {[dict exists $ties $level] ? [dict get $ties $level index] + 1 : 0}]
        set name spare_${group}_tie${level}_$index
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$level] $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$tie findITerm [expr {$level eq "lo" ? "L_LO" : "L_HI"}]] connect $net
        lappend spare_cells $tie
        lappend tie_nets $net
        dict set ties $level [dict create net $net loads 0 index $index]
    }
    dict set ties $level loads [expr {[dict get $ties $level loads] + 1}]
    return [dict get $ties $level net]
}

set clock [[$block findBTerm clk] getNet]
set enable [[$block findBTerm scan_en] getNet]
set dbu_site [expr {round(0.48 * $dbu)}]
set dbu_row [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set spare_total 0
foreach {group part slice slices} $spare_groups {
    set spare_cells {}
    set ties {}
    set tie_nets {}
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$index]
            lappend spare_cells $inst
            if {[string match sg13g2_sdfrbp* $master]} {
                # The flops join the scan chains, and stay open to the tree builder.
                [$inst findITerm D] connect [tie_net $group lo]
                [$inst findITerm RESET_B] connect [tie_net $group hi]
                [$inst findITerm CLK] connect $clock
                [$inst findITerm SCE] connect $enable
                set q [odb::dbNet_create $block spare_${group}_${kind}_${index}_q]
                [$inst findITerm Q] connect $q
                [$inst findITerm SCD] connect $q
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    $term connect [tie_net $group lo]
                }
            }
        }
    }

    # Repair must neither remove nor buffer them. A flop stays open to the tree builder, so only its tie nets are held.
    foreach inst $spare_cells {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    # Rows of about 30 um round the place, legalized by detailed placement
    set width 0
    set widest 0
    foreach inst $spare_cells {
        set cell_width [[$inst getMaster] getWidth]
        incr width $cell_width
        set widest [expr {max($widest, $cell_width)}]
    }
    set rows [expr {int(ceil($width / (30.0 * $dbu)))}]
    set row_width [expr {$width / $rows + $widest}]
    set reach [expr {$spare_clearance * $dbu + hypot($row_width / 2, $rows * $dbu_row / 2) + 10 * $dbu}]
    lassign [spare_place $part $slice $slices $reach] x y
    set row [expr {max(0, int(($y - [$core yMin]) / $dbu_row) - $rows / 2)}]
    set left [expr {[$core xMin] + ((int($x - $row_width / 2) - [$core xMin]) / $dbu_site) * $dbu_site}]
    set cursor $left
    foreach inst $spare_cells {
        if {$cursor + [[$inst getMaster] getWidth] > $left + $row_width} {
            incr row
            set cursor $left
        }
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setLocation $cursor [expr {[$core yMin] + $row * $dbu_row}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }
    puts [format "spare group %s: %d cells at (%.1f, %.1f)" $group [llength $spare_cells] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr spare_total [llength $spare_cells]
}
puts "spare cells: $spare_total"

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
