# Gudgeon-FBP

Gudgeon-FBP is the cone-beam filtered backprojection engine of a dental CBCT
reconstruction processor: one flat IHP SG13G2 block, `gudgeon`, closed at
117.6 MHz (8.5 ns) and, as the grade `gudgeon_133`, at 133.3 MHz (7.5 ns) at
the slow corner, with seven SRAM macros. Projection rows
come in at one sample per cycle, are fitted and extended at truncated ends,
cosine-weighted and ramp-filtered on four MAC lanes, and go out to DRAM. The
gather unit reads the filtered rows back four at a time and adds every voxel's
bilinear, 1/W²-weighted contribution into the volume that the DRAM controller
streams through the voxel port.

<img src="runs/layout.png" alt="routed layout" width="300">

The specification is the [plan and specification](doc/plan.rst), the ports
and registers are in the [interface specification](doc/interface.rst), and
chip integration starts from the [integration notes](doc/integration.rst).
The review of the plan is the [design review](doc/design_review.rst) and the
tests are in the [verification plan](doc/verification.rst).

## Release 1.3

Release 1.3 is commit 0c78891: one RTL, one layout and one GDS, signed off
twice. As `gudgeon` it meets the specification's limits at 8.5 ns (117.6 MHz),
and as `gudgeon_133` it meets the 133 MHz grade's limits at 7.5 ns
(signoff/gudgeon_133.limits.toml, copied from the lock unchanged): the same
port budgets in ns, the voxel port within four cycles, no intake stall, the
scan within 46,200 ms, the outline of 1.1. The function is that of release
1.2, whose saturation counters are now part of the RTL (ECO 1 folded into the
sources), and the grade's scan time holds for a DRAM round trip within 48
cycles, 360 ns at 7.5 ns (integration notes).

From a fresh clone of 0c78891 with build/ empty, `make -k -j2 signoff` ended
in SIGNOFF PASS for `gudgeon` and for `gudgeon_133` (30 checks each, the
record of runs/signoff.csv included), with every own check passing at 7.5 ns
and those that depend on the period at 8.5 ns too. `make handoff` built the
views of both grades, and `make handoff-readback` read them back with 0 of
1,488 arcs apart in each grade once three faults of the read-back scripts were
fixed (d9971dc, 462abd2, c512cc6; the views and the layout unchanged).
`signoff run signoff/gudgeon_133.toml --release` passed (30 checks) on the same
build (run record "Release 1.3").

