Release 1.0.1
=============

The release run started from a fresh clone of commit a59fc30 with build/
empty, in /work beside the locked limits, so that the lock check ran, and with
``HOME`` set to an empty folder. It rebuilt the flow to GDS, then ran
``make signoff`` (the whole sign-off and every own check) and, beside it, the
sign-off command with ``--release`` into a folder of its own. ``make handoff``
and ``make handoff-readback`` followed on the finished sign-off run. It took
37.5 minutes in all on 15 cores.

=============================================== ========== =================================
step                                            minutes    result
=============================================== ========== =================================
``make gds`` from an empty build/               3.7        built, with the Activ filler
``make signoff``                                32.6       SIGNOFF PASS, every own check
                                                           passes
``signoff run signoff/gudgeon.toml --release``  29.5       SIGNOFF PASS
``make handoff``                                0.7        every view built
``make handoff-readback``                       0.6        READBACK DONE, supply and
                                                           typical read-backs done
=============================================== ========== =================================

::

    make signoff:
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gudgeon: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS
    XPROP PASS (rtl): no control output unknown after reset
    XPROP PASS (netlist): no control output unknown after reset
    CLOCKS PASS
    PORTS PASS
    RTL CHECKS PASS
    FILL TIMING PASS

    --release:
    PASS  routing      6 of 6 items passed, 1302 s
    PASS  lvs          12 of 12 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 1751 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gudgeon: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make handoff-readback:
    ok    compare: every arc within 5% or 20 ps of its reference (0 apart)
    SUPPLY READBACK DONE
    TYPICAL READBACK DONE
    READBACK DONE

========================================= ======================= =====================
figure                                    1.0.1                   1.0
========================================= ======================= =====================
setup slack, func, slow                   0.238 ns                0.552 ns
hold slack, fast / slow                   0.072 / 0.255 ns        0.096 / 0.298 ns
setup slack, shift, slow                  0.994 ns                1.047 ns
setup / hold with the fill (own check)    0.051 / 0.065 ns        not measured
clock skew / port skew                    0.207 / 0.124 ns        0.208 / 0.124 ns
clock slew                                61 ps                   59 ps
power                                     43.9 mW                 43.3 mW
static drop                               0.07% (0.83 mV)         0.07% (0.81 mV)
model arcs off sign-off or flat timing    0 of 1,456 past 5% or   451 of 1,370 past 5%
                                          20 ps, largest 45 ps
Activ density (kit's density deck)        38.1%                   34.0%
die                                       2,567,002 um², 1.499    the same
cells                                     55,834 synthesized,     the same
                                          63,733 placed
coverage, lines / branches                94.9% / 95.8%           the same
mutants, all / control                    27 of 30 / 17 of 20     the same
FIGURE scan_ms, voxel_latency_cycles,     51,858, 2, 0            the same
intake_stall_cycles
========================================= ======================= =====================

The layout is that of 1.0 (the final DEF is the same but for its date line).
The timing figures moved because sign-off now reads the kit's cell Liberty,
and the GDS because of the Activ filler.

A first release run, of commit 119424e, failed only at LVS: the extractor that
sign-off runs for it stopped with a segmentation fault in both runs, before
reading the layout. The run had been started with ``HOME`` unset, and the
extractor crashes at start-up without it, as a bare start showed. With
``HOME`` set the same layout passed. ``.ci/run`` sets one when it is empty,
and the README says so. The run's other 29 checks and the hand-off read-back
passed with the figures above.

The kit's antenna deck ran apart on the GDS of that first run, whose DEF is
the same as this one's and whose top cell holds the same number of shapes on
each of its 41 layers: no violation in 38.7 minutes
(``run_drc.py --antenna_only``).

Not part of this run
--------------------

The kit's extra DRC rules ran on the GDS before the fill only (record "Kit
decks outside sign-off"), and the density deck on the build of the Activ
filler's commit (record "Activ filler"). TopMetal1 and TopMetal2 carry no
fill, which is the chip's.
