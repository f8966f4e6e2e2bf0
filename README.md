# Gudgeon-FBP

Gudgeon-FBP is the cone-beam filtered backprojection engine of a dental CBCT
reconstruction processor: one flat IHP SG13G2 block, `gudgeon`, with seven
SRAM macros. Projection rows come in at one sample per cycle, are fitted and
extended at truncated ends, cosine-weighted and ramp-filtered on four MAC
lanes, and go out to DRAM. The gather unit reads the filtered rows back four
at a time and adds every voxel's bilinear, 1/W²-weighted contribution into the
volume that the DRAM controller streams through the voxel port.

One RTL and one layout are signed off in two grades at the slow corner:
`gudgeon` at 117.6 MHz (8.5 ns) and `gudgeon_133` at 133.3 MHz (7.5 ns).
Release 1.4 is ECO 2 on that layout, made in the metal layers alone: a read of
a saturation count clears it. It was signed off in the same two grades as
`gudgeon_eco2` and `gudgeon_133_eco2`, and is the hand-off. Since the fold for
release 1.5, ECO 2 is part of the sources, and the head builds one layout from
them that `gudgeon` and `gudgeon_133` sign off.

<img src="runs/layout.png" alt="routed layout" width="300">

The block is specified in the [plan and specification](doc/plan.rst) and the
[interface specification](doc/interface.rst), chip integration starts from the
[integration notes](doc/integration.rst), and the tests are in the
[verification plan](doc/verification.rst). ECO 2 is in the RTL, the
specification, the integration notes, the model and the tests since release
1.5's fold, and its [plan](doc/eco2.rst) gives the gates, pins and spare that
release 1.4 used and what of its machinery stands in 17f993b. The
[release notes](doc/release-notes.rst) describe releases 1.0 to 1.4.

## Targets and results

Figures of release 1.4 (commit 17f993b), ECO 2 on the layout of release
1.3.1, from its release run on a fresh clone (release-1.4 in runs/runs.csv).
The ECO changes four nets in the metal layers, so sign-off's timing, power
and drop equal those of 1.3.1 to the last digit shown.

| target | limit | measured | run |
|---|---|---|---|
| compute clock `clk`, slow corner, 5% OCV, 0.25 ns uncertainty | 8.5 ns (`gudgeon_eco2`), 7.5 ns (`gudgeon_133_eco2`) | setup slack +1.351 ns and +0.351 ns (+1.338 and +0.338 ns with the fill) | sign-off, own check |
| setup with the fill, slow corner, `func` and `shift`, at 7.5 ns | ≥ 0.1 ns | +0.338 ns `func`, +0.838 ns `shift` | own check |
| hold at slow and fast corners | ≥ 0; ≥ 0.05 ns fast with the fill | +0.305 ns slow, +0.105 ns fast (+0.111 ns with the fill) | sign-off, own check |
| ring clock `ring_clk`, asynchronous | 40 ns | met | sign-off |
| modes | `func` and `shift` | both timed and passing at both periods | sign-off |
| port budgets (det_ 3.8, frow_/band_ 4.25, vox_ 5.5, ring_ 20 ns) | from the mean clock arrival, at both periods | passing; port skew 0.082 ns | sign-off |
| voxel port, old voxel in to new voxel out | ≤ 4 cycles | 2 cycles (FIGURE voxel_latency_cycles) | workload run |
| intake fit | one sample a cycle, no stall | 0 stall cycles (FIGURE intake_stall_cycles) | workload run |
| 360-view, 256-cube scan | < 60 s; ≤ 46,200 ms at 7.5 ns | 51.9 s at 8.5 ns, 45.8 s at 7.5 ns (FIGURE scan_ms 51,858 and 45,757) | workload run |
| filter row time at LANES = 4 | 262,144 / LANES | 65,536 cycles, asserted | workload run |
| outline | the 1.1 outline, 1.49 to 1.51 | 1284.96 x 1924.02 um, 2,472,289 um², aspect 1.497 | sign-off |
| signal layers, grid | Metal1 to Metal5; Metal5 and TopMetal1 | as required; TopMetal2 unused | sign-off |
| static IR drop | ≤ 3% per rail | 0.16% at 8.5 ns, 0.18% at 7.5 ns, fed only where a chip's TopMetal2 straps cross | sign-off |
| cells | about 30,000; at most 1.5 times the 60,000 planned | 53,741 logic cells of the patched RTL's synthesis (55,266 synthesized), 65,390 placed as in 1.3.1 (406 spare, one of them in use) | sign-off |
| metal-only change | no cell added, removed, resized or moved; base layers as 1.3.1 | 0, 0, 0, 0; only Metal1 to Metal5 and Via1 to Via4 differ in the GDS, 4 nets in the DEF | sign-off's frozen check, own checks |
| DRC, LVS | clean | sign-off's DRC 0 markers, LVS match | sign-off |
| the kit's full DRC deck, maximal rules and antenna included | only the SRAMs' offgrid pins and the chip's TopMetal density | all 40 tables ended on the release run's own GDS (maximal 10,940 s); 2,304 SRAM offgrid pins, TM1.c, TM2.c, nothing else | `make drc-full` |
| density of the filled layers | 35 to 60% global (Activ to 55%, GatPoly 15% least), 25 to 75% in 800 um windows | Metal2 37.35% (windows 33.2 to 40.4%), Metal3 39.23%, every layer within | own script |
| coverage | 90% lines and branches | 95.7% lines, 96.5% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off |

