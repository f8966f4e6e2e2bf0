source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

# START
# The routed database before metal fill that ECO_START names, and the ECO's name (ECO_NAME) for what it adds
read_corner_views
read_db $::env(ECO_START)
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers
set db [ord::get_db]
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file mkdir $build/route

# PATCH
# The cells, registers and connections that the patched netlist adds are worked out from the database's own netlist.
write_verilog -remove_cells $fillers $build/route/start.v
set lefs [list --lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
foreach sram $srams {
    lappend lefs --lef $kit/sg13g2_sram/lef/$sram.lef
}
set twins {}
foreach {flop twin} $scan_twins {
    lappend twins --scan-twin $flop=$twin
}
exec python3 $flow_dir/../scripts/eco_patch.py --new $::env(ECO_NETLIST) --changed $::env(ECO_CHANGED) \
    --database $build/route/start.v {*}$lefs {*}$twins --prefix $::env(ECO_NAME) --out $build/route/patch.tcl >@ stdout
set handle [open $build/route/patch.tcl]
set patch [lindex [read $handle] 0]
close $handle
set signals [dict get $patch signals]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr count }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc driver_location {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [location [$term getInst]] }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

# A port meets only its buffer, so a signal from a port is taken after that buffer.
proc root_net {signal} {
    set net [[ord::get_db_block] findNet [dict get $signal root]]
    if {$net eq "NULL"} { error "net [dict get $signal root] is not in the database" }
    if {[dict get $signal port]} {
        set buffers [$net getITerms]
        if {[llength $buffers] != 1} { error "port net [$net getName] does not end at one buffer" }
        set buffer [[lindex $buffers 0] getInst]
        foreach term [$buffer getITerms] {
            if {[$term isOutputSignal]} { return [$term getNet] }
        }
    }
    return $net
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

remove_fillers
global_route -start_incremental

# NEW NETS
set new_nets {}
proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    dict get $new_nets $name
}

# Each pin on a signal of the database is recorded, so that it can move to the nearest net of that signal once the
# new cells stand.
set old_pins {}
proc connect_pin {inst pin reference} {
    global signals old_pins
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[dict exists $reference new]} {
        $term connect [new_net [dict get $reference new]]
    } else {
        set signal [lindex $signals [dict get $reference old]]
        set net [root_net $signal]
        $term connect $net
        touch $net
        lappend old_pins [list $term [dict get $reference old]]
    }
}

# NEW CELLS
set new_insts {}
foreach cell [dict get $patch cells] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
    dict for {pin reference} [dict get $cell pins] {
        connect_pin $inst $pin $reference
    }
    lappend new_insts $inst
}

# NEW REGISTERS
# They take their scan twins, as every register of the release did after the floorplan.
set new_registers {}
foreach register [dict get $patch registers] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $register master]] [dict get $register name]]
    dict for {pin reference} [dict get $register pins] {
        connect_pin $inst $pin $reference
    }
    lappend new_insts $inst
    lappend new_registers $inst
}

# CHANGED REGISTERS
foreach change [dict get $patch changed] {
    set inst [$block findInst [dict get $change name]]
    if {$inst eq "NULL"} { error "register [dict get $change name] is not in the database" }
    set term [$inst findITerm [dict get $change pin]]
    touch [$term getNet]
    $term disconnect
    connect_pin $inst [dict get $change pin] [dict get $change net]
}

# DEAD CELLS
# Cells of the old cones that now drive nothing go, repeatedly, since each removal can leave its drivers unloaded.
set removed {}
set candidates [dict get $patch dead]
set progress 1
while {$progress} {
    set progress 0
    set remaining {}
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set used 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            if {[llength [[$term getNet] getITerms]] > 1 || [llength [[$term getNet] getBTerms]]} { set used 1 }
        }
        if {$used} {
            lappend remaining $name
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            touch $net
            $term disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
        set progress 1
    }
    set candidates $remaining
}
set handle [open $build/route/removed.txt w]
puts $handle [join $removed \n]
close $handle
puts "ECO: [llength [dict get $patch cells]] cells and [llength $new_registers] registers added,\
    [llength [dict get $patch changed]] registers changed, [llength $removed] cells removed"

