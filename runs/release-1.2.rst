Release 1.2
===========

Release 1.2 is commit 1df3137: release 1.1 with ECO 1 (the saturation
counters). It was built from a fresh clone with build/ empty::

    make -k -j2 signoff
    signoff run signoff/gudgeon_eco1.toml --release --out build/signoff_release_eco1
    make eco1-handoff
    make eco1-handoff-readback

``make signoff`` ran the two levels side by side: release 1.1 from its own
sources to GDS and sign-off, and the ECO from the 1.1 routed database to its
own GDS and sign-off, each followed by the own checks on its layout. The
``--release`` run started once the 1.1 sign-off had ended, so that no more
than two sign-off runs shared the machine.

Results
-------

=========================================== ================== ==================
item                                        1.1                ECO 1
=========================================== ================== ==================
sign-off                                    SIGNOFF PASS, 30   SIGNOFF PASS, 31
                                            checks             checks (frozen and
                                                               the ECO's goals
                                                               included)
``--release``                               not run            SIGNOFF PASS, 31
                                                               checks
scan shift through every chain              SCAN PASS          SCAN PASS (chains
                                                               of 1,149 to 1,168)
four-state control outputs, RTL and netlist XPROP PASS         XPROP PASS
SRAM clock lead, port register clocks       CLOCKS PASS        CLOCKS PASS (leads
                                                               0.407 to 0.552 ns)
logic at the ports                          PORTS PASS         PORTS PASS
RTL checks bound in every bench run         RTL CHECKS PASS    RTL CHECKS PASS
                                            (15)               (18)
timing of the filled layout                 FILL TIMING PASS   FILL TIMING PASS
hand-off views read back                    not run            READBACK DONE
=========================================== ================== ==================

The layouts of the release run are those of the working build: the final DEF
of 1.1 and that of the ECO are the same bytes as those built in the working
checkout, the 1.1 DEF the same as release 1.1's.

ECO 1 against 1.1, from the sign-off runs and the own checks of this run:

============================================ ================== ==================
figure                                       1.1                1.2
============================================ ================== ==================
cells synthesized, placed                    49,317, 59,119     49,801, 59,959
cells added, removed, resized, moved                            1,161, 321, 0, 0
nets rerouted                                                   2,681
setup, slow corner: sign-off / with fill     +0.625 / +0.592 ns +0.472 / +0.331 ns
hold, fast corner: sign-off / with fill      +0.095 / +0.107 ns +0.100 / +0.091 ns
shift setup, slow: sign-off / with fill      +2.038 / +1.795 ns +1.854 / +1.616 ns
clock skew, port skew, clock slew            0.158, 0.059 ns,   0.169, 0.086 ns,
                                             74 ps              127 ps
power, IR drop                               42.0 mW, 0.16%     42.4 mW, 0.16%
coverage, mutants                            95.2/96.3%, 28/30, 95.5/96.4%, 28/30,
                                             17/20              17/20
============================================ ================== ==================

The hand-off views of 1.2 were read back against the ECO's own sign-off run:
1,456 port arcs, 0 apart, the largest gap 13.5 ps (the clock to output of
``ring_out_data[3]`` at the slow corner).

Times: ``make -k -j2 signoff`` took 55 minutes (the 1.1 flow about 6 minutes;
the ECO synthesis, patch, repair, fill and final stages and the GDS about 6
minutes after the 1.1 ECO stage; each sign-off run about 41 minutes side by
side), ``make eco1-handoff`` and the read-back about 3 minutes.

What was not run
----------------

- ``--release`` on the 1.1 configuration, which release 1.1 passed and whose
  sources are unchanged.
- The kit's extra DRC rules on the release GDS itself. The run started on it
  did not finish (see below), and the release 1.2 GDS has no result of them.

Kit decks outside sign-off
--------------------------

The kit's ``run_drc.py`` with its full rule set, the extra (maximal) rules and
density included, ran on three GDS files beside the other work (``--mp=3``,
about 2 h 35 min each, the maximal table alone on one core for 2 h 35 min):

=============================== ==================== =============================
GDS                             maximal rule set     other markers
=============================== ==================== =============================
release 1.1 (b42378a)           0                    metal1_pin_Offgrid 2,304 (the
                                                     kit's SRAMs), TM1.c, TM2.c
ECO 1 at 78c103e                0                    the same three
release 1.2 (1df3137)           did not finish       the run, started at 22:41,
                                                     was ended with the session
                                                     and was not run again
=============================== ==================== =============================

The ECO layout of 78c103e differs from that of the release in the five new
clock leaves (buf_4 and one buf_8 there, buf_8 in the release) and in the
cells and wires that their legalization and routing moved; everything else of
the ECO is the same. Its density table gives Activ 38.33% and Metal1 to Metal5
43.10, 36.17, 38.57, 50.92 and 48.20%, inside the kit's limits; TopMetal1
(5.78%) and TopMetal2 (0%) are the chip's to fill, as in 1.1. The offgrid
markers are the SRAMs' Metal1 pins, drawn on a 1 nm grid (record "Kit decks
outside sign-off").
