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

## Targets and results

Measured at the RTL freeze: RTL 161aded, layout and sign-off of commit
79e7fb6 (the run record "Whole sign-off at the RTL freeze" in runs/), bench figures from the
workload run of the same sign-off run.

| target | required | measured |
|---|---|---|
| compute clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.5 ns | setup slack +0.423 ns |
| hold at slow and fast corners | ≥ 0 | +0.264 ns slow, +0.074 ns fast |
| ring clock, asynchronous | 40 ns | met (setup slack in shift mode +0.876 ns) |
| modes | func and shift | both timed and passing |
| port budgets (det_ 3.8, frow_/band_ 4.25, vox_ 5.5, ring_ 20 ns) | from the mean clock arrival | passing; port skew 0.117 ns |
| voxel port, old voxel in to new voxel out | ≤ 4 cycles | 2 cycles (FIGURE voxel_latency_cycles) |
| intake fit | one sample a cycle, no stall | 0 stall cycles (FIGURE intake_stall_cycles) |
| 360-view, 256-cube scan | < 60 s | 51.9 s (FIGURE scan_ms 51,858) |
| filter row time at LANES = 4 | 262,144 / LANES | 65,536 cycles, asserted |
| outline | 1.5 : 1, 54% at the floorplan | 1308.48 x 1961.82 um, 2.567 mm², frozen |
| signal layers, grid | Metal1 to Metal5; Metal5 and TopMetal1 | as required; TopMetal2 unused |
| static IR drop | ≤ 3% per rail | 0.07% (fed over every TopMetal1 strap) |
| cells | about 30,000, limit 60,000 | 55,834 synthesized, 63,667 placed |
| DRC, LVS | clean | 0 markers, LVS match |
| coverage | 90% lines and branches | 94.9% lines, 95.8% branches |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 |

## Status

The whole sign-off run ends in SIGNOFF PASS at the RTL freeze. One project
check stays open in signoff/pending: u_band_ram3's clock leads its DOUT
registers by 0.725 ns at the slow corner, past the project's own window of
0.3 to 0.7 ns (setup and hold into and out of it pass). The cell count is
nearly twice the first estimate of 30,000; the run record "First synthesis and the lane
count" in runs/ gives the split by unit. The drop figure rests on a grid fed over all of its straps, and
the kit's extra DRC rules and density were not run.

The RTL is frozen at commit 161aded, and the outline with it. Later RTL
changes need a reason from a report, a review or a failing test, written in
the commit.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence check of the placed netlist against the RTL, the early
sign-off on the placed DEF, and the floorplan and scan check with its
self-test.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off and then the project's own checks (`make check-own`: scan shift
through every chain, unknown controls after reset, SRAM clock lead and port
register clocks). `make signoff-quick` reruns slack and electrical checks on
the current layout.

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
| tb/ | self-checking top-level testbench |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout scripts, one per stage, and their settings |
| tools/ | everything that names a tool: make include, synthesis script, notes |
| scripts/ | own checks and their bad fixtures |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | table of runs, run records and the layout picture |
