Activ filler
============

After the metal fill (record "Metal fill") the kit's density deck still gave
AFil.g on the merged GDS, where Activ covered 33.99% of the die against a
global minimum of 35%. Activ:filler may not lie over a cell or an SRAM, and the rows
have no room for it either. Each sg13g2_fill cell carries its own Activ strip
along the VSS rail and a GatPoly stripe across its middle, so the distances of
AFil.c1, AFil.c and AFil.d (0.42 um to Activ, 1.1 um to GatPoly and Cont,
1.0 um to NWell) leave no square of 1 um in a row. The free space is the core margin, the macro halos
and the channels where the floorplan cut the rows away (beside and between the
band SRAMs, round the row-buffer SRAMs and under the kernel SRAM).

Fix
---

A step after the GDS merge, flow/activ_fill.py, run by the Makefile's GDS
rule, puts Activ:filler into the top cell of the merged GDS:

- The free space is the die 1.5 um inside its edge, less the bounding box of
  every cell and SRAM instance.
- Only the shapes near the free space are read, grown by the kit's distances
  below and taken out of it.
- Squares of 5 um at a 5.42 um pitch lie on one grid over the die. A square
  that crosses the edge of the room keeps its largest rectangle inside, if
  that is 1 um or wider. Squares of 2 um and 1 um then go into what is left,
  0.42 um from the first ones. Every edge is on the 5 nm grid.

The values come from the SG13G2 Layout Rules, section 5.6 Activ:filler, and
agree with the kit's rule tables:

=============== ======= =========================================
rule            um      held as
=============== ======= =========================================
AFil.a, a1      5, 1    largest and least square or rectangle
AFil.b          0.42    pitch less square, and between passes
AFil.c1         0.42    from Activ and Activ:mask
AFil.c          1.10    from Cont and GatPoly
AFil.d          1.00    from NWell and nBuLay, never inside them
AFil.e          1.00    from TRANS (none in the block)
AFil.i, j       1.50    from PWell:block, never inside it (none)
die edge        1.50    no kit rule, the largest distance above
=============== ======= =========================================

The kit's file of rule values gives 1.0 um for AFil_b, but no deck reads it.
The rules document, the extra deck and the kit's rule list give 0.42 um, which
we kept.

The kit's LVS deck joins Activ:filler to Activ. The filler meets no GatPoly,
Cont or NWell, and the step also keeps it out of pSD, nSD:block and SalBlock,
so every square is a floating n-type island in the p-well that forms no
device, tap or connection.

The kit wants GatPoly:filler only through GFil.g (global GatPoly of at least
15%), which the block meets at 21.46% without filler. GFil.j applies only to
GatPoly:filler laid over Activ:filler. The kit's own filler macro fills both
layers in one run, but no rule ties them together, so we added no GatPoly
filler.

Result
------

The density deck ran on the merged GDS of the flow at commit 91a50c4, which
has no Activ filler, and on the same GDS filled by the step of commit 12f9426.
``make gds`` at 12f9426 gives the same filler shapes (build/flow/final holds
both GDS files, gudgeon_merged.gds before the step and gudgeon.gds after it).

================ ======================= ==================
figure           before                  after
================ ======================= ==================
Activ            872,413 um2, 33.99%     977,518 um2, 38.08%
GatPoly          21.46%                  21.46%
markers          AFil.g, TM1.c, TM2.c    TM1.c, TM2.c
================ ======================= ==================

AFil.g2 and AFil.g3 (25% to 65% in every 800 um window) stay clean, and the
metal figures are unchanged. The filler is 105,106 um2 in 5,764 shapes, which
is 82% of the 128,582 um2 that the distances leave free:

====================================== ==========
place                                  um2
====================================== ==========
core margin                            41,750
macro halos (5 um)                     26,380
core channels without rows             36,975
====================================== ==========

The step takes 17 to 19 s, so ``make gds`` (merge and filler) now takes
about 36 s.

Decks
-----

Every deck ran with KLayout in batch mode on 4 threads. GDS stands for the
merged GDS with or without filler, R and L for the report and the log:

::

    DRC=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
    KIT="-rd topcell=gudgeon -rd threads=4 -rd run_mode=deep \
      -rd drc_json=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
      -rd drc_json_default=$DRC/rule_decks/sg13g2_tech_default.json"
    ONLY="-rd no_feol=true -rd no_beol=true -rd no_pin=true -rd no_forbidden=true"

    klayout -b -r $DRC/rule_decks/density.drc -rd input=GDS -rd report=R -rd log=L $KIT
    klayout -b -r $DRC/ihp-sg13g2.drc -rd input=GDS -rd report=R -rd log=L $KIT $ONLY \
      -rd tables="activfiller gatpolyfiller" -rd no_offgrid=true -rd no_angle=true
    klayout -b -r $DRC/rule_decks/sg13g2_maximal.drc -rd input=FILLER -rd report=R -rd log=L $KIT
    klayout -b -r $DRC/ihp-sg13g2.drc -rd input=FILLER -rd report=R -rd log=L $KIT $ONLY \
      -rd tables="offgrid angle"

FILLER is a copy of Activ:filler, GatPoly:filler, PWell:block and TRANS, taken
flat from the filled GDS. The extra rules on filler (AFil.a, a1, b, i and
GFil.a, b, c, f, j) and the grid and angle checks of the filler layers read
nothing else, so they give the same markers on the copy as on the whole GDS,
in seconds instead of the three hours of the whole extra deck.

=============================== ============ ========================
run                             wall time    markers
=============================== ============ ========================
density, before                 7 min 55 s   AFil.g, TM1.c, TM2.c
density, after                  8 min 0 s    TM1.c, TM2.c
activfiller, gatpolyfiller      3 min 31 s   none
extra rules on the filler       9 s          none
offgrid and angle on the filler 11 s         none
=============================== ============ ========================

The two density runs and the tables ran side by side.

We saw each check fail once. The density deck on the GDS without filler gave
the AFil.g marker::

    5.6. AFil.g: Min. global Activ density [%]: 35.00.
    layer_area_um2    : 872412.627
    ratio_percent     : 33.986

A spoiled copy of the filled GDS took three 1 um squares at the lower left
core corner, 0.2 um from a cell's Activ, 0.5 um from its GatPoly and across
its NWell edge, and over a band SRAM two squares 0.3 um apart, a strip 0.8 um
wide, a square 6 um wide and a square off the 5 nm grid. The activfiller
table gave 13 markers at the corner (AFil.c 9, AFil.c1 2, AFil.d 2) and 425
more where the squares lie over the SRAM's own Activ, GatPoly and Cont. On the
filler alone the extra rules gave 5 (AFil.a 1, AFil.a1 1, AFil.b 3, two of
them at the corner squares) and the offgrid table 4 (activ_filler_Offgrid).

Not checked
-----------

No sign-off run and no LVS run were made on the filled GDS, and the antenna
deck and the whole extra deck were not run again. The other main tables read
no filler layer and were not run. The chip's own Activ fill must leave the
block's outline alone, because the kit's filler macro keeps no distance to
Activ:filler that is already there.
