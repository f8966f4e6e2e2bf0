source [file dirname [info script]]/common.tcl

load_stage eco

# METAL FILL
# Metal1 to Metal5 get filler shapes of 1 to 5 um, 0.5 um from every other shape, over the whole die and 1 um
# inside its edge, so that the block meets the kit's density rules by itself. The shapes run along each layer's
# direction where they must be narrow. Metal5 takes only the wider shapes, 1.2 um apart, since its straps and the
# fill would pass the 60% ceiling otherwise. TopMetal1 and TopMetal2 are the chip's over the block, but for the
# supply straps, and get none.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
density_fill -rules [file dirname [info script]]/fill_rules.json \
    -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]

check_placement -verbose
save_stage fill
