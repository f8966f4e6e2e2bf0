Release 1.4
===========

Release 1.4 is ECO 2 on the layout of release 1.3.1 (record "ECO 2
layout"), signed off as ``gudgeon_eco2`` at 8.5 ns and ``gudgeon_133_eco2`` at
7.5 ns, with release 1.3.1's layout signed off again as ``gudgeon`` and
``gudgeon_133`` from the same build. The release run started from a fresh
clone of 17f993b with build/ empty::

    make eco2-gds eco2-synth eco2-grade-design
    make -k -j2 signoff
    make drc-full DRC_PARTS=5                  # beside make signoff
    signoff run signoff/gudgeon_133_eco2.toml --release --out build/signoff_release_133_eco2
    make handoff
    make handoff-readback

The layouts took 404 s and ``make signoff`` 6,347 s. The kit's deck started at
once on the build's GDS of ECO 2, and ``--release`` once the first sign-off
had ended. Three sign-off runs and the deck then needed more than the
machine's 47 GB, and the kernel's OOM killer ended two runs::

    Out of memory: Killed process 3484 (python3) total-vm:14007484kB, anon-rss:8585584kB
    Out of memory: Killed process 8220 (python3) total-vm:14187868kB, anon-rss:8321448kB

Process 3484 was the ``--release`` run and 8220 the ``gudgeon_133_eco2`` run
of ``make signoff`` (killed after 1,919 s, so its target failed with status
137). Their orphaned DRC and LVS processes were stopped by hand. The own
checks of ``gudgeon_133_eco2`` ran after it all the same, on the parasitics
that the run had written at its start. ``signoff run
signoff/gudgeon_133_eco2.toml --release`` then ran alone in the same build,
into the configuration's own folder, and passed at the release bars in
1,989 s; it stands for both the sign-off of ``gudgeon_133_eco2`` and its
``--release`` run.

Results
-------

======================================= ================ ================ ================ ================
item                                    ``gudgeon``      ``gudgeon_133``  ``gudgeon_eco2`` ``gudgeon_133_
                                                                                           eco2``
======================================= ================ ================ ================ ================
sign-off                                PASS, 30 checks  PASS, 30 checks  PASS, 31 checks  PASS, 31 checks
                                                                                           at the release
                                                                                           bars
scan, four-state, RTL checks                             PASS                              PASS (RTL
                                                                                           checks also in
                                                                                           the counters'
                                                                                           bench)
clocks, ports, fill timing              PASS             PASS             PASS             PASS
spare cells                                              PASS                              PASS, 1 in use
ECO nets, GDS layers and their                                                             PASS (4 nets;
self-test                                                                                  14 layers
                                                                                           changed)
equivalence with the patched RTL, and                                                      EQUIVALENT
with 1.3.1 but for the counts                                                              (26 s, 6 s,
                                                                                           1 s)
hand-off read-back                                                        DONE (1,456      DONE (1,456
                                                                          arcs, 0 apart)   arcs, 0 apart)
======================================= ================ ================ ================ ================

The read-back failed at first on its typical part, whose script counted every
spare gate (280) for the two warnings that each open output gives, where ECO
2's buffer now drives a net::

    FAIL  func: no warnings but LPN-0068 (STA-0106 558)

The script counts the spare gates with open outputs since 63f95ba; with it,
``make handoff-readback`` in the same build read back both grades (60 s).

The frozen check of both ECO configurations::

    PASS  frozen       7 of 7 items passed
    PASS  goals        11 of 11 items passed

with ports, pins, pin order, outline, placement, base layers and clock tree
at 0 changes, and cells added, removed, resized and moved at 0.

The release's DEF of ECO 2 is the working build's byte for byte, and its GDS
the same but for 1,640 bytes of date stamps (the GDS comparison finds 0 of 41
layers changed). The DEF of 1.3.1 from this build is release 1.3.1's, byte for
byte.

CI
--

``.ci/run`` on a fresh clone of 63f95ba with an empty home folder passed
("ci: 13 passed, 0 failed") in 969 s, with the kit's maximal DRC table running
beside it on one core. CI now also runs the lock and design checks of both ECO
configurations and ECO 2's counters' bench on the patched copy (``make
eco2-counters``: the model's count check and the five runs of the counters'
bench, the stop run included), side by side with the grade's checks.

The kit's full deck
-------------------

``make drc-full`` ran the kit's whole deck (run_drc.py with ``--mp=5
--density_thr=2 --antenna``, extra rules on) on the release run's own GDS of
ECO 2, at the release commit, while the sign-off runs shared the machine. Its
SHA-256 (049ba472...) is the release GDS's. Every table ended, and the summary
script read the runner's merged report::

    sg13g2_maximal        10940        0  none (from the log)
    merged report                   2306  TM1.c 1, TM2.c 1, metal1_pin_Offgrid 2304
    40 tables, 2306 markers, 0 failures

The longest tables were the maximal rules (10,940 s on one core), antenna
(5,421 s), angle (1,977 s), density (1,568 s), nwell (1,265 s), cont
(1,156 s) and offgrid (1,148 s); the whole run took 10,955 s, against 7,858 s
for 1.3.1's on a quieter machine. The markers are those of release 1.3.1: the
offgrid pins inside the kit's SRAM layouts and the TopMetal density, which the
chip's fill brings.