What changed, in short (the grade's change plan, the design review's rows G1 to
G23, and the records "133 MHz grade: RTL changes by path" and "133 MHz grade:
layout runs"):

- The RTL was changed at the paths that the first placement at 7.5 ns named:
  the filter lanes' and intake's products as byte products over registered
  stages, the filter output's rounding in slices, the gather's reciprocal
  products in a stage of their own (15 stages), its stage 0 sums, reciprocal
  and weight rebalanced, `vox_req_ready` and `band_valid` each down to one or
  two gates before their registers, and the enumerator's column and line steps
  in short parts. Every FIGURE line of the locked bench is that of 1.2 at both
  periods. The RTL is frozen at 4cb5e39.
- Synthesis aims at 6.5 ns for the 7.5 ns layout, and registers carry their RTL
  names (`u_fifo.write_ptr_reg[2]`).
- The layout keeps the 1.1 floorplan and adds 406 spare cells in 14 groups
  (gates, multiplexers, inverters, buffers and two scan flops a group), planned
  buffer trees for the resets, SRAM clocks 0.8 ns ahead of their registers, and
  a routed ECO stage that also repairs slew on the extracted wires.
- FILTER_SATURATED now reaches its stop at 0xFFFF in a bench run (129 rows of
  saturating samples), which kills the mutant that survived in 1.2.

| figure | 1.2 (1df3137) | 1.3 (0c78891) |
|---|---|---|
| compute clock | 8.5 ns | 8.5 ns and 7.5 ns, one layout |
| setup, slow corner: sign-off / with the fill (own check), at 8.5 ns | +0.472 / +0.331 ns | +1.351 / +1.340 ns |
| setup, slow corner: sign-off / with the fill, at 7.5 ns | | +0.351 / +0.340 ns |
| hold, fast corner: sign-off / with the fill | +0.100 / +0.091 ns | +0.105 / +0.111 ns |
| hold, slow corner (sign-off) | +0.294 ns | +0.305 ns |
| shift setup, slow corner: sign-off / with the fill | +1.854 / +1.616 ns | +1.048 / +0.854 ns at 7.5 ns, +2.048 / +1.854 ns at 8.5 ns |
| cells synthesized flat | 49,801 (at 8.5 ns) | 55,399 (at 6.5 ns) |
| cells placed and routed | 59,959 | 65,397 |
| spare cells | none | 406 in 14 groups |
| utilization of the core (cells and SRAMs) | 64.5% | 69.3% |
| power (workload run) at 8.5 ns / 7.5 ns | 42.4 mW / | 48.4 / 53.9 mW |
| static IR drop at the chip's feed points, 8.5 ns / 7.5 ns | 0.16% | 0.16% (1.96 mV) / 0.18% (2.22 mV) |
| 360-view scan (FIGURE scan_ms) at 8.5 ns / 7.5 ns | 51,858 ms / | 51,858 / 45,757 ms |
| clock skew, port skew, clock slew | 0.169 ns, 0.086 ns, 127 ps | 0.155 ns, 0.082 ns, 64 ps |
| coverage (lines, branches), mutants | 95.5/96.4%, 28/30, 17/20 | 95.7/96.4%, 27/30, 17/20 |

Release 1.2 is rebuilt from its own commit: `git checkout 1df3137`, then `make
-k -j2 signoff`, `make eco1-handoff` and `make eco1-handoff-readback` in a
clean build/ (README of that commit). Release 1.1 is rebuilt from b42378a.

## Release 1.2

This section describes commit 1df3137 as released; eco/eco1, its configuration
and its make targets no longer stand in the head, where ECO 1 is part of the
sources.

Release 1.2 is commit 1df3137: release 1.1 with ECO 1, which adds two
saturation counters that reconstruction software reads to see whether a view
clipped (FILTER_SATURATED at 0x0004 and VOXEL_SATURATED at 0x0005; plan
"ECO 1: saturation counters"). The change was made as an ECO on the routed
database of 1.1: the RTL and scripts of 1.1 stay as released, the RTL, model,
test and specification changes are patches in eco/eco1/ that make applies to
a copy under build/, and a scripted layout stage brings the patched logic into
the 1.1 database with every 1.1 cell in its place. The ECO has its own
sign-off configuration (signoff/gudgeon_eco1.toml) with the same locked
limits, a [frozen] table whose start is the 1.1 routed database, and its own
targets.

From a fresh clone of 1df3137 with build/ empty, `make -k -j2 signoff` ended
in SIGNOFF PASS for 1.1 (30 checks) and for the ECO (31 checks, the frozen
check and the ECO's goals among them), with every own check passing on both
layouts. `signoff run signoff/gudgeon_eco1.toml --release` and `make
eco1-handoff` and `make eco1-handoff-readback` ran on the ECO's layout (run
record "Release 1.2"). The plan's review and the layout runs are in the
records "Review of the ECO 1 plan" and "ECO 1 on the layout of release 1.1".

| figure | 1.1 (b42378a) | 1.2 (1df3137) |
|---|---|---|
| cells synthesized flat | 49,317 | 49,801 (40 new registers) |
| cells placed and routed | 59,119 | 59,959 |
| cells added, removed, resized, moved (frozen check) | | 1,161, 321, 0, 0 |
| nets rerouted (frozen check) | | 2,681 |
| ports, pins, pin order, outline, placement of start cells (frozen check) | | unchanged, except the 321 removed cells of the old read multiplexer |
| setup, slow corner: sign-off / with the fill (own check) | +0.625 / +0.592 ns | +0.472 / +0.331 ns |
| hold, fast corner: sign-off / with the fill | +0.095 / +0.107 ns | +0.100 / +0.091 ns |
| hold, slow corner (sign-off) | +0.294 ns | +0.294 ns |
| shift setup, slow corner: sign-off / with the fill | +2.038 / +1.795 ns | +1.854 / +1.616 ns |
| clock skew, port skew, clock slew | 0.158 ns, 0.059 ns, 74 ps | 0.169 ns, 0.086 ns, 127 ps |
| power (workload run) | 42.0 mW | 42.4 mW |
| static IR drop at the chip's feed points | 0.16% (1.86 mV) | 0.16% (1.86 mV) |
| scan chains (registers) | 7 x 1,149 on clk, 188 on ring_clk | 1,149 to 1,168 on clk (8,083), 188 on ring_clk |
| coverage, mutants | 95.2/96.3%, 28/30, 17/20 | 95.5/96.4%, 28/30, 17/20 |

The worst setup path of the ECO is its own: the ripple increment of
VOXEL_SATURATED, sixteen gates from the count's low bit to its high bits, whose
cells the cone copy placed among the register file's registers. The clock slew
of 127 ps (limit 150 ps) is at the voxel event register, on a leaf of 1.1 that
it shares with the voxel update's registers.

Release 1.1 is rebuilt from its own commit: `git checkout b42378a`, then
`make signoff`, `make handoff` and `make handoff-readback` in a clean build/.
At 1.2 the same 1.1 database is built by `make signoff-base`, unchanged,
since the ECO touches none of its sources.

## Release 1.1

Release 1.1 is commit b42378a. From a fresh clone of it with build/ empty,
`make signoff` ended in SIGNOFF PASS with every project check passing, the
timing of the filled layout among them, `signoff run signoff/gudgeon.toml
--release` passed, and `make handoff` and `make handoff-readback` built and
read back every view (run record "Release 1.1" in runs/).

It recovers area in the gather without changing the function, gives the block
an outline of its own derived from the smaller design, and closes the layout
on sign-off's parasitics:

- The gather synthesizes to 30,530 cells, 16.7% under the 36,643 of 1.0.1, by
  four recorded attempts (record "Area recovery in the gather"): stepped x and
  y parts of the coordinates, plain sums at bounded widths in the enumerator,
  whole rounded sums after the reciprocal, and 30 clock gates in place of the
  hold multiplexers of 1,550 enabled registers. The aim of 27,000 cells was
  not reached; the record and the plan's cell budget say what limits it. Every
  BENCH and FIGURE line of the locked bench is the same as on 1.0.1, cycle
  counts included, and the change had the plan's review (design review,
  "Review of the area recovery"), whose cases run as an extra bench.