## Status

Release 1.4 is ECO 2 on release 1.3.1, signed off in both grades
(`gudgeon_eco2`, `gudgeon_133_eco2`) with `--release` passing on
`gudgeon_133_eco2`, and is the hand-off. Releases 1.4 and 1.3.1 are rebuilt
from their release commits (release notes, "Release 1.5"). A read of
FILTER_SATURATED or VOXEL_SATURATED now clears the count, made with one spare
buffer and four nets in the metal layers alone (record "ECO 2 layout").

Closed in 1.4:

- Reads clear the saturation counts, so a running block can be sampled without loss; the specification gives the outcome of every read that does not reach the host.
- The change is metal-only: frozen check with no exception, GDS compared layer by layer, DEFs compared net by net, equivalence with the patched RTL and, but for the counts, with 1.3.1.
- The kit's full deck runs on the release run's own GDS at the release commit.

Open:

- Sign-off's frozen check of ECO 2 counted 5 nets rerouted where the DEFs differ in 4; its report names no net, so the fifth stays unknown (record "ECO 2 layout").
- A read refused while `rst_n` is low is tested only with both counts at 0, since they are held at 0 then.
- CI's mutant check without the stop run could count a mutant that only the stop run catches as a survivor; the present draw has none.
- Placed paths near the 0.77 ns placement rule scatter between runs (met in sign-off).
- At 7.5 ns the scan time holds only for a DRAM round trip within 360 ns.
- A read in the first cycle after `rst_n` ends is refused by the ring handshake.
- Near 54,000 logic cells against the requirements' "about 30,000".
- No TopMetal1 or TopMetal2 fill (the chip's).
- Models and sign-off leave the metal fill out, and sign-off extracts at typical sheet resistance at every corner.
- The SRAMs' fast Liberty is at -55 C, and the global-route estimates read high.

## Building and testing

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The project also needs the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3. `HOME` must be set,
because sign-off's LVS extractor stops with a segmentation fault without it
(`.ci/run` makes one when it is empty). The
[tools notes](tools/README.rst) list the synthesis, router, simulator and
equivalence tools with their versions and steps.

The test command, which CI runs through `.ci/run`, is

    make ci

| target | runs |
|---|---|
| `make ci` | lock and design of both grades; bench, coverage and mutants of `gudgeon_133` without the counters' stop run; the model's count check and every run of the counters' bench with the RTL checks bound (`make counters`); placement at 7.5 ns with equivalence and early sign-off; floorplan and RTL checks (design, reset and kernel bench) |
| `make -k -j2 signoff` | the layout to GDS, then sign-off of `gudgeon` and `gudgeon_133`, each with its own checks (scan, unknowns after reset, clocks, ports, RTL checks, fill timing, spare cells) |
| `make drc-full` | the kit's whole DRC deck on the final GDS, every table's markers and run time (several hours) |
| `make handoff` | GDS, LEF, netlists, SPEF, SDC of both grades, Liberty models (build/handoff/) |
| `make handoff-readback` | the views read back as a chip would, each grade against its sign-off run |

CI's coverage and mutant checks run on a copy of the grade's configuration
without the stop run (8.5 M cycles, `make ci-config`), and `make signoff`
keeps it in both configurations (verification plan, "Runs left out of CI").
`make check-rtl` binds the RTL checks into the seven runs of the bench and its
six extra runs (review and zero-tap cases), the five runs of the counters'
bench, the three runs of the reset bench and the run of the kernel bench. The own
checks' self-tests, `signoff-quick` and the tables for the documents are
targets in the Makefile's sections.

## Layout of the repository

| folder | content |
|---|---|
| constraints/ | SDC of the `func` and `shift` modes, period from `CLK_PERIOD_NS` |
| doc/ | specification, integration notes, design review, verification plan, release notes |
| flow/ | layout scripts, one per stage, and their settings |
| model/ | bit-exact reference model, generators of tests/cases/ |
| rtl/ | Verilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| runs/ | table of runs, run records and the layout picture |
| scripts/ | own checks with their bad fixtures, hand-off and record scripts |
| signoff/ | sign-off configurations and locked limits of both grades, feed points of the drop |
| tb/ | self-checking testbench, saturation counters' bench, reset bench, kernel bench, bound RTL checks, power probe |
| tests/ | generated test vectors (tests/cases/), the review bench's make include |
| tools/ | everything that names a tool: make include, synthesis script, notes |
