Coordinates by stepping
=======================

The nine coordinate products of the per-voxel pipeline took about a fifth of
the gather. We replaced the six products in x and y by a base per voxel column
(section Coordinates by stepping of the plan), formed per line in the line
generator and stepped per column in the column loop. Each of U, V and W is now
one tree of that base and its product in z, summed as the voxel enters the
pipeline.

What was run
------------

- ``make cell-counts`` and ``make synth`` at d98c74d (the release RTL) and at
  each commit of the branch, in a fresh build folder.
- A synthesis with every gather module kept, as the cell-counts rule does for
  the units, at d98c74d, 6ecfdd1 and 380c053. The cells of each module were
  attributed to the registers they feed.
- ``make check-rtl`` at 380c053, and the seven bench runs on the release RTL,
  whose BENCH and FIGURE lines we compared with those of 380c053.

Results
-------

The gather line of ``make cell-counts`` went from 36,643 to 35,148 cells
(4.1% less). Our fresh build of the release RTL gives 36,643, not the 36,470
of the release record. The clock estimate of ``make synth`` went from 0.24 ns
to spare to 0.26 ns::

    [FLOW-040] 55841 cells, 7950 of them registers, ... met with 0.24 ns to spare   (d98c74d)
    [FLOW-040] 54377 cells, 8501 of them registers, ... met with 0.26 ns to spare   (380c053)

================================ ========= ========= =======
module, gather modules kept      d98c74d   380c053   change
================================ ========= ========= =======
gather_pipe                      13,199    8,505     -4,694
gather_enum_column               1,814     2,621     +807
gather_enum_base (new)           0         2,572     +2,572
gather_enum_line                 4,826     4,815     -11
================================ ========= ========= =======

The pipeline lost the six products and their registers, and each of U, V
and W costs about 850 to 930 cells as one tree with its saturation. Of the
base module's cells at 6ecfdd1 (2,524), about 1,450 are the 20 x 8 unit of U
and V with their y parts and about 1,030 the 20 x 4 unit of W with its y part,
registers included (239 in all). The column loop adds three 30-bit steps of
about 205 cells each and six base registers. The pipeline carries the 27-bit
U and 25-bit V to stage 5 and on_range and fraction to stage 2, in 294
register bits before those stages where the products took 252.

``make check-rtl`` passes every run with eight checks bound. Every BENCH and
FIGURE line of the seven runs is the same as on the release RTL, cycle counts
included.

What did not pay
----------------

- One tree per coordinate with all nine products and no stepping: 36,356
  cells (287 fewer, nearly all of them the product registers) and 0.21 ns.
- The first form, with enabled registers for the bases: 36,373 cells. An
  enabled register costs about 3.3 cells a bit, a register on a gated clock
  one cell a bit, and gating the base registers gave 35,339.
- W's unit at 20 x 8 in place of 20 x 4 over two cycles: the base module was
  93 cells larger, and the gather line 197.
- The bases carried to stages 1 and 4 and summed there, as first built:
  the pipeline then held 360 bits of bases, and the gather line was 35,300
  at 6ecfdd1.
- The units' selects on the line generator's own phase register: 0.18 ns,
  with a path from that register to the slope products among the worst of
  the full timing report. A copy of the register for the units gave 0.25 ns.

Small edits move the gather line by up to 80 cells through synthesis choices
elsewhere, and a run with every gather module kept moves a module by up to
50. Sharing one gate between V's and W's y parts cut the base module by 7
cells and raised the gather line by 77.

Not checked
-----------

The layout, equivalence and sign-off were not run on this RTL. The clock gate
table of the plan still lists the release layout. The bases add seven gates
to the gather.
