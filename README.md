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

## Release 1.0.1

Release 1.0.1 is commit a59fc30. From a fresh clone of it with build/ empty,
`make signoff` ended in SIGNOFF PASS with every project check passing, the
timing of the filled layout among them, `signoff run signoff/gudgeon.toml
--release` passed, and `make handoff` and `make handoff-readback` built and
read back every view (the run record "Release 1.0.1" in runs/).

It changes no logic, outline, floorplan or placement of 1.0:

- The hand-off SPEF is sign-off's own, and the timing models are written from
  it with the cell Liberty that sign-off reads. Every port arc of the models
  lies within 5% or 20 ps of sign-off (outputs) or of the flat timing on
  sign-off's parasitics (inputs), and the integration notes ask for no extra
  margin. The router's extraction had read vias at a tenth of the kit's
  resistance (record "Hand-off parasitics against sign-off's").
- Sign-off now reads the kit's cell Liberty (revision 0.1.4), as the flow and
  the views do, in place of the open flow platform's older and faster copy.
  Setup slack at the slow corner reads 0.238 ns where 1.0 read 0.552 ns on the
  same layout.
- The filled layout is timed by an own check, which stands in for the fill's
  share of the parasitics that sign-off's extraction leaves out (record
  "Timing of the filled layout").
- Activ filler in the free space brings Activ to 38.1% against the kit's 35%
  (record "Activ filler").
- The interface specification describes the inputs as the netlist has them,
  and an own check holds it to the netlist (record "Port fan-out").
- The netlist with supplies and the typical SPEF are read back.

Release 1.0 was commit 4eff288 (record "Release 1.0"): the same layout
without Activ filler, timed with the platform's cell Liberty, with hand-off
views from the router's extraction.

## Targets and results

Figures of the release run of a59fc30, bench figures from the workload run
of the same sign-off run.

| target | required | measured |
|---|---|---|
| compute clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.5 ns | setup slack +0.238 ns (+0.051 ns with the fill, own check) |
| hold at slow and fast corners | ≥ 0 | +0.255 ns slow, +0.072 ns fast (+0.065 ns with the fill) |
| ring clock, asynchronous | 40 ns | met (setup slack in shift mode +0.994 ns) |
| modes | func and shift | both timed and passing |
| port budgets (det_ 3.8, frow_/band_ 4.25, vox_ 5.5, ring_ 20 ns) | from the mean clock arrival | passing; port skew 0.124 ns |
| hand-off models against sign-off | within 5% or 20 ps | all 1,456 port arcs within; largest 45 ps (1.7%) |
| voxel port, old voxel in to new voxel out | ≤ 4 cycles | 2 cycles (FIGURE voxel_latency_cycles) |
| intake fit | one sample a cycle, no stall | 0 stall cycles (FIGURE intake_stall_cycles) |
| 360-view, 256-cube scan | < 60 s | 51.9 s (FIGURE scan_ms 51,858) |
| filter row time at LANES = 4 | 262,144 / LANES | 65,536 cycles, asserted |
| outline | 1.5 : 1, frozen at the RTL freeze | 1308.48 x 1961.82 um, 2,567,002 um², aspect 1.499 |
| signal layers, grid | Metal1 to Metal5; Metal5 and TopMetal1 | as required; TopMetal2 unused |
| static IR drop | ≤ 3% per rail | 0.07% (0.83 mV), fed only where a chip's TopMetal2 straps cross |
| SRAM clock lead over the DOUT registers (own check) | 0.3 to 0.7 ns, slow | 0.437 to 0.595 ns |
| cells | about 30,000, limit 60,000 | 55,834 synthesized, 63,733 placed |
| DRC, LVS | clean | 0 markers, LVS match |
| Activ density (kit's density deck, outside sign-off) | ≥ 35% | 38.1% |
| coverage | 90% lines and branches | 94.9% lines, 95.8% branches |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 |

## Status

The block is signed off: the release run ends in SIGNOFF PASS with the outline
goals in the limits, `--release` passes, signoff/pending is empty, and the
project's own checks (scan shift through every chain, no unknown control
output after reset, SRAM clock lead and port register clocks, the logic at the
ports against the interface specification, the RTL checks behind the
equivalent mutants, and the timing of the filled layout) pass on the final
layout.

Closed in 1.0.1:

- The hand-off models agree with sign-off within 5% or 20 ps on every port
  arc, and the integration notes no longer ask for a hold margin. The views
  carry sign-off's parasitics, and the cause of the old gap (vias at 2 ohm in
  the router's extraction, the kit's 20 ohm in sign-off's) is on record.
- Sign-off, the flow, the own checks and the views read one cell Liberty, the
  kit's.
- The filled layout is timed, with and without the fill: 51 ps of setup is
  left at the slow corner, of 167 ps in the same extraction without fill.
  The own check `make check-fill-timing` stands in for the fill's share, which
  sign-off's extraction leaves out.
- Activ is at 38.1% against the kit's 35%.
- The interface specification says which inputs pass logic before their first
  register (`vox_req_ready`, `band_valid`, `frow_ready` and the band data among
  them), with budget and slack, and `make check-ports` holds it to the netlist.
- The netlist with supplies was linked and every supply pin found on its net;
  the typical SPEF was timed at the typical corner, within 8 ps of sign-off.

Closed in 1.0: the SRAM clock lead (all seven lead by 0.437 to 0.595 ns), the
drop with a chip's feed points, the worst paths of each mode on record, every
mutant survivor answered, the hand-off views built, the kit's antenna deck and
extra rules run, and Metal1 to Metal5 filled.

Open, and left as they are:

- The cell count is nearly twice the first estimate of 30,000, inside the
  60,000 of the limits. The gather is 35,000 cells of it; the plan's cell
  budget gives the split by unit.
- TopMetal1 and TopMetal2 carry no fill, and the chip's fill step must bring
  them up over the block; the integration notes say so.
- The models, like sign-off, leave the metal fill out. With the fill the clock
  reaches the registers up to 81 ps later at the slow corner and 30 ps at the
  fast one, and the port arcs move with it; the integration notes give these
  figures.
- The extraction, in sign-off and in the fill check, takes the wires'
  typical sheet resistance at every corner; the kit's maximum is 17% higher on
  Metal2 to Metal5.
- The layout stages of release 1.0.1 extract with the platform's per-via
  estimate of 2 ohm in the database, so their own timing reports (not
  sign-off's) read vias low. Since then the stages take the kit's resistance
  and time the ECO with the fill (record "The layout on sign-off's
  parasitics"), which changes the layout; no release carries it yet.
- The kit's extra DRC rules ran on the GDS before the fill only. Its antenna
  deck found nothing on the 1.0.1 layout (record "Release 1.0.1"). Sign-off's
  LVS does not read the Activ filler's layer.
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
`make power-sources` writes the drop's feed points.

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
