133 MHz grade: layout runs
==========================

The grade's layout is built at 7.5 ns from synthesis on (the flow sets
``CLK_PERIOD_NS`` for every stage), and signed off at 8.5 ns and 7.5 ns. The
runs below are those that decided something, in order.

Baseline: the folded RTL at 7.5 ns
----------------------------------

Commit 19842d6 (release 1.2's RTL with ECO 1 in the sources), synthesized and
placed at 7.5 ns (run "grade-placed-1"): worst setup slack 0.198 ns at the
placement stage with ideal clocks, on the band SRAMs' wrapper registers, and
181 of the 1,581 reported endpoints within 0.375 ns. The endpoint groups are in
the change plan.

Synthesis at 7.0 ns with everything else at 7.5 ns ("grade-synth-7.0") gave
50,519 cells against 50,508 and a placed worst slack of 0.196 ns. Synthesis
already reports the gather's reciprocal and interpolation paths 0.9 ns short
at 7.5 ns with its own wire estimate, so a tighter target buys nothing, and
the paths went to the RTL.

The same RTL, with the registers' new names (ac7748d) and the clock slew
setting (29a0fde), was then taken through the whole flow
("grade-base-route"), with the global-route stage's guard set aside by a copy
of its script outside the repository, since the stage stops when setup before
repair is under −0.3 ns (it read −0.374 ns). Stage timing at the slow corner:

======================= ========= ========= =========
stage                   setup ns  hold ns   fast hold
======================= ========= ========= =========
placement (ideal)       0.198
clock tree              0.117     0.306     0.100
global route, repaired  0.023     0.323     0.100
detailed route          0.076     0.291     0.057
routed ECO              0.076     0.329     0.094
final                   0.071     0.346     0.107
======================= ========= ========= =========

Sign-off's slack, electrical and clock checks of ``gudgeon_133`` on that layout
(a scratch configuration pointing at it, not committed) passed: setup
+0.087 ns at the slow corner, hold +0.095 ns at the fast corner, shift setup
+1.562 ns, clock skew 0.183 ns, port skew 0.060 ns, clock slew 64 ps, 60,197
cells. The own fill timing check gave +0.073 ns of func setup with the fill,
on ``u_gather.u_fifo.fifo_count_reg[5]`` (the ``vox_req_ready`` path), under the
grade's 0.1 ns. The check asked only for a non-negative slack until then; it
now holds the grade's margins (0.1 ns setup at slow, 0.05 ns hold at fast), and
fails this layout.

So the folded RTL closes at 7.5 ns in sign-off on its own, with 0.09 ns to
spare and none for the fill. The RTL changes of the change plan and the raised
SRAM clock lead are there to give the layout the margin that the fill and the
own checks need.

Filter and gather pipeline RTL, synthesis target
------------------------------------------------

With the filter, intake and gather pipeline changes merged (2dcf721, record
"133 MHz grade: RTL changes by path"), synthesis at 7.5 ns gave 53,752 cells
and a clock tree stage at −0.144 ns, and the global-route stage stopped at
−0.449 ns before repair ("grade-m75"). The same RTL synthesized at 6.5 ns
(54,150 cells) read +0.154 ns at the clock tree and +0.041 ns at global route
before repair ("grade-m65"), and went on:

======================= ========= ========= =========
stage                   setup ns  hold ns   fast hold
======================= ========= ========= =========
clock tree              0.154     0.252     0.100
global route, repaired  0.105     0.325     0.100
detailed route          0.207     0.283     0.070
routed ECO              0.209     0.284     0.103
final                   0.190     0.343     0.103
======================= ========= ========= =========

Sign-off's slack, electrical and clock checks of ``gudgeon_133`` passed with
setup +0.228 ns and hold +0.102 ns, and the own fill check passed with
+0.185 ns of func setup with the fill, now on ``u_gather.u_fifo.write_ptr``
(the ``vox_req_ready`` path, whose change was not yet merged). The SRAM clock
leads of this run's clock stage were 0.727 to 0.851 ns after the aim went to
0.8 ns with shared taps. The flow synthesizes at 6.5 ns from here on.

First whole sign-off of the freeze, and a fault it found
--------------------------------------------------------

The freeze d9ce765 went through the whole flow (synthesis at 6.5 ns, 55,300
cells; clock tree +0.504 ns, final stage +0.446 ns) and through whole sign-off
runs of both configurations side by side ("grade-freeze-1"). Every check
passed in both (setup +1.512 ns at 8.5 ns and +0.512 ns at 7.5 ns, hold
+0.075 ns, DRC, LVS, drop, power 48.9 and 54.4 mW) except coverage and
mutants, which stopped on one bench run of the review cases:

    run test=corner,cases=review,gathercase=rv_signs,watchdog=3000000,seed=12
    of gudgeon_tb does not pass: BENCH FAIL, after: MISMATCH [139275] band:
    row 264 written while 30 requests of view 1 passes up to 4 are still to come

The gather issued none of view 1's 1,530 requests. Bisecting the merged
branches on that run alone put the fault in the first gather pipeline change
(e37ff85, reciprocal products in a stage of their own). The stage-7 sum
sign-extended the low product of U with the low byte of rW by the high
product's sign bit. That holds while the low byte is not zero. In view 1 of
rv_signs W is 131,071 everywhere, so rW is 2^15 with a low byte of 0, and
every voxel with a negative U lost 2^35 and failed the detector test. The fix
(8964e04) extends the low product by its own sign. A check of the sum against
U·rW with its rounding over edge values and about 900,000 random pairs found
5,940 misses before the fix and none after. The seven runs of the locked bench
and the RTL checks never meet a negative U with a zero low byte, which is why
only the review case, an extra bench run in sign-off, caught it; the RTL
checks were run on every branch, the extra benches were not.

The freeze with the fix, and a slew miss
----------------------------------------

The freeze with the fix (4cb5e39) went through the flow again (synthesis
55,406 cells; clock tree +0.323 ns, final stage +0.340 ns, fast hold +0.071 ns;
SRAM clock leads 0.714 to 0.801 ns at the clock stage) and through whole
sign-off runs of both configurations. Both failed one item of the electrical
check:

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_band_ram1.u_sram/A_MEN
    0.6616 ns (at most 0.5952)

The flow's own extraction of the final layout shows the same pin at 0.66 ns
against its 0.60 ns limit: an o21ai_1 behind a long inverter chain from the
FIFO's stall drives the SRAM's enable 95 um away. The routed ECO stage repaired
only timing, so slew and capacitance violations on the extracted wires now
enter its repair as well. A first try ran repair_design there with 10% margins,
which judged the changed nets on estimates and left the pin at 0.66 ns. The
stage now puts a buf_4 in front of each input pin over its limit before the
repair, and the pin reads 0.09 ns (final stage +0.345 ns setup, +0.111 ns fast
hold). Those sign-off runs were stopped once the layout changed.
