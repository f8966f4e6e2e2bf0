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
Release 1.6 keeps release 1.5's function, power work and outline, and mends
four faults of its function: rows and views already taken in now finish when
RUN is cleared, a band framing error no longer stalls the band port or starts
a view on rows that never came, a plane whose pass bounds could cross is
invalid, so no voxel is read twice in a view, and each reset clears its own
clock domain alone, so a compute reset can no longer disturb a ring answer.
Its layout is new, without the blanket antenna diodes at the SRAM pins.

<img src="runs/layout.png" alt="routed layout" width="300">

The block is specified in the [plan and specification](doc/plan.rst) and the
[interface specification](doc/interface.rst), chip integration starts from the
[integration notes](doc/integration.rst), and the tests are in the
[verification plan](doc/verification.rst). ECO 2 is in the RTL, the
specification, the integration notes, the model and the tests since release
1.5's fold, and its [plan](doc/eco2.rst) gives the gates, pins and spare that
release 1.4 used and what of its machinery stands in 17f993b. The
[release notes](doc/release-notes.rst) describe releases 1.0 to 1.6, and the
records "Power of release 1.4" and "Power recovery layout" in runs/ say
where the power went and how it was recovered.

## Targets and results

Figures of release 1.6 (commit 4c1b603) from the working build's whole
sign-off, which wrote runs/signoff.csv, and its own checks. The release run on
a fresh clone of 4c1b603 gave the same figures, with the same DEF and GDS
(release-1.6 in runs/runs.csv, record "Release 1.6").

