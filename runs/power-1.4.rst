Power of release 1.4
====================

Release 1.4 draws 48.38 mW at 8.5 ns and 53.89 mW at 7.5 ns on the bench's
``workload`` run (``+test=workload +seed=1``), played on the final netlist
with sign-off's parasitics at the typical corner in ``func``. We break these
figures down here and rank the changes that would lower them.

The inputs are the sign-off folders of release 1.4's release run (record
"Release 1.4"), made from a fresh clone of 17f993b. ``gudgeon_eco2`` (8.5 ns)
is the run of ``make -k -j2 signoff``, and ``gudgeon_133_eco2`` (7.5 ns) is the
``--release`` run that ran alone after the OOM killer ended the first. Every
input that the two reports list by hash equals 17f993b's file or the release
build's, and both name the release build's final DEF of ECO 2 (ba167a81...),
which the tables read for connectivity. Sign-off's activity comes from a run
without cell delays, so glitch power is left out of every figure here.

The tables come from ``make power-table`` (``scripts/power_breakdown.py``)
with both folders and the DEF, where ``<release build>`` is the build folder
of that run::

    make power-probe
    make power-table POWER_RUN="<release build>/signoff/gudgeon_eco2 <release build>/signoff/gudgeon_133_eco2" \
        POWER_DEF=<release build>/eco2/flow/final/gudgeon.def POWER_PROBE=build/power/probe.log

``make power-probe`` runs the bench's workload on the RTL with
``tb/power_probe.sv`` bound in, which counts the SRAM accesses that the
function needs and the filter lanes' zero operands. It ran on the RTL of
9c16fbf, where ECO 2 is folded into the sources with 1.4's function. The run
gives the same 349,221 cycles and FIGURE lines as sign-off's workload run, and
the probe's pipeline offsets matched the design's in every cycle (0 misaligned
row reads, 0 kernel words apart from a shadow copy).

Sign-off's figures
------------------

================ ====== ====== ======== ========= ======= ====== ========== ============= ===== =======
run              period total  internal switching leakage clock  sequential combinational macro cycles
================ ====== ====== ======== ========= ======= ====== ========== ============= ===== =======
gudgeon_eco2     8.5 ns 48.383 36.987   11.380    0.015   11.219 23.657     6.797         6.710 349,221
gudgeon_133_eco2 7.5 ns 53.895 41.170   12.710    0.015   12.599 26.457     7.549         7.290 357,033
================ ====== ====== ======== ========= ======= ====== ========== ============= ===== =======

Figures are in mW. The 7.5 ns run takes 7,812 more cycles for the same work.

Power by group
--------------

Half of the power is in the registers, and a further 23% in the clock tree
that feeds them. The clock tree buffers and the gates together give exactly
sign-off's clock figure, and the registers with the 28 spare flops give its
sequential figure.

====================== ======= ======== ========= ====== ======== ========= ======
group                  cells   internal switching total  internal switching total
                               8.5 ns   8.5 ns    8.5 ns 7.5 ns   7.5 ns    7.5 ns
====================== ======= ======== ========= ====== ======== ========= ======
clock tree buffers     1,822   5.133    5.693     10.827 5.763    6.394     12.158
clock gates            146     0.334    0.058     0.392  0.377    0.064     0.442
registers              9,368   22.395   1.109     23.510 25.053   1.231     26.291
combinational logic    43,843  1.992    3.733     5.731  2.210    4.143     6.358
repair buffers         8,195   0.287    0.779     1.066  0.321    0.869     1.191
reset and scan buffers 348     0.000    0.000     0.000  0.000    0.000     0.000
SRAMs                  7       6.700    0.008     6.710  7.279    0.009     7.290
spares                 406     0.147    0.000     0.147  0.166    0.000     0.166
ties                   796     0.000    0.000     0.000  0.000    0.000     0.000
others                 76,343  0.000    0.000     0.000  0.000    0.000     0.000
all                    141,274 36.987   11.380    48.383 41.170   12.710    53.895
====================== ======= ======== ========= ====== ======== ========= ======

The groups are these:

- Clock tree buffers are the ``clkbuf*`` cells of both trees and the feed and
  pin buffers of the seven SRAM clocks (14).
- Repair buffers carry the flow's prefixes ``rebuffer`` (5,777 cells,
  0.626 mW at 8.5 ns), ``hold`` (1,674, 0.104 mW), ``fanout`` (530,
  0.175 mW), ``input`` (90, 0.102 mW), ``output`` (88, 0.033 mW),
  ``load_slew`` (35, 0.026 mW) and ``slew_buffer`` (1).
- Reset and scan buffers are the reset trees (``rst_sync_tree``,
  ``node_rst_sync_tree``) and the buffers of ``scan_en`` and the scan outputs.
  None of them switches in the workload.
- Others are the fill cells and the antenna diodes.