- The RTL is frozen at commit fb440a7, and the outline with it: 54% of the
  freeze's synthesis, 1.5 : 1, a die of 1284.96 x 1924.02 um. The floorplan of
  1.0.1 keeps its macros, channels, pin sides and grid, and only the middle
  shrinks (record "The floorplan of release 1.1").
- The layout stages take the kit's resistance (vias at 20 ohm, not the
  platform's 2) and a wire capacitance fitted to sign-off's extraction, and
  the ECO times the layout with the metal fill that follows it (record "The
  layout on sign-off's parasitics").

| figure | 1.0.1 (a59fc30) | 1.1 (b42378a) |
|---|---|---|
| cells synthesized, units kept: intake, filter, gather, registers and ring, top | 7,910, 7,828, 36,643, 4,046, 202 | 7,873, 7,799, 30,530, 4,053, 201 |
| cells synthesized flat, placed and routed | 55,834, 63,733 | 49,317, 59,119 |
| die area, aspect | 2,567,002 um², 1.499 | 2,472,289 um², 1.497 |
| utilization of the core (cells and SRAMs, final layout) | 62.7% | 64.1% |
| setup, slow corner: sign-off / with the fill (own check) | +0.238 / +0.051 ns | +0.625 / +0.592 ns |
| hold, fast corner: sign-off / with the fill | +0.072 / +0.065 ns | +0.095 / +0.107 ns |
| hold, slow corner (sign-off) | +0.255 ns | +0.294 ns |
| shift setup, slow corner: sign-off / with the fill | +0.994 / +0.633 ns | +2.038 / +1.795 ns |
| clock skew, port skew, clock slew | 0.207 ns, 0.124 ns, 61 ps | 0.158 ns, 0.059 ns, 74 ps |
| power (workload run) | 43.9 mW | 42.0 mW |
| static IR drop at the chip's feed points | 0.07% (0.83 mV) | 0.16% (1.86 mV) |
| 360-view scan (FIGURE scan_ms) | 51.9 s | 51.9 s |

Release 1.0.1 is rebuilt from its own commit: `git checkout a59fc30`, then
`make signoff`, `make handoff` and `make handoff-readback` in a clean build/
(record "Release 1.0.1"). Release 1.0 was commit 4eff288.

## Targets and results

Figures of the sign-off runs that recorded release 1.3's figures, on the layout
that the release run built again from 0c78891; bench figures from the workload
run of the same sign-off runs.

| target | required | measured |
|---|---|---|
| compute clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.5 ns (`gudgeon`), 7.5 ns (`gudgeon_133`) | setup slack +1.351 ns and +0.351 ns (+1.340 and +0.340 ns with the fill, own check) |
| setup with the fill, slow corner, func and shift, at 7.5 ns | ≥ 0.1 ns | +0.340 ns func, +0.854 ns shift |
| hold at slow and fast corners | ≥ 0; ≥ 0.05 ns fast with the fill | +0.305 ns slow, +0.105 ns fast (+0.111 ns with the fill) |
| ring clock, asynchronous | 40 ns | met |
| modes | func and shift | both timed and passing at both periods |
| port budgets (det_ 3.8, frow_/band_ 4.25, vox_ 5.5, ring_ 20 ns) | from the mean clock arrival, at both periods | passing; port skew 0.082 ns |
| voxel port, old voxel in to new voxel out | ≤ 4 cycles | 2 cycles (FIGURE voxel_latency_cycles) |
| intake fit | one sample a cycle, no stall | 0 stall cycles (FIGURE intake_stall_cycles) |
| 360-view, 256-cube scan | < 60 s; ≤ 46,200 ms at 7.5 ns | 51.9 s at 8.5 ns, 45.8 s at 7.5 ns (FIGURE scan_ms 51,858 and 45,757) |
| filter row time at LANES = 4 | 262,144 / LANES | 65,536 cycles, asserted |
| outline | the 1.1 outline, 1.49 to 1.51 | 1284.96 x 1924.02 um, 2,472,289 um², aspect 1.497 |
| signal layers, grid | Metal1 to Metal5; Metal5 and TopMetal1 | as required; TopMetal2 unused |
| static IR drop | ≤ 3% per rail | 0.16% at 8.5 ns, 0.18% at 7.5 ns, fed only where a chip's TopMetal2 straps cross |
| cells | about 30,000, limit 60,000 planned | 55,399 synthesized, 65,397 placed (406 of them spare) |
| DRC, LVS | clean | 0 markers, LVS match |
| coverage | 90% lines and branches | 95.7% lines, 96.4% branches |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 |

## Status

The block is signed off at release 1.3 in both grades: the release run ends in
SIGNOFF PASS for `gudgeon` at 8.5 ns and for `gudgeon_133` at 7.5 ns on the
same layout, with `--release` passing on `gudgeon_133`, signoff/pending empty,
and the project's own checks passing at 7.5 ns (and at 8.5 ns where the
period enters them).

