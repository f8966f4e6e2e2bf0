set reset_fanout 8                   ;# the kit's fanout limit
set reset_leaf sg13g2_buf_4
set reset_branch sg13g2_buf_8
set reset_top sg13g2_buf_16
set reset_leaf_span 250.0            ;# um of half-perimeter over which a leaf takes the branch buffer

# Output net of each reset synchronizer's bypass multiplexer, found from its second stage
proc reset_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(.*rst_sync)\.stage2(_reg|\$.*)?$} [$inst getName] -> synchronizer]} continue
        set mux NULL
        foreach load [lindex [reset_loads [[$inst findITerm Q] getNet]] 0] {
            set cell [[lindex $load 0] getInst]
            if {[string match sg13g2_mux2_* [[$cell getMaster] getName]]} { set mux $cell }
        }
        if {$mux eq "NULL"} {
            error "reset synchronizer $synchronizer has no bypass multiplexer on its second stage"
        }
        lappend roots [list $synchronizer [$mux findITerm X]]
    }
    if {![llength $roots]} {
        error "no reset synchronizer found"
    }
    return $roots
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Load pins below a net through its buffers, each with its depth in buffers, and the buffers passed
proc reset_loads {net} {
    set sinks {}
    set buffers {}
    set front [list $net]
    set depth 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                if {[is_buffer [$term getInst]]} {
                    lappend buffers [$term getInst]
                    lappend next [[[$term getInst] findITerm X] getNet]
                } else {
                    lappend sinks [list $term $depth]
                }
            }
        }
        set front $next
        incr depth
    }
    list $sinks $buffers
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts the wider side of the points ({pin x y}) at the median share, down to groups of at most size points.
proc reset_clusters {points size} {
    set count [llength $points]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
    concat [reset_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] [reset_clusters [lrange $sorted $cut end] $size]
}

proc reset_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    set box [$buffer getBBox]
    $buffer setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Builds the tree from the sinks up, so that every sink lies the same number of buffers below the root. The top
# buffer stands at the multiplexer and drives the last level of at most eight, and is a buf_8 where that level is
# the leaves.
proc build_reset_tree {name driver} {
    global reset_fanout reset_leaf reset_branch reset_top reset_leaf_span
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set root [$driver getNet]
    lassign [reset_loads $root] loads old
    set sinks [lmap load $loads {lindex $load 0}]

    # SYNTHESIS BUFFERS
    foreach sink $sinks {
        $sink disconnect
        $sink connect $root
    }
    foreach buffer $old {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    if {[llength $sinks] <= $reset_fanout} {
        puts "reset $name: [llength $sinks] sinks, [llength $old] buffers taken out, no tree"
        return
    }

    # LEVELS
    set nodes [lmap sink $sinks {concat [list $sink] [centre [$sink getInst]]}]
    set level 1
    set made {}
    while {[llength $nodes] > $reset_fanout} {
        set next {}
        foreach group [reset_clusters $nodes $reset_fanout] {
            set xs [lmap node $group {lindex $node 1}]
            set ys [lmap node $group {lindex $node 2}]
            set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
            set master [expr {$level == 1 && $span <= $reset_leaf_span ? $reset_leaf : $reset_branch}]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $group]))}]
            set buffer [reset_buffer $master ${name}_tree_${level}_[llength $next] $x $y]
            foreach node $group {
                set pin [lindex $node 0]
                $pin disconnect
                $pin connect [[$buffer findITerm X] getNet]
            }
            [$buffer findITerm A] connect $root
            lappend next [list [$buffer findITerm A] $x $y]
            lappend made $buffer
        }
        set nodes $next
        incr level
    }
    lassign [centre [$driver getInst]] x y
    set top [reset_buffer [expr {$level > 2 ? $reset_top : $reset_branch}] ${name}_tree_top $x $y]
    foreach node $nodes {
        set pin [lindex $node 0]
        $pin disconnect
        $pin connect [[$top findITerm X] getNet]
    }
    [$top findITerm A] connect $root
    lappend made $top

    # A net can be made dont_touch only once it is wired.
    $root setDoNotTouch 1
    foreach buffer $made {
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
    puts "reset $name: [llength $sinks] sinks, [llength $old] buffers taken out, $level levels of [llength $made] buffers"
}

# TREES
# Each reset net past its bypass multiplexer is rebuilt as a tree of clusters by location, in place of the synthesis
# buffers. Its cells and nets are dont_touch, so that no repair of this stage or a later one strings it again.
foreach root [reset_roots] {
    lassign $root synchronizer driver
    build_reset_tree [regsub {^(.*\.)?u_} $synchronizer {}] $driver
}

# Levels, cells and the slow corner's insertion delay from the multiplexer's output to each sink
proc report_reset_trees {file} {
    set report [open $file w]
    puts $report [format "%-30s %6s %6s %-40s %8s %8s" reset sinks levels buffers min max]
    foreach root [reset_roots] {
        lassign $root synchronizer driver
        set start [get_property [sta::find_pin [[$driver getInst] getName]/X] arrival_max_rise]
        lassign [reset_loads [$driver getNet]] sinks buffers
        set kinds {}
        foreach buffer $buffers { dict incr kinds [regsub {^sg13g2_} [[$buffer getMaster] getName] {}] }
        set levels {}
        set delays {}
        foreach sink $sinks {
            lassign $sink term depth
            dict set levels $depth 1
            set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
            lappend delays [expr {[get_property $pin arrival_max_rise] - $start}]
        }
        set levels [lsort -integer [dict keys $levels]]
        puts $report [format "%-30s %6d %6s %-40s %8.3f %8.3f" $synchronizer [llength $sinks] \
            [expr {[llength $levels] > 1 ? "[lindex $levels 0]-[lindex $levels end]" : $levels}] \
            [join [lmap {kind count} $kinds {list $kind $count}] ", "] \
            [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
    }
    close $report
}
