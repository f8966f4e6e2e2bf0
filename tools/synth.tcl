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
report_cell_usage > [file rootname $netlist].cells.rpt
report_design_area > [file rootname $netlist].area.rpt
report_checks -path_count 5 > [file rootname $netlist].timing.rpt
