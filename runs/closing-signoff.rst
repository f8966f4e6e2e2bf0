Closing sign-off at the frozen outline
======================================

The closing run is ``make signoff`` on commit acfe366, with the sign-off
command given ``--record`` so that runs/signoff.csv takes the new die_aspect
goal and the moved figures. The layout is the flow's output at d3b1f24 (the SRAM
clock fix). The metal fill came after this run (record "Metal fill") and moved
no sign-off figure. The bench has the corner run and the ring
reset check added since the freeze. The run took 24 minutes.

::

    PASS  slack        39 of 39 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 682 s
    PASS  ir           2 of 2 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 1424 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gudgeon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN PASS
    XPROP PASS (rtl): no control output unknown after reset
    XPROP PASS (netlist): no control output unknown after reset
    CLOCKS PASS
    RTL CHECKS PASS

signoff/pending is empty. The outline goals hold: the die is
2,567,002 um² (goal at most 2,567,003) and its aspect 1.4993 (goal 1.49 to
1.51).

Figures
-------

===================================== ================= =================
figure                                freeze (79e7fb6)  closing (acfe366)
===================================== ================= =================
setup slack, func, slow (ns)          0.423             0.552
hold slack, fast (ns)                 0.074             0.096
hold slack, slow (ns)                 0.264             0.298
setup slack, shift, slow (ns)         0.876             1.047
clock skew / port skew (ns)           0.207 / 0.117     0.208 / 0.124
clock slew (ps)                       59                59
power (mW)                            43.3              43.3
static drop, each rail                0.07%, all straps 0.07% (0.81 mV),
                                                        TopMetal2 crossings
SRAM clock lead, slow (ns)            0.44 to 0.725     0.437 to 0.595
mutants, all / control                26 of 30 / 17     27 of 30 / 17
                                      of 20             of 20
coverage, lines / branches            94.9% / 95.8%     94.9% / 95.8%
placed cells                          63,667            63,733
===================================== ================= =================

The bench figures did not move: FIGURE scan_ms 51,858, voxel_latency_cycles
2 and intake_stall_cycles 0.

Drop with the chip's feed points
--------------------------------

The freeze's drop fed each supply over the whole length of every TopMetal1
strap. This run feeds it only at the 444 VDD and 442 VSS points where a
TopMetal2 grid of 2.2 um straps at a 75.6 um pitch would cross the block's
straps of the same net (the integration notes derive that grid). The report:

::

    Net              : VDD
    Worstcase IR drop: 7.97e-04 V
    Percentage drop  : 0.07 %
    Net              : VSS
    Worstcase IR drop: 8.11e-04 V
    Percentage drop  : 0.07 %

The figure hardly moves because the drop lies in the Metal1 rails and their
via stacks. The block draws 36 mA, so each feed point serves about 80 uA, and
a 75.6 um segment of TopMetal1 has 0.7 ohm, so the straps add well under
0.1 mV. The limit of 3% is met by a
factor of 40, so the block's grid was left as it is.

Release bars, first try
-----------------------

A ``--release`` run on a fresh clone of b193b0d (same layout, earlier bench)
passed every check but record, which then lacked the die_aspect figure that
this run has recorded. Its note on the decks:

::

    PASS  drc          3 of 3 items passed, 1616 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect

The kit's extra rules and antenna deck were run apart on the closing GDS (record
"Kit decks outside sign-off").
