Hand-off views read back
========================

We built the chip's views of ``gudgeon`` with ``make handoff`` from the final
layout of the rebuild at commit d3b1f24 (GDS sha256 beginning 7bb2bb1c), and
read each view back with ``make handoff-readback``, the way the chip would
read it. The whole sign-off run of the same GDS and DEF is the one we compare
with. Its verdict was FAIL, on the record check alone.

The first build had one SDC per mode and three identical SPEF files. In this
round every corner has its own SDC and its own parasitics, and the figures of
the first build appear below only as "before".

Views
-----

================= ======================================= ========= ==============================================
view              file                                    size      how it was checked
================= ======================================= ========= ==============================================
GDS               ``gudgeon.gds``                         79.6 MB   KLayout, see below
LEF abstract      ``gudgeon.lef``                         82 kB     checks of the LEF script, then the router
netlist           ``gudgeon.v``                           8.2 MB    linked by the timer, the same bytes as the
                                                                    final stage's netlist
netlist, supplies ``gudgeon_pg.v``                        10.1 MB   not read back
parasitics        ``gudgeon_CORNER.spef``, slow, typ and  90.7 to   slow and fast read by the timer, all three
                  fast                                    90.8 MB   summed by the read-back script
constraints       ``MODE_CORNER.sdc``, four               6.0 kB    a fresh timer session on the netlist and
                                                                    parasitics of the same corner
timing models     ``gudgeon_MODE_CORNER.lib``, four       597 to    the timer, under a minimal top
                                                          613 kB
================= ======================================= ========= ==============================================

The abstract closes Metal1 to Metal5 over the whole block. It also closed
TopMetal1 over the whole block, on top of the supply pins, and
``scripts/handoff_lef.py`` takes that obstruction off. The block has nothing on
TopMetal1 but its supply straps, which are pins, and an obstruction over a
block's own pins can hide them from the chip's router.

=================================== ======= ========= ==========================
pins                                side    layer     along the edge (um)
=================================== ======= ========= ==========================
``det_``                            west    Metal3    y 1407 to 1586
``frow_``                           east    Metal3    y 1201 to 1306
``band_``                           east    Metal3    y 276 to 570
``vox_``                            east    Metal3    y 87 to 981
``ring_``, ``ring_clk``             north   Metal2    x 752 to 855
``clk``, ``rst_n``, ``scan_``,      south   Metal2    x 21 to 1288
``test_mode``
``VDD``, ``VSS``                    none    TopMetal1 17 straps each, 2.2 um
                                                      wide, 75.6 um apart
=================================== ======= ========= ==========================

Parasitics
----------

