Timing of the filled layout
===========================

The layout that is handed over carries 477,007 floating fill shapes on Metal1
to Metal5 (record "Metal fill"). Sign-off's extraction leaves floating fill out:
its typical parasitics sum to 416.4 pF with the fill and without it. The own
check ``make check-fill-timing`` (``scripts/fill_timing.py``) stands in for the
fill's share. It runs in ``make signoff`` after the sign-off command, on the
final DEF.

How it times
------------

- The router extracts the layout twice, from a database read fresh from the
  technology LEF and the final DEF, so that every via has the kit's
  resistance (record "Hand-off parasitics against sign-off's"): once as it is
  and once with the fill shapes deleted.
- Each extraction is scaled to the slow and fast corners as sign-off scales
  its own, capacitance times 1.12 and 0.88.
- The timer reads each one with the kit's cell Liberty and the working
  constraints of ``func`` and ``shift``, one corner a session.
- The check fails on a negative setup or hold slack of the filled layout, on a
  loaded driver without parasitics, on a session that fails or times out, and
  on a report line that it cannot read.

The router's extraction gives 3.6% more capacitance than sign-off's without
the fill, so its bare figures lie under sign-off's (0.167 against 0.238 ns of
setup at the slow corner). The fill's share is the difference between the two
extractions of the same engine.

Result
------

Build of commit 98930e4, whose layout is that of release 1.0 (ns):

====== ====== ====== ======== ======== ============ =========================================
mode   corner check  no fill  with     fill's       worst endpoint with fill
                              fill     share
====== ====== ====== ======== ======== ============ =========================================
func   slow   setup  0.167    0.051    -0.116       ``u_gather.u_pipe.row_y[26]`` D
func   slow   hold   0.274    0.291    +0.017       ``u_gather.u_pipe.u_interp.weight_11[10]``
func   fast   setup  1.809    1.815    +0.006       ``u_gather.u_fifo.fifo_count[5]`` D
func   fast   hold   0.071    0.065    -0.006       ``u_intake.u_fit.window[5][14]``
shift  slow   setup  0.916    0.633    -0.283       ``u_gather.u_fill.sample[5]`` RESET_B
shift  slow   hold   0.274    0.291    +0.017       as func
shift  fast   setup  5.592    5.504    -0.088       ``u_gather.u_fill.sample[5]`` RESET_B
shift  fast   hold   0.071    0.065    -0.006       as func
====== ====== ====== ======== ======== ============ =========================================

The fill delays the clock tree too. Mean arrival at the registers:

========= ====== ======== ======== =======
clock     corner no fill  with     share
                          fill
========= ====== ======== ======== =======
clk       slow   1.656    1.737    +0.081
clk       fast   0.704    0.734    +0.030
ring_clk  slow   0.634    0.659    +0.025
ring_clk  fast   0.272    0.280    +0.008
========= ====== ======== ======== =======

Every slack stays positive, so the fill stage was left as it is. The thinnest
is setup at the slow corner, 51 ps on the projection's row product, which
loses 116 ps to the fill. In ``shift`` the reset's long buffered net loses
283 ps of recovery slack, out of a 40 ns period. The fill could keep further
from signal wires only on Metal4 and Metal5: Metal2 (36.5%) and Metal3
(38.9%) are close to the kit's 35% minimum.

The timing models carry sign-off's parasitics and so leave the fill out. The
fill makes the block's clock insertion later by up to 81 ps at the slow corner
and 30 ps at the fast one, and every port arc moves with it: outputs later,
inputs needing that much more hold. The integration notes give these figures.

Bad input
---------

With every clock period cut by 1 ns (``--cut 1.0``, func at the slow corner,
the filled layout alone), the check fails::

    func   slow   setup    -0.949  u_gather.u_pipe.row_y[26]$_DFF_P_/D
    FAIL  func slow setup slack with fill -0.949 ns is not negative (u_gather.u_pipe.row_y[26]$_DFF_P_/D)
    FILL TIMING FAIL: 1 problems

``make check-own-selftest`` repeats this run and expects that line.

Not checked
-----------

- The fill is extracted as the router's engine sees it. We do not know whether
  it treats a floating shape as grounded, which would overstate the fill's
  share. No field solver was run.
- The typical corner and the electrical limits (slew, capacitance) were not
  checked with the fill.
