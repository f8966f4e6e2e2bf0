Release 1.3.1
=============

Release 1.3.1 is the layout of release 1.3 with the Metal2 and Metal3 fill of
the record "Metal2 density of release 1.3", signed off as ``gudgeon`` at
8.5 ns and as ``gudgeon_133`` at 7.5 ns. The release run started from a fresh
clone of 986f6c9 with build/ empty::

    make -k -j2 signoff
    signoff run signoff/gudgeon_133.toml --release --out build/signoff_release_133
    make handoff
    make handoff-readback

The ``--release`` run started once the base configuration's sign-off had
ended, so that two sign-off runs shared the machine at a time, and took
1,491 s. The whole run took 4,132 s.

Results
-------

=========================================== ==================== ====================
item                                        ``gudgeon`` (8.5 ns) ``gudgeon_133``
                                                                 (7.5 ns)
=========================================== ==================== ====================
sign-off                                    SIGNOFF PASS, 30     SIGNOFF PASS, 30
                                            checks               checks
``--release``                               not run              SIGNOFF PASS, 30
                                                                 checks
scan shift through every chain                                   SCAN PASS
four-state control outputs, RTL and netlist                      XPROP PASS
SRAM clock lead, port register clocks       CLOCKS PASS          CLOCKS PASS
logic at the ports                          PORTS PASS           PORTS PASS
RTL checks bound in every bench run                              RTL CHECKS PASS (32,
                                                                 nine runs)
timing of the filled layout                 FILL TIMING PASS     FILL TIMING PASS
                                            (+1.338 ns)          (+0.338 ns func,
                                                                 +0.838 ns shift)
spare cells on the final layout                                  0 failures, 406
                                                                 cells in 14 groups
hand-off views read back                    READBACK DONE        READBACK DONE
                                            (1,456 arcs, 0       (1,456 arcs, 0
                                            apart)               apart)
=========================================== ==================== ====================

``make signoff`` took 2,941 s (49 minutes), the layout from synthesis to GDS
included. Sign-off's figures are those of release 1.3: setup +1.351 ns at
8.5 ns and +0.351 ns at 7.5 ns, hold +0.105 ns fast and +0.305 ns slow, shift
setup +1.048 ns at 7.5 ns, skew 0.155 ns, port skew 0.082 ns, clock slew
64 ps, power 48.4 and 53.9 mW, drop 0.16% and 0.18%, 54,047 logic cells,
65,390 placed. Coverage is 95.7% of lines and 96.4% of branches, and the
mutant check catches 27 of 30 and 18 of 20 in both configurations.

The final DEF of the release run is the same bytes as that of the working
build (5d96324 to 986f6c9, the flow files unchanged between them). The GDS
differs in 2,460 bytes, the date stamps of the library and its 409
structures, and KLayout's layout comparison finds the two identical.

The ``--release`` run of ``gudgeon_133`` ended as follows (excerpt; the
kit's extra rules are left out of sign-off's DRC over 10,000 cells, as its
note says, and the kit's full deck below covers them)::

    PASS  lvs          12 of 12 items passed, 1355 s
    PASS  drc          3 of 3 items passed, 1417 s
    PASS  rtl          7 of 7 items passed, 1476 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gudgeon_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's full deck
-------------------

``make drc-full`` ran the kit's whole deck (run_drc.py with ``--mp=6
--density_thr=2 --antenna``, extra rules on) on the working build's GDS, which
the release GDS equals as above. It started as soon as the fill was fixed and
took 7,858 s, the maximal table (7,850 s on one core in deep mode) being most
of it. Every table ended. The markers per table below were read before the
runner merged the tables' reports into one at its end; the maximal deck writes
no report when it finds nothing, and its log gives 0 errors for each of its
292 rule results and a total of 0.

================= ======= ======= ============================================
table             seconds markers markers by rule
================= ======= ======= ============================================
sg13g2_maximal    7,850   0
antenna           1,701   0
angle             1,286   0
density           623     2       TM1.c 1, TM2.c 1 (TopMetal, the chip's)
offgrid           578     2,304   metal1_pin_Offgrid (inside the SRAMs)
nwell             436     0
cont              409     0
nbulay            255     0
metal1            244     0
gatpolyfiller     231     0
activfiller       218     0
metaln            212     0
contbar           207     0
schottkydiode     187     0
latchup           185     0
metalnfiller      148     0
activ             143     0
gatpoly           131     0
psd               128     0
pwellblock        122     0
via1              105     0
npnsubstratetie   94      0
vian              89      0
pin               85      0
pad               79      0
sealring          77      0
solderbump        78      0
topvia1           77      0
thickgateox       76      0
topvia2           76      0
mim               74      0
copperpillar      73      0
metalslits        72      0
topmetal2         72      0
forbidden         70      0
passiv            70      0
topmetal1         70      0
topmetal1filler   70      0
lbe               69      0
topmetal2filler   69      0
================= ======= ======= ============================================

The summary script (``scripts/drc_tables.py``) ends with "40 tables, 2306
markers, 0 failures" on this run, and fails on the run of release 1.3 (M2.j,
and the antenna and maximal tables that had not ended). The density table
reads Activ 38.95%, GatPoly 20.17%, Metal1 42.02%, Metal2 37.35%, Metal3
39.23%, Metal4 49.88% and Metal5 48.04%, and 5.78% and 0% on TopMetal1 and
TopMetal2, which the chip fills.

CI
--

``.ci/run`` on a fresh clone with an empty home folder passed ("ci: 10
passed, 0 failed") in 1,394 s at 6556f7c, while the release run shared the
machine (load 18 to 2.5), 306 s of it in the counters' stop run alone after
sign-off's checks. fffbe42 runs that run side by side with sign-off's checks,
and CI then took 1,010 s on an otherwise idle machine (load 1.2 to 1.7), with
mutants 27 of 30 and 18 of 20, lines 95.7% and branches 96.4%. The commits
after the release commit change only CI, the full deck's summary script and
documents.

What failed or was not run
--------------------------

- The first run of the summary read the antenna table as not ended, since
  that deck logs no end, and the second read every table as not ended, since
  the runner deletes the tables' reports when it merges them. Both were faults
  of the summary script, fixed in 69b21ec and 1806d82 after the release
  commit. At 986f6c9 ``make drc-full`` therefore fails on a clean run.
- The kit's deck was run on the working build's GDS, not on the release run's
  own file, which equals it but for the date stamps.
- ``--release`` was run on ``gudgeon_133`` only, as at 1.3.