Closed in 1.3:

- The 133 MHz grade: the grade's limits locked and met, its configuration
  signed off on the same layout as the specification's, its stand-alone
  constraints handed over beside those of 8.5 ns.
- ECO 1 in the sources, with its bench as an extra bench of both
  configurations and eco/eco1 gone from the head.
- FILTER_SATURATED's stop at 0xFFFF reached by a bench run, and both hand-made
  mutants of the stop caught by it.
- The paths that 7.5 ns named fixed in the RTL at their cause, each change in
  the record "133 MHz grade: RTL changes by path", after a review of the
  change plan (design review G1 to G23).
- 406 spare cells in every unit's region, counted by the floorplan check.
- Planned reset trees: the shift-mode path from the reset pins takes about
  2 ns at the slow corner, against 5 to 7 ns of repair buffers before.
- Registers named from their RTL signals in every netlist and view.
- The clock tree held to the slew limit; the ECO's 127 ps leaf is gone.
- The SRAM clocks lead their registers by 0.7 to 0.8 ns.

Open, and left as they are:

- The kit's full DRC deck with its density rules finds Metal2 at 33.90% of the
  die on the release GDS, under the kit's minimum of 35% (M2.j; 1.2 had
  36.17%). Sign-off's DRC, which passed, leaves the density rules out at this
  size. More Metal2 fill is needed, which changes the GDS, so this is open for
  the next release. Its other tables found only the SRAMs' offgrid pins and
  the chip's TopMetal density, and the maximal table had not ended when this
  was written (record "Release 1.3").
- CI takes about 34 minutes, over the 20 that it aims at: the mutant check
  repeats the counters' stop run (8.5 M cycles) for every mutant.
- Some placed paths stay near the 0.77 ns placement rule and scatter between
  runs (the `vox_req_ready` fan-out 0.67 to 0.70 ns, the line generator's
  first and desc_z1, the intake fit 0.773 ns); all are met after the tree and
  in sign-off with margin.
- The carry into the top slice of the filter output's rounding is never
  reached by the bench, so a mutant there would survive.
- The spare flops' resets are tied inactive, so a metal-only fix cannot give a
  new register a reset, and the ECO repair stage clears dont_touch on every
  cell it held, spares included, at its end.