The kit's extraction rules hold one nominal corner, and the layout tool has no
working ``adjust_rc``. We extract once and write the corners with
``scripts/scale_spef.py``, which multiplies every capacitance (ground,
coupling and each net's total) by 1.12 for the slow file and 0.88 for the fast
one and leaves the resistance alone. This is the convention that sign-off
states for the same rules. The typical file is the nominal extraction.

=========== =============== ===================== =================
corner      factor          hand-off total (pF)   sign-off (pF)
=========== =============== ===================== =================
slow        1.12            483.2                 466.3
typical     1               431.5                 416.4
fast        0.88            379.7                 366.4
=========== =============== ===================== =================

The script stops on any line that it does not take apart, on a file that ends
inside a net, and on a net whose total is not the sum of its capacitances. We
ran it on three spoiled copies of the nominal file, and each run failed::

  bad_triplet.spef:127500: not understood in the capacitances section: 3 *1:2 0.0054151:0.0054151:0.0054151
  bad_truncated.spef: ends in the capacitances section after 49747 nets
  bad_total.spef:127593: net *1 totals 0.0330558, its capacitances 0.0230558

The read-back sums each file's capacitance and resistance against the typical
one. Pointed at a set whose fast file was the typical one, it failed with
``FAIL parasitics fast_1p32V_m40C: 63539 nets, 431.5 pF (1.00000 of typical)``.

Constraints
-----------

Each SDC holds one mode at one corner. Its port delays count from the clock's
edge at the block's clock port, so the working budget has the block's mean
clock arrival at that corner added (input) or taken off (output), on ``-max``
and ``-min`` alike. The arrivals were measured on the hand-off netlist with
that corner's SPEF and the working constraints. They are the same in both
modes:

========== ======== ============== ================= ============ =================
clock      corner   folded in (ns) before the root   before (ns)  sign-off's figure
                                   buffer (ns)                    (ns)
========== ======== ============== ================= ============ =================
clk        slow     1.605          0.100             1.543        1.650
clk        fast     0.644          0.038             0.671        0.701
ring_clk   slow     0.620          0.023             0.602        0.633
ring_clk   fast     0.257          0.010             0.264        0.270
========== ======== ============== ================= ============ =================

Before, ``-min`` carried the fast arrival at both corners, so read at the slow
corner the inputs showed hold misses that were not there. With a file per
corner the worst port slacks at the chip now lie within 9 ps of sign-off's
(func, ns):

========== ======= ============= ============ ==========
corner     check   chip, before  chip, after  sign-off
========== ======= ============= ============ ==========
slow       setup   0.647         0.629        0.634
slow       hold    -0.455        0.369        0.367
fast       setup   1.003         1.881        1.890
fast       hold    0.113         0.107        0.099
========== ======= ============= ============ ==========

The 77 inputs that missed hold at the slow corner before now all meet it, and
shift gives the same hold figures.

Reads
-----

- Timer, chip. A top ``chip`` with one instance ``u_gudgeon`` and each port
  tied to a top port of the same name, read with the block's Liberty of one
  mode and corner and the cell library for the driving cells. Its constraints
  are the lines of that corner's SDC that name only ports, clocks and derates,
  so the exceptions on the block's cells (``set_false_path``,
  ``set_max_delay``) are left out. It timed 182 ports in func and 190 in
  shift, where the scan outputs are no longer tied low.
- Timer, block. The hand-off netlist with the SPEF and SDC of one corner.
  Every query of the SDC matched, no endpoint was left unconstrained, and the
  sign-off helpers were never defined.
- Router. The technology LEF and the block LEF in a die 60.48 um larger on each
  side, the block fixed, 192 top pins placed, and global and detailed routing
  on Metal2 to Metal5. All 192 nets were routed with no violation and 11.6 mm of
  wire. TopMetal2 stripes with a macro grid of TopMetal1 to TopMetal2 vias alone
  joined VDD by 563 vias and VSS by 544, and the power grid check found each
  net connected.
- KLayout. One top cell ``gudgeon``, from 0,0 to 1308.48 by 1961.82 um as in
  the LEF, and 194 labels, one for each signal bit and supply, on 10/25
  (Metal2), 30/25 (Metal3) and 126/25 (TopMetal1).

Port arcs against sign-off
--------------------------

Each arc is the port's share of the cycle, counted from the clock's edge at the
clock port: setup and hold for an input, the latest and earliest clock to
output for an output. It is worked out from the port's slack with the period,
uncertainty and port delay that the timer applied, so it does not depend on
the SDC's port delays, and the arcs moved this round through the parasitics
alone. The table takes the worst port of each interface in func (ns):

========= ============== ======= ======= ======== ======= ======= ========
interface arc            slow,   slow,   slow,    fast,   fast,   fast,
                         before  after   sign-off before  after   sign-off
