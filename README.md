# Gudgeon-FBP

Gudgeon-FBP is the cone-beam filtered backprojection engine of a dental CBCT
reconstruction processor: one flat IHP SG13G2 block, `gudgeon`, closed at
117.6 MHz (8.5 ns) at the slow corner, with seven SRAM macros. Projection rows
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

## Release 1.2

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

Figures of the release run of 1df3137 on the ECO's layout (release 1.2),
bench figures from the workload run of the same sign-off run.

| target | required | measured |
|---|---|---|
| compute clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.5 ns | setup slack +0.472 ns (+0.331 ns with the fill, own check) |
| setup with the fill, slow corner, func and shift | ≥ 0.1 ns | +0.331 ns func, +1.616 ns shift |
| hold at slow and fast corners | ≥ 0; ≥ 0.05 ns fast with the fill | +0.294 ns slow, +0.100 ns fast (+0.091 ns with the fill) |
| ring clock, asynchronous | 40 ns | met (setup slack in shift mode +1.854 ns) |
| modes | func and shift | both timed and passing |
| port budgets (det_ 3.8, frow_/band_ 4.25, vox_ 5.5, ring_ 20 ns) | from the mean clock arrival | passing; port skew 0.086 ns |
| voxel port, old voxel in to new voxel out | ≤ 4 cycles | 2 cycles (FIGURE voxel_latency_cycles) |
| intake fit | one sample a cycle, no stall | 0 stall cycles (FIGURE intake_stall_cycles) |
| 360-view, 256-cube scan | < 60 s | 51.9 s (FIGURE scan_ms 51,858) |
| filter row time at LANES = 4 | 262,144 / LANES | 65,536 cycles, asserted |
| outline | 1.5 : 1, frozen at the RTL freeze | 1284.96 x 1924.02 um, 2,472,289 um², aspect 1.497 |
| signal layers, grid | Metal1 to Metal5; Metal5 and TopMetal1 | as required; TopMetal2 unused |
| static IR drop | ≤ 3% per rail | 0.16% (1.86 mV), fed only where a chip's TopMetal2 straps cross |
| ECO 1: start cells moved or resized, cells added, removed, nets rerouted | 0, 0, ≤ 1,300, ≤ 471, ≤ 3,000 | 0, 0, 1,161, 321, 2,681 |
| cells | about 30,000, limit 60,000 | 49,801 synthesized, 59,959 placed |
| DRC, LVS | clean | 0 markers, LVS match |
| coverage | 90% lines and branches | 95.5% lines, 96.4% branches |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 |

## Status

The block is signed off at release 1.2: the release run ends in SIGNOFF PASS
for 1.1 and for the ECO, with the outline goals in the limits and the ECO's
frozen check and goals passing, signoff/pending is empty, and the project's
own checks (scan shift through every chain, no unknown control output after
reset, SRAM clock lead and port register clocks, the logic at the ports
against the interface specification, the RTL checks, and the timing of the
filled layout) pass on both layouts.

Closed in 1.2:

- ECO 1 adds FILTER_SATURATED and VOXEL_SATURATED with every 1.1 cell kept in
  place: 1,161 cells added, the 321 cells of the old read multiplexer removed,
  none resized or moved. Equivalence proves the ECO's netlist against the
  patched RTL, and the 40 new registers are spliced into the scan chains.
- The ECO's plan was reviewed before the RTL patch (design review, "Review of
  ECO 1", rows E1 to E12), and its tests run as an extra bench of the ECO's
  configuration: counts compared with the reference model at known cycles, a
  clear in the cycle of an event, the stop at 0xFFFF (VOXEL_SATURATED), and
  reads and clears around both resets. Three RTL checks of the new logic are
  bound into every bench run of the ECO.
- The cause of the `resets` run's failure with the review case rv_saturate is
  found: the case folder, not the design (record "The resets run with a
  review case").
- runs/signoff.csv holds the 1.1 die's aspect (1.497), and the plan's clock
  tree tables are those of 1.1 and of the ECO.

Open, and left as they are:

- FILTER_SATURATED's stop at 0xFFFF is not reached by any test: at most 512
  events come a row, so it takes 128 rows (8.4 M cycles). Its mutant survives
  in a draw of the new logic and is argued in the ECO's verification plan; the
  RTL check of the counters' table holds it in every bench run, but no run
  reaches 0xFFFF on that counter.
- A read in the very first cycle after `rst_n` ends is refused by the ring
  handshake (the compute side is still leaving reset), so the bench reads both
  counts at the first request that the block takes.
- The ECO's setup margin is its own counter (0.331 ns with the fill at the
  slow corner, against 0.592 ns for 1.1).
- The kit's extra DRC rules found nothing on the 1.1 GDS and on the ECO's
  layout one step before the release (five clock leaves apart); their run on
  the release GDS itself had not finished when this was written (record
  "Release 1.2").
- Carried from 1.1: the gather above its 27,000-cell aim (30,530) and the block
  near 50,000 cells against the requirements' "about 30,000"; no TopMetal1 or
  TopMetal2 fill (the chip's); the models and sign-off leave the metal fill
  out; typical sheet resistance at every corner in sign-off's extraction; the
  SRAMs' fast Liberty at -55 C; the global-route estimates read high.

The RTL of 1.1 is frozen at commit fb440a7, and the outline with it. Changes
to the delivered block are made as ECOs: patches in eco/, a layout stage on
the released database, and a sign-off configuration of their own.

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
