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

Figures of the release run of b42378a, bench figures from the workload run
of the same sign-off run.

| target | required | measured |
|---|---|---|
| compute clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.5 ns | setup slack +0.625 ns (+0.592 ns with the fill, own check) |
| setup with the fill, slow corner, func and shift | ≥ 0.1 ns | +0.592 ns func, +1.795 ns shift |
| hold at slow and fast corners | ≥ 0; ≥ 0.05 ns fast with the fill | +0.294 ns slow, +0.095 ns fast (+0.107 ns with the fill) |
| ring clock, asynchronous | 40 ns | met (setup slack in shift mode +2.038 ns) |
| modes | func and shift | both timed and passing |
| port budgets (det_ 3.8, frow_/band_ 4.25, vox_ 5.5, ring_ 20 ns) | from the mean clock arrival | passing; port skew 0.059 ns |
| hand-off models against sign-off | within 5% or 20 ps | all 1,456 port arcs within; largest 14 ps (0.8%) |
| voxel port, old voxel in to new voxel out | ≤ 4 cycles | 2 cycles (FIGURE voxel_latency_cycles) |
| intake fit | one sample a cycle, no stall | 0 stall cycles (FIGURE intake_stall_cycles) |
| 360-view, 256-cube scan | < 60 s | 51.9 s (FIGURE scan_ms 51,858) |
| filter row time at LANES = 4 | 262,144 / LANES | 65,536 cycles, asserted |
| outline | 1.5 : 1, frozen at the RTL freeze | 1284.96 x 1924.02 um, 2,472,289 um², aspect 1.497 |
| signal layers, grid | Metal1 to Metal5; Metal5 and TopMetal1 | as required; TopMetal2 unused |
| static IR drop | ≤ 3% per rail | 0.16% (1.86 mV), fed only where a chip's TopMetal2 straps cross |
| SRAM clock lead over the DOUT registers (own check) | 0.3 to 0.7 ns, slow | 0.408 to 0.533 ns |
| cells | about 30,000, limit 60,000 | 49,317 synthesized, 59,119 placed |
| gather cells (release 1.1 aim) | at most 27,000 | 30,530 (missed; four attempts recorded) |
| DRC, LVS | clean | 0 markers, LVS match |
| Activ density (kit's density deck, outside sign-off) | ≥ 35% | 38.3% |
| coverage | 90% lines and branches | 95.2% lines, 96.3% branches |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 |

## Status

The block is signed off: the release run ends in SIGNOFF PASS with the outline
goals in the limits, `--release` passes, signoff/pending is empty, and the
project's own checks (scan shift through every chain, no unknown control
output after reset, SRAM clock lead and port register clocks, the logic at the
ports against the interface specification, the RTL checks, and the timing of
the filled layout) pass on the final layout.

Closed in 1.1:

- The gather is 16.7% smaller at synthesis and the block 11.7% (flat), with
  the same function and cycle behaviour; the die is 3.7% smaller.
- The layout stages judge the kit's parasitics, so the router's extraction
  lies within 1% of sign-off's resistance and about 3% of its capacitance on
  the nets of the record, and closure sees the fill: 0.592 ns of setup is left
  with it at the slow corner, where 1.0.1 had 51 ps.
- The filled layout of 1.1 was timed once with the kit's maximum wire sheet
  resistance at the slow corner (`make fill-timing-max-resistance`, a record
  and not a gate): 0.591 ns of setup in func and 1.788 ns in shift, against
  0.592 and 1.795 ns at the typical sheet resistance.
- The review cases of the area recovery run in sign-off as an extra bench.

Open, and left as they are:

- The gather stays above the aim of 27,000 cells (30,530) and near twice its
  first estimate; the block is 49,317 cells flat against the requirements'
  "about 30,000", inside the 60,000 of the limits. The untried candidates
  (about 400 cells together) are in the record.
- TopMetal1 and TopMetal2 carry no fill, and the chip's fill step must bring
  them up over the block; the integration notes say so.
- The models, like sign-off, leave the metal fill out. With the fill the clock
  reaches the registers up to 88 ps later at the slow corner and 35 ps at the
  fast one; the integration notes give these figures.
- Sign-off's extraction takes the wires' typical sheet resistance at every
  corner; the maximum was timed once as a record (above).
- The estimates at global route read 18% more capacitance and 33% more
  resistance than sign-off, because global routes are longer than the drawn
  wire; the own clock and port checks on the placed design still estimate
  with the platform's figures.
- The kit's extra DRC rules were not run on the 1.1 GDS (sign-off's own DRC
  and antenna checks pass, and the kit's antenna deck found nothing on it). Sign-off's LVS does not read
  the Activ filler's layer. The kit's density deck, run on the 1.1 GDS outside
  sign-off, gives Activ 38.3% and Metal1 to Metal5 36.3 to 51.5%, inside
  their limits, and TopMetal1 5.8% and TopMetal2 0%, which are the chip's.
- The SRAMs' fast Liberty is at -55 C, against -40 C for the cells.
- The bench's `resets` run with the review case rv_saturate is not among the
  sign-off runs. It passes on 1.1 when the case is named inside the default
  case folder (`+gathercase=review/rv_saturate`) and the watchdog is raised to
  500,000 cycles. With `+cases=tests/cases/review` it looked for its row case
  in the review folder, and with no row case it waited for ever for a
  detector row (run record "The resets run with a review case"). No design
  fault is implied. The two views of rv_saturate share a window, so the bench
  turns its pass checks off for that case in every run.

The RTL is frozen at commit fb440a7, and the outline with it. Later RTL
changes need a reason from a report, a review or a failing test, written in
the commit.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence check of the placed netlist against the
RTL, the early sign-off on the placed DEF, the floorplan and scan check with
its self-test, and the bench runs with the RTL checks bound.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off and then the project's own checks (`make check-own`: scan shift
through every chain, unknown controls after reset, SRAM clock lead and port
register clocks, the logic at the ports against the interface specification,
the RTL checks, and the timing of the filled layout, which stands in for the
metal fill's share of the parasitics that sign-off's extraction leaves out).
`make check-own-selftest` shows each own check failing on its bad input.
`make signoff-quick` reruns slack and electrical checks on the current layout.

`make handoff` builds the chip's views into build/handoff/: the GDS, the LEF
abstract, the netlist with and without supply pins, SPEF at the slow, typical
and fast corners, stand-alone SDC and Liberty timing models of `func` and
`shift` at the slow and fast corners. The SPEF is sign-off's own, so `make
handoff` runs `make signoff` first when its parasitics are missing or older
than the GDS. `make handoff-readback` reads the views back as a chip would,
`make pin-table` writes the integration notes' pin table from the LEF, and
`make power-sources` writes the drop's feed points, and `make clock-tree-table`
measures the clock trees of a layout for the plan's tables.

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
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench, and the RTL checks bound into it by make check-rtl |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout scripts, one per stage, and their settings |
| tools/ | everything that names a tool: make include, synthesis script, notes |
| scripts/ | own checks and their bad fixtures, hand-off and record scripts |
| signoff/ | sign-off configuration, locked limits and the generated feed points of the drop |
| runs/ | table of runs, run records and the layout picture |
