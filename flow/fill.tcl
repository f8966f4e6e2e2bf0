source [file dirname [info script]]/common.tcl

load_stage eco

metal_fill

check_placement -verbose
save_stage fill
