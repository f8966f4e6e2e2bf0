Hand-off parasitics against sign-off's
======================================

Release 1.0 handed over SPEF and timing models from the router's extraction,
and the read-back (record "Hand-off views read back") found them apart from
sign-off: 2.25 against 10.93 Mohm summed over every resistor of the typical
files, 320 against 446 ohm on the net from ``clk``, and up to 0.15 ns of hold
between the models and sign-off. We took three nets of the release 1.0 layout
(build of commit 4eff288) apart resistor by resistor, and set both files and a
new extraction against the kit's figures. ``scripts/compare_spef.py`` sums two
SPEF files net by net and lists the resistors and capacitances of named nets.

The kit's figures
-----------------

The kit gives resistance in three places. The process specification (SG13G2
Process Specification, sections on sheet resistance and on contact and via
resistances) gives minimum, target and maximum. The technology LEF of the cell
library gives the maximum of each. The extraction rules give resistance per
length at the minimum width, which works out to the target.

============ ======================== ============= =========================
layer        process spec, min /      technology    extraction rules
             target / max             LEF
============ ======================== ============= =========================
Metal1       85 / 110 / 135 mohm/sq   135 mohm/sq   0.6875 ohm/um at 0.16 um
                                                    (110 mohm/sq)
Metal2-5     73 / 88 / 103 mohm/sq    103 mohm/sq   0.44 ohm/um at 0.20 um
                                                    (88 mohm/sq)
TopMetal2    7.5 / 11 / 14.5 mohm/sq  14.5 mohm/sq  0.0055 ohm/um at 2.0 um
                                                    (11 mohm/sq)
Via1-4       5 / 9 / 20 ohm           20 ohm        (from the database)
TopVia1      1 / 2.2 / 4 ohm          4 ohm         (from the database)
TopVia2      0.5 / 1.1 / 2.2 ohm      2.2 ohm       (from the database)
============ ======================== ============= =========================

Three nets
----------

Lengths are from the final DEF. Wire resistance is the rules' 0.44 ohm/um on
every layer used here, all wires 0.2 um wide. Lines of both SPEF files are
abridged to their resistors::

    clk        Metal2 0.4, Metal4 337.3, Metal5 356.6 um; 7 vias (Via1 to Via4)
    net7217    Metal2 44.1, Metal3 225.1 um; 6 vias (Via1, Via2)
    _016114_   Metal3 61.4, Metal4 0.8, Metal5 741.1 um; 8 vias (Via1 to Via4 at both ends)

    sign-off, typical:                       hand-off 1.0, typical:
    *RES  (net clk)                          *RES  (net clk)
    1 clk *23:4 0.2728                       1 clk *45350:1 12.2836
    2 *23:4 *23:13 45.8168                   2 *45350:1 *45350:2 39.2238
    3 *23:13 *23:15 20                       3 *45350:2 *45350:3 39.2304
    4 *23:15 *23:17 157.01                   ...
    5 *23:17 *23:19 20                       8 *45350:7 *45350:8 49.542
    6 *23:19 *23:21 142.754                  9 *45350:8 *123995:A 4
    7 *23:21 *23:25 40
    8 *23:25 *198468:A 20

    net7217: rebuffer7217:X net7217:6 40     net7217: rebuffer7217:X net7217:1 3.99339
             net7217:6 net7217:8 98.5072              net7217:1 net7217:2 49.203
             net7217:8 net7217:12 36.6144             net7217:2 net7217:3 49.203
             net7217:12 net7217:18 40.6974            net7217:3 _072697_:C 27.9504
             net7217:18 _072697_:C 20

    _016114_: _063889_:Y _016114_:6 40       _016114_: _063889_:Y _016114_:1 35.3402
              _016114_:6 _016114_:12 47.5792           _016114_:1 _016114_:2 46.578
              _016114_:12 _016114_:14 20               ... (six of 46.58)
              _016114_:14 _016114_:16 326.181          _016114_:8 rebuffer10316:A 6
              _016114_:16 _016114_:20 40
              _016114_:20 rebuffer10316:A 40

