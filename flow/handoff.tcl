source [file dirname [info script]]/common.tcl

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff/work
load_stage final

# NETLISTS
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $handoff/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/${top}_pg.v

# LEF ABSTRACT
# Every layer in use is closed over the whole block, and scripts/handoff_lef.py then takes the TopMetal1
# obstruction off the supply pins.
write_abstract_lef -bloat_occupied_layers $handoff/work/$top.abstract.lef

