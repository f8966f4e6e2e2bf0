Locked files under the plane rule
=================================

The locked bench's plane model (``build_geometry`` in ``tb/bench_vectors.svh``),
the gather_edges summary and the review folders follow the plane rule of
release 1.6 from commit 76ac7cf. The RTL, constraints and flow are those of
release 1.6.

Runs at 76ac7cf, in the working checkout on a build folder kept from the
previous session:

- ``signoff lock``: 83 locked files equal, LOCK PASS.
- ``signoff run signoff/gudgeon.toml --only lock,design,bench``: PASS, bench
  12 of 12 items in 29 s.
- ``make check-rtl``: 23 runs, each with 39 checks bound, RTL CHECKS PASS.
- ``make stream-tests``: 12 runs (three at eight lanes), STREAM RUNS PASS.
- ``make bench-views``: 6 runs pass.
- Every case generator of ``model`` run into a scratch folder: the output
  equals ``tests/cases`` byte for byte, gather_edges' summary with 60 invalid
  planes included.
- ``make gds grade-design``: the checkout was new, so every stage ran again
  (synthesis to GDS); the final DEF equals release 1.6's byte for byte.
- ``make -k -j2 signoff``: SIGNOFF PASS ``gudgeon`` (30 checks) and
  ``gudgeon_133`` (30 checks), every own check passed, exit 0, in 1,781 and
  1,724 s with peaks of 18.3 and 17.4 GB.

=============================== =================== ===================
figure                          release 1.6         76ac7cf
=============================== =================== ===================
power at 8.5 / 7.5 ns           42.11 / 46.97 mW    42.11 / 46.97 mW
setup at 8.5 / 7.5 ns           +1.255 / +0.255 ns  +1.255 / +0.255 ns
hold, fast                      +0.111 ns           +0.111 ns
lines / branches                96.2 / 97.0%        96.2 / 97.0%
mutants, all / control          26/30, 17/20        26/30, 17/20
placed cells (without SRAMs)    67,664              67,664
=============================== =================== ===================

The figures come from ``build/signoff/<name>/report.json`` of each run. The
hand-off was not run again; its read-back stays as release 1.6's.
