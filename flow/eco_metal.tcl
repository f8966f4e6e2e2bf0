source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

# A change in the metal layers alone, on the routed database before fill that ECO_START names. Every cell keeps its
# master, place and orientation: only the pins that the change names move between nets, and only the nets that it
# touches are routed again.
read_corner_views
read_db $::env(ECO_START)
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/eco

proc location {term} {
    global dbu
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

# Nets that carry a signal with the same polarity: the signal's own net and those behind buffers and inverter pairs
proc same_signal {net} {
    set found [dict create [$net getName] 0]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry here inverted
        foreach term [$here getITerms] {
            if {![$term isInputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set flip $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                set flip [expr {!$inverted}]
            } else {
                continue
            }
            foreach out [[$term getInst] getITerms] {
                set next [$out getNet]
                if {![$out isOutputSignal] || $next eq "NULL" || [dict exists $found [$next getName]]} continue
                dict set found [$next getName] $flip
                lappend queue [list $next $flip]
            }
        }
    }
    return [lmap {name inverted} $found { expr {$inverted ? [continue] : $name} }]
}

proc named_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: no register $name in the start database" }
    return $inst
}

# COUNTERS AND THEIR FAN-IN
set counters {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.(filter|voxel)_saturated_count_reg\\?\[\d+\\?\]$} [$inst getName]]} { lappend counters $inst }
}
if {[llength $counters] != 32} { error "ECO: [llength $counters] count registers, expected 32" }
set counter_names [lmap inst $counters { $inst getName }]

set cone [dict create]
set queue [lmap inst $counters { [$inst findITerm D] getNet }]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set term [driver $net]
    if {$term eq "NULL"} continue
    set inst [$term getInst]
    if {[is_register $inst] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
    }
}
puts "ECO: [dict size $cone] cells in the fan-in of the 32 count registers"

# Registers that a cell's output reaches through logic
proc reached_registers {inst} {
    set reached [dict create]
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue here]
        if {[dict exists $seen [$here getName]]} continue
        dict set seen [$here getName] 1
        foreach out [$here getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach load [[$out getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[is_register [$load getInst]]} {
                    dict set reached [[$load getInst] getName] 1
                } else {
                    lappend queue [$load getInst]
                }
            }
        }
    }
    return [dict keys $reached]
}

# THE CLEAR TERM
# The counts clear on write_cycle, the AND of the request register and the write flag. The change clears them on the
# request register alone, so each pin of the counters' logic on write_cycle moves to a net of the request register.
set request_nets [same_signal [[[named_register u_regs.req_taken_reg] findITerm Q] getNet]]
set write_gates {}
dict for {name inst} $cone {
    if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] in $request_nets} {
            lappend write_gates $inst
            break
        }
    }
}
if {[llength $write_gates] != 1} {
    error "ECO: [llength $write_gates] AND gates of the request in the counters' fan-in, expected the one of write_cycle"
}
set write_gate [lindex $write_gates 0]
set write_nets [same_signal [[$write_gate findITerm X] getNet]]

set moved_pins {}
dict for {name inst} $cone {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getName] ni $write_nets} continue
        set outside [lmap register [reached_registers $inst] { expr {$register in $counter_names ? [continue] : $register} }]
        if {[llength $outside]} {
            error "ECO: [$inst getName] reaches registers other than the counts ([lrange $outside 0 2])"
        }
        lappend moved_pins $input
    }
}
if {[llength $moved_pins] != 2} {
    error "ECO: [llength $moved_pins] pins of the counters' logic on write_cycle, expected one a count"
}
foreach pin $moved_pins {
    puts "ECO: [[$pin getInst] getName]/[[$pin getMTerm] getName] ([[[$pin getInst] getMaster] getName]) on\
        [[$pin getNet] getName] (write_cycle)"
}