# PLACEMENT TARGETS
# A new register stands among the registers of its own unit (the FIFO flags beside their entries, the counters in
# the register file); a new gate stands at the mean place of what it connects, found by a few rounds of averaging.
proc is_register {inst} {
    string match *dfrbp* [[$inst getMaster] getName]
}
set place {}
set unit_places {}
foreach inst $new_registers {
    set name [$inst getName]
    set unit [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![dict exists $unit_places $unit]} {
        set points {}
        foreach other [$block getInsts] {
            if {[string equal -length [string length $unit.] $unit. [$other getName]] && [is_register $other] && [$other getPlacementStatus] ne "NONE"} {
                lappend points [location $other]
            }
        }
        if {![llength $points]} { error "no placed register in unit $unit" }
        dict set unit_places $unit [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
    }
    dict set place $name [dict get $unit_places $unit]
}

set is_new {}
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set fixed_registers {}
foreach inst $new_registers {
    dict set fixed_registers [$inst getName] 1
}

# The ends of each new gate's nets: other new cells by name, and the places of cells of the start.
set neighbours {}
foreach inst $new_insts {
    if {[dict exists $fixed_registers [$inst getName]]} continue
    set ends {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set others {}
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst} continue
            if {[dict exists $is_new [$owner getName]]} {
                lappend others [list new [$owner getName]]
            } elseif {[$other isOutputSignal] || [is_register $owner]} {
                lappend others [list fixed [location $owner]]
            }
        }
        if {[llength $others]} { lappend ends $others }
    }
    dict set neighbours [$inst getName] $ends
}

set centre [list [mean [lmap point [dict values $place] {lindex $point 0}]] [mean [lmap point [dict values $place] {lindex $point 1}]]]
dict for {name ends} $neighbours {
    dict set place $name $centre
}
for {set round 0} {$round < 40} {incr round} {
    set next {}
    dict for {name ends} $neighbours {
        set xs {}
        set ys {}
        foreach others $ends {
            set points [lmap other $others {
                expr {[lindex $other 0] eq "new" ? [dict get $place [lindex $other 1]] : [lindex $other 1]}
            }]
            lappend xs [mean [lmap point $points {lindex $point 0}]]
            lappend ys [mean [lmap point $points {lindex $point 1}]]
        }
        dict set next $name [expr {[llength $xs] ? [list [mean $xs] [mean $ys]] : [dict get $place $name]}]
    }
    set place [dict merge $place $next]
}

# LEGALIZATION
# Every start cell is locked, so detailed placement moves only the new cells onto free sites.
foreach inst $new_insts {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
    set moved [expr {$moved + [distance [dict get $place [$inst getName]] [location $inst]]}]
}
puts "ECO: new cells legalized [format %.1f [expr {$moved / double([llength $new_insts]) / [$block getDbUnitsPerMicron]}]] um from their targets on average"