The Metal5 run of ``_016114_`` (741.12 um) reads 326.18 ohm in sign-off's
file, 0.44 ohm/um, and the Metal5 and Metal4 runs of ``clk`` 157.01 and
142.75 ohm for 356.64 and 324.24 um, the same. The 20 ohm resistors are single
vias and the 40 ohm ones a via pair. The hand-off file spreads the same wire
over resistors of 39 to 50 ohm and gives each via 2 ohm.

========== ============ ======== ======== =============== ============ ============
net        wire at the  vias     sign-off hand-off 1.0    with the     with the
           rules' value          (ohm)    (ohm)           kit's max    kit's target
           (ohm)                                          vias (ohm)   vias (ohm)
========== ============ ======== ======== =============== ============ ============
clk        305.5        7        445.9    319.8           445.5        368.5
net7217    118.4        6        235.8    130.4           238.4        172.4
_016114_   353.5        8        513.8    369.4           513.5        425.5
========== ============ ======== ======== =============== ============ ============

Which is right
--------------

- Wires: both extractions take the rules' tables and agree to the ohm on
  every layer. That is the process specification's target sheet resistance,
  right for the typical corner. Neither raises it at the slow corner, where
  the maximum is 17% higher on Metal2 to Metal5 and 23% on Metal1. Sign-off
  scales only capacitance between corners, so we left that as it is.
- Vias: sign-off is right within the kit. It gives each cut the technology
  LEF's 20 ohm (4 and 2.2 ohm on the top vias), the specification's maximum,
  pessimistic at the typical and fast corners. The hand-off's 2 ohm lies under
  the specification's minimum of 5.
- Why: the open flow platform's ``setRC.tcl``, which every layout stage sources
  for the placement and routing estimates, sets ``set_layer_rc -via Via1
  -resistance 2.0E-3`` and the like. The layout tool writes those values into
  the database's cut layers (2, 0.4 and 0.22 ohm), the final database kept
  them, and the router's extraction takes a via's resistance from the
  database. A database read fresh from the technology LEF and the DEF has the
  kit's values.
- Capacitance: the two extractions are different engines and stay apart. With
  the kit's via values and the fill left out, the router's file sums 431.5 pF
  against sign-off's 416.4 (1.036 times), with 189 pF of coupling against 95.
  On the three nets it is within 1% to 2% (58.4 against 57.9 fF on ``clk``).
  37,913 of 63,539 nets differ by more than 5%, mostly small ones. The fill
  adds 32 pF (463.5 pF in all) in the router's extraction and nothing in
  sign-off's, which leaves floating fill out.

Whole files, typical corner:

============================================ ========== ============ ===============
extraction                                   total (pF) resistance   nets over 5%
                                                        (Mohm)       from sign-off,
                                                                     C / R
============================================ ========== ============ ===============
sign-off                                     416.36     10.934       --
hand-off 1.0 (router, database's vias, fill) 463.44     2.246        56,739 / 63,539
router, kit's vias, fill                     463.46     10.879       --
router, kit's vias, no fill                  431.46     10.879       37,913 / 522
============================================ ========== ============ ===============

Resistance can be brought to sign-off's by extracting from the DEF, and
capacitance cannot by any setting that we know of. The hand-off therefore
carries sign-off's own parasitics of the final layout (``make handoff`` runs
``make signoff`` first), and the router's extraction from the DEF serves only
the timing of the filled layout (record "Timing of the filled layout").

The cell library
----------------

Timing the flat block in the layout tool with sign-off's own slow SPEF gave
0.237 ns of setup slack where sign-off had 0.552. The cause was the Liberty,
not the parasitics. Sign-off read the open flow platform's copy of the cell
library (revision 0.1.3), while the flow, the own checks and the hand-off
models read the kit's (revision 0.1.4), whose cells are slower. With the
platform's copy the layout tool gave 0.552 and 0.298 ns at the slow corner and
0.096 ns of hold at the fast one, sign-off's figures exactly; with the kit's it
gave 0.237, 0.255 and 0.072 ns. The project's sign-off configuration now names
the kit's Liberty for its three corners, so that sign-off, the flow and every
view read one revision.

Not done
--------

- The process specification came as a PDF with no text tool on this machine.
  We read its tables by decoding the file's text streams in a throw-away
  script, which was not committed.
- No run separated the effect of each capacitance difference on timing.
