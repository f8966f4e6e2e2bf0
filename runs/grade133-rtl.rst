133 MHz grade: RTL changes by path
==================================

Each change below was called for by a path of the first placed timing at
7.5 ns (change plan, "Placed timing at 7.5 ns") and was judged by the
placement stage again, with the rule of 0.77 ns for register and port paths.
Slacks are the placement stage's, slow corner, ideal clocks, synthesis at
7.5 ns, each from the branch's own runs, so single endpoints scatter by up to
0.15 ns between runs of the same RTL and by up to 0.4 ns between near-equal
RTL. Every change keeps the locked bench's results bit for bit.

Filter and intake
-----------------

======================================= ================================ =====================
change                                  path that called for it          slack before → after
======================================= ================================ =====================
lane product split into two registered  kernel tap (SRAM wrapper) →      0.270 → 0.606
halves, accumulate, clear and hold      lane product
enables one cycle later (G14), stop
condition names the new stage (G15)
sign of each held sum formed in the     lane hold → output partial sum   0.538 / 0.544 →
lane at the result hold                                                  0.783 / 0.788
lane operands registered first, four    lane products (0.36 to 0.70 in   all lane endpoints
8 × 8 byte products, a stage that sums  every placement after the first  ≥ 0.844
them per tap byte, then the product     split); accumulator high half
                                        0.420
output rounding sum in three 14-bit     output partial sum (0.39 to      ≥ 1.149
slices, one per stage                   0.78)
intake multiplier split the same way    intake product 0.57 to 0.75      ≥ 0.946
======================================= ================================ =====================

The first split was not enough because synthesis spends every stage's spare
time on area, so each stage only just meets its own estimate and placement
lands 0.2 to 0.6 ns either side of it. A stage holds only if its cheapest form
is short, hence the 8 × 8 products and short sums. The lanes took 607 more
registers and nine clock gates, the output 51 and the intake multiplier 146.
No cycle is added per group; the row time stays 65,536 cycles and the first
filtered sample of a row leaves 8 cycles later (19,629 against 19,621). The
saturation counters' increment had 3.03 ns and was left alone. The intake fit
came to 0.773 ns and stays as written; the restructure of design review G7
was built and proved equal to it by the equivalence checker, but placed at
0.506 ns, because the restart then fans out at the start of the path.

The runs that cover the lane's x[0] term (G14) are workload (row 3, x[0] =
4140) and backpressure (intake rows 1 and 3, x[0] = 6814 and 59063, with long
``frow_ready`` stalls); with the enables left unmoved they fail with 67 and 128
mismatches.

Gather pipeline
---------------

======================================= ================================ =====================
change                                  path that called for it          slack before → after
======================================= ================================ =====================
stage 6 registers U·rW and V·rW as      stage 6 fractions, column and    0.341 / 0.385 /
products with the low and high bytes    on_detector from the reciprocal  0.417 / 0.669 → 0.782
of rW, stage 7 adds them with the                                        (on_detector_7),
rounding, clamp and detector test; 15                                    products 0.846
stages, read at 8, capture at 10
stage 0 registers the whole sums,       on_range_0, row_0, col_0         0.305 / 0.444 /
saturation, clamp and range in stage 1                                   0.503 → 0.548 to 0.802
seed table at the stage 2 → 3           reciprocal error, recip          0.414 → 0.669,
boundary, rW registered twice                                            0.713 → 0.796
w2 formed at stage 9 and carried in     weight, contribution, top        0.718 → 0.848
place of rW; double difference as one
sum of the corners
band capture by one-hot selects,        diff_uv_11                       0.523 → above 1.03
registered every cycle
======================================= ================================ =====================

The new stage is paid once per view at the drain and at most once per pass at
the band retire (at most 0.69 ms a scan), never per line. The view start
already waits for the whole pipeline to empty, so stage 0 is the last stage
that reads P (G13), and a new RTL check holds G12: no band fill write reaches
an SRAM that holds a row of a voxel from stage 0 to the capture stage. The
gather took 255 more registers.

Synthesized at 7.5 ns, six pipeline endpoints stayed under the rule
(contribution_14 0.498, depth_0 0.633, error 0.645, recip 0.647, on_detector_7
0.701, row_sum_0 0.712). Synthesized at 6.5 ns, none did (worst depth_0 0.865).
With the unchanged RTL at 6.5 ns three stayed under (frac_v_6 0.388,
on_range_0 0.569, error 0.706), so both the RTL and the synthesis target were
needed; the flow now synthesizes at 6.5 ns (record "133 MHz grade: layout
runs").

Bench figures
-------------

The locked bench's FIGURE lines are those of release 1.2 at both periods on
every merged step: at 7.5 ns scan_ms 45,757, voxel latency 2 cycles, intake
stall 0; at 8.5 ns 51,858, 2 and 0. The added stages move no figure, because
the filter's row time and the gather's cycles per voxel are unchanged and the
scan is extrapolated from them. Two runs that stop at a fixed time differ from
1.2's in their BENCH lines by one request and one band sample, the new stage's
extra voxel in flight.
