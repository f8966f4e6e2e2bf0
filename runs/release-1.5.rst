Release 1.5
===========

Release 1.5 is commit 8a213f5: release 1.4's function with ECO 2 folded into
the sources, on a new layout in the 1.1 outline, with the power changes P1,
P8, P10 and P11 of the record "Power of release 1.4" (record "Power recovery
layout"). The release run started from a fresh clone of 8a213f5 with build/ a
link to an empty folder::

    make gds grade-design
    make -k -j2 signoff GRADE_SIGNOFF_ARGS=--release
    make handoff
    make handoff-readback

``GRADE_SIGNOFF_ARGS=--release`` makes ``gudgeon_133``'s run of ``make
signoff`` the ``--release`` run, so that it stands for both, and its own checks
read that run's parasitics.

Concurrency
-----------

The working build's whole sign-off (``make -k -j2 signoff
SIGNOFF_ARGS=--record``, which wrote runs/signoff.csv) and the kit's deck on
that build's GDS recorded the peak resident memory of each run's whole process
tree (``scripts/peak_memory.py``, sampled every two seconds):

=========================== =========== ======== ==============================
run                         peak        time     beside it
=========================== =========== ======== ==============================
sign-off ``gudgeon``        18.8 GB     4,329 s  ``gudgeon_133``, the deck
sign-off ``gudgeon_133``    18.2 GB     4,408 s  ``gudgeon``, the deck
the kit's deck (5 parts)    12.6 GB     8,533 s  both sign-offs for the first
                                                 hour
=========================== =========== ======== ==============================

Two sign-offs and the deck add up to 49.6 GB at their peaks, over the
machine's 47 GB, though in the working build their peaks did not meet. Release
1.4's run lost two runs to the OOM killer with three sign-offs and the deck.
The release run therefore ran the two sign-offs side by side and nothing else:
36.9 GB at most. Its own peaks were 19.1 GB (``gudgeon``, 2,556 s) and
17.1 GB (``gudgeon_133`` at the release bars, 2,191 s), and every run ended in
one go. The deck, about 2.1 to 2.4 hours, ran after the release run on the
release run's own GDS (below).

Results
-------

The layouts took 357 s, ``make signoff`` 2,848 s, ``make handoff`` 32 s and
``make handoff-readback`` 62 s: 3,299 s in all.

======================================= ======================== ========================
item                                    ``gudgeon`` (8.5 ns)     ``gudgeon_133`` (7.5 ns)
======================================= ======================== ========================
sign-off                                SIGNOFF PASS, 30 checks  SIGNOFF PASS at the
                                        (record included)        release bars, 30 checks,
                                                                 nothing open
power, goals                            41.64 mW (≤ 43.5)        46.45 mW (≤ 48.5)
workload energy, goal                   123,601 nJ (≤ 129,256)   124,372 nJ (≤ 129,885)
workload time, goal                     2,968,380 ns             2,677,746 ns
setup / hold slack                      +1.296 / +0.110 ns       +0.296 / +0.110 ns
coverage, lines and branches            95.8%, 96.6% (every      95.2%, 95.4% (the
                                        bench)                   design's bench, as a
                                                                 release counts)
mutants, all and control                27 of 30, 17 of 20       26 of 30, 16 of 20
scan, four-state (RTL and netlist),                              PASS; RTL checks 39
RTL checks, spare cells                                          bound in 26 runs
clocks, ports, fill timing              PASS                     PASS
hand-off read-back                      DONE (1,456 arcs, 0      DONE (1,456 arcs, 0
                                        apart)                   apart); supply and
                                                                 typical read-backs DONE
======================================= ======================== ========================

The survivors of the draw are answered in the verification plan ("Mutants of
release 1.5"); the one in new logic (107) is caught since 28019d1 by the zero
map check.

The release run's final DEF equals the working build's byte for byte
(sha256 23c885009f41...), and its GDS equals the working build's in every
cell and shape (KLayout's layout comparison: 410 cells, identical); the two
files differ only in date stamps.

The kit's full deck
-------------------

``make drc-full DRC_PARTS=5`` ran at the release commit on the GDS that the
release run itself wrote (the clone of 8a213f5, its build/flow/final, sha256
88fc789b5c15...), from 23:03 to 01:11 on 25 and 26 December, beside one ``make
check-rtl``, a trial of CI's sign-off checks and two CI runs: all 40 tables
ended in 7,686 s, the longest (maximal rules) in 7,673 s, at a peak of 12.3
GB. It found 2,306 markers, of which 2,304 are the SRAMs' offgrid pins
(metal1_pin_Offgrid) and one each TM1.c and TM2.c, the TopMetal densities that
the chip's fill brings; the maximal rules gave 292 rule results and 0 markers,
and ``scripts/drc_tables.py`` reported 0 failures. The densities of the filled
layers: Activ 39.15%, GatPoly 19.82%, Metal1 41.98%, Metal2 36.71%, Metal3
38.62%, Metal4 48.87%, Metal5 47.05%. The runner ends with a failure status
where it finds any marker, as it did on the working build, so the memory
record lists the run as failed; the summary script is what judges it.

Before that, the deck had run on the working build's final GDS of the same
layout (started beside its sign-off): all 40 tables ended in 8,533 s, the
maximal rules in 8,522 s, with the same 2,306 markers and the same densities;
``scripts/density_windows.py`` gives the 800 um windows there within 32.1% and
51.0%.

CI
--

See the release notes, "Release 1.5", for the CI run of the final commit.
