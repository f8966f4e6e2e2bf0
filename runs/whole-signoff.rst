Whole sign-off on the routed layout
===================================

The layout of commit ef0f9c6, with port buffers and the timed SRAM clock taps,
was given to the whole sign-off run with its figures recorded. The verdict is
open: 22 checks pass, and the seven that stay open all follow from the bench,
which does not build in the sign-off simulator::

    SIGNOFF OPEN gudgeon (not signed off): 22 passed; open: bench, coverage,
    mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt,
    levels, faults, record

The build stops in the simulator's generated C++ at
"'__Vfork_1__sync' was not declared in this scope" (Vbench___024root__0.cpp),
for the bench run, the coverage and mutant runs, both netlist simulations and
the workload that power and ir need. The three goals are bench figures, so
none is measured.

Figures
-------

=================================== ============
figure                              value
=================================== ============
setup slack, worst (ns)             0.638
setup slack, func, slow (ns)        0.756
hold slack, func, fast (ns)         0.092
hold slack, func, slow (ns)         0.288
clock skew (ns)                     0.159
port skew against the mean (ns)     0.080
clock slew, typical (ps)            70
router violations                   0
DRC markers                         0
placed cells                        63,609
utilization (%)                     62.9
wire length (mm)                    2,895
=================================== ============

Second whole run
----------------

Once the bench built, the layout of commit e80599c (new RTL, feed buffers for
the SRAM clocks) went through the whole run again with its figures recorded.
Every layout, timing, deck and logic check passed, and so did bench, coverage,
gatesim, power, ir and the three goals. The failures of that run were only the
pending rows under which nothing failed any more. The one real miss is the
mutant score::

    OPEN  mutants      1 of 2 items passed, 546 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

=================================== ============ ============
figure                              ef0f9c6      e80599c
=================================== ============ ============
setup slack, worst (ns)             0.638        0.423
hold slack, func, fast (ns)         0.092        0.074
clock skew (ns)                     0.159        0.207
port skew against the mean (ns)     0.080        0.117
clock slew, typical (ps)            70           59
power (mW)                          none         43.3
static drop (%)                     none         0.07
scan time of the bench (ms)         none         51,858
DRC markers                         0            0
placed cells                        63,609       63,667
=================================== ============ ============

The drop is small because sign-off feeds each supply over all of its
TopMetal1 straps. The chip's real feed points are not known to the block.

Not checked
-----------

The drc deck ran without the kit's extra rules and without density, as at a
release of a design over 10,000 cells. Sign-off's antenna check reads the
technology LEF, which states no antenna values for the SRAMs, so the diodes at
their pins are not judged by it. The kit's antenna deck, in a stricter form
that counts no diode that only a higher metal joins, ran apart on the GDS of
the first of these runs and found no marker in 34 minutes. It was not run on
the second. In the first run power and ir had no figure.
