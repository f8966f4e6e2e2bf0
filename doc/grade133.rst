133 MHz grade: change plan
==========================

A faster grade of the block lets the chip reconstruct a 360-view scan in about
46 s in place of 51.9 s. Release 1.3 is one RTL, one layout and one GDS that
is signed off twice: as ``gudgeon`` against the specification's limits at
8.5 ns, and as ``gudgeon_133`` at 7.5 ns (133.3 MHz). The function is that of
release 1.2, saturation counters included. The grade keeps the port budgets in
ns (det 3.8, frow and band 4.25, vox 5.5, ring 20), because the neighbours'
delays do not shrink with our clock, so every port path loses the whole
1.0 ns. The outline stays that of release 1.1.

Placed timing at 7.5 ns
-----------------------

The first measurement is the placement stage of the folded RTL (release 1.2's
RTL with ECO 1 in the sources, commit 19842d6), synthesized and placed at
7.5 ns with scan flops, clock gates, 5% OCV and 0.25 ns uncertainty at the
slow corner, ideal clocks (run "grade-placed-1" in the run table). Setup slack
of the worst endpoint in each group of registers:

============================================ ============================ =========
endpoint                                     from                         slack ns
============================================ ============================ =========
band and row SRAM wrapper registers (dout)   SRAM access, 6.72 ns         0.198
filter lane product                          kernel SRAM wrapper (tap)    0.270
gather stage 6 fractions, column, on_detector reciprocal × U, V            0.311
band fill ``ready``                          ``band_valid`` (4.25 budget) 0.335
kernel SRAM wrapper (dout)                   SRAM access                  0.339
FIFO count, write pointer, stall             ``vox_req_ready`` (5.5)      0.341
reciprocal error                             reciprocal seed              0.346
line base ``line_u``, ``line_v``             base phase                   0.397
interpolation ``top_11``, ``step_11``        fractions                    0.456
gather stage 0 ``row_0``, ``on_range_0``     P × z                        0.464
filter output partial sum                    lane hold                    0.538
column base ``a_base_v``                     P                            0.583
contribution ``contribution_13``             interpolated value           0.608
intake fit ``s1``                            fit chain                    0.813
============================================ ============================ =========

No path fails at placement, and 181 of 1,581 reported endpoints lie within
0.375 ns (5%) of the period. That is not enough. On release 1.1 the worst
slack fell from 1.003 ns at placement to 0.591 ns after routing, 0.472 ns in
sign-off and 0.331 ns with the metal fill (release record "Release 1.2"), a
loss of 0.67 ns, mostly from the clock tree's skew and OCV on the clock
network. With the same loss at 7.5 ns, and the own fill check's 0.1 ns on
top, every register-to-register path needs about 0.75 ns at placement. The
SRAM wrapper registers are the exception: their clock lead of 0.3 to 0.7 ns
(plan, "SRAM clock leads") adds to their slack after the tree.

Synthesis with a tighter target does not help. Synthesized at 7.0 ns and
placed at 7.5 ns the netlist had 50,519 cells against 50,508 and the same
worst slack (0.196 ns), because synthesis already reports these paths as
missed by 0.9 ns with its own wire estimate. The paths are fixed in the RTL.

Changes
-------

Each change keeps the function bit for bit and names its path in the run
record. Latencies inside the pipelines may grow, but the voxel port keeps
two cycles from ``vox_in`` to ``vox_out``, and the intake keeps one sample per
cycle.

Voxel request ready. ``vox_req_ready`` reaches the skid buffer's accept, the
FIFO count, the write pointer and the stall, through about 1.0 ns of logic
after its 5.5 ns budget. The handshake's meaning stays (a request is taken in
the cycle in which ``vox_req_valid`` and ``vox_req_ready`` are both high), so
the ready is not registered. Instead each register that it reaches gets both
of its next values from registers alone, and ``accept`` selects between them
in the last gate (count + 1 − retire or count − retire, pointer + 1 or
pointer, skid next state). The FIFO keeps 51 entries. The locked testbench
holds 51 outstanding requests, and the specification's round trip for full
rate stays 48 cycles, which is 360 ns at 7.5 ns in place of 408 ns. A
controller that needs 408 ns (55 cycles at 7.5 ns) gets 51 requests per
58 cycles. The integration notes give both figures.

Gather reciprocal products. Stage 6 forms u = rnd(U·rW, 24) and
t = V·rW − 256·r in one cycle (a 27 × 17 and a 25 × 17 product with their
rounding). The products are split into two partial products of the low and
high halves of rW, registered in a new stage, and summed with the rounding
constant and the clamp in the next. The pipeline gets one stage (15 in
place of 14), so the band read and capture stages move one later, and the
detector test that gates entry to the read stage moves with the sum. The new
stage is clocked and stalled like the others.

Reciprocal, interpolation and line base. The reciprocal's error term, the
interpolation's ``top``, ``step`` and weight products and the line base's
phase select are rebalanced between their existing stages, or given a stage
each where no balance reaches 0.75 ns. Each added stage moves the later
stages of the same pipeline by one.

Gather stage 0. ``col_sum``, ``row_sum`` and ``depth`` add P × z to the voxel's
base in the cycle it enters. The products of P with z are formed from the
registered z one stage earlier where the enumerator allows it, otherwise the
sum is split over stage 0 and stage 1, which only carries the depth today.

Band fill ready. ``band_valid`` passes about 2.3 ns of logic to the fill's
``ready`` register. The next ``ready`` is formed for both values of
``band_valid`` from registers, and ``band_valid`` selects in the last gate. The
port's meaning is unchanged.

Filter lane. The tap comes from the kernel SRAM's wrapper register and goes
through the 17 × 16 product in one cycle. The product is split into two
registered partial products, and the accumulator adds both. Where that slows
the accumulator, the product is given a stage of its own and the lane's
accumulate enables move one cycle later, with the row's result hold.

Filter output and counters. The output's partial sum and the saturation
counters' increment are measured again after the changes above. The counters'
increment was the ECO's worst path because the ECO placed its cells beside
frozen logic. In the new base it is placed with its unit and is not expected
to bind.

Intake fit. The fit chain (window restart, S0, S1 and their saturation in one
cycle) has 0.813 ns at placement and stays as it is unless the routed timing
shows it binding. The fit stays at one sample per cycle.

Reset fan-out. In mode ``shift`` the reset pins reach every register past the
synchronizers within one compute period, and in ``func`` the synchronizers'
outputs do the same with a recovery check. Repair strings up to 20 buffers on
these nets today (5.0 ns at placement in ``func``, 7.18 ns in ``shift`` on
release 1.0). The layout flow builds each as a planned buffer tree after
placement, balanced by location and limited to a fanout of 8 a buffer pin.

Clock tree. The tree is built to the clock slew limit at the slow corner. The
ECO's voxel event register saw 127 ps at its clock pin behind a new leaf, and
the planned tree brings it back to the other leaves' slew.

Spare cells
-----------

Spare cells stand in every unit's region, so that a later fix can be made in
the metal layers alone. They are made after global placement, in groups of
gates, multiplexers, inverters, buffers and a few flops, with every input tied
and the gates kept from repair. The flops are left on the clock net for the
tree builder. The plan's table gives the groups, their places and their cells,
and the floorplan check counts them.

Cost
----

The scan at 7.5 ns takes 45,757 ms with release 1.2's cycles. Added pipeline
stages add a few cycles a pass, far below the 1% that the grade's limit
(46,200 ms) leaves. Each stage adds registers: about 150 for the reciprocal
products, under 100 for each of the others. The layout keeps the outline of
release 1.1.
