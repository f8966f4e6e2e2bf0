Area recovery in the gather
===========================

Release 1.1 aims to take the gather from 36,643 cells (release RTL, ``make
cell-counts``, units kept whole) to at most 27,000 without changing its
function. We made four attempts, each on its own branch from the release RTL
and each with its written argument in the specification (sections
"Enumerator widths", "Arithmetic forms from the reciprocal on", "Coordinates by
stepping" and "Clock gates"), then merged them. The merge takes the gather to
30,530 cells, 16.7% below the release. The quarter was not reached.

Attempts
--------

``make cell-counts`` on each branch, gather line (cells). The clock estimate is
the FLOW-040 slack of the flat synthesis (``make synth``).

=========================================== ======== ======== ========= =========
attempt                                     before   after    saved     clock
=========================================== ======== ======== ========= =========
enumerator: plain sums, bounded widths      36,643   36,067   576       0.20 ns
pipeline: whole rounded sums after 1/W      36,643   35,725   918       met
coordinates by stepping                     36,643   35,148   1,495     0.26 ns
the three merged (d4a2189)                  36,643   33,456   3,187     0.24 ns
clock gates for enabled registers (fb440a7) 33,456   30,530   2,926     0.16 ns
=========================================== ======== ======== ========= =========

- Enumerator. The eight carry-select adders and the carry-save rows, written by
  hand, became plain sums. The line start is one product and sum from an
  8-bit offset, so 147 product registers went. q1 to q3 fit 28 bits and q4
  36, heights 41 bits, and the divider's dividend register 41 bits. The plain
  sums came out nearly as large as the hand-built ones, because synthesis
  builds fast carry networks for the 41-bit steps.
- Pipeline. The reciprocal works on the 9-bit q (the sweep of every W bounds
  it to −255..254), which shrinks r0·e from 16 × 17 to 16 × 9 bits. u and fv
  each come from one product at stage 5, w2 is formed at stage 11 from the
  15 bits rW − 2^15 that the stages carry, and the contribution is one sum.
  An indexed FIFO read saved nothing and was dropped.
- Coordinates. The six x and y products went out of the pipeline. A 20 × 8
  and a 20 × 4 multiply-add beside the line generator form each line's bases,
  the column loop steps them by p_j1, and the pipeline adds p_j3·z. The new
  logic costs about 3,400 cells against the 4,300 of the six products and
  their registers. Writing each coordinate as one tree without stepping saved
  287 cells.
- Clock gates. 1,550 registers of the gather loaded under an enable, which
  synthesis builds as a flop behind an a22oi and an inverter. Thirty gates,
  each fed from ``clk`` with the old load condition, took about two cells off
  each such bit: line generator 862, plane engine 973, divider 214, column
  loop 613, band fill 151, FIFO 148.

Every BENCH and FIGURE line of the seven bench runs on the merged RTL equals
that of release 1.0.1, cycle counts included (scan_ms 51,858, voxel latency 2
cycles, intake stall 0, 65,536 cycles a filtered row). The fifteen RTL checks
pass on every run, and each new one was seen to fail on a broken RTL.

Cells by part
-------------

``make gather-parts`` (gather modules kept whole, so each total is a few
hundred above ``make cell-counts``) before and after:

=========================================== ======== ========
part                                        d98c74d  fb440a7
=========================================== ======== ========
enumerator (five parts)                     12,366   9,355
coordinates (products, sums, line bases)    7,779    5,414
reciprocal                                  2,714    1,766
u and v products, sums and fv               3,813    3,605
weight product rW·rW                        522      499
interpolator                                2,692    2,218
contribution product                        1,785    2,244
band fill and band capture                  1,377    1,229
pipeline control and carried registers      1,060    1,316
contribution FIFO                           2,723    2,581
voxel update and gather top                 626      638
total                                       37,457   30,865
=========================================== ======== ========

The carried registers grew because U and V are now formed at stage 0 and carried
to stage 5 (208 registers). The contribution moved logic from the value stage
to the last stage, and the two rows together are unchanged.

What limits it
--------------

The rest of the gather is the arithmetic that the specification prescribes at
one voxel a cycle: three 20 × 8 products in z, the two 27 × 17 and 25 × 17
products of u and v, the reciprocal, the interpolator's three products, the
24 × 16 contribution product and w2. These are built as one tree each with
one carry network, and the kit has no adder cells, so each full adder costs
about four cells. The 51-entry FIFO is 1,155 registers and a 51-way read.
Together these are about 20,000 cells. The enumerator steps two planes' 41-bit
heights at one column a cycle and keeps the plane records.

Untried, with estimates: U narrowed to 26 bits before the u product, since a
voxel with U outside [0, 2^26) is off the detector (about 170 cells); the
divider's quotient in its dividend register (about 120); the column loop's
slope copies (about 100). None of these closes the gap of 3,530 cells.

Flat synthesis
--------------

================ ============ ============
                 d98c74d      fb440a7
================ ============ ============
cells            55,841       49,324
registers        7,950        8,231
cell area um²    845,383      795,865
clock estimate   0.24 ns      0.16 ns
================ ============ ============

The registers grew with the carried U and V and the line bases. The clock
gates now number 138 in the block, 108 of them in the gather.
