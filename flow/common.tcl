source [file dirname [info script]]/settings.tcl

# Four threads at every stage, so that runs repeat exactly
set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top gudgeon
set build $::env(FLOW_BUILD)
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

proc read_views {} {
    global kit srams
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    }
}

# The platform's technology LEF, as sign-off reads it, names the TopVia1 rule that the grid's vias refer to.
proc read_layouts {} {
    global kit srams
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
}

# The platform's layer values, fitted to IHP's extraction rules
proc read_wire_values {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc load_stage {stage} {
    global build
    read_views
    read_db $build/$stage/$stage.odb
}

proc save_stage {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/$stage.odb
    write_def $build/$stage/$stage.def
}

# CONSTRAINTS
# Every query of the SDC must find something, so an exception that no longer matches the netlist stops the stage.
proc read_constraints {sdc} {
    foreach query {get_cells get_pins get_ports get_clocks get_nets} {
        rename $query ::flow_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::flow_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "SDC query QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query {get_cells get_pins get_ports get_clocks get_nets} {
        rename $query {}
        rename ::flow_$query $query
    }
    if {$failed} {
        error "reading $sdc: $message"
    }
}

proc check_constraints {} {
    set unconstrained [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}]
    if {[regexp -nocase {unconstrained} $text]} {
        puts $text
        error "unconstrained endpoints"
    }
}

# MACROS
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} { error "macro $name is off the manufacturing grid" }
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        foreach other $macros {
            lassign $other other_name other_box
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macro $name overlaps $other_name"
            }
        }
        lappend macros [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    if {[llength $macros] != 7} {
        error "expected 7 macros, found [llength $macros]"
    }
}

# SUPPLIES
proc check_supplies {} {
    set missing 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                if {$missing < 10} { puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]" }
                incr missing
            }
        }
    }
    if {$missing} {
        error "$missing supply pins are not on a supply net"
    }
}
