Where the gather's cells are
============================

The gather of release 1.0.1 (commit a59fc30, RTL unchanged at d98c74d)
synthesizes to 36,643 cells with the five units kept whole (``make
cell-counts``; 36,470 at commit 3b3491c of the record "First synthesis and the
lane count"). To split it by part, ``make gather-parts`` synthesizes the design
once more with the gather's own modules kept whole too, and
``scripts/gather_parts.py`` gives each cell of the pipeline, the reciprocal
and the interpolator to the registers that it feeds. Logic that feeds several
sets of registers is shared out evenly. Keeping the modules whole costs 814
cells, so this run's gather is 37,457.

Cells by part
-------------

Build of commit d98c74d, slow corner, registers kept:

================================================== ====== ========= =========
part                                               cells  registers area um²
================================================== ====== ========= =========
band fill                                          1,074  199       17,870
enumerator: serial divider                         944    130       13,867
enumerator: plane engine                           3,809  517       55,259
enumerator: per-line clip and line start heights   5,104  597       71,744
enumerator: column loop and height stepping        1,918  266       28,323
enumerator: view and pass sequence                 591    242       15,009
coordinates: nine products                         6,442  252       70,970
coordinates: sums and limits                       1,337  69        15,937
reciprocal: seed table                             301    16        3,225
reciprocal: W·r0                                   1,170  17        11,782
reciprocal: r0·e                                   1,243  16        12,483
u and v products                                   3,601  93        38,332
u and v rounding sums                              161    35        3,019
weight product rW·rW                               522    16        5,702
vertical fraction                                  51     8         755
band capture                                       303    64        5,422
interpolator: corner differences                   382    68        6,446
interpolator: top, step and value                  2,310  81        25,275
contribution product                               1,785  45        18,811
pipeline control                                   426    15        4,916
pipeline registers carried                         634    616       30,336
contribution FIFO                                  2,723  1,155     72,755
voxel update                                       243    67        5,158
gather top                                         383    18        4,029
total                                              37,457 4,602     537,426
================================================== ====== ========= =========

The enumerator rows include their carry-select adders and z bounds. The
enumerator as a whole is 12,366 cells and the per-voxel pipeline from the
coordinates to the contribution 20,670.

Registers of the pipeline by stage, without the delay chains: 84 at stage 1,
17, 33, 202 at stage 4, 69, 110, 51, 32, 96, 100, 73, 48 and 45 at stage 13.
The delay chains carry the voxel coordinates (24 bits over 14 stages, 336
registers), the pass (8 bits over 10 stages, 80) and the band SRAM index (20).

Operand widths
--------------

=============================== ============================================ ======
product                         operands                                     count
=============================== ============================================ ======
coordinate products             p_jk signed 20 bits × x, y or z (8 bits)     9
coordinate sums                 three 28-bit products and p_j4 (28 bits)     3
line start heights              slope a (32 bits) × clipped start (8 bits),  1
                                shared by planes r and r+1 in two phases
plane engine                    serial: 40-bit multiplicand, 8-bit           1
                                multiplier, 42-bit accumulator
serial divider                  33-bit remainder, 32-bit divisor, 55 further 1
                                dividend bits
W·r0                            17 × 16 (1.fraction × seed)                  1
r0·e                            16 × 17                                      1
U·rW                            27-bit U × 16 bits, split at bit 13          1
V·rW                            25-bit V × 16 bits, split at bit 12          1
rW·rW                           16 × 16                                      1
interpolator                    17 × 9 and 18 × 9 (differences × fu),        3
                                25 × 9 (step × fv)
contribution                    24-bit rnd(val, 8) × 16-bit w2, split at     1
                                bit 12
=============================== ============================================ ======

What the recovery aims at
-------------------------

The nine coordinate products and their sums (7,779 cells) are the largest
part. Voxels of a column differ by exactly p_j3 in each coordinate, and
columns of a line by exactly p_j1, so the x and y parts can be stepped with
adds. The z part must stay a product because a column can hold a single voxel
and columns follow at one a cycle.

The enumerator (12,366 cells) runs at most once a line, yet most of its
arithmetic is written by hand as carry-select chunks and carry-save rows that
synthesis does not read back as sums (about 2,250 cells in eight such adders),
and it carries 41 and 42-bit heights in several copies. These widths and forms
are the second aim.

The products after the reciprocal are split into halves by hand and joined a
stage later (U·rW, V·rW and the contribution product, 5,386 cells), with
rounding constants folded in by hand. Written whole they can be built as one
tree each. The carried registers (616) are the third aim.

The FIFO (51 entries), the reciprocal's table and Newton step, and the
interpolator's products follow the specification's formulas and widths, so
they are not aimed at.
