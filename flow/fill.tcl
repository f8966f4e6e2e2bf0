source [file dirname [info script]]/common.tcl

load_stage eco

# METAL FILL
# Metal1 to Metal5 get filler shapes of 1 to 5 um, 0.5 um from each other and from every other shape, so that the
# block meets the kit's density rules by itself. The shapes run along each layer's direction where they must be
# narrow. TopMetal1 and TopMetal2 are the chip's over the block, but for the supply straps, and get none.
density_fill -rules [file dirname [info script]]/fill_rules.json

check_placement -verbose
save_stage fill