# SIGNALS OF THE START
# Each pin on a signal of the database takes the nearest net of that signal with fewer than eight loads: a clock or
# reset leaf of a register that shares it, or a net of the signal's buffer tree.
set fanout_limit 8
proc signal_nets {signal} {
    set block [ord::get_db_block]
    set nets {}
    if {[llength [dict get $signal taps]]} {
        foreach tap [dict get $signal taps] {
            set split [string last / $tap]
            set inst [$block findInst [string range $tap 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm [string range $tap [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
        return [dict values $nets]
    }
    set root [root_net $signal]
    set queue [list $root]
    dict set nets [$root getName] $root
    while {[llength $queue] && [dict size $nets] < 200} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[dict exists $::is_new [$inst getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $nets [[$out getNet] getName]]} {
                    dict set nets [[$out getNet] getName] [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

set signal_cache {}
set over_limit 0
set clock_waiting {}
set clock_reach [expr {80 * [$block getDbUnitsPerMicron]}]
foreach entry $old_pins {
    lassign $entry term index
    if {![dict exists $signal_cache $index]} {
        dict set signal_cache $index [signal_nets [lindex $signals $index]]
    }
    set here [location [$term getInst]]
    set best ""
    set best_distance 0
    set nearest ""
    set nearest_distance 0
    foreach net [dict get $signal_cache $index] {
        set where [driver_location $net]
        if {$where eq ""} continue
        if {[llength [dict get [lindex $signals $index] taps]]} {
            # A leaf is judged by the place of its loads, which is where its wire runs.
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { set where [location [$other getInst]]; break }
            }
        }
        set gap [distance $here $where]
        set current [$term getNet]
        set count [expr {[loads $net] - ($net eq $current)}]
        if {$nearest eq "" || $gap < $nearest_distance} {
            set nearest $net
            set nearest_distance $gap
        }
        if {$count < $fanout_limit && ($best eq "" || $gap < $best_distance)} {
            set best $net
            set best_distance $gap
        }
    }
    # A clock pin with no leaf of room nearby waits for a leaf buffer of its own.
    if {$nearest ne "" && [$nearest getSigType] eq "CLOCK" && ($best eq "" || $best_distance > $clock_reach)} {
        dict lappend clock_waiting $index $term
        continue
    }
    if {$best eq ""} {
        set best $nearest
        incr over_limit
    }
    if {$best ne "" && $best ne [$term getNet]} {
        touch [$term getNet]
        $term disconnect
        $term connect $best
        touch $best
    }
}
puts "ECO: pins on signals of the start connected, $over_limit of them to a net at the fanout limit"

# NEW CLOCK LEAVES
# Registers whose clock has no leaf with room nearby get leaf buffers of their own, eight sinks at most, each driven
# from the same net as the nearest leaf buffer of that clock, so that their sinks arrive with the leaf's. The parent
# net must have room for one more load. A copy of a buf_4 leaf left 144 ps of clock slew at the typical corner on
# registers spread over the register file, so every new leaf is a buf_8.
set clock_buffers {}
set clock_leaf_master sg13g2_buf_8
dict for {index terms} $clock_waiting {
    set terms [lsort -command {apply {{a b} {
        lassign [location [$a getInst]] ax ay
        lassign [location [$b getInst]] bx by
        expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx))}
    }}} $terms]
    for {set first 0} {$first < [llength $terms]} {incr first $fanout_limit} {
        set group [lrange $terms $first [expr {$first + $fanout_limit - 1}]]
        set points [lmap term $group {location [$term getInst]}]
        set centre [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
        set best ""
        foreach net [dict get $signal_cache $index] {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set leaf [$driver getInst]
                if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
                set inputs [lmap other [$leaf getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
                set parent [[lindex $inputs 0] getNet]
                if {[loads $parent] >= $fanout_limit} continue
                set gap [distance $centre [location $leaf]]
                if {$best eq "" || $gap < $best_gap} {
                    set best $leaf
                    set best_gap $gap
                    set best_parent $parent
                }
            }
        }
        if {$best eq ""} { error "no leaf buffer of clock signal $index has a parent net with room" }
        set name $::env(ECO_NAME)_clock_buffer_[llength $clock_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_master] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} { $term connect $best_parent }
            if {[$term isOutputSignal]} { $term connect $net }
        }
        touch $best_parent
        foreach term $group {
            touch [$term getNet]
            $term disconnect
            $term connect $net
        }
        lassign $centre x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend clock_buffers $buffer
        lappend new_insts $buffer
        dict set is_new $name 1
        puts "ECO: clock leaf $name beside [$best getName] for [llength $group] registers"
    }
}
if {[llength $clock_buffers]} {
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    foreach inst $new_insts {
        if {[lsearch -exact $clock_buffers $inst] < 0} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [concat $unlocked $new_insts] {
        $inst setPlacementStatus PLACED
    }
}

# SCAN
# Each new register is spliced into the chain right after the nearest register of the start on the compute clock,
# so no chain leaves its clock or crosses the block. Synchronizer stages are never anchors, so a first stage keeps
# its second stage right behind it.
proc scan_driver {term} {
    set net [$term getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_register $inst]} { return $inst }
        set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
set successor {}
foreach inst [$block getInsts] {
    if {![is_register $inst] || [dict exists $is_new [$inst getName]]} continue
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set before [scan_driver $scan_in]
    if {$before ne ""} { dict set successor [$before getName] $inst }
}
set anchors {}
dict for {name next} $successor {
    if {[string match u_ring.* $name] || [string match *sync* $name]} continue
    lappend anchors [list [$block findInst $name] [location [$block findInst $name]]]
}
set groups {}
foreach inst $new_registers {
    set here [location $inst]
    set best ""
    foreach anchor $anchors {
        set gap [distance $here [lindex $anchor 1]]
        if {$best eq "" || $gap < $best_gap} {
            set best [lindex $anchor 0]
            set best_gap $gap
        }
    }
    dict lappend groups [$best getName] [list $best_gap $inst]
}
set chain_of_last {}
set handle [open $::env(ECO_CHAINS)]
set chains [split [string trim [read $handle]] \n]
close $handle
foreach line $chains {
    dict set chain_of_last [lindex [split $line] end] [lindex [split $line] 1]
}
set added {}
dict for {name members} $groups {
    set anchor [$block findInst $name]
    set next [dict get $successor $name]
    set scan_net [[$next findITerm SCD] getNet]
    set enable [[$next findITerm SCE] getNet]
    touch $scan_net
    foreach member [lsort -integer -index 0 $members] {
        set inst [lindex $member 1]
        [$inst findITerm SCD] connect $scan_net
        [$inst findITerm SCE] connect $enable
        touch $enable
        set scan_net [[$inst findITerm Q] getNet]
    }
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $scan_net
    touch $scan_net
    set last $next
    while {[dict exists $successor [$last getName]]} {
        set last [dict get $successor [$last getName]]
    }
    if {![dict exists $chain_of_last [$last getName]]} { error "the chain through $name ends at [$last getName], no chain's end" }
    dict incr added [dict get $chain_of_last [$last getName]] [llength $members]
}
set handle [open $build/route/chains.txt w]
foreach line $chains {
    set words [split $line]
    set index [lindex $words 1]
    if {[dict exists $added $index]} {
        lset words 3 [expr {[lindex $words 3] + [dict get $added $index]}]
    }
    puts $handle [join $words]
}
close $handle
puts "ECO: new registers spliced into chains $added"

global_connect
set handle [open $build/route/new_cells.txt w]
puts $handle [join [lsort [dict keys $is_new]] \n]
close $handle

# ROUTING
# Only nets whose pins changed lose their wires; the router keeps the rest.
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets of the start rerouted"
set handle [open $build/route/rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
global_route -end_incremental
detailed_route -output_drc $build/route/drc.rpt -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $build/route/antenna.rpt]
puts "antenna violations after the ECO: $antennas"
if {$antennas} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [string match sg13g2_antennanp [[$inst getMaster] getName]] == 0 &&
            ![dict exists $is_new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $unlocked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    detailed_route -output_drc $build/route/drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/route/antenna.rpt]
    puts "antenna violations after the second round: $antennas"
}

# FILL
filler_placement $fillers
global_connect
check_placement -verbose

check_port_buffers
check_constraints
check_macros
check_supplies
save_stage route

read_extracted_parasitics $build/route
report_stage_timing route $build/route/timing.rpt