- The faster grade's scan time holds only for a DRAM round trip within 360 ns;
  the FIFO keeps 51 entries because the interface and the locked bench hold 51
  outstanding requests.
- A read in the very first cycle after `rst_n` ends is refused by the ring
  handshake, so the counters' bench reads at the first request taken.
- Carried from 1.1: the block near 56,000 cells against the requirements'
  "about 30,000" (the grade added about 11%); no TopMetal1 or TopMetal2 fill
  (the chip's); the models and sign-off leave the metal fill out; typical
  sheet resistance at every corner in sign-off's extraction; the SRAMs' fast
  Liberty at -55 C; the global-route estimates read high.

The RTL of release 1.3 is frozen at 4cb5e39 with the outline of 1.1. Later
functional changes can be made as ECOs on its routed database (Makefile, "ECO
on the base"), with the spare cells for fixes in the metal layers.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock and design checks of both configurations, the lock, design,
bench, coverage and mutant checks of `gudgeon_133` (its bench at 7.5 ns, the
counters' bench and the review cases included), the flow through detailed
placement at 7.5 ns (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
equivalence check of the placed netlist against the RTL, the early sign-off of
`gudgeon_133` on the placed DEF, the floorplan check with the spare cells and
its self-test, and the bench runs with the RTL checks bound. The counters' run
that takes FILTER_SATURATED to 0xFFFF (8.5 M cycles) makes the mutant check
the longest part, and CI takes about half an hour.

`make -k -j2 signoff` builds the one layout from a clean checkout to GDS, at
7.5 ns from synthesis (which aims at 6.5 ns) on, and runs the whole sign-off
of both configurations, `gudgeon` at 8.5 ns (`make signoff-base`) and
`gudgeon_133` at 7.5 ns (`make signoff-grade`), side by side; without `-j2`
they run one after the other. The project's own checks follow: at 7.5 ns all
of them (`make check-own`: scan shift through every chain, unknown controls
after reset, SRAM clock lead and port register clocks, the logic at the ports
against the interface specification, the RTL checks, and the timing of the
filled layout, which stands in for the metal fill's share of the parasitics
that sign-off's extraction leaves out and must keep 0.1 ns of setup at the slow
corner and 0.05 ns of hold at the fast one), and at 8.5 ns those whose verdict
depends on the period (clocks, ports, fill timing). An own check takes the
period from `CLK_PERIOD_NS=7.5` on make's command line, and 8.5 ns without it.
`make check-own-selftest` shows each own check failing on its bad input.
`make signoff-quick` reruns slack and electrical checks on the current layout.

`make handoff` builds the views into build/handoff/: the GDS, the LEF
abstract, the netlist with and without supply pins, SPEF at the slow, typical
and fast corners, stand-alone SDC of `func` and `shift` at the slow and fast
corners for both grades (`func_CORNER.sdc` at 8.5 ns, `func_133_CORNER.sdc` at
7.5 ns), and Liberty timing models of both modes at both corners. The SPEF is
sign-off's own, so `make handoff` runs `make signoff-base` first when its
parasitics are missing or older than the GDS. `make handoff-readback` reads the
views back as a chip would, once for each grade against its own sign-off run.
`make pin-table` writes the integration notes' pin table from the LEF, `make
power-sources` writes the drop's feed points, `make clock-tree-table` measures
the clock trees of a layout for the plan's tables, and `make cell-counts`
counts the cells by unit. A later functional ECO on this base uses the targets
of the Makefile's section "ECO on the base" with its own RTL, changed
registers and start database.

Needed on the machine: the installed `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3. `HOME` must be set,
since the LVS extractor that sign-off runs stops with a segmentation fault
without it (`.ci/run` makes one when it is empty). The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are
listed in the [tools notes](tools/README.rst).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | Verilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| model/ | bit-exact reference model and the generators of tests/cases/ |
| tb/ | self-checking top-level testbench, the saturation counters' bench, and the RTL checks bound into the bench by make check-rtl |
| tests/cases/ | generated test vectors, with their generator's marker |
| constraints/ | SDC of the `func` and `shift` modes, with the period from `CLK_PERIOD_NS` |
| flow/ | layout scripts, one per stage, and their settings |
| tools/ | everything that names a tool: make include, synthesis script, notes |
| scripts/ | own checks and their bad fixtures, hand-off and record scripts |
| signoff/ | sign-off configurations of both grades, locked limits and the generated feed points of the drop |
| runs/ | table of runs, run records and the layout picture |
