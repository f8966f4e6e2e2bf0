source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count 4

load_corner_stage cts
read_built_constraints
read_wire_values
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SRAM ANTENNA DIODES
# The SRAM LEFs state no antenna values, so a checker passes nets across a macro's edge that can break the rule in the
# GDS. Every SRAM input gets a diode beside its pin, and every gate that an SRAM drives gets one beside that gate.
# Nets from tie cells are left out, since the tie's own diffusion discharges them.
proc tied {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tied $net]} continue
        if {[$term isInputSignal]} {
            set box [$term getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            # Pins face the channel on the SRAM's short side, so the diode stands just beyond the halo there.
            if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
                set y [expr {[$macro_box yMin] - round(($halo + 4.0) * $dbu)}]
            } else {
                set y [expr {[$macro_box yMax] + round(($halo + 1.0) * $dbu)}]
            }
            add_diode $net $x $y
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "SRAM antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Capacity cuts on the lower layers keep Metal2 from crowding, which is what slows the detailed route most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# A route that ends with overflow stops the stage, and the congestion report tells where.
file mkdir $build/global_route
global_route -congestion_report_file $build/global_route/congestion.rpt -verbose

# GLOBAL ROUTE TIMING
# Repair on global routes is slow and gains little, so a setup miss of over 0.3 ns stops the stage here.
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair $build/global_route/timing_before_repair.rpt
set setup [corner_slack slow max]
if {$setup < -0.3} {
    error "setup slack on global routes is $setup ns; see $build/global_route/timing_before_repair.rpt"
}

# REPAIR
repair_design
repair_timing -setup -hold -hold_margin 0.1 -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $build/global_route/antenna.rpt

estimate_parasitics -global_routing
report_stage_timing global_route $build/global_route/timing.rpt

check_constraints
check_macros
check_supplies
save_stage global_route