========= ============== ======= ======= ======== ======= ======= ========
``det_``  setup          -0.407  -0.462  -0.531   -0.203  -0.179  -0.255
``det_``  hold           1.053   1.115   1.151    0.471   0.444   0.503
``vox_``  setup          0.560   0.516   0.383    0.204   0.225   0.124
``vox_``  hold           0.830   0.899   0.920    0.383   0.368   0.415
``vox_``  late output    2.594   2.701   2.709    1.113   1.067   1.113
``vox_``  early output   1.954   2.024   2.077    0.843   0.813   0.883
``frow_`` late output    2.533   2.647   2.664    1.085   1.036   1.085
``frow_`` early output   1.963   2.034   2.095    0.845   0.814   0.885
``ring_`` setup          0.395   0.435   0.404    0.129   0.114   0.096
``ring_`` hold           0.182   0.184   0.183    0.101   0.100   0.108
``ring_`` late output    1.753   1.837   1.864    0.733   0.698   0.719
``ring_`` early output   1.337   1.387   1.424    0.557   0.537   0.561
========= ============== ======= ======= ======== ======= ======= ========

Arcs that differ from sign-off by more than 5%, in both modes:

============== ========= ============= ============ ============= ============
arc            arcs      slow, before  slow, after  fast, before  fast, after
               (slow,
               fast)
============== ========= ============= ============ ============= ============
setup          144, 144  140           142          144           142
hold           168, 178  126           6            122           176
late output    184, 184  13            0            0             31
early output   184, 184  182           0            0             172
all            680, 690  461           148          266           521
============== ========= ============= ============ ============= ============

In all, 669 of 1,370 arcs are over 5%, against 727 before. At the slow corner
every output arc and all but 6 of the 168 hold arcs now lie within 5% of
sign-off (late outputs within 51 ps, hold within 49 ps). The setup figures of sign-off stay apart, because
sign-off lists the worst path of each endpoint and not of each input, which
bounds an input's setup from below.

At the fast corner the model now runs early. The latest clock to output is 4
to 67 ps short of sign-off's and the earliest 23 to 101 ps, and the input hold
arcs are up to 64 ps short, as they were before. We read the flat block once
by hand with sign-off's SPEF and this round's SDC, and at the fast corner it
came within +12 to +20 ps of sign-off on late outputs and -18 to -9 ps on
early ones, so the rest of the difference lies in the extraction and not in
the views. Sign-off's extraction has capacitance close to ours but much more
resistance, 446 against 320 ohm on the net from the ``clk`` port and 10.9
against 2.25 Mohm summed over every resistor of the typical files. We take
that to be the cause, because the fast corner, where the cells are quick,
weighs the wires most. No run separated resistance from capacitance.

Against the flat read-back of the block (same netlist, parasitics and SDC) the
model lies within 14 ps on all 1,456 arcs. The 46 arcs over 5% there are setup
and hold arcs under 0.22 ns.

The model's delays (clock to output, clock tree) come out without the derates
and its setup and hold checks with them. The chip read-back keeps the derates
for that reason, and so must the chip.

Not read, and caveats
---------------------

- At the fast corner the model is optimistic against sign-off by up to 64 ps
  on input hold and 67 ps on the latest clock to output. The hand-off
  extraction has less resistance than sign-off's, which the scaling of
  capacitance does not touch.
- ``gudgeon_pg.v`` was read by no tool. The typical SPEF was summed by the
  read-back script and read by no timer, and there is no typical SDC or model.
- The Liberty was read only by the layout tool's timer, the LEF only by its
  router, and the LEF's antenna values were not checked. The GDS was listed,
  not run through DRC or LVS here, since sign-off ran both on the same file.
- The layout tool leaves the exceptions with ``-to`` out of the model. They all
  end on the block's own cells, so no port arc depends on them.

Release build, with metal fill
------------------------------

The views of the release (commit 4eff288) come from the layout with Metal1 to
Metal5 filled. The router's extraction sees the floating fill, and sign-off's
does not, so the hand-off parasitics now carry 463 pF at the typical corner
against 432 pF without fill. ``make handoff-readback`` on the release build,
against the release's own sign-off run:

