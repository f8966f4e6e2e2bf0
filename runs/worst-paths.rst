Worst paths of the closing layout
=================================

The layout is that of commit d3b1f24, signed off whole at 2b976a5 (record
"SRAM clock lead of u_band_ram3"). The tables below are read from the sign-off
run's own reports (timing/MODE/CORNER/setup.rpt and hold.rpt), which list up to
five paths a group. The intake fit chain and the voxel port were timed apart in
a session of the router's timer on the same DEF, with the sign-off run's SPEF
and its resolved SDC of each corner, one corner a session. That session gives
the sign-off run's 0.634 ns on the vox_req_ready path to the figure.

Setup, func, slow corner
------------------------

============================================================ ================================== ========
startpoint                                                   endpoint                           slack ns
============================================================ ================================== ========
u_gather.u_pipe.u_coord_3.g_stage[2].value[10]               u_gather.u_pipe.row_y[26]          0.552
u_gather.u_pipe.u_coord_3.g_stage[2].value[10]               u_gather.u_pipe.row_y[27]          0.591
u_gather.u_pipe.u_coord_3.g_stage[2].value[10]               u_gather.u_pipe.col_y[27]          0.619
vox_req_ready (input, 5.5 ns budget)                         u_gather.u_fifo.fifo_count[5]      0.634
u_gather.u_pipe.u_coord_3.g_stage[2].value[10]               u_gather.u_pipe.row_y[24]          0.642
============================================================ ================================== ========

The worst path, trimmed::

    1.7272 ^ u_gather.u_pipe.u_coord_3.g_stage[2].value[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    2.2757 v u_gather.u_pipe.u_coord_3.g_stage[2].value[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    3.0161 v _063803_/Y (sg13g2_xnor2_1)
    3.6637 ^ _064808_/Y (sg13g2_a221oi_1)
    ...      (27 more cells: the carry chain of the product)
    9.0376 v u_gather.u_pipe.row_y[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   10.1087 ^ u_gather.u_pipe.row_y[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    9.5897   data required time
    0.5521   slack (MET)

Four of the five are the projection's row and column products
(``row_y <= p22 * y3`` and its neighbours), a 20 x 8 bit signed multiply
finished in one cycle after the coordinate delay line. The launch register sits
behind the pipeline's stage-3 clock gate and is clocked 0.12 ns later than the
product register, so the tree costs this path a little too. Were more margin
needed, we would first give the product registers that 0.12 ns back as useful
skew (a delay cell on their leaf net after the tree), and then split the
multiply over the coordinate delay line's last stage, which is an RTL change.

Hold, func, fast corner
-----------------------

=================================================== =============================================== ========
startpoint                                          endpoint                                        slack ns
=================================================== =============================================== ========
u_filter.u_output.g_entry[2].entry[17]              u_filter.u_output.biased_last (scan input)      0.096
u_filter.u_output.biased_value[25]                  u_filter.u_output.biased_value[0] (scan input)  0.097
ring_in_data[5] (input)                             u_ring.in_data[5]                               0.099
u_gather.u_pipe.u_coord_out.g_stage[0].value[8]     u_filter.u_output.write_pointer[1] (scan input) 0.099
u_ring.u_handshake.hold_rdata[8]                    u_ring.u_handshake.hold_rdata[7] (scan input)   0.100
=================================================== =============================================== ========

Shift mode gives the same five at the fast corner. All lie at the 0.1 ns margin
that the repair keeps at the clock tree and global route stages, less what
extraction moved. Four are scan links, a register's Q into the next register's
scan input with one hold buffer between, and one is a ring input. The hold
repair sets these figures and nothing binds them. A larger margin would raise
them at the cost of more hold buffers.

Shift mode
----------

============ ========================= ============================================ ========
check        startpoint                endpoint                                     slack ns
============ ========================= ============================================ ========
setup, slow  rst_n (input)             u_gather.u_fill.sample[5] (RESET_B)          1.047
hold, fast   u_filter.u_output         u_filter.u_output.biased_last (scan input)   0.096
             .g_entry[2].entry[17]
============ ========================= ============================================ ========

In shift mode ``test_mode`` puts ``rst_n`` straight onto every register's reset
through the synchronizer's bypass, and the reset's set_max_delay of 8.5 ns holds
it. The path runs through 34 buffers that placement and the repairs strung
along the die, 7.18 ns in all. The 40 ns test clocks leave room, but the bound
is the compute period. Were more margin needed, we would build the reset's
fan-out as a planned buffer tree after the clock tree, in place of the
repairs' chains.

Intake fit chain
----------------

The fit chain (window step, zeroth- and first-moment sums S0 and S1,
saturation and the restart select) is not among the worst paths. Its worst
setup path, from ``u_intake.u_fit.stage_step[1]`` to ``u_intake.u_fit.s1[29]``,
has 1.185 ns at the slow corner, 0.63 ns behind the worst path. It is the
first-moment sum's carry chain followed by the saturation and restart select,
about 30 cells. Its worst hold path, into ``u_intake.u_fit.left_s0[15]``, has
0.164 ns at the fast corner. Were more margin needed here, we would look at
taking the restart select off the end of the sum, an RTL change that was not
studied.

Voxel port
----------

The port's budget is 5.5 ns outside the block, so 3.0 ns of the period is left
inside it, less 0.25 ns of uncertainty and the setup time.

============================================= =================== ========== ==========
path                                          check               slow, ns   fast, ns
============================================= =================== ========== ==========
vox_in_valid to u_gather.u_voxel.in_valid     setup / hold        1.440      0.200
vox_in_data to u_gather.u_voxel.in_data       setup / hold        1.496      0.224
vox_req_ready to u_gather.u_fifo.fifo_count   setup               0.634      1.890
u_gather.u_fifo.main_valid to vox_req_valid   setup               1.661      2.333
vox_out_data and vox_req_addr                 hold                0.354      0.120
============================================= =================== ========== ==========

The registered inputs and outputs keep 1.4 to 1.7 ns of the 3.0 ns. The one
input that is not registered, ``vox_req_ready``, runs through the FIFO's
occupancy arithmetic to fifo_count and is the fourth worst path of the block.
If it were needed, we would register the ready input and count the accepted
request a cycle late. That is an RTL change, and the FIFO's depth would have to
be checked against it again.

Not read
--------

The typical corner was not read here. The sign-off reports stop at five paths
a group, so the ranks above count only the paths that they list.
