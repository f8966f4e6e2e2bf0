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

<img src="runs/layout.png" alt="routed layout" width="300">

The block is specified in the [plan and specification](doc/plan.rst) and the
[interface specification](doc/interface.rst), chip integration starts from the
[integration notes](doc/integration.rst), and the tests are in the
[verification plan](doc/verification.rst). The
[release notes](doc/release-notes.rst) describe releases 1.0 to 1.3.1.

## Targets and results

Figures of release 1.3.1 (commit 986f6c9), from its release run on a fresh
clone (release-1.3.1 in runs/runs.csv). The layout before the metal fill is
that of release 1.3, so sign-off's figures equal those of 1.3; the fill, the
kit's full DRC deck and the tests are new.

| target | limit | measured | run |
|---|---|---|---|
| compute clock `clk`, slow corner, 5% OCV, 0.25 ns uncertainty | 8.5 ns (`gudgeon`), 7.5 ns (`gudgeon_133`) | setup slack +1.351 ns and +0.351 ns (+1.338 and +0.338 ns with the fill) | sign-off, own check |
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
| cells | about 30,000; at most 1.5 times the 60,000 planned | 54,047 logic cells (buffers and ties aside), 55,399 synthesized, 65,390 placed (406 of them spare) | sign-off |
| DRC, LVS | clean | sign-off's DRC 0 markers, LVS match | sign-off |
| the kit's full DRC deck, maximal rules and antenna included | only the SRAMs' offgrid pins and the chip's TopMetal density | all 40 tables ended; 2,304 SRAM offgrid pins, TM1.c, TM2.c, nothing else | `make drc-full` |
| density of the filled layers | 35 to 60% global (Activ to 55%, GatPoly 15% least), 25 to 75% in 800 um windows | Metal2 37.35% (windows 33.2 to 40.4%), Metal3 39.23%, every layer within | the kit's density deck, own script |
| coverage | 90% lines and branches | 95.7% lines, 96.4% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off |

## Status

Release 1.3.1 is signed off in both grades, with `--release` passing on
`gudgeon_133`. It is the layout of release 1.3 with Metal2 and Metal3 filled
to the kit's density rules. The RTL is frozen at 4cb5e39, and later functional
changes can be made as ECOs on its routed database (Makefile, "ECO on the
base"), with the spare cells held for a metal-only fix.

Closed in 1.3.1:

- Metal2 density 37.35% (33.90% in 1.3, kit's minimum 35%), Metal3 39.23%; fill timing unchanged within 16 ps.
- The kit's full DRC deck, maximal rules and antenna included, run to its end on the release GDS (`make drc-full`).
- Mutant survivors of 1.3 answered: 95 caught by the reset bench, 6, 17 and 106 argued with RTL checks that fail on them, 7 changes no signal.
- The carry into the top slice of the filter output's rounding is reached (reset bench, case rounding_carry).
- CI leaves the counters' 8.5 M-cycle stop run out of its mutant check and runs it once beside it (1,567 s to 1,010 s on a fresh clone).
- Spare cells in a stage of their own, held through every stage (flops from the ECO stage on), counted on the final layout; a metal-only fix can give a spare flop a reset (plan, "Spare cells").

Open:

- The register file's spare group stands over its region's edge (17 of 29 cells inside), kept with the 1.3 placement.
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
| `make ci` | lock and design of both grades; bench, coverage and mutants of `gudgeon_133` without the counters' stop run, which `make bench-long` runs once; placement at 7.5 ns with equivalence and early sign-off; floorplan and RTL checks |
| `make -k -j2 signoff` | the layout to GDS, then sign-off of `gudgeon` and `gudgeon_133`, each with its own checks (scan, unknowns after reset, clocks, ports, RTL checks, fill timing, spare cells) |
| `make drc-full` | the kit's whole DRC deck on the final GDS, every table's markers and run time (several hours) |
| `make handoff` | GDS, LEF, netlists, SPEF, SDC of both grades, Liberty models (build/handoff/) |
| `make handoff-readback` | the views read back as a chip would, each grade against its sign-off run |

CI's coverage and mutant checks run on a copy of the grade's configuration
without the stop run (8.5 M cycles, `make ci-config`), and `make signoff`
keeps it in both configurations (verification plan, "Runs left out of CI").
`make check-rtl` binds the RTL checks into the seven runs of the bench and the
two runs of the reset bench. The own checks' self-tests, `signoff-quick` and
the tables for the documents are targets in the Makefile's sections.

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
| tb/ | self-checking testbench, saturation counters' bench, reset bench, bound RTL checks |
| tests/ | generated test vectors (tests/cases/), the review bench's make include |
| tools/ | everything that names a tool: make include, synthesis script, notes |