The ungated registers clocked by ``clk`` (1,272 bits) take 6.37 mW, the 7,908
gated ones 16.95 mW and the 188 of ``ring_clk`` 0.20 mW. A register bit that
is clocked in every cycle and keeps its value costs 5.04 uW at 8.5 ns
(5.71 uW at 7.5 ns), the median of the 657 such bits. The 28 spare flops cost
5.25 uW each.

Power by unit
-------------

==================== =========== =============== ====== ========= ====== =========
unit                 named cells by connectivity total  registers total  registers
                                                 8.5 ns 8.5 ns    7.5 ns 7.5 ns
==================== =========== =============== ====== ========= ====== =========
u_intake with u_math 1,433       7,765           2.836  1.984     3.188  2.230
u_filter             1,663       9,182           8.278  5.479     9.239  6.123
u_gather             5,513       32,235          25.840 14.362    28.878 16.060
u_ring with u_regs   1,133       2,613           1.017  0.784     1.112  0.861
SRAMs                992         660             8.234  0.890     9.011  1.005
top level and other  2           78,083          2.177  0.010     2.467  0.012
==================== =========== =============== ====== ========= ====== =========

Cells whose names come from the RTL go by their name. The SRAMs row holds the
macros with their wrappers (DOUT registers, ties and clock buffers), and the
spare groups go with the unit they are named for. A cell without such a name
takes the unit of the named cells that its output reaches first through other
unnamed cells, with scan pins left out. If those span more than one unit, it
takes the unit of the named cells that drive it, found the same way. Of the
64,931 cells other than fill and antenna diodes, 10,736 go by their name,
50,742 by their output cone and 1,328 by their drivers. The 2,125 that stay
unassigned are in the last row. They are the 107 upper buffers of the clock
trees (2.166 mW at 8.5 ns), which reach every unit, and 2,013 repair buffers,
4 reset buffers and a tie that draw no power in the workload. The last row
also holds the fill cells and the antenna diodes that reach no unit.

The gather takes 53% of the block. Its 15 pipeline stage gates alone clock
1,466 registers in 75% of cycles.

SRAM accesses
-------------

Sign-off's activity gives each enable's share of time high, which equals its
share of cycles since the enables change only at clock edges.

============ ==== ======== ======== ======== =============== ===============
SRAM         port MEN high REN high WEN high internal mW     internal mW
                                             8.5 ns          7.5 ns
============ ==== ======== ======== ======== =============== ===============
u_band_ram0  A    47.0%    37.6%    9.4%     0.964           1.049
u_band_ram1  A    47.0%    37.6%    9.4%     0.967           1.051
u_band_ram2  A    46.9%    37.5%    9.4%     0.963           1.047
u_band_ram3  A    46.8%    37.4%    9.4%     0.960           1.044
u_kernel_ram A    75.7%    75.5%    0.1%     1.324           1.437
u_row_ram0   A    50.3%    50.3%    0.0%     0.594 (A and B) 0.644 (A and B)
u_row_ram0   B    0.6%     0.0%     0.6%
u_row_ram1   A    63.1%    63.1%    0.0%     0.928 (A and B) 1.007 (A and B)
u_row_ram1   B    0.6%     0.0%     0.6%
============ ==== ======== ======== ======== =============== ===============

The probe counts what the function needs in the same workload (348,963
cycles after the reset), per cycle:

============ ==== ======= ===== ===== ====== ====== ========= ============
SRAM         port enables reads used  needed writes unchanged idle enables
                                                    writes
============ ==== ======= ===== ===== ====== ====== ========= ============
u_row_ram0   A    0.503   0.503 0.379 0.168  0.000  0         0
u_row_ram1   A    0.632   0.632 0.379 0.168  0.000  0         0
u_row_ram0   B    0.006   0.000 0.000 0.000  0.006  216       0
u_row_ram1   B    0.006   0.000 0.000 0.000  0.006  114       0
u_kernel_ram A    0.757   0.756 0.756 0.332  0.001  0         0
u_band_ram0  A    0.470   0.376 0.376 0.375  0.094  0         64
u_band_ram1  A    0.471   0.377 0.377 0.376  0.094  0         64
u_band_ram2  A    0.469   0.375 0.375 0.375  0.094  0         64
u_band_ram3  A    0.469   0.375 0.375 0.374  0.094  0         64
============ ==== ======= ===== ===== ====== ====== ========= ============

The columns count as follows:

- A row read is used when the sample register takes it two cycles later, and
  needed when a lane then multiplies the sample by a nonzero tap. The sweep's
  reads of a filling buffer (1,024 in each) count as used and needed.
- A kernel read is needed when the word is not zero. The workload's kernel has
  its 128 nonzero taps at addresses 0 to 127 and zeros above, so the kernel's
  extent marks exactly the reads that are not needed.