# SPARE BUFFER
# The moved pins stand about 200 um from the request register's nets, which serve its timed paths through buf_1
# drivers. A spare buf_4 takes the new loads, so that the request's nets gain one input pin and a short wire. The
# register file's own group serves first, then the group nearest the moved pins.
set target_x 0.0
set target_y 0.0
foreach pin $moved_pins {
    lassign [location $pin] x y
    set target_x [expr {$target_x + $x / [llength $moved_pins]}]
    set target_y [expr {$target_y + $y / [llength $moved_pins]}]
}
set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_buf_\d+$} [$inst getName]  -> group]} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {[$output getNet] ne "NULL"} continue
    set driver [driver [$input getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [location $input] x y
    set rank [expr {$group eq "regs" ? 0 : 1}]
    lappend candidates [list $rank [expr {abs($x - $target_x) + abs($y - $target_y)}] [$inst getName] $group]
}
if {![llength $candidates]} { error "ECO: no free spare buffer" }
lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $candidates]] 0] rank far spare_name spare_group
set spare [$block findInst $spare_name]
puts "ECO: spare $spare_name of group $spare_group, [format %.1f $far] um from the moved pins"

# Of the request register's nets, the one with a pin nearest the spare's input
set spare_input [$spare findITerm A]
set spare_at [location $spare_input]
set best ""
foreach name $request_nets {
    foreach term [[$block findNet $name] getITerms] {
        set far [distance $spare_at [location $term]]
        if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $name] }
    }
}
lassign $best far source_name
set source [$block findNet $source_name]
puts "ECO: the spare's input joins $source_name, [format %.1f $far] um from its nearest pin"

# REWIRING
global_route -start_incremental
set touched [dict create]
set tie [$spare_input getNet]
dict set touched [$tie getName] 1
dict set touched $source_name 1
# The spare and its tie net are held, and stay so once rewired.
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$spare_input disconnect
$tie setDoNotTouch 1
$spare_input connect $source
set new_net [odb::dbNet_create $block eco2_clear_request]
[$spare findITerm X] connect $new_net
dict set touched [$new_net getName] 1
set rewired [list [list $spare_name A [$tie getName] $source_name] [list $spare_name X - [$new_net getName]]]
foreach pin $moved_pins {
    set old [$pin getNet]
    dict set touched [$old getName] 1
    $pin disconnect
    $pin connect $new_net
    lappend rewired [list [[$pin getInst] getName] [[$pin getMTerm] getName] [$old getName] [$new_net getName]]
}
$spare setDoNotTouch 1

set handle [open $build/eco/rewired.txt w]
foreach entry $rewired { puts $handle [join $entry "\t"] }
close $handle
set handle [open $build/eco/spares_used.txt w]
puts $handle "$spare_name\t$spare_group\tA [$source getName]\tX [$new_net getName]"
close $handle

# REROUTE
# Only the touched nets lose their wires; the router keeps every other net as it stands.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set handle [open $build/eco/touched.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "ECO: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental

# Every other signal net is held while the router runs. Left free, it rewrote two untouched nets far from the change,
# each losing a Via1 on a straight Metal2 run, which the frozen layout counts as rerouted.
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
detailed_route -output_drc $build/eco/drc.rpt -verbose 1
foreach net $held_nets {
    $net setDoNotTouch 0
}
set antennas [check_antennas -report_file $build/eco/antenna.rpt]
puts "antenna violations after the ECO: $antennas"

check_port_buffers
check_constraints
check_macros
check_supplies
check_placement -verbose
save_stage eco

# NEW WIRES
read_extracted_parasitics $build/eco
report_stage_timing eco $build/eco/timing.rpt
set handle [open $build/eco/nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set length [expr {[$net getWire] eq "NULL" ? 0 : double([[$net getWire] getLength]) / $dbu}]
    set slacks {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -through [get_nets $name] -path_delay $delay -scenes $corner -format end -digits 3
            }
            set slack [regexp -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text]
            lappend slacks [expr {[llength $slack] ? [lindex $slack 1] : "-"}]
        }
    }
    puts $handle [format "%s\t%.1f\t%s" $name $length [join $slacks \t]]
}
close $handle
puts [exec cat $build/eco/nets.txt]
