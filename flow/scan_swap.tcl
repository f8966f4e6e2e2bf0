source [file dirname [info script]]/common.tcl

load_stage floorplan
read_constraints $::env(FLOW_SDC)

# SCAN FLOPS
# Each flop is replaced by its scan twin under the same name, keeping every connection. SCE goes to scan_en now, and
# SCD reads the flop's own Q until the chains are stitched by location after global placement, so that no pin is open.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] ${name}_scan]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        [$twin findITerm [[$term getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    set q [[$twin findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block ${name}_q]
        [$twin findITerm Q] connect $q
    }
    [$twin findITerm SCD] connect $q
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan flops: $swapped"

set left [lmap inst [$block getInsts] {
    expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $left]} {
    error "flops without a scan twin remain: [lrange $left 0 4]"
}

global_connect
check_constraints
check_macros
check_supplies
save_stage scan_swap
