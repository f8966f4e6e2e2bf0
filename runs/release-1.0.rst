Release 1.0
===========

The release run started from a fresh clone of commit 227a788 with build/
empty. It rebuilt the flow to GDS, then ran three things side by side:
``make signoff`` (the whole sign-off and the project's own checks), the
sign-off command with ``--release`` into a folder of its own, and
``make handoff``. It took 38.6 minutes in all on 15 cores.

=============================================== ========== ==========
step                                            minutes    result
=============================================== ========== ==========
``make gds`` from an empty build/               3.2        built
``make signoff``                                35         SIGNOFF PASS, own checks pass
``signoff run signoff/gudgeon.toml --release``  34         SIGNOFF PASS
``make handoff``                                2.7        every view built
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
    PASS  drc          3 of 3 items passed, 1962 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gudgeon: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF and netlist of this build are the same bytes as those of the
closing run. The figures equal that run's:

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
run, gave what the record "Hand-off views read back" describes: 669 of 1,370
port arcs more than 5% off sign-off, 46 more than 5% off the flat timing of
the block (all setup arcs under 0.25 ns), and the router and KLayout reads
unchanged.

Not part of this run
--------------------

The kit's extra DRC rules, its antenna deck and its density rules ran apart
on the closing GDS (record "Kit decks outside sign-off"). The block fails the
density minimums there, since it carries no fill.
