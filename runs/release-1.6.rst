Release 1.6
===========

Release 1.6 mends four faults of release 1.5's function (RUN cleared with work
taken in, band framing recovery, pass bounds that could cross, a compute reset
against a ring answer) and two false comments of the flow, and lays the block
out again in the 1.1 outline.

Layout
------

The flow changed in two places besides the RTL:

- The global route put an antenna diode at every SRAM input and at every gate
  that an SRAM drives, on the reason that the SRAM LEFs state no antenna
  values. They state ANTENNAGATEAREA for every input and ANTENNADIFFAREA for
  the outputs, so the diodes went. The global route then finds 50 violations
  and its repair clears them; the detailed route ends with 0, and sign-off's
  antenna check passes in both grades. The final layout holds no diode.
- The repair stage timed the routed layout with release 1.3's fill view
  (``flow/eco_fill_rules.json``), which kept the 1.3 to 1.5 layouts equal to
  1.3's. It now times the layout with the fill that the fill stage adds.

A first layout of the filter's mend alone (9370b61 with the flow changes) gave
+0.462 ns of setup at 7.5 ns and 0.076 ns of hold at the fast corner after the
repair stage, with one diode, and ``gudgeon_133``'s sign-off passed every
check but the record, whose figures were 1.5's. The layout of the merged RTL
(bce881e) is the release layout:

=============================== =================== ===================
stage figure                    filter mend alone   release layout
=============================== =================== ===================
repair stage, setup / hold      +0.462 / +0.076 ns  +0.249 / +0.090 ns
nets the repair stage changed   0                   1,711
final, slow setup / hold        +0.462 / +0.272 ns  +0.248 / +0.356 ns
final, fast hold                +0.076 ns           +0.115 ns
=============================== =================== ===================

The repair stage of the release layout found one SRAM enable pin over its
slew limit on the extracted wires (``u_band_ram1.u_sram/A_MEN``), buffered it
and repaired the rest to its margins, 1,711 nets in all. The flow took 227 s
to the GDS at four threads.

Sign-off
--------

The working build ran ``make -k -j2 signoff SIGNOFF_ARGS=--record`` three
times:

- At d53df59 both runs stopped at the lock check: the model's regeneration of
  the cases had rewritten six locked files (the review folder's README and
  rv_saturate, gather_edges' summary). They went back as locked, and the new
  rule's rv_saturate went to tests/cases/review16 (bd4bb85).
- At bd4bb85 both grades failed the mutant check alone: every mutant build
  stopped at the stream bench's parameter override (``PINNOTFOUND`` at
  ``tb/stream_tb.sv``), since sign-off builds its mutants of ``gudgeon``
  without parameters. The bench now takes its lane count from a define in the
  file list (ac9ff86).
- At ac9ff86 SIGNOFF PASS for ``gudgeon`` and ``gudgeon_133`` (29 checks each,
  the record written), and every own check passed in both grades. The peaks
  were 18.4 and 18.5 GB over 1,743 and 1,724 s, beside the kit's deck.

Its mutant check caught 26 of 30 and 17 of 20 over every bench, but 25 of 30
by the design's bench alone, which is what a release counts. The survivors are
answered in the verification plan ("Mutants of release 1.6"). rv_depth, an
eighth run of the design's bench, catches mutant 26 (735a647).

The kit's deck
--------------

``make drc-full DRC_PARTS=5`` ran on the working build's final GDS (sha256
fef18f14cfbf...), started beside the working sign-offs. All 40 tables ended in
4,867 s, the maximal rules in 4,860 s with 0 markers, at a peak of 12.1 GB,
and ``scripts/drc_tables.py`` reports 0 failures::

    merged report                   2306  TM1.c 1, TM2.c 1, metal1_pin_Offgrid 2304
    40 tables, 2306 markers, 0 failures

The markers are the SRAMs' 2,304 offgrid pins and the TopMetal densities that
the chip's fill brings, as in release 1.5. The deck's densities: Activ 39.15%,
GatPoly 19.82%, Metal1 42.09%, Metal2 36.93%, Metal3 39.01%, Metal4 49.46%,
Metal5 47.29%. ``scripts/density_windows.py`` gives the 800 um windows of
Metal2 within 32.5% and 40.3%. The runner ends with a failure status where it
finds a marker, so build/memory.txt lists the run as failed.

