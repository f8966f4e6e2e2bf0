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
sign-off and 0.331 ns with the metal fill (record "Release 1.2"). These are
worst slacks of different endpoints, so their difference, 0.67 ns, is a guide
and not the loss of one path (G18). With the own fill check's 0.1 ns on top,
register-to-register and port paths need about 0.77 ns at placement. The SRAM
wrapper registers are judged after the tree, where their clock lead adds to
their slack. The placement stage reports every endpoint under the rule.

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
after its 5.5 ns budget, and the skid's two clock gates take accept in their
enables. The handshake's meaning stays (a request is taken in the cycle in
which ``vox_req_valid`` and ``vox_req_ready`` are both high), so the ready is
not registered: a registered ready would lag the count and pointer a cycle and
need a 52nd entry (design review G3). Instead each register that it reaches
gets both of its next values from registers alone, and ``accept`` selects
between them in the last gate (count + 1 − retire or count − retire, pointer
+ 1 with its wrap at 51 or pointer, skid next state). The two skid registers
move to ``clk`` with accept selecting their inputs, so that no clock gate's
enable depends on the port (G1). The entry at the write pointer is written
with the main skid entry's contribution in every cycle in which that entry is
valid, and the pointer advances only on accept; that entry is never the head,
because the count and the skid hold at most 51 together.

The FIFO keeps 51 entries. The locked testbench and the interface
specification hold 51 outstanding requests, and full rate needs the
controller's round trip to stay within 48 cycles, which is 360 ns at 7.5 ns
in place of 408 ns. Above that the rate is 51 per round trip plus three
cycles. A controller that needs 408 ns (55 cycles at 7.5 ns) gets 51 requests
per 58 cycles, and the scan then takes about 51.7 s, no faster than the
8.5 ns grade (G4). The grade's scan time therefore holds for a round trip of
at most 360 ns, and the integration notes say so.

Gather reciprocal products. Stage 6 forms u = rnd(U·rW, 24) and
t = V·rW − 256·r in one cycle (a 27 × 17 and a 25 × 17 product with their
rounding). The products are split into two partial products of the low and
high halves of rW, registered in a new stage, and summed with the rounding
constant and the clamp in the next. The pipeline gets one stage (15 in place
of 14), so the band read and capture stages move one later, and the detector
test that gates entry to the read stage moves with the sum. The new stage is
clocked and stalled like the others and carries the pass number. The band
retire's set of protected stages is derived from the read and capture stage
indexes in one place, so that a voxel between read and capture keeps its rows
(G12). The extra stage is paid once per pass and view, never per line.

Reciprocal, interpolation and line base. The reciprocal's error term, the
interpolation's ``top``, ``step`` and weight products and the line base's
phase select are rebalanced between their existing stages, or given a stage
each where no balance reaches the rule. A stage behind the enumerator's line
switch would cost 65,280 cycles a view (177 ms a scan at 7.5 ns, 40% of the
443 ms that the limit leaves), so the line base is only rebalanced inside its
two-phase load (G20). Each change states where its latency is paid.

Gather stage 0. ``col_sum``, ``row_sum`` and ``depth`` add P × z to the voxel's
base in the cycle it enters. The products of P with z are formed from the
registered z one stage earlier where the enumerator allows it, otherwise the
sum is split over stage 0 and stage 1. The view-start rule then names the last
stage that reads P, so that no voxel mixes two matrices (G13).

Band fill ready. ``band_valid`` passes about 2.3 ns of logic to the fill's
``ready`` register, and also reaches the slot pointer, the count, the row
position and the input slots' clock gate enables. Each of these is formed for
both values of ``band_valid`` from registers, and ``band_valid`` selects in the
last gate; a slot's gate opens ahead of its sample where it can (G19). The
port's meaning is unchanged.

Filter lane. The tap comes from the kernel SRAM's wrapper register and goes
through the 17 × 16 product in one cycle. Splitting the product makes a
pipeline stage in any form, so the lane's accumulate, clear and result-hold
enables move one cycle later with it, and the product registers hold with the
lanes on a stall; otherwise each group would take the previous group's x[0]
term (G14). The filter's stop condition for kernel and CONFIG writes adds
"no buffer filtering" and "lanes idle" (G15).

Filter output and counters. The output's partial sum and the saturation
counters' increment are measured again after the changes above. The counters'
increment was the ECO's worst path because the ECO placed its cells beside
frozen logic. In the new base it is placed with its unit and is not expected
to bind.

Intake fit. The fit chain (window restart, S0, S1 and their saturation in one
cycle) has 0.813 ns at placement and stays as it is if it meets the rule after
the other changes. Otherwise the early restart zeroes the operands of S0, S1
and n (S0 = x, S1 = 15x, n = 1), which stays exact for restarts in samples 0
and 1 and for a saturated S0 (G7). The fit stays at one sample per cycle.

Resets. The valid bit of every new stage and every moved enable is reset
asynchronously by the compute reset; partial products, skid entries and FIFO
data are not, and no precomputed value is kept in a register of its own. The
compute reset's minimum of 256 cycles is 1.92 us at 7.5 ns, and the
controller's longest read latency (200 cycles of 8.5 ns, 227 of 7.5 ns) still
ends inside it (G8).

Reset fan-out. In mode ``shift`` the reset pins reach every register past the
synchronizers within one compute period, and in ``func`` the synchronizers'
outputs do the same with a recovery check. Repair strings up to 20 buffers on
these nets today (5.0 ns at placement in ``func``, 7.18 ns in ``shift`` on
release 1.0). The layout flow builds each as a planned buffer tree after
placement, balanced by location and limited to a fanout of 8 a buffer pin.

Clock tree. The tree is built to the clock slew limit at the slow corner. The
ECO's voxel event register saw 127 ps at its clock pin behind a new leaf, and
the planned tree brings it back to the other leaves' slew.

SRAM clocks. The SRAM read paths (6.72 ns of access at the slow corner) have
0.198 ns at placement with ideal clocks, and their clock lead is what lifts
them. The lead's aim rises from 0.5 ns to 0.9 ns, in a window of 0.7 to
1.1 ns (G16). SRAM input setup binds only near 2.2 ns of lead and DOUT hold at
the fast corner near 2.4 ns, and SRAM input hold repair falls away.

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

RTL freeze
----------

The grade's RTL is frozen at commit d9ce765, with every change above merged,
and the freeze takes one fix after it: the first whole sign-off found that the
new reciprocal product stage sign-extended its low product by the high
product's sign, which drops voxels with a negative U where the low byte of rW
is zero (record "133 MHz grade: layout runs"). The frozen RTL is that of
4cb5e39.
Its placement at 7.5 ns (synthesis at 6.5 ns, 55,300 cells) has 0.198 ns on
the SRAM wrapper registers with ideal clocks, which their clock lead of 0.77
to 0.83 ns lifts after the tree, and 0.328 ns on the worst logic endpoint (the
enumerator's plane registers), within 5% of the period. The clock tree stage
then reads +0.504 ns and global route +0.423 ns at the slow corner. The
outline stays that of release 1.1.
