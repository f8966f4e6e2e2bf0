Metal fill
==========

The kit's density deck, run apart from sign-off on the closing GDS (record
"Kit decks outside sign-off"), gave 56 markers: every global minimum from
Activ to TopMetal2, and Metal2 to Metal5 under 25% in twelve 800 um windows
each. The block had no fill. A first fill script of our own in KLayout, which
placed filler squares cell by cell, took 22 minutes and 17 GB for Metal5 alone
and was set aside.

Fix
---

A fill stage after the ECO stage runs the layout tool's density_fill with the
project's rules (flow/fill_rules.json): floating shapes of 1 to 5 um on the
filler datatype of Metal1 to Metal5, 0.5 um from each other and from every
other shape, where the kit asks for 0.42 um. Narrow shapes run along each
layer's direction. The stage takes about 3 seconds. The GDS merge moves the
DEF reader's fill cell into the top cell, as sign-off allows fill only there.

Two rounds were needed. Estimates are the drawn density plus the fill from the
DEF; the markers are the kit's density deck on the merged GDS.

============ ========= ===================== ======================
layer        no fill   first fill (core,     second fill (die, lighter
                       commit ec4d20e)       Metal5, commit 4eff288)
============ ========= ===================== ======================
Metal1       28.9%     41.4%                 43.0%
Metal2       15.4%     34.7%, M2.j fails     36.5%
Metal3       17.5%     37.2%                 38.9%
Metal4       14.6%     49.1%                 50.6%
Metal5       10.7%     61.8%, M5.k fails     47.0%
             (60% max)
markers      56        5                     3
============ ========= ===================== ======================

The first fill covered only the core, which left Metal2 short of 35%, and put
Metal5 over its 60% ceiling. The second covers the die 1 um inside its edge,
and Metal5 takes only the 5 and 2 um shapes, 1.2 um apart. The markers left
are:

::

    AFil.g  5.6. AFil.g: Min. global Activ density [%]: 35.00.
    TM1.c   5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.
    TM2.c   5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.

The Activ of the block is 34.0%. Activ filler may not lie over a cell, and the
rows are full of cells and fill cells, so only the core margin and the macro
halos could take it. We did not add it. TopMetal1 and TopMetal2 are the
chip's over the block, but for the supply straps, and its fill step must bring
them up. The integration notes say so.

The kit's Metal1, Metal(n), filler and pin tables are clean on the second
fill's GDS. A whole sign-off run of the first fill (commit ec4d20e) passed,
with the routing trace, DRC and LVS reading the fill, and every figure equal to
the run without fill, because floating fill does not enter sign-off's
extraction:

::

    PASS  routing      6 of 6 items passed, 1159 s
    PASS  lvs          12 of 12 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 1603 s
    SIGNOFF PASS gudgeon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout tool's own extraction does see the fill: its final-stage setup
slack at the slow corner fell from 0.319 to 0.212 ns. Sign-off's stayed at
0.552 ns.

Not checked
-----------

The kit's extra rules (maximal table), which hold the filler's width, space
and distance to TRANS, were not run on a filled GDS.