Release run
-----------

From a fresh clone of 4c1b603 with build/ a link to an empty folder::

    make gds grade-design
    make -k -j2 signoff GRADE_SIGNOFF_ARGS=--release
    make handoff
    make handoff-readback

The layouts took 238 s, ``make signoff`` 1,673 s, ``make handoff`` 21 s and
``make handoff-readback`` 25 s. The final DEF equals the working build's byte
for byte, and the GDS equals it in every cell and shape (KLayout's layout
comparison: 409 cells, identical), so the deck above stands for the release
GDS too.

======================================= ======================== ========================
item                                    ``gudgeon`` (8.5 ns)     ``gudgeon_133`` (7.5 ns)
======================================= ======================== ========================
sign-off                                SIGNOFF PASS, 30 checks  SIGNOFF PASS at the
                                        (record included)        release bars, 30 checks
power, goals                            42.11 mW (≤ 43.5)        46.97 mW (≤ 48.5)
workload energy, goal                   124,994 nJ (≤ 129,256)   125,785 nJ (≤ 129,885)
setup / hold slack                      +1.255 / +0.111 ns       +0.255 / +0.111 ns
coverage, lines and branches            96.2%, 97.0% (every      95.0%, 95.6% (the
                                        bench)                   design's bench)
mutants, all and control                26 of 30, 17 of 20       26 of 30, 15 of 20
scan, four-state, RTL checks (23        PASS                     PASS
runs), spare cells, reset crossings
clocks, ports, fill timing              PASS                     PASS
peak memory                             17.9 GB                  17.6 GB
hand-off read-back                      FAIL, 36 of 1,456 arcs   FAIL, the same 36 arcs
                                        apart; supply and
                                        typical read-backs PASS
======================================= ======================== ========================

The hand-off's timing read-back fails in both grades on the same 36 arcs: the
setup and hold of ``ring_in_data[7:0]``, and the hold of ``ring_in_valid``
and ``scan_in[7]``, at the slow corner, in both modes, where the model lies 20.3
to 23.4 ps from the block's flat timing against a bound of 5% or 20 ps
(``ring_in_data[7]`` setup slack 18.8654 ns through the model, 18.8449 ns
flat; hold 0.5560 and 0.5793 ns). Every other arc lies within the bound. These
are the ``ring_clk`` inputs, whose capture registers sit on the ring clock's
small tree; the record "Hand-off read-back" gave input setup at the slow corner
within 18.9 ps on release 1.0.1, as the model at the clock pin cannot carry
the credit for the clock path that a port's path shares with its reference.
Model minus flat timing, by clock and corner, in both modes (ps):

========== ======== ================ ================
inputs of  corner   setup            hold
========== ======== ================ ================
clk        slow     -2.5 to -2.1     +2.6 to +3.0
clk        fast     -1.3 to -1.1     +1.6 to +1.7
ring_clk   slow     -20.5 to -20.3   +23.2 to +23.4
ring_clk   fast     -13.4 to -13.3   +15.4 to +15.5
========== ======== ================ ================

The offset is constant over every ``ring_clk`` input and opposite in setup
and hold, so the model carries about 21 ps more ``ring_clk`` insertion delay
at the slow corner than the flat timing does, while the ``clk`` inputs agree
within 3 ps. The hand-off's arrival step points at where: at the slow corner
0.145 ns of ``ring_clk``'s mean arrival of 0.637 ns lies before its root
buffer, in the port's driving cell and the wire to the root, against 0.029 ns
of 1.852 ns for ``clk`` and 0.023 ns for ``ring_clk`` in the record "Hand-off
read-back". The tree builder placed the ring clock's root far from its pin in
this layout, and the model, built without the port's driving cell, carries
that share differently from the flat timing. It was not traced further, and
no layout change was made for it, which would have needed another layout and
release run; the read-back stays a listed miss with these figures.