============================================== ============== ==============
figure                                         without fill   with fill
============================================== ============== ==============
clk mean arrival folded in, slow / fast (ns)   1.605 / 0.644  1.682 / 0.671
ring_clk mean arrival, slow / fast (ns)        0.620 / 0.257  0.644 / 0.264
arcs over 5% from sign-off, slow               148 of 680     219 of 680
arcs over 5% from sign-off, fast               521 of 690     232 of 690
largest clock to output excess, slow / fast    --             0.24 / 0.05 ns
largest hold shortfall, slow / fast            --             0.15 / 0.08 ns
arcs over 5% from the block's flat timing      46             48
============================================== ============== ==============

Sign-off's arrivals are 1.650, 0.701, 0.633 and 0.270 ns. The fill brings the
fast corner near sign-off and moves the slow corner past it: the models are
now late on clock to output at the slow corner, which is safe for the chip's
setup, and their hold figures lie up to 0.15 ns under sign-off's at the slow
corner and 0.08 ns at the fast one, which is not. The router and KLayout reads
were as before.

Release 1.0.1
-------------

The views of release 1.0.1 carry sign-off's own SPEF of the final layout, and
the models are written with the kit's cell Liberty, which sign-off now reads
too (record "Hand-off parasitics against sign-off's"). The read-back changed
with them:

- Each hand-off SPEF must be the same bytes as the sign-off run's file of that
  corner. Sign-off writes a corner's scale into the header
  (``*C_UNIT 1.12 PF``), and the sums now honour it: 466.3, 416.4 and
  366.4 pF.
- The folded mean arrivals must lie within 2 ps of sign-off's figures.
- Sign-off counts a port's budget from one reference register, which its
  helper picks near the clock's mean. Its arrival is read from the reports'
  port paths, where it is 8 to 29 ps off the mean times the derate, and not
  assumed.
- Each arc must lie within 5% or 20 ps, whichever is larger, of its
  reference: sign-off's own figure for outputs, and the block's flat timing on
  sign-off's parasitics for inputs. Sign-off lists each endpoint's worst path,
  so an input's figure there is only that endpoint's, and it counts the
  budget from the reference register with the credit for the clock path that
  it shares with the capture register, which a model at the clock pin cannot
  carry.

On the layout of release 1.0.1, against the sign-off run of the same build:

============================ ======== ============ =====================================
arc                          corner   against      model minus reference (ps)
============================ ======== ============ =====================================
input setup                  slow     flat         within 18.9 (sign-off: -40.7 to +19.4)
input setup                  fast     flat         within 12.9 (sign-off: -8.6 to +13.6)
input hold                   slow     flat         within 15.4 (sign-off: -44.7 to +2.6)
input hold                   fast     flat         within 9.8 (sign-off: -20.0 to +2.0)
clock to output, latest      slow     sign-off     -2.2 to +44.7
clock to output, latest      fast     sign-off     +0.5 to +10.7
clock to output, earliest    slow     sign-off     -18.4 to +2.1
clock to output, earliest    fast     sign-off     -4.2 to +1.6
============================ ======== ============ =====================================

All 1,456 arcs lie within the bound (0 apart). The largest gap, 44.7 ps on
``vox_req_addr`` at the slow corner, is 1.7% of a 2.7 ns arc. Against
sign-off's listed figures 60 input arcs lie further apart, 58 of them input
setup at the slow corner. The mean arrivals folded in are 1.649, 0.701, 0.633
and 0.271 ns, within 1 ps of sign-off's. The netlist with supplies and the
typical SPEF were read back as well (record "Supply netlist and typical corner
read back").

The models still leave the metal fill out, as sign-off does. Its share is in
the record "Timing of the filled layout".

Given the release's views with the fast ``func`` model copied over the slow
one, the read-back fails on the comparison alone::

    apart: func slow_1p08V_125C band_data[0] hold: model 0.4556, flat 0.7665 ns
    FAIL  compare: every arc within 5% or 20 ps of its reference (347 apart)
    READBACK FAIL: 1 problems
