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

## Release 1.0

Release 1.0 is commit 4eff288. From a fresh clone of it with build/ empty,
`make signoff` ended in SIGNOFF PASS with every project check passing,
`signoff run signoff/gudgeon.toml --release` passed, and `make handoff` built
every view (the run record "Release 1.0" in runs/).

## Targets and results

Figures of the release run of 4eff288, bench figures from the workload run
of the same sign-off run.

| target | required | measured |
|---|---|---|
| compute clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.5 ns | setup slack +0.552 ns |
| hold at slow and fast corners | ≥ 0 | +0.298 ns slow, +0.096 ns fast |
| ring clock, asynchronous | 40 ns | met (setup slack in shift mode +1.047 ns) |
| modes | func and shift | both timed and passing |
| port budgets (det_ 3.8, frow_/band_ 4.25, vox_ 5.5, ring_ 20 ns) | from the mean clock arrival | passing; port skew 0.124 ns |
| voxel port, old voxel in to new voxel out | ≤ 4 cycles | 2 cycles (FIGURE voxel_latency_cycles) |
| intake fit | one sample a cycle, no stall | 0 stall cycles (FIGURE intake_stall_cycles) |
| 360-view, 256-cube scan | < 60 s | 51.9 s (FIGURE scan_ms 51,858) |
| filter row time at LANES = 4 | 262,144 / LANES | 65,536 cycles, asserted |
| outline | 1.5 : 1, frozen at the RTL freeze | 1308.48 x 1961.82 um, 2,567,002 um², aspect 1.499 |
| signal layers, grid | Metal1 to Metal5; Metal5 and TopMetal1 | as required; TopMetal2 unused |
| static IR drop | ≤ 3% per rail | 0.07% (0.81 mV), fed only where a chip's TopMetal2 straps cross |
| SRAM clock lead over the DOUT registers (own check) | 0.3 to 0.7 ns, slow | 0.437 to 0.595 ns |
| cells | about 30,000, limit 60,000 | 55,834 synthesized, 63,733 placed |
| DRC, LVS | clean | 0 markers, LVS match |
| coverage | 90% lines and branches | 94.9% lines, 95.8% branches |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 |

## Status

The block is signed off: the release run ends in SIGNOFF PASS with the outline
goals in the limits, `--release` passes, signoff/pending is empty, and the
project's own checks (scan shift through every chain, no unknown control
output after reset, SRAM clock lead and port register clocks, and the RTL
checks behind the equivalent mutants) pass on the final layout.

Closed since the RTL freeze:

- The SRAM clock lead of u_band_ram3 (0.725 ns) came from delay cells that the
  clock tree stage placed at the wrong end of the feed wire. All seven SRAMs
  now lead by 0.437 to 0.595 ns (record "SRAM clock lead of u_band_ram3").
- The drop is judged with the supplies fed only at a chip's TopMetal2
  crossings, not along whole straps.
- The worst setup and hold paths of each mode are on record, with what limits
  each class (record "Worst paths of the closing layout").
- Every mutant survivor has a test that catches it or an argument with an
  RTL check that runs on every bench run (the verification plan).
- The hand-off views are built by `make handoff` and were read back once
  (record "Hand-off views read back").
- The kit's antenna deck and extra DRC rules, which sign-off leaves out at
  this size, found nothing in the block's own layout; the offgrid markers that
  they found lie inside the kit's SRAMs (record "Kit decks outside sign-off").
- Metal1 to Metal5 are filled, and the kit's density rules pass on them
  (record "Metal fill").

Open, and left as they are:

- The cell count is nearly twice the first estimate of 30,000, inside the
  60,000 of the limits. The gather is 35,000 cells of it; the plan's cell
  budget gives the split by unit.
- The kit's density deck, which sign-off does not run, still finds Activ at
  34.0% against its global 35%, and no fill on TopMetal1 and TopMetal2. The
  chip's fill step must bring these up over the block; the integration notes
  say so.
- The hand-off models stand apart from sign-off, because their parasitics come
  from the router's own extraction, which counts the metal fill: their hold
  figures lie up to 0.15 ns under sign-off's. The integration notes advise a
  hold margin for that.
- The SRAMs' fast Liberty is at -55 C, against -40 C for the cells.

The RTL is frozen at commit 161aded, and the outline with it. Later RTL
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
register clocks, and the RTL checks). `make signoff-quick` reruns slack and
electrical checks on the current layout.

`make handoff` builds the chip's views into build/handoff/: the GDS, the LEF
abstract, the netlist with and without supply pins, SPEF at the slow, typical
and fast corners, stand-alone SDC and Liberty timing models of `func` and
`shift` at the slow and fast corners. `make handoff-readback` reads them back
as a chip would, and `make pin-table` writes the integration notes' pin table
from the LEF. `make power-sources` writes the drop's feed points.

Needed on the machine: the installed `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3. The synthesis, layout,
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
