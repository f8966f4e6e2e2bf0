Release 1.1
===========

The release run started from a fresh clone of commit b42378a with build/
empty, in /work beside the locked limits, so that the lock check ran, with
``HOME`` set. It rebuilt the flow to GDS, then ran ``make signoff`` (the whole
sign-off and every own check) and, beside it, the sign-off command with
``--release`` into a folder of its own. ``make handoff`` and ``make
handoff-readback`` followed on the finished sign-off run. It took 40.1 minutes
in all on 15 cores. Its final DEF is byte for byte the one that the working
tree built at the same commit.

=============================================== ========== =================================
step                                            minutes    result
=============================================== ========== =================================
``make gds`` from an empty build/               5.5        built, with the Activ filler
``make signoff``                                33.6       SIGNOFF PASS, every own check
                                                           passes
``signoff run signoff/gudgeon.toml --release``  29.9       SIGNOFF PASS
``make handoff``                                0.5        every view built
``make handoff-readback``                       0.5        READBACK DONE, supply and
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
    SIGNOFF PASS gudgeon: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make handoff-readback:
    ok    compare: every arc within 5% or 20 ps of its reference (0 apart)
    SUPPLY READBACK DONE
    TYPICAL READBACK DONE
    READBACK DONE

Figures
-------

========================================= ======================= =====================
figure                                    1.1                     1.0.1
========================================= ======================= =====================
setup slack, func, slow                   0.625 ns                0.238 ns
hold slack, fast / slow                   0.095 / 0.294 ns        0.072 / 0.255 ns
setup slack, shift, slow                  2.038 ns                0.994 ns
setup / hold with the fill (own check)    0.592 / 0.107 ns        0.051 / 0.065 ns
clock skew / port skew                    0.158 / 0.059 ns        0.207 / 0.124 ns
clock slew                                74 ps                   61 ps
power                                     42.0 mW                 43.9 mW
static drop at the chip's feed points     0.16% (1.86 mV)         0.07% (0.83 mV)
synthesized / placed cells                49,317 / 59,119         55,834 / 63,733
die                                       2,472,289 um²           2,567,002 um²
coverage, lines / branches                95.2 / 96.3%            94.9 / 95.8%
mutants, all / control                    28 of 30, 17 of 20      27 of 30, 17 of 20
largest model arc gap                     14 ps (0.8%)            45 ps (1.7%)
========================================= ======================= =====================

The worst setup path at the slow corner is now the input ``vox_req_ready`` into
``u_gather.u_fifo.fifo_count[5]``, and the worst hold at the fast corner runs
from ``u_filter.kern_wen`` into the kernel SRAM's A_WEN. The fill takes 4 ps
of setup at the slow corner and gives 16 ps of hold at the fast one.

Outside the release run, on the same layout built in the working tree:

- ``make fill-timing-max-resistance`` (every wire at the kit's maximum sheet
  resistance, slow corner, with the fill): 0.591 ns of setup in func and
  1.788 ns in shift.
- The kit's density deck: Activ 38.27%, GatPoly 21.25%, Metal1 to Metal5
  43.16, 36.30, 38.66, 51.45 and 48.71%, TopMetal1 5.78% and TopMetal2 0%
  (the chip's).

- The kit's antenna deck (``run_drc.py --antenna_only``) on the release run's
  GDS: no violation, in 35.8 minutes.

Not run: the kit's extra DRC rules on this GDS.

Recorded die aspect
-------------------

After the release, runs/signoff.csv still gave the die aspect as 1.49931,
which is the aspect of the 1.0.1 die (1308.48 x 1961.82 um). The 1.1 figures
were recorded at b42378a with ``--record`` and ``--only size, placement,
parasitics, slack, constrained, exceptions, power, sdc, routing``. Those were
the checks whose figures had failed the record check in the whole run before
it. The aspect is not a placement figure. It is the formula of the outline
goal (die height over die width), which the goals check computes and records,
and goals was not in the list. The record check allows 2%, and the measured
1.4973 lies 0.13% from 1.4993, so the old line passed in that whole run and in
the release run, and nothing flagged it.

The line was renewed on the final DEF and GDS of the release build, with
this command::

    signoff run signoff/gudgeon.toml --only placement,bench,goals --record --out build/signoff_record

::

    PASS  placement    3 of 3 items passed, 29 s
    PASS  bench        11 of 11 items passed, 49 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       7 figures were written to runs/signoff.csv, not compared
    figures: bench_scan_ms=51858 bench_voxel_latency_cycles=2 bench_intake_stall_cycles=0 die_area_um2=2.4723e+06 core_area_um2=2.4048e+06 cell_area_um2=1.0002e+06 die_aspect=1.4973

The bench is in the list because the goals check also judges the three bench
goals. Without it (``--only placement,goals``) goals ended in ERROR on those
goals, though it wrote the same aspect. Of the seven lines written, only the
die aspect changed, from 1.49931 to 1.49734. The die, core and cell areas and
the three bench figures came out as recorded before.
