# FLOORPLAN
set utilization 0.70                 ;# (cell area + macro area) / die area
set aspect 1.5                       ;# die height / die width
set core_margin_x 10.08
set core_margin_y 11.34
set channel 20.0                     ;# least gap between macros, and between a macro and the core edge
set band_channel 120.0               ;# between the upper and lower band pairs
set kernel_channel 120.0             ;# under the row buffers' pins, above the kernel SRAM
set halo 5.0                         ;# hard keep-out round every macro
set narrow_channel 80.0              ;# channels up to this width get a soft blockage

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# ROUTING
set routing_layers Metal1-TopMetal1

# POWER GRID
set rail_width 0.44
set strap_layer_horizontal Metal5
set strap_layer_vertical TopMetal1
set strap_width 2.2
set strap_pitch 75.6                 ;# twenty rows
set strap_offset 13.6
set rail_strap_offset 13.02          ;# keeps the Metal5 straps clear of the via stacks of the other net
set rail_strap_spacing 16.7          ;# five rows less a strap between the VDD and VSS straps
set macro_strap_width 1.8
set macro_strap_pitch 20.0

# GLOBAL PLACEMENT
set placement_density 0.60
set placement_seed 1

# SCAN
set clk_chains 7                     ;# scan_in[0..6] and scan_out[0..6]
set ring_chain 7                     ;# scan_in[7] and scan_out[7] on ring_clk
set scan_fanout 8

# SPARE CELLS
set spare_mix {
    nand2  sg13g2_nand2_2    2
    nor2   sg13g2_nor2_2     2
    and2   sg13g2_and2_2     1
    or2    sg13g2_or2_2      1
    a21oi  sg13g2_a21oi_2    2
    o21ai  sg13g2_o21ai_1    2
    xor2   sg13g2_xor2_1     2
    mux2   sg13g2_mux2_2     4
    inv    sg13g2_inv_4      3
    buf    sg13g2_buf_4      2
    flop   sg13g2_sdfrbpq_1  2
}
set spare_groups {
    intake_fit     u_intake.u_fit     1 1
    intake_sweep   u_intake.u_sweep   1 1
    filter_1       u_filter           1 2
    filter_2       u_filter           2 2
    gather_enum_1  u_gather.u_enum    1 2
    gather_enum_2  u_gather.u_enum    2 2
    gather_pipe_1  u_gather.u_pipe    1 3
    gather_pipe_2  u_gather.u_pipe    2 3
    gather_pipe_3  u_gather.u_pipe    3 3
    gather_fill    u_gather.u_fill    1 1
    gather_fifo    u_gather.u_fifo    1 1
    gather_voxel   u_gather.u_voxel   1 1
    gather_recip   u_gather.u_pipe.u_recip 1 1
    regs           u_intake           1 1
    ring           u_ring             1 1
}
set spare_tie_fanout 8               ;# the kit's default fanout limit
set spare_clearance 20.0             ;# least distance from a spare cell to an SRAM
set spare_neighbours 20              ;# most of the registers nearest a spare cell are its unit's