| target | limit | measured | run |
|---|---|---|---|
| power on release 1.4's workload (design bench `workload`, typical, `func`) | ≤ 43.5 mW at 8.5 ns, ≤ 48.5 mW at 7.5 ns; energy ≤ 90% of 1.4's; time within 0.1% | 42.11 mW and 46.97 mW (−13.0%, −12.8%); 124,994 and 125,785 nJ (87.0%, 87.2%); 2,968,380 and 2,677,746 ns, as 1.4 | sign-off goals |
| compute clock `clk`, slow corner, 5% OCV, 0.25 ns uncertainty | 8.5 ns (`gudgeon`), 7.5 ns (`gudgeon_133`) | setup slack +1.255 ns and +0.255 ns | sign-off |
| setup with the fill, slow corner, `func` and `shift`, at 7.5 ns | ≥ 0.1 ns | +0.238 ns `func`, +1.355 ns `shift` | own check |
| hold at slow and fast corners | ≥ 0; ≥ 0.05 ns fast with the fill | +0.111 ns fast (+0.102 ns with the fill) | sign-off, own check |
| ring clock `ring_clk`, asynchronous | 40 ns | met | sign-off |
| modes | `func` and `shift` | both timed and passing at both periods | sign-off |
| port budgets (det_ 3.8, frow_/band_ 4.25, vox_ 5.5, ring_ 20 ns) | from the mean clock arrival, at both periods | passing; port skew 0.069 ns (at most 0.5) | sign-off, own check |
| clock slew | 150 ps at typical | 112.2 ps; the SDC sets no clock-path limit, so the own clock check reports that item skipped | sign-off |
| voxel port, old voxel in to new voxel out | ≤ 4 cycles | 2 cycles (FIGURE voxel_latency_cycles) | workload run |
| intake fit | one sample a cycle, no stall | 0 stall cycles (FIGURE intake_stall_cycles) | workload run |
| 360-view, 256-cube scan | < 60 s; ≤ 46,200 ms at 7.5 ns | 51.9 s at 8.5 ns, 45.8 s at 7.5 ns (FIGURE scan_ms 51,858 and 45,757, as 1.4) | workload run |
| filter row time at LANES = 4 | 262,144 / LANES | 65,536 cycles, asserted | workload run |
| outline | the 1.1 outline, 1.49 to 1.51 | 1284.96 x 1924.02 um, 2,472,289 um², aspect 1.497 | sign-off |
| signal layers, grid | Metal1 to Metal5; Metal5 and TopMetal1 | as required; TopMetal2 unused | sign-off |
| static IR drop | ≤ 3% per rail | 0.126% at 8.5 ns, 0.144% at 7.5 ns, fed only where a chip's TopMetal2 straps cross | sign-off |
| cells | about 30,000; at most 1.5 times the 60,000 planned | 57,575 synthesized, 67,671 placed (406 spare, every group in its unit's region) | sign-off, own check |
| DRC, LVS | clean | sign-off's DRC 0 markers, LVS match | sign-off |
| the kit's full DRC deck, maximal rules and antenna included | only the SRAMs' offgrid pins and the chip's TopMetal density | all 40 tables ended on the working build's final GDS of the release layout (4,867 s, maximal rules 4,860 s, 0 markers there); 2,304 SRAM offgrid pins, TM1.c, TM2.c, nothing else | `make drc-full` |
| density of the filled layers | 35 to 60% global (Activ to 55%, GatPoly 15% least), 25 to 75% in 800 um windows | Metal2 36.93% (windows 32.5 to 40.3%), Metal3 39.01%, Activ 39.15%, GatPoly 19.82%, every layer within (`scripts/density_windows.py` on the working build's final GDS) | own script |
| coverage | 90% lines and branches | 96.2% lines, 97.0% branches (95.0% and 95.6% by the design's bench alone, at the release bars) | sign-off |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 (26 and 15 at the release bars); every survivor answered in the verification plan | sign-off |

## Status

Release 1.6 (commit 4c1b603) is the new base and the hand-off: release 1.5
with four faults of its function mended and a new layout in the same outline,
every target of 1.5 held, signed off from a fresh clone as `gudgeon` and as
`gudgeon_133` at the release bars (record "Release 1.6"). Its hand-off views
were written, and their timing read-back fails on 36 arcs (below).

Closed in 1.6:

- Clearing RUN leaves no work behind: the filter takes a full row buffer and the gather starts a view whose rows are in whether RUN is set or not, so STOPPED comes (plan, "Ramp filter" and "View start"; the stream bench's row, sweep, waiting and gather runs, at four and eight lanes).
- After a band framing error the fill takes every sample up to the next `band_first` and writes no SRAM, and a cut view runs only the passes whose two rows arrived whole (plan, "Band"; the view bench's cut cases and the stream bench's band runs).
- A plane is valid only when 0 < q3 < 2^23 and a, b and c fit in 32 bits, so the pass bounds of a view never cross at a voxel on the detector and no voxel is read twice (plan, "Passes and the enumerator"; vw_planes and vw_steep).
- Each reset clears its own clock domain alone, and the ring handshake's ends learn of the other's reset through synchronized up flags; `make check-resets` finds no register that one reset clears asynchronously reaching state that it does not clear.
- The flow's SRAM clock comment gives the aim that the code uses, the blanket SRAM antenna diodes are gone (the router's own repair leaves 0 violations, and sign-off's antenna check passes), and the repair stage times the layout with the fill that it gets.
- The specification's three false statements and eleven gaps of the review at the ports.
- CI with the new runs and the reset check: "ci: 10 passed, 0 failed" in 1,065 s on a fresh clone with an empty home (verification plan, "Runs left out of CI").

Open:

- The hand-off's timing read-back fails in both grades on 36 of 1,456 arcs: the `ring_clk` inputs (`ring_in_data` setup and hold, `ring_in_valid` and `scan_in[7]` hold) at the slow corner lie 20.3 to 23.4 ps from the block's flat timing, against the read-back's bound of 5% or 20 ps. Every other arc, and the supply and typical read-backs, pass. 0.145 ns of `ring_clk`'s arrival lies before its root buffer in this layout (0.023 ns in earlier ones), which points at the root's place; not traced further (record "Release 1.6").
- `band_ready` can be low for one cycle right after the sample in error, while the fill takes the error in; the plan and the interface specification state it.
- A voxel off the detector (W <= 0) can be enumerated in more than one pass; it is never read, and costs cycles only.
- The view and stream benches run without the RTL checks bound, and the stream bench's eight-lane runs are in `make stream-tests`, not in sign-off, which builds the design at four lanes.
- The gating of registers that load without need (P2 to P7, P9 of the power record) was built and checked on a branch and is not in the release (design review, P-R1 and P-R6).
- Repair buffers were not reduced, and high-activity nets got no rule of their own.
- Sign-off's frozen check of ECO 2 counted 5 nets rerouted where the DEFs differ in 4; its report names no net, so the fifth stays unknown (record "ECO 2 layout").
- A read refused while `rst_n` is low is tested only with both counts at 0, since they are held at 0 then.
- CI's mutant check without the stop run could count a mutant that only the stop run catches as a survivor; the present draw has none.
- At 7.5 ns the scan time holds only for a DRAM round trip within 360 ns.
- A read in the first cycles after `rst_n` ends is refused by the ring handshake.
- Near 57,600 synthesized cells against the requirements' "about 30,000".
- No TopMetal1 or TopMetal2 fill (the chip's).
- Models and sign-off leave the metal fill out, and sign-off extracts at typical sheet resistance at every corner.
- The SRAMs' fast Liberty is at -55 C, and the global-route estimates read high.

Earlier releases are rebuilt from their own commits (release notes). Scripts
that the present layout no longer runs stay in the tree, outside the build and
CI: the ECO stages and their checks (`flow/eco_patch.tcl`,
`flow/eco_repair.tcl`, `make eco-synth`, `eco-patch`, `eco-gds`,
`check-eco-nets`, `check-gds-layers`) run at 17f993b, where ECO 2 (release
1.4) used them with its metal-only stage (ECO 1's own scripts stand at 1df3137,
release 1.2), and the repair stage's fill view of releases 1.3 to 1.5,
`flow/eco_fill_rules.json`, runs at 8a213f5 (release 1.5). They were not run
at the head of 1.6.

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
| `make ci` | lock and design of both grades; bench, coverage and mutants of `gudgeon_133` without the counters' stop run; the model's count check and every run of the counters' bench with the RTL checks bound (`make counters`); placement at 7.5 ns with equivalence and early sign-off, floorplan and RTL checks (design, reset and kernel bench) and the reset crossing check in `make ci-layout`; the three parts run side by side |
| `make -k -j2 signoff` | the layout to GDS, then sign-off of `gudgeon` and `gudgeon_133`, each with its own checks (scan, unknowns after reset, clocks, ports, RTL checks, fill timing, spare cells, reset crossings) |
| `make -k -j2 signoff GRADE_SIGNOFF_ARGS=--release` | the same with `gudgeon_133` at the release bars, as the release run makes it; `SIGNOFF_ARGS=--record` renews runs/signoff.csv; each run's peak memory goes to build/memory.txt |
| `make drc-full` | the kit's whole DRC deck on the final GDS, every table's markers and run time (several hours) |
| `make power-table POWER_RUN="build/signoff/gudgeon build/signoff/gudgeon_133"` | power by group, unit, clock gate, register, net and clock tree level from sign-off folders (build/power/power.rst) |
| `make power-probe` | the workload run on the RTL with the SRAM and lane access counts that the power record uses |
| `make handoff` | GDS, LEF, netlists, SPEF, SDC of both grades, Liberty models (build/handoff/) |
| `make handoff-readback` | the views read back as a chip would, each grade against its sign-off run |

CI's coverage and mutant checks run on a copy of the grade's configuration
without the stop run (8.5 M cycles, `make ci-config`), and `make signoff`
keeps it in both configurations (verification plan, "Runs left out of CI").
`make check-rtl` binds the RTL checks into the eight runs of the bench and its
six extra runs (review and zero-tap cases), the five runs of the counters'
bench, the three runs of the reset bench and the run of the kernel bench.
`make bench-views` runs the view bench's six cases (band framing and plane
validity), and `make stream-tests` the stream bench's nine runs at four lanes
and three at eight. The own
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
| tb/ | self-checking testbench, saturation counters' bench, reset bench, kernel bench, stream bench, view bench, bound RTL checks, power probe |
| tests/ | generated test vectors (tests/cases/), the review bench's make include |
| tools/ | everything that names a tool: make include, synthesis script, notes |
