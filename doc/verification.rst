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
             malformed and overrun packets. A GATHER_COMMIT write is followed by
             ``ring_rst_n`` alone, and ERROR and STATUS show that the commit was
             not performed a second time.
slowdram     Round trip of 96 cycles: exact results and a rate of 51 requests a
             round trip.
corner       The gather_corner case, whose planes fall along y (b < 0) and
             along x. The line where z_hi is crossed at x_hi moves through the
             window up to its far corner, and on the lines between that
             crossing and the one at x_lo only the threshold of the line end
             keeps the columns in the clip. The run ends with the last of the
             view's 1,658 requests, after about 26,000 cycles.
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

The sign-off run of the design, bench, coverage and mutants checks on the RTL
of release 1.1 (commit fb440a7), with the seven runs above and the three review
cases of the extra bench, gives these figures.

================================ ======================
figure                           value
================================ ======================
lines covered                    95.2% (2,063 of 2,167)
branches covered                 96.3% (1,035 of 1,075)
mutants caught, all modules      28 of 30 (bar 26)
mutants caught, control logic    17 of 20 (bar 14)
================================ ======================

The area recovery changed the gather's RTL text, and with it the draw. Five
mutants survive, none in the gather's new logic. Four are those of release
1.0.1 below under new numbers (7, 9, 97 and 105 for 7, 9, 95 and 104). The
fifth is new to the draw:

- ``intake_sweep`` mac_state bit 1 stuck at 0 in the hold value of the idle
  state's ``if (request)`` (mutant 95). In that branch mac_state is M_IDLE,
  whose bit 1 is 0, and the state 3 that would set it is never reached (the
  default branch leaves it). The mutant is equivalent, so no test can catch
  it; the prover could not settle it because the design holds a loop.

The argument for each earlier survivor, and for those that the 1.0.1 draw
caught, stays below. Each rests on a fact that one of the RTL checks asserts
in every cycle of each run:

- ``reset_sync`` of the compute end of the ring handshake stuck released
  (mutant 27). The compute end then stays out of a ring reset while the ring
  end starts again with its request toggle low, so the compute end performs the
  last request a second time. GATHER_COMMIT is not idempotent, because a
  second commit of a committed set is refused and sets SET_REFUSED. Caught by
  ringreset.
- ``gather_enum_plane``, the condition of the case item that loads plane_thl
  stuck at 0 in the logic of plane_thr (mutant 105). plane_thr then takes each
  of the four threshold writes of a plane, not only the last. The enumerator reads
  it only when it loads the plane record, from an idle engine whose last
  computation wrote tll, tlr, thl and thr in that order, so the record always
  gets the value of the fourth write. The corner run covers the geometry in
  which that threshold decides the clip. A local run in which the line
  generator took the thl value for thr failed corner from its second request,
  and workload and stall as well. Checks plane thresholds and plane record.
- ``intake_fit``, bit 23 of S1 stuck at 0 in the carry-up sum (mutant 9).
  S1 is the sum of j·x_j over the 16 samples of the fit window, with j from 0
  to 15 and x_j at most 65535. It cannot exceed 120 · 65535 = 7,864,200, which
  is below 2^23 = 8,388,608, so bits 31 to 23 of S1 are 0 after every reset.
  Check S1.
- ``clock_gate`` of FIFO entry 35 clocked on the falling edge (mutant 24).
  The entry takes main_cont, which changes only on rising edges, under an
  enable that changes only on rising edges, so at every rising edge it holds
  what it holds without the mutant. Only the head register reads the entries,
  at rising edges, and in a cycle in which an entry is written it takes
  main_cont instead. Check FIFO.
- ``ramp_filter`` issue_last_group without reset (mutant 7). The flag is used
  only while issue_valid is high, or through the row flags of the later stages,
  which follow issue_valid. issue_valid rises only at a group start, which loads
  the flag, so a stale value after a reset is never used. Check last group.
- ``gather_fifo`` spare_valid without reset (mutant 95). In reset main_valid is
  clear, so the skid logic loads spare_valid with spare_valid & push, and push
  is low because the pipeline's valid flags are reset. The reset synchronizer
  keeps the gather in reset for at least two rising edges of ``clk``, so
  spare_valid is clear when the reset ends. Check FIFO.