- A band read is needed unless it reads the next detector row of a voxel
  whose ``frac_v`` is zero, which weights that row by zero (0.25% of the next
  row's reads).
- Unchanged writes store the word that the address already holds, against a
  shadow copy of the run's writes. Idle enables are cycles with MEN high and
  neither REN nor WEN.

Three findings stand out. Both row buffers follow the filter's read enable
whenever they are full or filtering, so the full buffer that waits for its
turn is read with the one that is filtered, and 132,021 row reads (33% of
them) reach no register that uses them. Only 44% of the filter's cycles have
a nonzero tap in any lane, so 56% of the kernel reads and of the used row
reads feed products that are zero. Enables are not held on idle cycles, since
MEN follows REN or WEN in every macro but for 64 cycles of each band SRAM.
Unchanged writes are few (330 row words).

Sign-off's power analysis weighs each SRAM clock edge by the energy of the
Liberty state that the pins are in, and takes a state's share as the product
of the pins' own shares of time high, as if the enables were independent. The kit's typical
Liberty gives a 512x16 read 19.57 pJ and a 512x32 read 36.01 pJ, so the
kernel SRAM's read term is 19.57 pJ x 0.757 x 0.755 x 117.6 MHz. This model
gives 1.323 mW for the kernel SRAM against sign-off's 1.324 mW, 0.592 and
0.927 mW for the row buffers against 0.594 and 0.928 mW, and 0.918 mW for a
band SRAM against 0.964 mW (the rest is the pins' own power). Because MEN and
REN carry the same share in the row and kernel SRAMs, sign-off's read power
there falls with the square of the read share. The estimates below use this
model, since it is the figure that the target is judged by. Charged one read
energy for every read, the kernel SRAM's reads alone would come to 1.74 mW at
8.5 ns, so sign-off counts less than the reads cost.

Filter lanes
------------

==== ================ ====== ======== =========== =========
lane computing cycles of all tap zero sample zero both zero
==== ================ ====== ======== =========== =========
0    262,144          75.1%  56.4%    13.4%       9.2%
1    262,144          75.1%  56.4%    13.4%       9.2%
2    262,144          75.1%  56.4%    13.4%       9.2%
3    262,144          75.1%  56.4%    13.4%       9.2%
==== ================ ====== ======== =========== =========

Some lane computes in 262,144 cycles, and in 115,456 of them at least one
lane has a nonzero tap. Each lane's stage registers and accumulator are
clocked in 75.1% of cycles, but their taps are nonzero in only 32.8% of
cycles, and their bits change in at most 16.7% of cycles.

Clock gates
-----------

A gate's open share is its GCLK toggles over its CLK toggles. The registers
below a gate are found through the clock buffers of its GCLK net in the DEF.
The table takes gates of one RTL instance together, and ``make power-table``
lists each of the 146.

========================================= ===== ====== ========= ============= ============= ========= ========= ========= =========
gates                                     count levels registers open 8.5 ns   open 7.5 ns   registers gate and  registers gate and
                                                above                                        mW        tree mW   mW        tree mW
                                                                                             8.5 ns    8.5 ns    7.5 ns    7.5 ns
========================================= ===== ====== ========= ============= ============= ========= ========= ========= =========
u_gather.u_pipe.g_gate[*].u_gate          15    4 to 6 1,466     75.1%         73.4%         6.953     2.675     7.714     2.967
u_gather.u_fifo.g_entry[*].u_gate         51    5      1,020     1.5%          1.4%          1.441     0.135     1.597     0.152
u_filter.g_lane[*].u_lane.u_partial_gate  4     5 to 6 320       75.1%         73.4%         1.325     0.542     1.472     0.601
u_gather.u_enum.u_column.u_a_gate         1     4      180       97.3%         97.4%         1.036     0.444     1.168     0.503
u_filter.g_lane[*].u_lane.u_pair_gate     4     6      192       75.1%         73.4%         0.775     0.260     0.861     0.289
u_gather.u_enum.u_column.u_b_gate         1     5      132       97.3%         97.4%         0.681     0.290     0.769     0.328
u_gather.u_enum.u_column.u_c_gate         1     5      123       97.3%         97.4%         0.666     0.275     0.751     0.312
u_filter.g_lane[*].u_lane.u_acc_gate      4     6      168       75.1%         73.4%         0.631     0.234     0.701     0.259
u_filter.u_chain_gate                     1     5      128       75.1%         73.4%         0.520     0.227     0.578     0.252
u_filter.g_lane[*].u_lane.u_product_gate  4     6      128       75.1%         73.4%         0.491     0.250     0.546     0.277
u_intake.u_sweep.u_gate                   1     5      318       23.6%         23.1%         0.336     0.142     0.372     0.157
u_gather.u_pipe.u_hold_gate               1     5      64        75.1%         73.4%         0.255     0.109     0.283     0.120
u_gather.u_voxel.u_out_gate               1     5      32        75.1%         73.4%         0.212     0.045     0.237     0.050
u_gather.u_fifo.u_spare_gate              1     5      44        75.1%         73.4%         0.189     0.063     0.210     0.069
u_intake.u_sweep.u_mac.u_gate             1     5      291       9.4%          9.2%          0.168     0.051     0.186     0.056
u_gather.u_enum.u_line.u_move_gate        1     4      205       15.1%         15.9%         0.153     0.074     0.180     0.088
u_intake.u_math.u_gate                    1     5      106       22.8%         22.3%         0.139     0.053     0.154     0.059
u_gather.u_enum.u_plane.u_div_gate        1     5      106       19.3%         18.9%         0.119     0.049     0.132     0.054
u_gather.u_enum.u_column.u_a_desc_gate    1     5      88        27.2%         28.8%         0.099     0.057     0.118     0.068
u_gather.u_fill.u_data_gate               1     5      32        37.5%         36.7%         0.095     0.032     0.105     0.036
u_filter.u_sample_gate                    1     7      16        75.1%         73.4%         0.094     0.022     0.104     0.025
u_gather.u_fill.g_slot[*].u_gate          2     5      36        18.8 to 24.3% 18.4 to 23.8% 0.088     0.027     0.099     0.030
u_gather.u_enum.u_line.u_base.u_base_gate 1     5      90        15.1%         15.9%         0.081     0.035     0.095     0.042
u_gather.u_enum.u_line.u_base.u_part_gate 1     5      90        15.3%         16.0%         0.077     0.043     0.090     0.051
u_gather.u_enum.u_line.u_base.u_line_gate 1     5      87        12.1%         12.9%         0.058     0.034     0.069     0.041
u_gather.u_fill.u_hold_gate               1     5      16        37.5%         36.7%         0.048     0.018     0.053     0.020
u_gather.u_enum.u_line.u_first_gate       1     6      41        15.3%         16.0%         0.034     0.017     0.040     0.020
u_gather.u_enum.u_plane.g_group[*].u_gate 18    6      498       0.1 to 2.9%   0.1 to 2.9%   0.033     0.038     0.036     0.043
u_gather.u_enum.u_column.u_c_z_gate       1     7      8         100.0%        100.0%        0.033     0.024     0.037     0.027
u_gather.u_enum.u_plane.u_gate            1     6      15        24.6%         24.0%         0.021     0.018     0.023     0.020
u_intake.u_fit.u_window_gate              1     5      256       0.4%          0.4%          0.017     0.004     0.019     0.004
u_gather.u_enum.u_line.u_height_gate      1     5      82        2.4%          2.4%          0.014     0.006     0.016     0.007
u_regs.u_gather_shadow_gate               1     5      312       0.1%          0.1%          0.014     0.002     0.015     0.003
u_filter.g_lane[*].u_lane.u_hold_gate     4     6      172       0.7%          0.7%          0.013     0.009     0.014     0.011
u_regs.u_gather_active_gate               1     5      312       0.1%          0.1%          0.012     0.002     0.014     0.003
u_gather.u_enum.u_line.u_cross_gate       1     6      48        2.4%          2.4%          0.008     0.005     0.009     0.006
u_filter.g_tap[*].u_fill_gate             3     6 to 7 48        0.3%          0.3%          0.007     0.006     0.008     0.006
u_filter.u_output.g_entry[*].u_entry_gate 4     6      76        0.1%          0.1%          0.007     0.007     0.007     0.008
u_intake.u_fit.u_loop_gate                1     6      61        0.4%          0.4%          0.003     0.002     0.003     0.003
u_gather.u_enum.u_record_gate             1     5      190       0.1%          0.1%          0.003     0.002     0.003     0.002
u_regs.u_row_active_gate                  1     5      72        0.1%          0.1%          0.001     0.002     0.001     0.002
u_gather.u_enum.u_line.u_gate             1     5      106       0.1%          0.1%          0.001     0.002     0.001     0.002
u_intake.u_fit.u_capture_gate             1     6      61        0.0%          0.0%          0.001     0.002     0.001     0.002
u_regs.u_row_shadow_gate                  1     5      72        0.1%          0.1%          0.000     0.002     0.000     0.002
========================================= ===== ====== ========= ============= ============= ========= ========= ========= =========

The gather's FIFO entries show what a closed gate leaves. Their 1,020
registers are clocked in 1.5% of cycles yet take 1.44 mW, 1.4 uW a bit,
because the write data on their D pins changes in about 38% of cycles
(0.376 toggles a cycle on a bit's D pin). Gating does not
recover that share.

Registers
---------

The 40 registers of the highest power at 8.5 ns, by RTL name with the bit
indices taken off. Clocked is the mean share of cycles in which the bits'
clock pins see an edge (CLK toggles over ``clk``'s). Changes are the share of
cycles in which a bit's Q toggles, the largest and the mean over the bits.

============================================= ==== ================== ====== ======= ======= ======= ====== ====== ======
register                                      bits clock              mW     clocked changes changes saving mW     saving
                                                                      8.5 ns         max     mean    mW     7.5 ns mW
                                                                                                     8.5 ns        7.5 ns
============================================= ==== ================== ====== ======= ======= ======= ====== ====== ======
u_gather.u_voxel.in_data                      32   clk                0.263  100.0%  50.2%   50.0%   0.104  0.298  0.118
u_gather.u_pipe.u_detector_4.g_stage[1].value 52   g_gate[3].u_gate   0.261  75.1%   72.3%   23.2%   0.009  0.290  0.010
u_gather.u_pipe.u_detector_4.g_stage[0].value 52   g_gate[2].u_gate   0.258  75.1%   72.3%   23.2%   0.009  0.287  0.010
u_gather.u_pipe.u_detector_4.g_stage[2].value 52   g_gate[4].u_gate   0.258  75.1%   72.3%   23.2%   0.009  0.286  0.010
u_gather.u_enum.u_column.a_z0                 41   u_column.u_a_gate  0.220  97.3%   42.2%   13.9%   0.149  0.249  0.172
u_gather.u_enum.u_column.a_z1                 41   u_column.u_a_gate  0.218  97.3%   42.2%   13.8%   0.149  0.247  0.172
u_gather.u_voxel.vox_out_data                 32   u_voxel.u_out_gate 0.212  75.1%   37.7%   37.5%   0.079  0.237  0.088
u_filter.u_output.biased_value                42   clk                0.212  100.0%  0.4%    0.2%    0.275  0.240  0.312
u_gather.u_enum.u_column.a_base_v             30   u_column.u_a_gate  0.209  97.3%   72.3%   22.3%   0.050  0.235  0.060
u_gather.u_pipe.col_low_6                     35   g_gate[6].u_gate   0.207  75.1%   42.4%   34.0%   0.076  0.230  0.084
u_gather.u_pipe.col_high_6                    35   g_gate[6].u_gate   0.195  75.1%   57.2%   28.3%   0.041  0.216  0.046
u_gather.u_enum.u_column.c_base_v             30   u_column.u_c_gate  0.188  97.3%   72.3%   22.3%   0.050  0.212  0.060
u_gather.u_pipe.row_high_6                    33   g_gate[6].u_gate   0.181  75.1%   53.7%   28.1%   0.047  0.201  0.052
u_gather.u_enum.u_column.b_base_v             30   u_column.u_b_gate  0.181  97.3%   72.3%   22.3%   0.050  0.204  0.060
u_gather.u_enum.u_column.a_base_u             30   u_column.u_a_gate  0.173  97.3%   71.3%   17.0%   0.052  0.195  0.062
u_gather.u_enum.u_column.a_base_w             30   u_column.u_a_gate  0.170  97.3%   72.3%   13.0%   0.050  0.192  0.060
u_gather.u_enum.u_column.c_base_u             30   u_column.u_c_gate  0.169  97.3%   71.3%   17.0%   0.052  0.191  0.062
u_band_ram3.dout                              32   clk                0.169  100.0%  8.1%    6.2%    0.193  0.191  0.219
u_gather.u_enum.u_column.c_base_w             30   u_column.u_c_gate  0.168  97.3%   72.3%   13.0%   0.050  0.189  0.060
u_band_ram1.dout                              32   clk                0.166  100.0%  8.3%    6.4%    0.192  0.188  0.218
u_ring.u_handshake.hold_rdata                 32   clk                0.165  100.0%  0.0%    0.0%    0.210  0.187  0.238
u_gather.u_enum.u_column.b_base_w             30   u_column.u_b_gate  0.162  97.3%   72.3%   13.0%   0.050  0.183  0.060
u_gather.u_enum.u_column.b_base_u             30   u_column.u_b_gate  0.161  97.3%   71.3%   17.0%   0.052  0.182  0.062
u_gather.u_pipe.row_low_6                     25   g_gate[6].u_gate   0.154  75.1%   37.7%   35.1%   0.062  0.171  0.069
u_gather.u_pipe.u_interp.step_12              25   g_gate[12].u_gate  0.153  75.1%   36.3%   29.5%   0.064  0.170  0.071
u_gather.u_pipe.u_interp.value_13             24   g_gate[13].u_gate  0.152  75.1%   37.6%   30.0%   0.059  0.169  0.066
u_gather.u_pipe.row_sum_0                     31   g_gate[0].u_gate   0.151  75.1%   72.3%   22.5%   0.006  0.167  0.006
u_band_ram0.dout                              32   clk                0.149  100.0%  8.3%    6.3%    0.192  0.168  0.218
u_band_ram2.dout                              32   clk                0.148  100.0%  8.5%    6.4%    0.192  0.167  0.218
u_gather.u_pipe.depth_0                       31   g_gate[0].u_gate   0.148  75.1%   72.3%   12.6%   0.006  0.164  0.006
u_gather.u_pipe.col_sum_0                     31   g_gate[0].u_gate   0.143  75.1%   71.2%   16.4%   0.008  0.159  0.009
u_gather.u_pipe.row_5                         25   g_gate[5].u_gate   0.142  75.1%   72.3%   27.9%   0.004  0.157  0.005
u_filter.u_output.low_rest                    28   clk                0.141  100.0%  0.4%    0.1%    0.183  0.160  0.207
u_filter.u_output.middle_slices               28   clk                0.141  100.0%  0.4%    0.3%    0.183  0.160  0.207
u_gather.u_pipe.u_interp.top_12               24   g_gate[12].u_gate  0.140  75.1%   36.3%   28.0%   0.061  0.156  0.068
u_gather.u_pipe.col_5                         27   g_gate[5].u_gate   0.137  75.1%   71.2%   18.9%   0.007  0.152  0.008
u_gather.u_fifo.main_cont                     20   clk                0.131  100.0%  37.6%   27.7%   0.081  0.147  0.093
u_gather.u_pipe.row_1                         25   g_gate[1].u_gate   0.131  75.1%   72.3%   27.9%   0.004  0.145  0.005
u_gather.u_pipe.next_hold                     32   u_pipe.u_hold_gate 0.129  75.1%   16.3%   12.6%   0.124  0.143  0.138
u_intake.in_data                              16   clk                0.129  100.0%  50.1%   49.9%   0.051  0.146  0.058
============================================= ==== ================== ====== ======= ======= ======= ====== ====== ======

The saving column is that of one gate that opens only when the register's
value changes. Its clock pins and their leaf buffers would then run at the
largest change share of a bit, which is the least share of cycles in which
some bit changes, so the column is an upper bound. A bit costs 5.04 uW
(5.71 uW) at full share, its leaf clock buffers 1.57 uW (1.79 uW), and a new
gate on an ungated register 1.74 uW (1.98 uW), the least power of a gate that
stays shut.

Register bits that are clocked in every cycle and change in under 1% of
cycles number 862 and take 4.08 mW at 8.5 ns. The largest of them are the
filter's output stages, the ring handshake's ``hold_rdata``, the gather's
bases and sequence fields, the intake's fit stages and its sample and fit
registers, the kernel write path (``kwr_data``, ``kern_din``) and the
saturation counts. The SRAM wrappers' DOUT registers are clocked in every
cycle as well and change in at most 30% of cycles, and the port input
registers change in half of all cycles, valid or not.

Clock tree
----------

================ =========== ===== ======= ================================================= ====== ======
clock            part        level buffers sizes                                             leaves mW
                                                                                                    8.5 ns
================ =========== ===== ======= ================================================= ====== ======
``clk``          above gates 1     1       buf_16 1                                          0      0.049
``clk``          above gates 2     4       buf_16 2, buf_8 2                                 0      0.175
``clk``          above gates 3     12      buf_16 6, buf_8 6                                 0      0.317
``clk``          above gates 4     17      buf_16 9, buf_8 8                                 0      0.377
``clk``          above gates 5     25      buf_8 15, buf_16 9, buf_1 1                       0      0.574
``clk``          above gates 6     20      buf_8 9, buf_16 6, buf_2 2, buf_1 2, buf_4 1      0      0.409
``clk``          above gates 7     27      buf_1 16, buf_8 7, buf_2 2, buf_4 2               0      0.212
``clk``          above gates 8     47      buf_8 22, buf_4 20, buf_2 3, buf_1 1, buf_16 1    20     0.739
``clk``          above gates 9     130     buf_4 79, buf_8 46, buf_16 5                      127    1.739
``clk``          above gates 10    19      buf_4 18, buf_8 1                                 19     0.203
``clk``          below gates 1     146     buf_8 51, buf_2 47, buf_4 43, buf_16 3, buf_1 2   1      0.708
``clk``          below gates 2     597     buf_4 329, buf_8 235, buf_2 27, buf_16 6          436    1.947
``clk``          below gates 3     694     buf_4 486, buf_8 152, buf_2 53, buf_16 2, buf_1 1 686    3.289
``clk``          below gates 4     53      buf_4 49, buf_2 3, buf_8 1                        53     0.000
``ring_clk``     above gates 1     1       buf_8 1                                           0      0.006
``ring_clk``     above gates 2     5       buf_8 3, buf_16 2                                 0      0.022
``ring_clk``     above gates 3     24      buf_4 22, buf_16 1, buf_8 1                       24     0.060
================ =========== ===== ======= ================================================= ====== ======

Levels count buffers from the port, and below a gate from the gate. The 14
SRAM clock buffers hang off early nets of the tree and are counted above the
gates (0.309 mW). The tree of ``clk`` splits as follows at 8.5 ns:

- 2.68 mW in the buffers above the gates that drive no register,
- 2.12 mW in the leaves of the ungated registers,
- 1.83 mW in the buffers between the gates and their leaves,
- 4.11 mW in the leaves below the gates.

The gates stand 4 to 7 levels below the port (5 gates at 4, 89 at 5, 49 at 6,
3 at 7), with 1 to 4 levels of buffers below them. A gated register thus lies
7 to 9 levels deep and an ungated one 8 to 10.

=================== ====== =========
registers on a leaf leaves registers
=================== ====== =========
2                   1      2
3                   15     45
4                   85     340
5                   171    855
6                   164    984
7                   270    1,890
8                   660    5,280
=================== ====== =========

The count of leaves is set by the kit's fanout limit of 8, which the tree
builder holds with a sink clustering size of 8 (flow/cts.tcl, with a skew
bound of 0.15 ns and a sink slew of 0.15 ns). The 9,396 registers need at
least 1,175 leaves, and 1,236 once each gate's registers and each clock's
ungated registers are packed apart. The tree has 1,366, so 130 leaves come
from partly filled clusters. The leaf sizes are the builder's choice under
the sink slew of 0.15 ns. Of the 1,366 leaves, 293 are buf_8 and 9 buf_16.
Below the gates a buf_8 leaf draws 8.7 uW of internal power at full share and
a buf_4 leaf 4.3 uW.

Highest-power nets
------------------

Each instance's switching power is that of the net on its output, so a net's
power is its driver's. Of the 11.37 mW of net switching at 8.5 ns, the clock
nets take 5.75 mW. The highest ones are the long SRAM clock feeds and the
upper nets of the tree.

================================= ===================================== ===== ======== ======= =========
net                               driver                                loads toggles  wire um switching
                                                                              a cycle          mW 8.5 ns
================================= ===================================== ===== ======== ======= =========
u_row_ram0.u_sram_clock_feed_net  u_row_ram0.u_sram_clock_feed (buf_8)  1     2.000    2,203   0.041
u_row_ram1.u_sram_clock_feed_net  u_row_ram1.u_sram_clock_feed (buf_8)  1     2.000    1,857   0.038
clknet_0__000295_                 clkbuf_0__000295_ (buf_16)            6     1.947    1,221   0.036
clknet_0_clk                      clkbuf_0_clk (buf_16)                 4     2.000    1,249   0.031
clknet_leaf_19_clk                clkbuf_leaf_19_clk (buf_16)           7     2.000    1,082   0.031
clknet_6_0__f_clk                 clkbuf_6_0__f_clk (buf_16)            7     2.000    1,159   0.029
clknet_leaf_22_clk                clkbuf_leaf_22_clk (buf_16)           6     2.000    917     0.027
clknet_leaf_23_clk                clkbuf_leaf_23_clk (buf_16)           7     2.000    1,041   0.027
clknet_1_0_0_clk                  clkbuf_1_0_0_clk (buf_16)             4     2.000    766     0.026
clknet_4_2__f_clk                 clkbuf_4_2__f_clk (buf_16)            7     2.000    725     0.026
u_band_ram1.u_sram_clock_feed_net u_band_ram1.u_sram_clock_feed (buf_8) 1     2.000    1,146   0.023
u_band_ram0.u_sram_clock_feed_net u_band_ram0.u_sram_clock_feed (buf_8) 1     2.000    1,166   0.022
================================= ===================================== ===== ======== ======= =========

No signal net reaches 0.01 mW. The highest are the gather's coordinate and
fraction registers, which change in 30 to 72% of cycles:

===================================== ==================================================== ===== ======== ======= =========
net                                   driver                                               loads toggles  wire um switching
                                                                                                 a cycle          mW 8.5 ns
===================================== ==================================================== ===== ======== ======= =========
u_gather.u_pipe.frac_u_10[7]          u_gather.u_pipe.frac_u_10_reg[7] (sdfrbpq_1)         2     0.609    708     0.006
u_gather.u_enum.u_column.a_base_v[6]  u_gather.u_enum.u_column.a_base_v_reg[6] (sdfrbpq_1) 4     0.622    527     0.005
u_gather.u_pipe.frac_u_10[4]          u_gather.u_pipe.frac_u_10_reg[4] (sdfrbpq_1)         2     0.550    797     0.005
_001121_                              _046456_ (a22oi_1)                                   1     0.691    407     0.004
u_gather.u_enum.u_column.a_base_u[1]  u_gather.u_enum.u_column.a_base_u_reg[1] (sdfrbpq_1) 4     0.713    393     0.004
u_gather.u_enum.u_column.a_base_v[3]  u_gather.u_enum.u_column.a_base_v_reg[3] (sdfrbpq_1) 4     0.542    554     0.004
u_gather.u_pipe.column_8[0]           u_gather.u_pipe.column_8_reg[0] (sdfrbpq_1)          5     0.304    1,136   0.004
===================================== ==================================================== ===== ======== ======= =========

Ranked changes
--------------

The goals of release 1.5 ask for 4.88 mW less at 8.5 ns (43.5 mW) and
5.39 mW less at 7.5 ns (48.5 mW). The changes below keep their IDs, which the
RTL changes of the release cite. They are ranked by the estimated saving at
8.5 ns.

==== ========================================================== ====================================================== ======= =======
ID   change                                                     cause in the reports                                   mW      mW
                                                                                                                       8.5 ns  7.5 ns
==== ========================================================== ====================================================== ======= =======
P1   Filter lanes skip a zero tap: stage registers and          808 lane bits clocked in 75.1% of cycles (3.22 mW),    2.26    2.51
     accumulator hold, gates enabled only for a nonzero tap     taps nonzero in 32.8% of cycles
P8   Kernel SRAM reads and row reads skipped where every        56% of kernel reads are of a zero tap, 56% of used     1.60    1.73
     lane's tap is known zero (kernel extent)                   row reads meet only zero taps
P6   Gather bases, sequence and side-band fields                214 bits clocked in every cycle (126) or with the      1.26    1.42
     (``u_gather.pipe_base``, ``u_enum.base``,                  pipeline (88), changing in under 0.1% of cycles
     ``u_fill.seq``/``front``/``filled``/``acc_seq``,
     ``u_enum.seq``, ``g_pass``) load only on change
P5   Intake fit stages and intake and sweep data registers      149 bits clocked in every cycle, 0.59% of cycles       0.97    1.10
     load only when valid                                       carry a sample
P10  Clock tree: leaf clustering, buffer sizes, gates' places   130 leaves beyond a full packing, 302 buf_8 and        0.97    1.09
                                                                buf_16 leaves                                          at most at most
P2   Filter output stage registers load only with a valid       136 bits of the low, middle and biased stages clocked  0.89    1.01
     result                                                     in every cycle, valid in 0.59%
P11  Row buffer reads only from the buffer that the filter      0.503 and 0.632 reads a cycle against 0.379 used,      0.84    0.91
     works on                                                   the waiting full buffer is read too
P3   SRAM wrappers' DOUT registers load only in the cycle       176 bits clocked in every cycle, reads in 37.5% (band) 0.63    0.73
     after a read                                               to 75.5% (kernel) of cycles
P7   Register file and filter kernel write data (``kwr_data``,  73 bits clocked in every cycle, changing in at most    0.46    0.53
     ``kern_din``) and count registers load only on use         2.6% of cycles
P9   Port input registers (``u_gather.u_voxel.in_data``,        48 bits clocked in every cycle, changing in 50% of     0.23    0.26
     ``u_intake.in_data``) load only with valid                 cycles, valid in 75% and 0.59%
P4   Ring handshake's ``hold_rdata`` loads only with a response 32 bits clocked in every cycle, 0% change              0.21    0.24
all                                                                                                                    10.32   11.53
==== ========================================================== ====================================================== ======= =======

The estimates are made as follows:

- Register changes (P1 to P7, P9) take each register's bits, its clock share
  now and its share after the change, and save per bit and per cycle of
  share the figures above (5.04 and 1.57 uW at 8.5 ns, 5.71 and 1.79 uW at
  7.5 ns), less 1.74 uW (1.98 uW) for each new gate. The shares after the
  change are the probe's nonzero-tap share for P1 (32.8%), the valid shares
  for P2, P5 and P9, the read shares of sign-off's activity for P3, 0.16% for
  P4 (one load for each of the 543 ring accesses), 0.15% for P6 and 3% for
  P7. At 7.5 ns the nonzero-tap share is taken over that run's cycles
  (32.0%). P9 also saves the data toggles in invalid cycles, in proportion to
  the clock share removed. The number of new gates is taken as 3 (P2), 7
  (P3), 1 (P4), 4 (P5 and P6), 3 (P7) and 2 (P9).
- SRAM changes (P8, P11) use sign-off's own model of the previous section,
  with the new enable shares in place of the activity's. P11 brings each row
  buffer to its 0.379 used reads a cycle (1.518 to 0.677 mW at 8.5 ns). P8
  then brings them to 0.168 (0.141 mW) and the kernel SRAM's MEN and REN to
  44% of their shares (1.323 to 0.263 mW). At 7.5 ns the same ratios are
  applied to that run's shares.
- P10 is the internal power of 130 average leaves (2.19 uW each) and the
  half of a buf_8 leaf's and three quarters of a buf_16 leaf's internal power
  that a buf_4 would save. Whether buf_4 leaves hold the 0.15 ns sink slew
  is not known, so P10 is an upper bound, and gates moved in the tree are not
  estimated.

The items overlap in places. P3 saves more once P8 and P11 leave fewer reads,
and P1 lowers the lanes' combinational activity as well. Neither is counted.
Together the estimates come to 21% of the power in both grades, and P1, P8, P6
and P5 alone to 6.09 and 6.76 mW, above what the goals ask.

Not determined
--------------

- Registers that load a value that is never read are not found by these
  tables. They show only the clock and change shares of each register. The
  probe finds the unused SRAM reads.
- The share of cycles in which any bit of a register changes is bounded from
  below by the largest bit's share, so the register table's savings are upper
  bounds.
- The probe ran only at the bench's 8.5 ns period. The 7.5 ns estimates of P1,
  P8 and P11 take its counts against that run's own cycles and activity.
- The sweep's reads of a filling row buffer, the kernel reads and the band
  reads are counted as used without tracing their data into a register. The
  kernel words that the lanes take were checked against a shadow copy of the
  kernel, and only zero words are counted as not needed.
- Glitch power, the power of nets driven by the ports, and the scan paths'
  share of register power (SCD pins and their wires) are not separated.
- The D-pin power of gated registers whose write data moves (the gather's
  FIFO entries) is shown but no change is proposed for it.
