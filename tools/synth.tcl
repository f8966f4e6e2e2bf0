# Words: top, netlist, stages folder, SDC, then the RTL files.
lassign $argv top netlist stages sdc
set sources [lrange $argv 4 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# LIBRARIES
# The standard cells come first because the first library sets the time unit.
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef

# CELLS THAT MUST NOT APPEAR
# Scan flops come from the swap in the layout flow, and the only clock gate is the one that the RTL places.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# SETTINGS
set_thread_count 2
read_rtl -top $top $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# A counting run keeps the units whole, each built in place, so that its cells can be told by unit.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
    set_keep_hierarchy -in_place $::env(SYNTH_KEEP_UNITS)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages

# RESULTS
write_netlist $netlist

# REGISTER NAMES
# Each register cell takes its RTL signal's name with _reg before the bit index (u_fifo.write_ptr_reg[2]), in place of
# the tool's own ending ($_DFF_P_ and the like), so that the netlist, the hand-off views and the records name registers
# as the RTL does. A name that already stands in the netlist stops the run.
proc register_name {name} {
    set depth 0
    set split -1
    for {set i 0} {$i < [string length $name]} {incr i} {
        set char [string index $name $i]
        if {$char eq "\["} { incr depth } elseif {$char eq "\]"} { incr depth -1 } elseif {$char eq "." && $depth == 0} { set split $i }
    }
    set path [string range $name 0 $split]
    set leaf [string range $name [expr {$split + 1}] end]
    set bracket [string first "\[" $leaf]
    if {$bracket < 0} {
        return "${path}${leaf}_reg"
    }
    return "${path}[string range $leaf 0 [expr {$bracket - 1}]]_reg[string range $leaf $bracket end]"
}
set handle [open $netlist]
set lines [split [read $handle] "\n"]
close $handle
# Names are escaped (\u_fifo.count_reg[2] ) in the flat netlist and may be plain in the modules that a counting run
# keeps.
set taken [dict create]
set module 0
foreach line $lines {
    if {[string match "module *" $line]} {
        incr module
    } elseif {[regexp {^\s*(?:wire|input|output|inout)\s.*?(\\\S+|\w+) ?;} $line -> net]} {
        dict set taken $module,[string trimleft $net "\\"] 1
    }
}
set renamed 0
set module 0
set out {}
foreach line $lines {
    if {[string match "module *" $line]} {
        incr module
    } elseif {[regexp {^  (sg13g2_\w+) (\\?)([^\s$]\S*)\$_[A-Z0-9_]+_ +\($} $line -> cell escape name]} {
        set new [register_name $name]
        if {[dict exists $taken $module,$new]} {
            error "register name $new is taken"
        }
        dict set taken $module,$new 1
        if {$escape ne "" || [regexp {[^\w]} $new]} {
            set line "  $cell \\$new  ("
        } else {
            set line "  $cell $new ("
        }
        incr renamed
    } elseif {[regexp {\$_[A-Z0-9_]+_ } $line]} {
        error "a register keeps the tool's ending: $line"
    }
    lappend out $line
}
set handle [open $netlist w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "register names: $renamed registers renamed"

# The stages' register ladder names the same registers for the equivalence check, which pairs them by name.
set ladder $stages/ladder.txt
set handle [open $ladder]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set out {}
set renamed_rungs 0
foreach line $lines {
    set fields [split $line "\t"]
    if {[llength $fields] == 6 && [regexp {^(.*)\$_[A-Z0-9_]+_$} [lindex $fields 2] -> name]} {
        lset fields 2 [register_name $name]
        set line [join $fields "\t"]
        incr renamed_rungs
    }
    lappend out $line
}
if {$renamed_rungs != $renamed} {
    error "the ladder names $renamed_rungs registers with the tool's ending, the netlist $renamed"
}
set handle [open $ladder w]
puts $handle [join $out "\n"]
close $handle
report_cell_usage > [file rootname $netlist].cells.rpt
report_design_area > [file rootname $netlist].area.rpt
report_checks -path_count 5 > [file rootname $netlist].timing.rpt
