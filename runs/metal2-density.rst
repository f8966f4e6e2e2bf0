Metal2 density of release 1.3
=============================

The kit's full DRC deck found Metal2 at 33.90% of the die on the GDS of
release 1.3, under its global minimum of 35% (M2.j). Release 1.2 had 36.17%.
Sign-off's DRC leaves the density rules out at this size, so only the kit's
deck saw it.

Cause
-----

We measured the GDS of 1.2 and of 1.3 by layer and by 100 um tile, drawn
shapes and filler apart. The drawn Metal2 rose by 0.6 points of the die, as
the larger netlist of 1.3 suggests, but the fill fell by 3.0 points. The
filler shapes grew in number (121,980 to 122,602) and shrank in size: the
5 um squares went from 8,774 to 5,676, which is 77,450 um2, the whole loss.
The tiles that lost most (up to 4,500 um2 of fill each) are core areas that
held no cells in 1.2 and took 5 um squares there. In 1.3 the larger netlist
fills them with logic, and the Metal2 wires running through it leave gaps of
2 to 5 um. The fill then had only four shapes (5 x 5, 2 x 2, 1 x 5 and 1 x 1
um), so such a gap took a row of 1 um squares. Metal3 lost the same way, to
36.39%. The keep-outs were not the cause: the fill spacing (0.5 um), the edge
margin (1 um) and the SRAMs' obstructions are those of 1.2, and Metal2 over
the SRAMs stands at 37.78% in both.

Fix
---

Metal2 and Metal3 now take every shape from 1 to 5 um on a side (1, 1.5, 2,
2.5, 3, 4 and 5 um), largest first, the taller first on Metal2 and the wider
first on Metal3, along each layer's direction. The spacings stay as they
were, 0.5 um to other fill and to every other shape, above the kit's 0.42 um
(MFil.c). Metal1, Metal4 and Metal5 are unchanged. We tried the shape set and
the kit's least spacing of 0.42 um on the ECO stage's database before the
change: the shapes alone gave 20.9% of fill on Metal2, and 0.42 um spacing
would have added 0.7 points more, which the density did not need.

The ECO stage times the routed layout with the fill that follows it. With the
new fill it repaired 2,437 nets instead of 2,454, so the layout before the
fill was no longer that of 1.3. The ECO stage now keeps the fill of 1.3 as
its view (flow/eco_fill_rules.json), against which 1.3 was repaired, and the
fill stage lays the new shapes. The own fill timing check judges the layout
with the fill that it carries.

Results
-------

From the working build of 5d96324 (flow from synthesis to GDS), measured on
the GDS by scripts/density_windows.py (800 um windows, 400 um step, as the
kit's deck lays them):

========= ================== ================== ================== ==================
layer     global, 1.3        global, 1.3.1      windows, 1.3       windows, 1.3.1
========= ================== ================== ================== ==================
Activ     38.94%             38.94%             37.38 to 39.76%    37.38 to 39.76%
GatPoly   20.17%             20.17%             19.14 to 21.46%    19.14 to 21.46%
Metal1    42.02%             42.02%             40.46 to 42.55%    40.46 to 42.55%
Metal2    33.90%             37.35%             28.87 to 38.01%    33.15 to 40.39%
Metal3    36.39%             39.23%             31.02 to 39.77%    34.22 to 41.40%
Metal4    49.88%             49.88%             44.14 to 51.65%    44.14 to 51.65%
Metal5    48.04%             48.04%             42.91 to 49.78%    42.91 to 49.78%
========= ================== ================== ================== ==================

The kit's limits are 35 to 60% global on the metals (35 to 55% on Activ, 15%
least on GatPoly) and 25 to 75% in every 800 um window (MFil.h, MFil.k). The
kit's density deck on the new GDS read the same global figures (Metal2
37.35%, Metal3 39.23%). Metal2 fill is now 73,852 shapes and 20.89% of the
die (17.44% before).

Fill timing (``make check-fill-timing``) on the final DEF of the same build:

=================================== =========== ===========
check, with the fill                1.3         1.3.1
=================================== =========== ===========
func setup, slow, 7.5 ns            +0.340 ns   +0.338 ns
shift setup, slow, 7.5 ns           +0.854 ns   +0.838 ns
hold, fast                          +0.111 ns   +0.111 ns
func setup, slow, 8.5 ns            +1.340 ns   +1.338 ns
shift setup, slow, 8.5 ns           not kept    +1.838 ns
=================================== =========== ===========

Both periods pass (FILL TIMING PASS), with the bars of 0.1 ns setup at the
slow corner and 0.05 ns hold at the fast corner.

The DEFs of the placement, clock tree, routing and ECO stages of this build
are the same as those of release 1.3 but for their header comments, and the
final DEF differs only in the fill. The spare cells' own stage, added in the
same build, left the placed DEF unchanged.
