Release 1.0
===========

The release run started from a fresh clone of commit 4eff288 (the layout with
metal fill) with build/ empty, in /work beside the locked limits, so that the
lock check ran. It rebuilt the flow to GDS, then ran three things side by
side: ``make signoff`` (the whole sign-off and the project's own checks), the
sign-off command with ``--release`` into a folder of its own, and
``make handoff``. It took 32.1 minutes in all on 15 cores.

=============================================== ========== ==========
step                                            minutes    result
=============================================== ========== ==========
``make gds`` from an empty build/               2.6        built
``make signoff``                                29.5       SIGNOFF PASS, own checks pass
``signoff run signoff/gudgeon.toml --release``  27.9       SIGNOFF PASS
``make handoff``                                2.1        every view built
=============================================== ========== ==========

::

    make signoff:
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gudgeon: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS
    XPROP PASS (rtl): no control output unknown after reset
    XPROP PASS (netlist): no control output unknown after reset
    CLOCKS PASS
    RTL CHECKS PASS

    --release:
    PASS  routing      6 of 6 items passed, 1314 s
    PASS  lvs          12 of 12 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 1654 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gudgeon: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of the closing run, since the fill does not enter
sign-off's extraction:

===================================== ===================
figure                                release run
===================================== ===================
setup slack, func, slow               0.552 ns
hold slack, fast / slow               0.096 / 0.298 ns
setup slack, shift, slow              1.047 ns
clock skew / port skew                0.208 / 0.124 ns
clock slew                            59 ps
power                                 43.3 mW
static drop                           0.07% (0.81 mV)
die                                   2,567,002 um², aspect 1.499
cells                                 55,834 synthesized, 63,733 placed
coverage, lines / branches            94.9% / 95.8%
mutants, all / control                27 of 30 / 17 of 20
FIGURE scan_ms                        51,858
FIGURE voxel_latency_cycles           2
FIGURE intake_stall_cycles            0
===================================== ===================

``make handoff-readback`` on the release build, against its own sign-off
run, gave the figures under "Release build, with metal fill" in the record
"Hand-off views read back": 451 of 1,370 port arcs more than 5% off sign-off,
48 more than 5% off the flat timing of the block, and the router and KLayout
reads as before.

An earlier release run, of commit 227a788 before the metal fill, passed the
same way (make signoff and ``--release`` both SIGNOFF PASS with 30 checks,
38.6 minutes). The kit's density deck then showed that the block needed fill,
and the release moved to 4eff288.

Not part of this run
--------------------

The kit's extra DRC rules and its antenna deck ran apart on the GDS before the
fill (record "Kit decks outside sign-off"), and its density and metal tables on
the filled GDS (record "Metal fill"). The density deck still finds Activ at
34.0% against 35%, and no fill on TopMetal1 and TopMetal2, which are the chip's.
