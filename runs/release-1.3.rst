Release 1.3
===========

Release 1.3 is one layout of the 133 MHz grade's RTL (frozen at 4cb5e39),
signed off as ``gudgeon`` at 8.5 ns and as ``gudgeon_133`` at 7.5 ns. The
release run started from a fresh clone of 0c78891 with build/ empty::

    make -k -j2 signoff
    signoff run signoff/gudgeon_133.toml --release --out build/signoff_release_133
    make handoff
    make handoff-readback

``make signoff`` built the layout from synthesis to GDS (about 8 minutes) and
ran the whole sign-off of both configurations side by side, each followed by
its own checks: all of them at 7.5 ns, and clocks, ports and fill timing at
8.5 ns. It took 47 minutes. The ``--release`` run was started by hand while
the two sign-off runs were still in their mutant checks, in place of after the
base run as the run script had it, to save time; three sign-off runs then
shared the machine.

Results
-------

=========================================== ==================== ====================
item                                        ``gudgeon`` (8.5 ns) ``gudgeon_133``
                                                                 (7.5 ns)
=========================================== ==================== ====================
sign-off                                    SIGNOFF PASS, 30     SIGNOFF PASS, 30
                                            checks (record       checks (record
                                            included)            included)
``--release``                               not run              SIGNOFF PASS, 30
                                                                 checks
scan shift through every chain                                   SCAN PASS
four-state control outputs, RTL and netlist                      XPROP PASS
SRAM clock lead, port register clocks       CLOCKS PASS          CLOCKS PASS (leads
                                                                 0.771 to 0.886 ns)
logic at the ports                          PORTS PASS           PORTS PASS
RTL checks bound in every bench run                              RTL CHECKS PASS (30)
timing of the filled layout                 FILL TIMING PASS     FILL TIMING PASS
                                            (+1.340 ns)          (+0.340 ns func,
                                                                 +0.854 ns shift)
hand-off views read back                    READBACK DONE (0 of  READBACK DONE (0 of
                                            1,488 arcs apart,    1,488 arcs apart)
                                            largest 21 ps)
=========================================== ==================== ====================

The final DEF of the release run is the same bytes as that of the working
build, and its GDS is the same record for record but for the date stamps of
the library and its structures.

Hand-off
--------

The views were built at 0c78891 and read back first at that commit. The
read-back stopped three times, on faults of the read-back scripts of the new
grade and of the spare cells, never on a view, and each fix was a commit of
its own after which ``make handoff-readback`` ran again in the release run's
build (the views unchanged):

- the typical read-back counted 560 STA-0106 warnings, two for each of the
  280 spare gates' open outputs in sign-off's parasitics, as unknown
  (d9971dc expects exactly that many);
- the grade's read-back found the parasitics different from its sign-off
  run's, where only the SPEF header's date differed (462abd2 compares them
  without it);
- the grade's block session read the 8.5 ns stand-alone constraints, so every
  setup arc came out 1.0 ns apart (c512cc6 reads the grade's).

Kit decks outside sign-off
--------------------------

The kit's ``run_drc.py`` with its full rule set, the extra (maximal) rules and
density included (``--mp=3``), was started at 04:13 on a copy of the working
build's GDS, which is the release GDS but for its date stamps. Every table but
the maximal one had ended when this record was written (37 of 38 rule
tables); the maximal table, which runs on one core, was still running after
about two hours and has no result here.

=============================== ===========================================
table                           markers
=============================== ===========================================
offgrid                         metal1_pin_Offgrid 2,304 (the kit's SRAMs'
                                Metal1 pins on a 1 nm grid, as in 1.1 and 1.2)
density                         TM1.c and TM2.c (TopMetal1 5.78%, TopMetal2
                                0%, the chip's to fill, as before) and M2.j
                                (Metal2 33.90%, under the kit's 35%)
the other 35 tables             none
=============================== ===========================================

M2.j is a miss of this release. Metal2 global density is 33.90% against the
kit's minimum of 35% (1.2 had 36.17%); Activ 38.95% and Metal1, Metal3 to
Metal5 at 42.02, 36.39, 49.88 and 48.04% are inside their limits. Sign-off's
DRC check, which passed, runs without the density rules at this size. The
flow's metal fill must place more Metal2 fill; that changes the GDS and needs
a new release run, so it is left open for the next release.
