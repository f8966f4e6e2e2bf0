Gudgeon-FBP verification plan
=============================

The design is checked bit for bit against the reference model in ``model/``,
which was written from the specification before the RTL. The model generates
the vectors in ``tests/cases/`` (``python3 model/gen_cases.py``), and
``model/check_fit.py`` holds the fit recurrence against a direct least-squares
sum at every sample of random rows with restarts (``--mutate`` plants the old
restart and must fail).

The self-checking top-level testbench in ``tb/`` was written from the
specification, not from the RTL. It drives every port through models of the
neighbours: a ring host with one request outstanding, a detector source that
starts rows only on ``det_ready``, a ``frow_`` sink, a band source and a DRAM
controller that answers in request order after a set round trip. Each run
ends in ``BENCH PASS`` or ``BENCH FAIL``, has a watchdog, and compares every
filtered sample, request address and new voxel value with the vectors.

Runs
----

============ ====================================================================
run          content
============ ====================================================================
workload     Filter and gather together on the worst planned dental geometry
             (32 x 32 columns over the full depth, four filtered rows), round trip
             48 cycles. Asserts 262,144/LANES cycles a row and prints FIGURE
             scan_ms, voxel_latency_cycles and intake_stall_cycles. Its activity
             gives the power figure.
backpressure Intake case (fit restarts, samples up to 16.0, saturation) and the
             two-view edge case under random ``frow_ready``, ``vox_req_ready``,
             ``band_valid`` and ``det_valid`` gaps. Kernel and CONFIG writes while
             running are refused; a partly written next gather set without its
             commit is never used, and the view waits for the commit.
stall        ``vox_req_ready`` held low across pass changes while ``band_valid``
             is high, with a port-level check that no band row overwrites an
             SRAM while requests of the passes reading it are outstanding, and
             a second view with its own matrix appended after the first.
resets       ``rst_n`` alone at several points of a row and of a band fill, ring
             and compute accesses during and in the first cycle after each
             reset, both resets at minimum length alone and together, and the
             next whole view bit-exact. Every register reads its reset value
             after ``rst_n``.
ringreset    ``ring_rst_n`` and ``rst_n`` struck in each cycle of a ring-to-compute
             write (the register then holds the old or the new value), a ring
             reset in mid-packet whose tail looks like a write header, and
             malformed and overrun packets.
slowdram     Round trip of 96 cycles: exact results and a rate of 51 requests a
             round trip.
============ ====================================================================

Every run starts from the simulator's power-up state with both resets at
their minimum length and random inputs while they are low. Sign-off runs the
set on the RTL, on the synthesized and on the final netlist from three random
start states and from all ones, with coverage and with mutants.

Review cases
------------

============ ==================================================================
case         run
============ ==================================================================
R1, R4       backpressure (intake case), model/check_fit.py
R2, R3       workload
R5           stall
R6           resets
R7           backpressure
R9           workload, slowdram
S1           stall (second view appended while the first view's voxels wait)
S2           backpressure (next gather set partly written, commit held back)
S3           ringreset, resets (ring reset in mid-packet)
S4           resets (ring accesses while ``rst_n`` alone is low answered 0xC1
             and 0xC2, RING_STATUS.COMPUTE_READY 0, then 1)
R8, R10, R11 layout: floorplan check in CI, runs/, sign-off hold
============ ==================================================================

Own checks
----------

The sign-off command measures most of the targets. The project's own scripts
cover the rest, each with a bad fixture that it must fail on
(``make check-own-selftest``):

- ``make check-scan``: traces the eight chains in the netlist and shifts a
  pattern through each of them in shift mode.
- ``make check-xprop``: a four-state run of the RTL and of the netlist in which
  no control output is unknown once the resets have acted.
- ``make check-clocks``: SRAM clock lead over their registers, and insertion
  delay and skew at the port registers, at every corner and mode.
- ``make check-floorplan``: the placed design and the flow settings against the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers).

Mutants and coverage
--------------------

The runs together reach 94.9% of the RTL's lines and 95.8% of its branches.
Of the sign-off command's mutants they catch 26 of 30 drawn over all modules
and 17 of 20 in control logic, both above the bar. The survivors and what we
read into them:

- ``intake_fit``: an upper bit of S1 stuck at 0 inside the saturation guard.
  S1 stays below 2^23 for any 16-bit sample stream, so no input reaches it.
- ``reset_sync`` of the compute end of the ring handshake stuck released.
  The request that a following reset makes the compute end repeat is the last
  one, which changes nothing, so no port shows it. A test would need a
  request that is not idempotent, which the register map does not have.
- ``clock_gate`` of one FIFO entry clocked on the falling edge. The entry is
  written with the same contribution on every cycle that its request waits,
  so half a cycle earlier changes nothing at the ports.
- ``ramp_filter`` issue_last_group and ``gather_fifo`` spare_valid without
  reset. Both are loaded before they are used after any reset, and the bench
  starts from the simulator's power-up state, which the mutant run does not
  vary.
- ``intake_sweep`` clock-gate enable stuck on, a power-only change.
- ``gather_enum_plane`` one case of the end-of-line row threshold. Not
  analysed further; a geometry whose lines cross the volume window's far
  corner in that sign case would be the next test to write.