- ``intake_sweep`` clock-gate enable stuck on (mutant 104). The data clock of
  the sweep then also runs while the sweep is idle. There the second register
  group loads the row-start values, which the start edge loads anyway, and the
  first loads only ``negative`` from the MAC while the MAC is idle, which the
  start edge also does. Every other load of the two groups needs a finished MAC
  job or a phase other than idle, and so do all requests and buffer accesses of
  the sweep. This holds because the MAC and the math sequence are idle whenever
  the sweep is. Check sweep idle.

RTL checks
----------

The bench stays at the ports, because sign-off also runs it on the netlists,
where the RTL modules are flattened away, and does not let a bench reach
inside the design. The facts above are therefore checked by ``tb/rtl_checks.sv``,
which binds one checker into each RTL module concerned. ``make check-rtl`` runs
all seven runs of the bench on the RTL with them in the simulator, and is one
of the project's own checks that ``make signoff`` and CI run. Each checker
prints one line when it is bound, a broken fact ends the run with ``$fatal``,
and the target fails unless every run ends in BENCH PASS with all fifteen bound.
All seven runs pass with them. Each check was seen to fail in a local run that
forced the fact false for a few cycles:

================ ================== =========================================== ===========================================
check            module             fact                                        forced in the failing run
================ ================== =========================================== ===========================================
last group       ramp_filter        issue_last_group holds the value of the     issue_last_group high in a group that is
                                    last group start whenever a group issues    not the last (workload)
S1               intake_fit         S1 and its left capture are below 2^23      S1 at 2^23 for three cycles (workload)
sweep idle       intake_sweep       the MAC and the math sequence are idle      MAC state in M_WAIT while the sweep is
                                    whenever the sweep is                       idle (workload)
FIFO             gather_fifo        no push in reset, every reset spans a       push high in reset; the compute reset low
                                    rising edge of ``clk``, the head takes      for 1 ns between edges; the head input
                                    main_cont while its entry is written, and   wrong while its entry is written; retire
                                    every retired contribution is the one sent  with nothing sent (workload, slowdram)
                                    with its request
plane thresholds gather_enum_plane  a computation of a valid plane writes the   an extra threshold write; plane_valid held
                                    four thresholds in order, thr last          high over invalid planes (corner,
                                                                                backpressure)
plane record     gather_enumerator  the plane record loads only from an idle    the record load forced while the engine
                                    engine after a finished computation         is busy (corner)
reciprocal       gather_recip       the stored rW equals min(rnd(r0·e, 16),     q read as unsigned
                                    65536) of the direct formula
detector         gather_pipe        column, fu, fv and on_detector equal the    the pass left out of the fv sum
coordinates                         full-width formulas of U, V, rW and r
contribution     gather_interp      the contribution equals                     the rounding term left out
                                    rnd(rnd(val, 8)·rnd(rW², 16), 20)
plane values     gather_enum_plane  q, a, b, corner heights, thresholds,        the crossing dividend shifted by one bit
                                    crossings and slope equal the formulas at   (corner)
                                    64 bits
line starts      gather_enum_line   each descriptor's two start heights equal   plane r + 1 started from plane r's
                                    the loaded height + b·lines + a·columns     height (corner)
column heights   gather_enum_column each stepped height equals start +          the slope zero-extended in a step
                                    a·columns, and zs, ze the clamp of its      (corner)
                                    ceiling
stepped          gather             every base in the column loop equals        V stepped by p11; V's y part by p12;
coordinates                         p_j1·x + p_j2·y + p_j4, and on_range,       U's base fed into V; a stage skipped;
                                    fraction, U and V at stages 0, 2 and 5 the  col_5 shifted one bit
                                    direct formula
base phase       gather_enum_line   the line base units' copy of the phase      a broken copy
                                    equals the line generator's
plane loads      gather_enum_plane  all 498 gated register bits of the plane    acc's load condition without S_SB
                                    engine equal what the former datapath       (workload)
                                    block gives from the same signals
================ ================== =========================================== ===========================================
