source [file dirname [info script]]/common.tcl

load_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# A group is placed at the register of its slice nearest the slice's centre that keeps the group clear of the SRAMs
# and has mostly its own unit's registers round every part of its block. A part is cut into slices of equal count along its longer side.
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

proc spare_place {part slice slices reach half_width half_height} {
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
    # The whole block of the group must lie in the unit's region: its centre, corners and edge midpoints each have
    # mostly the unit's registers round them.
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance cx cy
        if {[macro_distance $cx $cy] < $reach} continue
        set inside 1
        foreach dx {0 -1 1} {
            foreach dy {0 -1 1} {
                if {[unit_share [expr {$cx + $dx * $half_width}] [expr {$cy + $dy * $half_height}] $unit] <= 0.5} {
                    set inside 0
                    break
                }
            }
            if {!$inside} break
        }
        if {$inside} {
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
    lassign [spare_place $part $slice $slices $reach [expr {$row_width / 2}] [expr {$rows * $dbu_row / 2}]] x y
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

save_stage spares
