The resets run with a review case
=================================

The bench's ``resets`` run strikes ``rst_n`` at sample 100 of detector row 0,
in the third band row and at the last sample of detector row 1, then a ring
reset in mid-packet and both resets together, and checks the views that follow
bit for bit. We paired it with the review case rv_saturate, whose planes
saturate a, b and c, on the RTL of commit b42378a. Each run went through the
review bench target, which calls the simulator as the Makefile's bench runs
do::

    make -f Makefile -f tests/review/review.mk review-bench REVIEW_NAME=NAME REVIEW_ARGS='PLUSARGS'

The bench, its run table and the cases were run as committed, without edits.

Runs
----

======================================================================================== ======= =========================
plusargs                                                                                 cycles  result
======================================================================================== ======= =========================
``+test=resets +seed=4 +cases=tests/cases/review +gathercase=rv_saturate``               0       FAIL, vector file missing
the same and ``+rowcase=none +watchdog=400000``                                          400,000 FAIL, watchdog
``+test=resets +seed=4 +gathercase=review/rv_saturate``                                  360,000 FAIL, watchdog
``+test=resets +seed=4 +gathercase=review/rv_saturate +watchdog=400000``                 396,664 PASS
the same with ``+watchdog=500000`` and the RTL checks bound                              396,664 PASS, 15 checks bound
``+test=resets +seed=13 +gathercase=review/rv_saturate +watchdog=500000``                396,772 PASS
``+test=resets +seed=4 +rowcase=intake +gathercase=review/rv_saturate +watchdog=500000`` 396,664 PASS
======================================================================================== ======= =========================

The first two runs printed::

    BENCH run resets seed 4, period 8.500 ns, rows from 'workload', gather from 'rv_saturate', round trip 48
    MISMATCH [0] vector file tests/cases/review/workload/counts.hex is missing

    BENCH run resets seed 4, period 8.500 ns, rows from '', gather from 'rv_saturate', round trip 48
    NOTE [0] requests split into 1 views instead of 2, pass checks are off
    MISMATCH [400000] watchdog: stop after 400000 cycles: det row 0/0, frow 0/0, band 133120/262144, requests 9216, new values 9216/18432, sets 0/0 0/1
    BENCH at the watchdog: STATUS 00000000 ERROR 00000004, det_ready 0 band_ready 0 frow_valid 0 vox_req_valid 0

and the passing run with the default watchdog and with it raised::

    BENCH case workload: 535 registers, 4 rows, 0 views, 0 voxels
    BENCH case review/rv_saturate: 550 registers, 0 rows, 2 views, 18432 voxels
    NOTE [0] requests split into 1 views instead of 2, pass checks are off
    MISMATCH [360000] watchdog: stop after 360000 cycles: det row 2/2, frow 1024/1024, band 228001/262144, requests 18432, new values 18432/18432, sets 0/0 1/1

    BENCH run resets seed 4: 396664 cycles, 1024 frow samples, 262144 band samples, 18432 requests, 733 ring accesses
    BENCH voxel latency 2 cycles, intake stall cycles 0
    BENCH PASS

Cause
-----

The ``resets`` run needs a row case as much as a gather case. Its first two
resets wait for given samples of detector rows 0 and 1, and it takes the ring
before the first of them so that it can read RING_STATUS while ``rst_n`` is
low. The bench looks up both cases in one folder, which ``+cases`` sets.

- With ``+cases=tests/cases/review`` the run's own row case, workload, is
  looked for in the review folder, where it is not, and the run stops at once.
- With ``+rowcase=none`` no detector row is sent, so the run waits at its
  first trigger for ever while holding the ring. The host's set writer cannot
  reach the ring, so the gather set of the second view is never written
  (sets 0/1). The block ends the first view (9,216 new values), takes four band
  rows of the second and then waits for the commit with ``band_ready`` low, as
  the specification requires. The watchdog stops the run there.
- Named inside the default folder (``+gathercase=review/rv_saturate``), the
  case runs with the workload rows. It then needs more cycles than the run's
  watchdog of 360,000 gives: the bench sees both views of rv_saturate as one,
  so it waits for the whole band stream of both views, and the last 34,143
  band samples arrive after cycle 360,000. Every request and new value had been
  checked by then.

The two views of rv_saturate share their window (x and y 250 to 255), so the
bench's pass map takes the requests of the second view for later passes of the
first and leaves its pass checks off. The run does not fail on that. It loses
the band retire checks, and the run's cap to the first view does not apply, so
all 18,432 new values of both views are compared.

What it means
-------------

No design fault is implied. Every failure above is the bench's pairing of run,
case folder and watchdog, and in the one stopped on the detector row the block
waits for a gather commit that the host never sent. With the case named
inside the default folder and the watchdog raised, the run passes at two seeds
and with the RTL checks bound, the ERROR register ends at 0x4 (GEOMETRY, which
the invalid planes of rv_saturate set), and every new value matches the
reference model.

A test of the resets with saturating data needs:

- a row case of at least two rows from tests/cases: workload, the run's
  default, or intake, whose filter outputs saturate at both limits;
- the gather case rv_saturate named inside the default folder, as
  ``+gathercase=review/rv_saturate``, and no ``+cases``;
- ``+watchdog=500000``, since the run takes about 397,000 cycles;
- for example ``+test=resets +seed=14 +rowcase=intake
  +gathercase=review/rv_saturate +watchdog=500000``.

Not checked
-----------

- The band retire checks, which are off for rv_saturate in every run. The
  ``corner`` run of the sign-off's extra bench, repeated here with its own
  plusargs (seed 13), prints the same note and passes in 209,980 cycles.
- The pairing on the synthesized or final netlist, and in the sign-off
  command's simulator. It is not among the sign-off runs.
- Release 1.0.1 was not run with these plusargs.
