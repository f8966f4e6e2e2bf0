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
rv_depth     The corner run on the review case rv_depth (tests/cases/review16),
             the view of rv_edges whose W runs across 2^16 and 2^17 on its two
             lines, with that case's band: 1,451 requests in 136,577 cycles.
             It catches a constant bit of the interpolation's rounding term
             (mutant 26 of the draw of release 1.6), which rv_edges caught
             only as an extra run.
last_group   Reset bench. The rounding case rounding_carry, then ``rst_n`` alone
             at its minimum length while the filter issues the last group of the
             row, so that issue_last_group is high, and the row again,
             bit-exact. About 245,000 cycles, most of them the kernel's 512
             writes over the ring.
test_mode    Reset bench. The gather_corner case with ``vox_req_ready`` held low
             for 200 cycles after request 300, so that both skid entries hold a
             request. Then ``test_mode`` at 1 and ``rst_n`` low for a quarter
             period between two rising edges of ``clk``. The ports must stay
             closed for the 300 cycles in test mode, every register reads its
             reset value, and the view runs again bit-exact. About 37,000
             cycles.
============ ====================================================================

Every run starts from the simulator's power-up state with both resets at
their minimum length and random inputs while they are low. Sign-off runs the
first seven, the design's own bench, on the RTL, on the synthesized and on the
final netlist from three random start states and from all ones, with coverage
and with mutants.

The last two are runs of the reset bench ``reset_tb``, which is the release
bench with ``tb/reset_scenarios.svh`` added (``+reset=last_group`` and
``+reset=test_mode``). They reach states that the locked bench does not, and
both sign-off configurations list them as extra bench runs for coverage and
mutants. In test mode the reset pin drives the compute registers without the
synchronizer (plan and specification, "Clocks, resets and modes"), so a pulse
that holds no clock edge must clear them as a whole reset does.

The row of rounding_carry (``model/gen_rounding_cases.py``, in
``tests/cases/rounding``) uses the kernel h[0] = 16384, h[1] = -8192, h[2] = 1
of the counters' filter case at GAIN 13, so that five weighted samples set
each probed sum. The output adds the rounding bias to the sum in slices of
bits 13:0, 27:14 and 41:28, and the carry into the top slice needs bits 27:0
of the sum plus the bias to reach 2^28. 49 of the 512 sums carry there: 25 in
range, which round to 0 from small negative sums and to -32768 from just below
-2^28, and 24 that saturate. The probes put the ties -0.5, 32767.5 and
-32768.5 and the sums next to each carry beside them.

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
- ``make check-resets``: reset crossings in the synthesized netlist, which
  CI's layout part runs as well.

The reset check looks for crossings between the two reset pins, ``rst_n``
and ``ring_rst_n``. A register's reset set holds the pins that reach its
asynchronous clear or set through logic and through the reset synchronizers,
whose flops pass on the pins at their own reset and data inputs. A register
without a reset, an SRAM and a clock gate's enable latch take the reset of
their clock (``rst_n`` on ``clk``, ``ring_rst_n`` on ``ring_clk``), traced to
its port through the clock gates, where they are the second register of a
path. ``test_mode`` and ``scan_en`` are held low, so a scan multiplexer is
followed to its functional input. A register that a pin clears
asynchronously must not reach the data or enable input of a register whose
set lacks that pin, through logic or a bare wire. A register without a reset
starts no such path, since no reset changes it. The one exception is the first
flop of a ``sync_bit`` or ``reset_sync`` instance fed directly (buffers
only). Pin directions, functions and asynchronous pins come from the kit's
typical Liberty files. Each violation is listed with both registers and their
reset sets.

On the synthesized netlist of release 1.5 (7791a7c) the check fails with 109
register pairs: the handshake's answer flag ``done``, which ``rst_n`` cleared
through the ring end's reset, into ``waiting``, ``pending``, ``req_op`` and
``req_data`` of the ring node, ``ack_seen`` and the acknowledge synchronizer
into ``done_rdata`` and ``done_refused``, and the request pulse ``reg_req``,
which ``ring_rst_n`` cleared through the compute end's reset, into the
register file's ``req_taken`` with no logic between. On release 1.6 it
passes, with the four toggle and up-flag synchronizers listed as fed
directly. It takes about 5 s on a netlist of 57,600 cells. The self-test's
fixture is a handshake of 14 cells whose answer flag both resets clear; the
check must fail on it with the two paths named, and pass once the flag is
cleared by the ring reset alone.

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

Release 1.3 (the 133 MHz grade's RTL, frozen at 4cb5e39) was run through the
same checks in the whole sign-off runs of both configurations that recorded
its figures: lines 95.7% and branches 96.4% over all benches (95.1% and 95.3%
by the design's own bench alone), mutants 27 of 30 and 17 of 20 (26 of 30 and
17 of 20 by the design's own bench alone, which binds at a release). The
grade's changes moved the draw, and six mutants survived it. The prover did not
try them, because the design holds a loop or a cell that it cannot model.

We answered them after the release. One is caught by a new run. Four change no
output: three of them make a new or extended RTL check fail, and the fourth
changes no signal of the design at all. The sixth was argued equivalent
before:

- ``gather_fifo`` spare_valid never reset (95). Caught by test_mode. In
  ``func`` the gather's reset comes through the synchronizer and spans at least
  two rising edges of ``clk`` with push and main_valid low, so the skid logic
  clears spare_valid on the first of them. In test mode a pulse of ``rst_n``
  between two edges leaves the spare entry valid, the main entry takes it
  after the pulse, and ``vox_req_valid`` rises while the ports must be closed.
- ``ramp_filter`` issue_last_group never reset (6). Equivalent, by the
  argument for mutant 7 of release 1.1 below, which still holds with the lane
  split's stages: every last-group flag down the pipeline is used with the row
  flag of its own stage, or while the kernel fill runs, where address_mode and
  operand_position take the fill's values whatever the flag. last_group resets
  the filter while the flag is high and passes on the mutant, the row after the
  reset bit-exact. The last group check now also asserts that the flag reads 0
  from a reset to the next group start.
- ``intake_fit`` bit 2 of s1_top stuck at 0 where mid_up is formed (7).
  Equivalent. Bit 2 of s1_top is bit 23 of S1, and S1 stays below 2^23 in
  every cycle (mutant 9 of release 1.1 below, check S1), so the mutant changes
  no signal of the design at all and no check can fail on it. No fit case can
  need that bit.
- ``gather_enum_base`` phase stuck at 0 in the line gate's enable (17).
  Equivalent, a power-saving enable. The line registers then also take a clock
  in the second cycle of each line while the units form a pass's y part. The
  bases load only with a move, which comes only in that second cycle (check
  base phase), and the first cycle loaded the line registers from them, so the
  extra clock loads the value that they hold. The new check base line asserts
  that the line registers take no clock there and equal the bases.
- ``intake_sweep`` start stuck at 1 in the sweep's gate enable (106).
  Equivalent, a power-saving enable, by the argument for mutant 104 of release
  1.1 below (check sweep idle). The new check sweep hold asserts that every
  register on the sweep's data clock holds while the sweep is idle with no
  start.
- ``intake_sweep`` mac_state bit 1 stuck at 0 in the idle state's hold value
  (96). Equivalent, as mutant 95 of release 1.1 below.

Each of the five was made by hand in a copy of the RTL in the build folder and
run through the simulator, with the RTL checks bound where a check answers it.
make check-rtl passes all nine runs on the RTL.

=================== ================ ================================================================
mutant              run              on the mutant copy
=================== ================ ================================================================
95, spare_valid     test_mode        bench fails: ``vox_req_valid: high before RUN is set (rst_n 1,
                                     1 cycles after rst_n fell)``; check FIFO: ``spare_valid is 1 at
                                     the end of a gather reset``
6, issue_last_group last_group       bench passes; check last group at the reset, with the flag
                                     started at 0: ``issue_last_group is 1 after a reset, before the
                                     first group start``. Started unknown, as the simulator starts
                                     it, the flag fails the check at the start of every run
7, s1_top[2]        all nine         bench and every check pass (make check-rtl on the copy)
17, line gate       corner           bench passes; check base line: ``line registers clocked in the
                                     second cycle of a pass start``
106, sweep gate     workload         bench passes; check sweep hold: ``sweep registers changed while
                                     the sweep was idle with no start``, after the first row's sweep
=================== ================ ================================================================

Sign-off's lock, design, bench, coverage and mutants checks of ``gudgeon_133``
on the sources of commit c8ded20, with both reset bench runs, draw the same
mutants, since the draw depends on the RTL alone:

================================ ============================================
figure                           value
================================ ============================================
lines covered                    95.7% (2,201 of 2,300), as at the release
branches covered                 96.4% (1,085 of 1,125), as at the release
mutants caught, all modules      27 of 30 (26 by the design's own bench)
mutants caught, control logic    18 of 20 (17 by the design's own bench)
survivors                        6, 7, 17, 96 and 106, equivalent as above
================================ ============================================

Mutant 95 is caught by test_mode in that run. In sign-off's coverage build
last_group takes 6.0 s and test_mode 1.4 s, against 8.2 s for the counters'
rows run and 206 s for their stop run. The mutants check took 905 s on a
shared machine.

The carry into the top slice of the filter output's rounding was the weakness
that the release listed. A local run with a monitor that counts it found it in
no run of the design's bench and of the review cases, and four times in the
counters' rows run, whose filter case holds the tie 32767.5 and the sum 4,095
below -2^28. last_group reaches it 98 times (the row's 49, twice). A
copy with that carry stuck at 0 passes all seven runs of the design's bench
and fails last_group from the first carry, ``frow: row 0 sample 72 (index 72)
first/last/data 08000, expected 00000``. The design's bench is locked and binds
at a release, so a mutant there still survives it.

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
  spare_valid is clear when the reset ends. This holds in ``func`` only. In
  test mode the pin drives the reset, and test_mode catches the mutant (release
  1.3 above). Check FIFO.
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
the eight runs of the bench, its extra runs in the sign-off configuration and
the runs of the reset, kernel and counters' benches on the RTL with them in the
simulator, and is one of the project's own checks that ``make signoff`` and CI
run. Each checker prints one line when it is bound, a broken fact ends the run
with ``$fatal``, and the target fails unless every run ends in BENCH PASS with
all 39 checkers bound. All 23 runs pass with them. The checks of the power changes are
described in section "Release 1.5 power changes". A checker
clears what it tracks on the falling edge of its reset too, since a pulse in
test mode can fall between two clock edges. Each check was seen to fail in a
local run that forced the fact false for a few cycles, or on a mutant made by
hand in a copy of the RTL:

================ ================== =========================================== ===========================================
check            module             fact                                        forced in the failing run
================ ================== =========================================== ===========================================
last group       ramp_filter        issue_last_group holds the value of the     issue_last_group high in a group that is
                                    last group start whenever a group issues,   not the last (workload); mutant 6 of
                                    and 0 from a reset to the next group start  release 1.3 (last_group)
S1               intake_fit         S1 and its left capture are below 2^23      S1 at 2^23 for three cycles (workload)
sweep idle       intake_sweep       the MAC and the math sequence are idle      MAC state in M_WAIT while the sweep is
                                    whenever the sweep is                       idle (workload)
sweep hold       intake_sweep       every register on the sweep's data clock    mutant 106 of release 1.3 (workload)
                                    holds while the sweep is idle with no start
FIFO             gather_fifo        no push in reset, every reset in ``func``   push high in reset; the compute reset low
                                    spans a rising edge of ``clk``, spare_valid for 1 ns between edges; the head input
                                    is clear when a reset ends, the head takes  wrong while its entry is written; retire
                                    main_cont while its entry is written, and   with nothing sent (workload, slowdram);
                                    every retired contribution is the one sent  mutant 95 of release 1.3 (test_mode)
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
plane values     gather_enum_plane  validity (0 < q3 < 2^23, a, b, c within     the crossing dividend shifted by one bit
                                    32 bits), q, a, b, corner heights,          (corner)
                                    thresholds, crossings and slope equal the
                                    formulas at 64 bits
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
base line        gather_enum_base   in the second cycle of a line while the     mutant 17 of release 1.3 (corner)
                                    units form a pass's y part, the line
                                    registers take no clock and equal the bases
plane loads      gather_enum_plane  all 498 gated register bits of the plane    acc's load condition without S_SB
                                    engine equal what the former datapath       (workload)
                                    block gives from the same signals
================ ================== =========================================== ===========================================

ECO 1 saturation counters
-------------------------

ECO 1 adds the registers FILTER_SATURATED and VOXEL_SATURATED ("ECO 1:
saturation counters"). The release bench and its cases are unchanged and run on
the patched design. The counters have a testbench of their own, ``eco1_tb``,
which is the release bench with a counter checker added
(``tb/eco1_counters.svh``). Each of its runs therefore also checks every
filtered sample, request and new voxel value against the vectors.

Model and cases
~~~~~~~~~~~~~~~

The model flags a filtered sample when rnd(acc, GAIN) lies outside 16 bits and
a new voxel value when old + cont lies outside 32 bits (plan and specification,
sections "Ramp filter" and "Per-voxel pipeline"). Both case generators print
the two counts of every case. ``model/gen_eco1_cases.py`` writes the ECO's
cases into ``tests/cases/eco1`` (committed with the generator, as the other
cases are), and adds three files to each case that the testbench reads. For the
review case rv_saturate it rebuilds the case as the review script does, and
stops if the requests differ from the committed ones in ``tests/cases/review16``.

The case eco1_stop holds one row, which the testbench sends 129 times in one
view. The cosine weight changes with the row, so the generator filters the row
at each of the 129 row indices and stops unless every one gives the filtered
samples and flags of row 0. Its saturated.hex counts the whole stream.

============== ====== =========================================================
file           digits content
============== ====== =========================================================
saturated.hex  8      saturated filtered samples, then saturated new voxel
                      values, over the whole case
frow_sat.hex   1      1 where the filtered sample on the same line of frow.hex
                      is saturated
vox_sat.hex    1      1 where the new value on the same line of vox.hex is
                      saturated
repeat.hex     8      eco1_stop only: how many times its row is sent
============== ====== =========================================================

The counts below are the model's.

============= ======================================================= ========= =========
case          content                                                 values    saturated
============= ======================================================= ========= =========
eco1_filter   One row, kernel h[0] = 16384, h[1] = -8192, h[2] = 1 at 512       257
              GAIN 13, so that a result is 2x[n] - x[n-1] - x[n+1]
              + (x[n-2] + x[n+2]) / 8192. Eight probes put results
              on 32767, 32768, -32768 and -32769, and on the ties
              +32767.5 and -32768.5 and next to them. Full-scale
              samples saturate both ends in runs of up to 90.
eco1_voxel    W = 1.5 everywhere, 18 x 16 columns over z 0 to 255 in  73,728    70,640
              passes 0 to 3, u across the band's change of sign. Old
              values are placed against each contribution: 94%
              saturate by a random margin, 2% by exactly one, 2% sum
              exactly to the limit and 2% lie in mid-range.
eco1_mixed    5 x 4 columns over 171 passes (1.5 z a pass), 10% of    5,120     3,076
              the band at full scale, 60% of the old values placed
              to saturate and 10% to sum exactly to the limit
rv_saturate   the review case of planes at the edge of 32 bits        9,222     261
eco1_stop     One row sent 129 times, taps of +16384 and -16384 in    66,048    66,048
              turn at GAIN 13, even buffer samples at 2000 and odd
              ones at zero. Every result saturates, at +32767 for
              even n and at -32768 for odd n, at each row index.
============= ======================================================= ========= =========

The locked cases, which ``eco1_tb`` does not run, give 0 of 2,048 filtered
samples and 9,056 of 262,144 new values (workload), 22 of 3,072 samples
(intake), 243 of 9,037 values (gather_edges) and 69 of 1,658 (gather_corner).

Checker
~~~~~~~

The checker turns the transfers at the ports into event cycles, as the ECO's
section "Events" gives them. A flagged sample sent on ``frow_`` in cycle c is a
filter event in cycle c + 1, and a saturated value on ``vox_out`` is a voxel
event in its own cycle. With the table of section "Counters" this gives the
count at the start of every cycle. A compute reset empties both lists. Every
read or write of a counter that the register file performs clears it (since
ECO 2, see below), and the count then holds only the events from the clear's
own cycle on.

Each read and clear is sent so that the cycle in which the register file
performs it is known, and every read must return exactly the count at the start
of that cycle. The interface specification gives the response time in ring
cycles only, so this timing was taken from the ring handshake of release 1.1,
which the ECO leaves as it is. A request is performed in the ``clk`` cycle that
begins with the fourth rising edge of ``clk`` after the ``ring_clk`` edge that
launches it, the third rising edge after its last byte. The testbench sends a
request only when that edge is planned at least 1 ns from a ``clk`` edge, and
fails the run when it lands within 0.2 ns of one.

To put an event into the cycle of a request, the testbench holds ``frow_ready``
low until the filter's output FIFO holds a run of saturated samples and lets
them go three cycles before that cycle, or it holds back the returns of 51
outstanding voxel reads and returns them back to back, so that a saturated
value is on ``vox_out`` in that cycle. Each such access checks that the event
did fall in its cycle. At the end of a run both registers are read, and the
events seen since the last reset must equal the model's totals.

The checker was seen to fail. With the clearing write taken to win over an
event in its cycle, and with a read taken to return the count at the end of its
cycle, the rows and voxel runs failed with counts one off at every access that
met an event.

Runs
~~~~

Until ECO 2 a read did not clear, and the runs of release 1.2 read each count
many times on its way up. ECO 2 changed every run for its rule, and they are
described in section "ECO 2 read-clear counts" below. The results that follow
are those of release 1.2.

The stop run is long. FILTER_SATURATED gains at most 512 a row and a row takes
65,536 cycles at four lanes, so the stop needs 128 rows. The 129th row gives
the events past the stop and after the clear. The run takes about 8.5 million
cycles, 36 times the rows run.

Results
~~~~~~~

All four runs of release 1.2 passed. The cycles and counts are from the runs themselves. The
runtimes of the first three are from a Verilator build of the patched copy with
sign-off's options, one run at a time on a shared machine, and that of stop is
from sign-off's coverage check of the base configuration, which ran it with
every other run of both benches, all passing.

======= ========= ============== ================== =================== =======
run     cycles    known cycle    of them in an      registers at the    runtime
                  accesses       event cycle        end (model)
======= ========= ============== ================== =================== =======
rows    238,286   17             3                  257 and 3,076       6.0 s
                                                    (257 and 3,076)
voxel   80,079    10             4                  0 and 2,003         2.6 s
                                                    (0 and 70,640)
sparse  209,981   6              0                  0 and 230           4.5 s
                                                    (0 and 250)
stop    8,540,030 18             3                  394 and 0           207 s
                                                    (66,048 and 0)
======= ========= ============== ================== =================== =======

The registers are FILTER_SATURATED and VOXEL_SATURATED. The model's totals
count every event since the last reset, which the ports saw in full in each
run. The voxel, sparse and stop runs end below the total because they clear in
mid-view, the voxel and stop runs last at 0xFFFF. The stop run reads
FILTER_SATURATED up to 65,516 on the way up and three times at 0xFFFF past the
stop.

In the 133 MHz grade's configuration (7.5 ns) the stop run takes 8,547,475
cycles and 235 s and passes, with the same counts. Every mutant that the
shorter runs do not catch runs it as well, so the stop run is what the checks
that repeat the runs now spend most of their time on.

======================= ============================ ==========================
sign-off check          ECO configuration, 3 runs    with the stop run
======================= ============================ ==========================
coverage                103 s                        268 s (base), 302 s (133)
mutants                 281 s                        1,029 s (133)
======================= ============================ ==========================

The earlier figures are from a CI run of the ECO's configuration, and all of
them were taken on a shared machine. The coverage figures are the same with the
stop run, in both configurations.

The sign-off coverage and mutant run of the ECO's configuration, with the
release bench, the review cases and these three runs, passes: lines 95.5%
(2,092 of 2,191), branches 96.4% (1,048 of 1,087), mutants 28 of 30 and 17 of
20. No line or branch of the six modules that the ECO changes is left
uncovered. Its draw has no mutant in the ECO's logic, and its five survivors
are those of release 1.1 above.

Further draws were made to reach the ECO's logic: seeds 2 and 3 of the same
configuration, and seeds 1 to 3 of a local copy in which every module other
than the six changed ones is kept as written. Seeds 2 and 3 miss the bar over
all modules (24 and 25 of 30), with every survivor outside the ECO's logic.
These draws ran the testbench before its event monitor was changed to read
the port models' counters, a change after which all three runs give the same
cycles and counts. The five draws and the stop run account for 15 mutants in the new logic:

- caught by eco1_tb, whose runs were the first to fail: 11 (the increment of
  VOXEL_SATURATED and its enable 5, its stop at 0xFFFF 1, its clear value 2 and
  address decode 2, and the address decode of FILTER_SATURATED 1);
- caught by the release bench: 1 (the output register's load from the skid
  buffer);
- proved to change no output: 2 (the output register's flag without reset, and
  the same flag inverted where it loads from the FIFO head);
- caught by the stop run, which came after these draws: 1, the stop of
  FILTER_SATURATED at 0xFFFF stuck open, so that the count wraps to zero. It
  survived the draws, whose runs never took the count above 257.

The stop run was seen to catch this mutant and a second one of the same stop,
each made by hand in a copy of the RTL outside the sources and run through
sign-off's bench check with the stop run alone. In the first the count steps on
every event, with no stop. In the second the stop compare ignores bit 0, so
that the count stops at 0xFFFE. The unchanged RTL passes the same run.

=========================== ============ ============ =====================
mutant                      1 event      100 events   in an event cycle
                            past 0xFFFF  past 0xFFFF  at 0xFFFF
=========================== ============ ============ =====================
stop stuck open (wraps)     0x0000       0x0064       0x0066
stop compare without bit 0  0xFFFE       0xFFFE       0xFFFE
=========================== ============ ============ =====================

The reads on the way up and the final comparison with the model pass in both,
so each fails on exactly the three reads past the stop. Sign-off's mutant check
of the 133 MHz configuration with the stop run draws no mutant in the counters.
It catches 28 of 30 over all modules and 17 of 20 in control logic, and its
five survivors are those of release 1.1 above.
The stop of VOXEL_SATURATED is caught by the voxel run.

What is not covered
~~~~~~~~~~~~~~~~~~~

- FILTER_SATURATED at 0xFFFF is reached in the stop run alone, with no
  back-pressure and no reset while it is there.
- The read at the end of ``rst_n`` was refused with 0xC2 in both resets of the
  rows run, because the node had not yet seen the compute side ready. The first
  read that the register file performs comes later and reads zero. RUN is clear
  until then, so no event can fall in between, but a read in the very first
  cycle after the reset is not made at the ports.
- A read or clear of a counter caught by a reset of either domain was not
  driven at release 1.2. ECO 2 adds reads caught by ``rst_n`` and cut off by
  ``ring_rst_n``.
- Under random back-pressure the counts are checked at the end of the rows run
  only. The accesses at a known cycle are all made without it, and the sparse
  run makes none in an event cycle.
- The timing of a request rests on the ring handshake of release 1.1. A change
  there shows as failing reads, not as a silent pass.
- The runs were not made on the ECO's netlists here.

ECO 2 read-clear counts
-----------------------

ECO 2 makes every read of FILTER_SATURATED or VOXEL_SATURATED that the register
file performs clear the count, as a write does, with the event of the read's
own cycle kept in the count (interface specification, "Saturation counts"). The
release bench and its cases run unchanged on the patched copy. The counters'
testbench ``eco1_tb`` and the RTL check of the counts follow the new rule, and
a fifth run samples both counts through three views.

Testbench
~~~~~~~~~

The checker of ECO 1 is kept. What changed:

- A read at a known cycle now moves the start of its count's window to its own
  cycle, as a clear did before. Each read must still return exactly the events
  from the last clear up to the start of its cycle, capped at 0xFFFF.
- The values read since the last compute reset are summed. At the end of a run
  in which a count was never written and never read at 0xFFFF, the sum plus the
  count left must equal the model's total of events.
- A read refused while ``rst_n`` is low, or cut by ``ring_rst_n`` before the node
  launches it, leaves the window as it was. A read whose response is cut by
  ``ring_rst_n`` moves the window to its planned cycle, because the register
  file has taken it once the response has started. The next reads of both
  counts show which happened.
- A read caught by ``rst_n`` must be answered 0xC2, or 0x82 with the count of
  its cycle, and both counts must read 0 after the reset.

The case eco2_views (``model/gen_eco2_cases.py``, written to
``tests/cases/eco2`` and committed with it) holds three filter rows built as
eco1_filter's row and three gather views built as eco1_mixed's, over the
windows x 0 to 4, 5 to 9 and 10 to 14, which do not overlap, so that each view
reads only old values that the case placed. The generator runs the model's
saturation_reads over each count's flags with one read after every row or view
and stops unless reads_hold_every_event holds, so the case cannot reach the
stop when it is sampled once a view. The model gives 810 of 1,536 filtered
samples saturated (274, 267 and 269 a row) and 9,188 of 15,360 new values
(3,083, 3,072 and 3,033 a view).

Cases of the change
~~~~~~~~~~~~~~~~~~~

Every access below is made at a known cycle and compared with the count that
the event lists give for that cycle, unless the table says otherwise.

============================== ======= ===============================================
case                           run     what is compared
============================== ======= ===============================================
read in a cycle with an event  rows,   the read's value, then a read straight after
                               voxel,  it, which must count the event of the first
                               stop    read's cycle (each access checks that its
                                       event fell in its cycle)
read at 0xFFFF with an event   voxel   0xFFFF after 65,735 events, then the next
                                       read from the event of that cycle on
read at 0xFFFF without one     stop    0xFFFF after 65,635 events with
                                       ``frow_ready`` held low from before the read,
                                       no event in its cycle, then the next read
                                       from 0
read and clearing write back   rows,   a read then a write, and a write then a read,
to back                        voxel   each pair as consecutive requests
reads of both counts in every  sample  88 reads of each count every 1,500 to 6,000
view while RUN is set                  cycles, at least 2 in each of the three
                                       views. The values plus the count left must
                                       equal the model's 810 and 9,188.
read refused during ``rst_n``  rows    0xC2 within 5 ring cycles of the last byte,
                                       with ``rst_n`` still low, in four resets.
                                       The counts then read 0 after the reset.
read caught by ``rst_n``       rows    ``rst_n`` 3 cycles before, 3 cycles after and
                                       40 cycles after the read's cycle, with a
                                       non-zero count. 0xC2 or 0x82 with the count
                                       of that cycle, then 0 in both counts.
response cut off by            rows    VOXEL_SATURATED read with ``ring_rst_n``
``ring_rst_n``                         after the request's last byte (no response,
                                       not cleared) and after 3 bytes of the
                                       response (cleared in its cycle), then reads
                                       of both counts
reads of every other address   rows,   71 other addresses (0x0000 to 0x003F but the
unchanged                      voxel,  counts, kernel, unmapped and node ones)
                               stop    between reads of both counts, with every
                                       register that only the host writes read back
                                       as written. The voxel and stop runs read the
                                       six neighbours of ECO 1.
============================== ======= ===============================================

Runs
~~~~

The plusargs are ``+test=corner`` with ``+cases`` and ``+satcases`` set to the
case folder, a watchdog and the following.

======= ========================================================== ===============================================
run     plusargs                                                   content
======= ========================================================== ===============================================
rows    ``+rowcase=eco1_filter +gathercase=eco1_mixed +eco1=rows   Reads and clears at known cycles, the map, the
        +seed=21``                                                 two cut reads, three caught reads, ``rst_n``
                                                                   alone and with ``ring_rst_n``, then the case
                                                                   whole under back-pressure.
voxel   ``+gathercase=eco1_voxel +eco1=voxel +seed=22``            Reads and clears at known cycles, then
                                                                   VOXEL_SATURATED up to its stop and read there
                                                                   in an event cycle, then a slower stream.
sparse  ``+gathercase=rv_saturate +eco1=sparse +seed=23``          A read and a clear in mid-view with sparse
                                                                   events.
stop    ``+rowcase=eco1_stop +gathercase=none +eco1=stop           FILTER_SATURATED up to its stop with no read of
        +seed=24``                                                 it on the way (VOXEL_SATURATED is read every
                                                                   8,192 events), read at 0xFFFF in a quiet cycle,
                                                                   then in an event cycle.
sample  ``+rowcase=eco2_views +gathercase=eco2_views +eco1=sample  Both counts sampled through the three views.
        +seed=25``
======= ========================================================== ===============================================

RTL check
~~~~~~~~~

The check of the counts in the RTL checks clears a count on every request that
the register file performs at its address, read or write, and requires a read
of a count to return the count at the start of its cycle. It was seen to fail
on a copy with the rule of ECO 1: the rows run with the checks bound stopped at
its first read of a count with "saturation counts 0003 and 0489, expected 0000
and 0489".

At release 1.4 the check took the performed request from ``reg_ack``, which is
the register file's request flop ``req_taken``, the flop that the RTL's clear
uses too. A fault in that flop then moved the RTL's clear and the check's
together, and only the bench could see it. The check now finds the performed
cycle from the ring handshake alone. Each new toggle at the output of the
request's synchronizer in the ``clk`` domain (``u_ring.u_handshake.req_sync``)
is performed two ``clk`` edges later if the compute end was up (``compute_up``)
at the first edge and the ring end's synchronized up flag (``ring_ready``) was
high at the second, unless the handshake's compute side
(``compute_end_rst_n``) or the register file is reset in between. The check
reads neither ``reg_req`` nor ``reg_ack``. It also requires the handshake to
hold the value of a read of a count (``hold_rdata``) from the next cycle on.

Two mutants of ``req_taken`` were made on a copy of the RTL under build/, and
the rows, voxel and sample runs of the counters' bench ran on each with the
check of release 1.4 and with this one bound (``make check-rtl`` with a copy
of the design file and a configuration of those three runs). The unchanged
RTL passes the same three runs with this check, and ``make check-rtl`` passes
with it in all 14 of its runs (the bench's seven, the counters' bench's five
and the reset bench's two), with 32 checks bound in each.

================================= ================================ ====================================
mutant                            check of release 1.4             this check
================================= ================================ ====================================
``req_taken`` loaded through a    silent in all three runs, which  fails all three, the rows run with
second flop, so that              the bench fails with 4, 5 and    "saturation counts 0003 and 0489,
``reg_ack`` and the clear come    6 mismatches                     expected 0000 and 0489"
a cycle late
``req_taken`` a wire from         silent in all three runs, which  fails all three, the rows run with
``reg_req``, so that ``reg_ack``  the bench fails with 4, 3 and    "saturation counts 0000 and 0489,
and the clear come a cycle early  2 mismatches                     expected 0003 and 0489"
================================= ================================ ====================================

Mutants
~~~~~~~

Six mutants of the clear logic were made by hand, each on a copy of the patched
register file outside the sources, and run through the counters' testbench
without and with the RTL checks.

The runs are those above without the stop run, and the rows run again with
the checks bound. Every mutant fails at least three of the four runs and the
RTL check.

===================================== =========================== ============================================
mutant                                runs that fail (mismatches) first failure
===================================== =========================== ============================================
rule of ECO 1 (write_cycle)           rows 13, voxel 6, sample    rows: read in an event cycle reads 0x0A, 7
                                      17, sparse 1; check         expected. Check: 0x0003 for 0x0000.
no address compare (any request       rows 11, voxel 2, sample    rows: VOXEL_SATURATED reads 0 before the map,
clears both)                          16, sparse 2; check         0x561 expected
a read clears the other count too     rows 9, voxel 1, sample     as the one above in rows, sample and sparse,
                                      16, sparse 2; check         and at the end of the voxel run
a read clear drops its cycle's event  rows 1, voxel 5, sample 3;  rows: the read after a read in an event
                                      check                       cycle is one short (8 for 9)
clear a cycle early (on the request)  rows 20, voxel 11, sample   rows: the first read gives 0 for 3
                                      16, sparse 3; check
clear a cycle late (registered)       rows 3, voxel 8, sample 3;  rows: the read after a read in an event
                                      check                       cycle is one short (8 for 9)
===================================== =========================== ============================================

The sparse run, which makes no access in an event cycle, passes the two
mutants that only lose the event of the read's cycle, and the other runs catch
both. No mutant survives, so none needs an argument.

Results
~~~~~~~

All five runs pass. The first table is from the simulator on the patched
copy at 8.5 ns, one run at a time with two threads on a shared machine, the
stop run beside the mutant runs. The sum is that of the values read since the
last reset plus the count left, against the model's events.

======= ========= ============== ============ ========================== =======
run     cycles    known cycle    of them in   sum (model)                runtime
                  accesses       an event
                                 cycle
======= ========= ============== ============ ========================== =======
rows    260,644   39             3            257 and 3,076 (the same)   17 s
voxel   98,039    16             4            not taken, both written    5 s
sparse  209,981   6              0            0 and not taken (written)  11 s
stop    8,539,494 15             1            not taken (0xFFFF) and 0   390 s
sample  418,241   176            0            810 and 9,188 (the same)   28 s
======= ========= ============== ============ ========================== =======

In the rows run the read caught 3 cycles before its cycle and the one caught
3 cycles after were answered 0xC2, and the one caught 40 cycles after was
answered 0x82 with its count (21). Four reads during ``rst_n`` were refused
with 0xC2, and both cut reads behaved as the table of the specification gives.

The same runs pass with the RTL checks bound, together with the release
bench's seven runs and the reset bench's two (``make check-rtl`` pointed at the
patched copy and ``signoff/gudgeon_eco2.toml``, with ``eco1_tb`` and
``reset_tb`` named): RTL CHECKS PASS, with 32 checks bound in every run.

Sign-off's bench check of ``gudgeon_133_eco2`` (7.5 ns) passes the release
bench unchanged, 11 of 11 items in 60 s. Its coverage check runs the five
counters' runs with the rest and passes, 3 of 3 items in 820 s at two jobs on
a shared machine. The counters' runs there take these CPU times in the
coverage build, one thread each:

======= ========= ========
run     cycles    CPU time
======= ========= ========
rows    271,652   7.2 s
voxel   97,698    2.6 s
sparse  210,350   6.0 s
stop    8,546,834 253.9 s
sample  425,813   15.0 s
======= ========= ========

The coverage check gives lines 95.7% (2,201 of 2,300) and branches 96.5%
(1,086 of 1,125). Sign-off's mutant check of the same configuration, run with
the coverage check, passes in 2,845 s at two jobs: 27 of 30 caught over all
modules and 18 of 20 in control logic. Its draw has no mutant in the counts'
logic, which is why the hand mutants above were made. Its five survivors (6,
7, 17, 96 and 106) are those of release 1.1 above.

What is not covered
~~~~~~~~~~~~~~~~~~~

- A read refused while only the compute side of the handshake is in reset
  after ``ring_rst_n`` is not driven. A request cannot reach the node in the few
  ring cycles before the compute side is ready again.
- A read by a debugger is an ordinary read at the ports and is not a case of
  its own.
- FILTER_SATURATED is read at 0xFFFF only in a quiet cycle, and VOXEL_SATURATED
  only in an event cycle, because each case reaches the stop once.
- The sum over the run is checked in the sample run (both counts) and the rows
  run. The voxel, sparse and stop runs write a count or read it at 0xFFFF.
- The runs were not made on the ECO's netlists here, and only the 133 MHz
  grade's configuration ran coverage and mutants.

Release 1.5 power changes
-------------------------

Changes P1, P8 and P11 of the record "Power of release 1.4" leave work out of
the filter and the row buffers without changing any value at the ports (plan,
"Ramp filter", part "Zero taps", and "Ping-pong buffers"):

- P1. A filter lane does not load its byte products, tap-byte products and
  product for a zero tap. A flag follows each stage, the accumulator reads a
  flagged product as zero, and it loads a zero product only at a group's first
  product or while a carry is pending into its high half.
- P8. A map of 512 bits marks the kernel words last written as zero since
  ``rst_n``. A row's kernel read of a marked word is left out and the tap
  registers take zero in its place. A row buffer read is left out where its
  slot and the three before it all meet known zero taps, and the sample
  register and the lanes' copies of it are then not loaded.
- P11. Of the two row buffers, only the one that the filter's read names is
  read.

Three kinds of value become don't-care: a lane's stage registers while they
hold a zero tap's product, the sample register and the lanes' copies after a
row read left out, and the kernel SRAM's output after a kernel read left out.
The bench sees only the ports, so RTL checks show that nothing reads these
values, and each of those checks was seen to fail on a copy of the RTL that
reads such a value (mutants b, e2 and c below).

RTL checks
~~~~~~~~~~

================ =========== =============================================== ========================
check            module      fact                                            fails on
================ =========== =============================================== ========================
lane product     filter_lane the product that a lane accumulates is the      b, b2
                             sample times the tap of three cycles earlier,
                             with a flagged product read as zero
lane accumulator filter_lane low half, carry and high half equal in every    a
                             cycle a copy that loads every product
kernel word      ramp_filter the word that the tap registers take equals     c, and d2, d3, d4 and
                             the output register of a copy of the kernel     g1 without the zero map
                             SRAM from which every row read is made          check
row skip         ramp_filter every lane's tap is zero where the sample of a  e2
                             row read left out meets the lanes
zero map         ramp_filter a row's kernel read is left out exactly where   d1, d2, d3, d4, g1, h1,
                             its word is one that the SRAM took as zero      h2
                             since ``rst_n``, a group's first read aside,
                             and with the SRAM's enable low
================ =========== =============================================== ========================

The zero map check is new in this part. Mutant d1, a map that ``rst_n`` does
not clear, passed every run with the other checks. Its map still describes
the kernel that the SRAM kept through the reset, so every value at the ports
and every kernel word stays right. The mutant departs from the plan at power-up
and where a reset cuts off a kernel write after the map has taken it and before
the SRAM has, and no run reaches either. The check follows the words at the
SRAM's write port and clears its copy on ``rst_n``, so it fails in each run
here that sends rows after a reset without loading the kernel again. It also
holds the map to its purpose: a row's read of a word written as zero must be
left out but at a group's first slot, and a read left out must keep the SRAM's
enable low. Sign-off's mutant 107 (below) keeps one group
of the map clear, so that its words are always read, and mutant h2 enables the
SRAM for a read left out. Both keep every value right and change only the
power, and the check fails on both.

Cases
~~~~~

The workload's kernel is zero only in a tail from h[128] on, and the case set
in ``tests/cases/power15`` (``model/gen_power15_cases.py``, committed with its
cases and described in their folder's README) reaches what it does not. Each
case has a row truncated at both ends and a row with single zero samples, runs
of 2 to 6 and of 40 zeros, and a zero at every other position over 20 samples,
at the workload's GAIN 11. pw_rewrite has a third row, truncated like the
first. The expected rows are the model's. The generator stops
unless each kernel has the property that it is written for, and unless at
most a tenth of the filtered samples saturate, so that a wrong tap shows at the
port. The counts left out are those of the plan's rule.

========== ================================================= ================= =================
case       kernel                                            kernel reads left row reads left
                                                             out, of 65,536 a  out, of 65,536 a
                                                             row               row
========== ================================================= ================= =================
pw_middle  Shepp-Logan taps with zero runs of 1 to 6 and 40  49,729            43,788
           words from h[5] to h[99], islands of 256, -256,
           1, -1 and 2 among zeros from h[128], h[509] to
           h[511] nonzero
pw_dense   no zero word: the Shepp-Logan taps, then +1 and   0                 0
           -1 in turn, with 256, -256, 512 and -32768
pw_zero    every word zero                                   65,408            65,024
pw_rewrite pw_middle's kernel for row 0, the Shepp-Logan     49,729, 50,176    43,788, 49,507
           taps up to h[63] for row 1, every word zero for   and 65,408        and 65,024
           row 2
========== ================================================= ================= =================

The rewrite needs a bench that writes the kernel between rows. The kernel
bench ``kernel_tb`` is the release bench with ``tb/kernel_rewrites.svh`` added,
as the reset bench is. It reads ``rewrites.hex`` of the row case, holds the
detector stream ahead of each rewritten row until the rows before it have
left on ``frow_``, clears RUN, waits for STOPPED, writes the 512 words and sets
RUN again. The second kernel is shorter than the first and nonzero on its
first six zero runs and on h[60] to h[63], so the map must clear bits as well
as set them.

Both sign-off configurations list five runs as extra bench runs, and ``make
check-rtl`` runs them with the checks bound. The plusargs hold
``+test=corner +cases=tests/cases/power15 +gathercase=none``, a watchdog and
the following.

========= ====================================== ================ ======= =======
bench     plusargs                               content          cycles  runtime
========= ====================================== ================ ======= =======
gudgeon   ``+rowcase=pw_middle +seed=41``        zero runs        218,683 8 s
gudgeon   ``+rowcase=pw_dense +seed=42``         no zero word     218,328 9 s
gudgeon   ``+rowcase=pw_zero +seed=43``          all zero         218,858 8 s
kernel    ``+rowcase=pw_rewrite +seed=44``       two rewrites     448,981 15 s
reset     ``+rowcase=pw_middle +reset=last_group ``rst_n`` in the 373,422 14 s
          +seed=45``                             last group of
                                                 row 1, then both
                                                 rows again
========= ====================================== ================ ======= =======

The cycles and runtimes are those of ``make check-rtl`` at 8.5 ns, one run at a
time with two threads. Sign-off's coverage check of CI's copy of
``gudgeon_133`` ran the five at 7.5 ns, all passing, in 226,160, 225,723,
226,184, 470,065 and 380,630 cycles.

The power probe (``tb/power_probe.sv``) was bound into the first three runs by
hand, to see that the RTL leaves out what the rule says. Every row read of
pw_dense is made, and pw_middle and pw_zero make 21,748 and 512 of each
buffer's 65,536, the plan's count exactly. The kernel reads differ from
pw_dense's by 99,458 and 130,816, twice the rule's count a row in each.

Mutants
~~~~~~~

Fifteen mutants of the power changes were made by hand, each in a copy of the
RTL in the build folder, and run through ``make check-rtl`` with a design file
that names the copy, over the 17 runs of the design, reset and kernel benches
(the counters' bench, which reads the filter only through its counts, was left
out). Each ran once with the RTL checks bound and once with the bench alone (an
empty check file and no bound count), and a, d1 to d4 and g1 once more with
the checks as they were before the zero map check. The simulator starts
registers unknown, so some failures show as unknown samples. The runs of a to
g2 with the bench alone and with the earlier checks were made on the RTL before
the review of the power plan (f2233b9) and again after it (a77c62b), with the
same results. The runs with the checks as committed, and every run of h1 and
h2, are on a77c62b.

======================================== ============================ ============================
mutant                                   bench alone                  with the checks
======================================== ============================ ============================
a  accumulator gate without the pending  no run fails                 lane accumulator, 7 runs
   carry term
b  accumulator reads the product without 8 runs                       lane product, the same 8
   the zero flag's mask
b2 product flag taken from the partial   7 runs                       lane product, the same 7
   stage's flag
c  kernel word without the ``dout_zero`` 6 runs                       kernel word, the same 6
   mask
d1 zero map not cleared by ``rst_n``     no run fails                 zero map: resets, both
                                                                      last_group runs
d2 map marks a word whose bits 15:1 are  rounding last_group and four zero map, the same 5
   zero (so 1 reads as zero)             power15 runs
d3 map marks a word whose low byte is    the same 5                   zero map, the same 5
   zero
d4 map bit set by a zero word, never     pw_rewrite                   zero map, pw_rewrite
   cleared
e1 row skip without the first three      no run fails                 no run fails
   slots' term
e2 row skip on two slots of history      6 runs                       row skip, the same 6
f  row buffer named by the filter's read 8 runs                       the bench, 8 runs
   inverted (P11)
g1 map read at the slot's own address,   6 runs                       zero map, the same 6
   not one ahead
g2 sample register gated by the read     6 runs                       the bench, 6 runs
   stage's skip flag, one stage early
h1 the map's group 24 never loads        no run fails                 zero map, 7 runs
   (sign-off's mutant 107)
h2 SRAM enabled for a kernel read left   no run fails                 zero map, the same 7
   out
======================================== ============================ ============================

The runs that fail are these:

- a: workload, backpressure, resets, both last_group runs, pw_middle and
  pw_rewrite.
- b: workload, backpressure, resets, both last_group runs, pw_middle, pw_zero
  and pw_rewrite. b2 the same but pw_zero, whose products are never loaded.
- c, e2, g1 and g2: workload, backpressure, both last_group runs, pw_middle and
  pw_rewrite.
- d2 and d3: the last_group run of rounding_carry, whose kernel holds 1,
  16384 and -8192, pw_middle, pw_dense, pw_rewrite and the last_group run of
  pw_middle.
- f: workload, backpressure, resets, both last_group runs, pw_middle, pw_dense
  and pw_rewrite.
- h1 and h2: workload, backpressure, both last_group runs, pw_middle, pw_zero
  and pw_rewrite.

Without the zero map check, d2, d3, d4 and g1 fail the kernel word check in
the same runs and a fails the lane accumulator check, and d1 passes all 17
runs. Mutant a changes no value at the ports, because a pending carry that
waits for the next loaded product enters the high half with it, and the held
sum's sign and the output's rounding take the carry into account. The plan,
however, keeps the accumulator equal in every cycle to one that loads every
product, and the accumulator check holds it to that. d4 is caught only by the
rewrite run and d2 and d3 by the new cases and the rounding case's reset run.
No run of the workload reaches them.

One mutant survives every run. e1 leaves out the term that keeps the first
L-1 slots of a group (three with the design's four lanes) reading their row.
The term never decides. A group's first slot always reads its kernel word, so
its bit in the zero history is clear, and the slots of a group follow each
other in consecutive cycles with no stall, so that bit is still in the L-1
slots of history up to slot L-1. We proved this for four lanes by
k-induction with SymbiYosys (depth 8, Yices) on a copy of ``ramp_filter`` in
the build folder, in which the map read is replaced by a free value and the
lanes and the output stage by stubs with free outputs. The clock gates pass
the clock, which touches none of the registers that the property reads. The
property is that no row read is left out at a row address above 508, the
slots that the term covers. It also holds above 507, since slot 3 still has
slot 0 in its history, and fails above 506, where bounded model checking from
reset reaches a row read left out in slot 4. The term stays, as the plan
states it.

Sign-off's checks
~~~~~~~~~~~~~~~~~

Sign-off's coverage check of CI's copy of ``gudgeon_133`` with the five runs
gives lines at 95.8% (2,234 of 2,333) and branches at 96.6% (1,104 of 1,143),
and leaves no line or branch of ramp_filter or filter_lane uncovered. Its
mutant check catches 27 of 30 over all modules and 17 of 20 in control logic,
with the survivors that section "Mutants of release 1.5" answers. Three of its
mutants lie in the logic of the power changes. The design's bench catches two
in its resets run, a lane's product_zero flag inverted (6) and skip_read
inverted (94). The third, 107, survives every bench, since it changes only the
power, and sign-off's prover did not try it (the design has a loop or a cell
that it cannot model). Hand mutant h1 is the same change, and the zero map
check fails on it in seven runs. None of the five runs is the first to fail
on any mutant of this draw, which the design's bench catches first wherever a
bench catches it.

What was run
~~~~~~~~~~~~

- ``python3 model/gen_power15_cases.py --out tests/cases/power15``, which
  writes the cases again identically.
- ``make check-rtl`` on the unmutated RTL, 22 runs with 39 checks bound each,
  RTL CHECKS PASS in 624 s, of which the counters' stop run took 371 s.
- The 15 mutants in the simulator as above, each a ``make check-rtl`` of 17
  runs: on a77c62b 15 with the checks, 15 with the bench alone and 6 with the
  earlier checks, and on f2233b9 13, 13 and 6, when the zero map check held
  the first of its rules alone.
- The e1 proof and its failing variants.
- The power probe on pw_middle, pw_dense and pw_zero.
- Sign-off's lock, design, bench, coverage and mutant checks of CI's copy of
  ``gudgeon_133`` (``make ci-config``) at four jobs, alone on the machine, on
  a77c62b's RTL: all pass in 1,147 s (bench 377 s, coverage 575 s, mutants
  1,145 s), with the figures above. The same checks on f2233b9's RTL passed
  lock, design, bench and coverage, and the mutant check stopped before its
  first mutant, because Verilator refused the mutated design with BLKANDNBLK on
  the zero map, which a77c62b rebuilt as a register a group. CI's run of
  71b1f5f took 846.6 s for these checks without the five runs, and CI of
  release 1.5 with them takes 1,532 s in all (release notes, "Release 1.5").

What is not covered
~~~~~~~~~~~~~~~~~~~

- No run strikes ``rst_n`` between a kernel write's load of the map and the
  SRAM's write, or starts filtering before every kernel word has been written.
  The zero map check covers both by its rule, not by a run.
- The reads of the waiting row buffer that P11 leaves out are power alone. A
  mutant that reads both buffers again, as release 1.4 did, changes no value
  and is not a fault. No check counts the reads, but the probe above does.
- A row read that the rule leaves out but that is made (with a longer
  history, say) changes no value and no check sees it. The zero map check
  holds the kernel reads to the rule, and for the row reads only the probe's
  counts show it.
- Kernel rewrites are run with the filter stopped between rows. A kernel write
  while the filter runs is refused (the backpressure run), so the map never
  changes in the middle of a row.
- The runs were not made on netlists here. The simulator ran them at 8.5 ns and
  sign-off's coverage build at 7.5 ns.

Runs left out of CI
-------------------

CI runs sign-off's lock, design, bench, coverage and mutant checks of
``gudgeon_133`` on a copy of the grade's configuration, which ``make ci-config``
writes into ``build/ci/`` with ``scripts/ci_config.py``. The copy leaves out
each ``[[extra_bench]]`` run whose plusargs hold a word of the Makefile's
``CI_LONG_RUNS`` and keeps every other run, so a run added to the committed
configuration enters CI unchanged. The target fails when a word matches no run
or when the copy does not read back as the committed configuration less the
runs it leaves out. The lock and design checks run on the committed
configurations of both grades as well.

One run is left out, the counters' stop run (``+eco1=stop``, 8,547,485 cycles).
The mutant check runs every run twice with no mutant before its first mutant,
and then runs each mutant until a run fails, so the stop run also runs in full
for every survivor. In the CI run of 0f4e988 no mutant was caught by the stop
run or by any other run of the counters' bench, and the stop run took about
170 s twice before the first mutant and then ran for each of the six
survivors. The mutant check took 1,357 s of that CI run's 1,567 s. Coverage
runs on the same copy, and its figures do not depend on the stop run (the
results of ECO 1 above).

``make bench-long`` runs each left-out run once in the simulator on the RTL,
with the grade's 7.5 ns added as sign-off adds it, and fails unless the log
ends in BENCH PASS with no BENCH FAIL and no error reported. It was seen to
fail on the stop run with a watchdog of 20,000 cycles and on a run that
reports an ``$error`` and still ends in BENCH PASS. ``make signoff`` runs the
committed configurations, so the whole sign-off of both grades still runs the
stop run in its coverage and mutant checks.

Note that a mutant caught only by the stop run counts as a survivor in CI and
as caught in sign-off. The present draw has none, but a later draw in the
counters' stop logic can make CI's mutant figures lower than sign-off's.

Both runs below are of ``.ci/run`` on a fresh clone with an empty home folder
and ``CI_JOBS`` at 4, on the shared 15-core machine. The load averages are
from ``uptime`` at the start and the end of each run.

============================== ============ ============ ============ ============
step (runtime table)           0f4e988      cb73f5f      6556f7c      fffbe42
                               with stop    without      reset bench  side by side
============================== ============ ============ ============ ============
sign-off checks (``bench``)    1,358.1 s    654.6 s      844.2 s      741.3 s
stop run (``bench-long``)      in the above 304.8 s      306.3 s      308.9 s,
                                                                      alongside
synthesis                      17.2 s       19.7 s       18.4 s       19.5 s
floorplan to detailed place    19.5 s       24.3 s       19.9 s       24.2 s
equivalence                    19.9 s       22.3 s       20.6 s       26.0 s
early sign-off                 63.4 s       68.0 s       66.7 s       76.6 s
whole run, wall time           1,567 s      1,202 s      1,394 s      1,010 s
load average, start and end    8.57, 13.54  43.43, 32.18 18.02, 2.51  1.18, 1.74
============================== ============ ============ ============ ============

The mutant check went from 1,357 s to 653 s and coverage from 327 s to 276 s,
although the machine carried about three times the load in the second run.
Both runs give the same figures: lines 95.7% (2,201 of 2,300), branches 96.4%
(1,084 of 1,125), mutants 27 of 30 and 17 of 20 with the same six survivors.
The other steps are as before, apart from the lock and design checks of the
committed grade configuration (a few seconds). The reset bench's two runs
(6556f7c, shared with the release run of 1.3.1) added about 190 s to the
sign-off checks, and mutant 95 is then caught (18 of 20). From fffbe42 CI runs
the stop run side by side with the sign-off checks, so CI took 1,010 s (17
minutes) on an otherwise idle machine.

With ECO 2 in the sources, CI's step ``counters`` (``make counters``) takes
the place of ``bench-long``. It runs the model's count check
(``model/check_counts.py``) and then every run of the counters' bench, the
stop run among them, with the RTL checks bound (``make check-rtl`` on that
bench alone, at 8.5 ns), side by side with the sign-off checks. The stop run is
still the one run left out of CI's copy, so CI runs it once, in that step. The
RTL checks after the placement take the design's bench and the reset bench.
The sample run is in the committed configurations, so CI's coverage and
mutant checks run it as well.

======================================== ============
step (runtime table)                     this change
======================================== ============
sign-off checks (``bench``)              846.6 s
counters' bench (``counters``)           464.5 s,
                                         alongside
synthesis                                19.7 s
floorplan to detailed place              21.8 s
equivalence                              25.2 s
early sign-off                           74.2 s
whole run, wall time                     1,122 s
load average, start and end              8.00, 9.99
======================================== ============

The run is of ``.ci/run`` on the worktree with build/ an empty folder and an
empty home folder, ``CI_JOBS`` at 4, on the shared machine. It ended in "ci: 10
passed, 0 failed" with lines 95.7% (2,201 of 2,300), branches 96.5% (1,086 of
1,125), mutants 27 of 30 and 18 of 20, and the survivors 6, 7, 17, 96 and 106
of release 1.4. The model's count check passed its 9 hand cases and 400 random
runs, and the five counters' runs passed with 32 checks bound in each. An
earlier run of the same change stopped after 1,120 s at the floorplan
self-test, which expected the register file's spare group over its region's
edge, where the layout of the folded RTL places all 29 of its cells inside.
The bad settings now put that group under the intake's unit.

With the power changes of release 1.5, CI took 1,532 s on a fresh clone of
1f77bf2 (release notes, "Release 1.5"), of which the sign-off checks took
1,206 s and the steps after them about 316 s. From 928f727 the steps after the
sign-off checks form their own part, ``make ci-layout`` (the flow through
placement with equivalence, the early sign-off, the floorplan and spare-cell
checks with their self-test, the RTL checks in the design's, the reset and
the kernel bench, and the reset crossing check with its self-test). It runs side by side with the sign-off checks and the counters'
bench, since none of the three reads what another writes: the sign-off checks
write build/signoff_ci, the counters' bench build/checks/counters, and the
layout part build/flow, build/equivalence, build/signoff_early,
build/checks/rtl, build/checks/resets_paths.txt and the reset check's
self-test logs in build/checks/selftest. Each part writes its own log in build/ci, and CI fails if
any part fails. The counters' bench and the layout part together take less
than the sign-off checks, so the wall time is that of the sign-off checks,
whose mutant check binds. The copy keeps the five zero-tap runs: a trial
without them (``CI_LONG_RUNS`` with ``+cases=tests/cases/power15``, the
sign-off checks alone at four jobs beside the kit's deck) took 1,127 s against
the 1,147 s of a trial with them on an idle machine, so leaving them out saves
little.

Both runs below are of ``.ci/run`` on a fresh clone of 928f727 with an empty
home folder and ``CI_JOBS`` at 4. The first ran beside the kit's deck on five
cores; in the second only the deck's last table ran, on one core.

======================================== ============ ============
step (runtime table)                     beside the   deck's last
                                         deck         table only
======================================== ============ ============
sign-off checks (``bench``)              1,354.3 s    1,136.2 s
of which mutants                         1,353 s      1,135 s
counters' bench (``counters``)           575.3 s,     428.8 s,
                                         alongside    alongside
synthesis                                31.4 s       22.3 s
floorplan to detailed place              32.7 s       20.5 s
equivalence                              29.5 s       22.4 s
early sign-off                           93.9 s       70.2 s
whole run, wall time                     1,364 s      1,144 s
load average, start and end              5.02, 4.06   1.19, 2.11
======================================== ============ ============

Both ended in "ci: 10 passed, 0 failed", with lines 95.8% and branches
96.6% over every bench (95.2% and 95.4% by the design's bench alone),
mutants 27 of 30 and 17 of 20, the survivors of "Mutants of release 1.5",
and the RTL checks with 39 checks bound in each run. To see CI fail on one
part alone, ``make ci PLACED_DEF=/nonexistent/placed.def`` ran on the same
clone: the early sign-off stopped on the missing DEF, the sign-off checks and
the counters' bench passed, and CI printed "ci: the layout part failed" and
ended with status 2 after 1,096 s.

Release 1.6 adds the view bench's six runs and the stream bench's nine to the
copy, the design bench's eighth run (rv_depth), and the reset crossing check
and its self-test to the layout part. On a fresh clone of 96aaa24 with an
empty home folder, ``.ci/run`` ended in "ci: 10 passed, 0 failed" after
1,065 s: the sign-off checks of the copy 1,059 s (bench 295 s, coverage
478 s, mutants 1,057 s), the counters' bench 261 s and the layout part beside
them, with the release run's own checks on the machine for its first minutes.
Lines 95.0% and branches 95.6% by the design's bench alone, mutants 26 of 30
and 15 of 20 by it.

Mutants of release 1.5
----------------------

The changes of release 1.5 moved sign-off's draw. On the release run of
8a213f5, ``gudgeon_133`` at the release bars caught 26 of 30 mutants and 16 of
20 in control logic (the design's own bench alone, lines 95.2% and branches
95.4%); the working build's whole sign-off of ``gudgeon_133``, with every
extra bench, caught 27 of 30 and 17 of 20. The survivors:

- 7, ``ramp_filter`` issue_last_group never reset: mutant 6 of release 1.3
  above, equivalent by the same argument; the last group check answers it.
- 8, ``intake_fit`` bit 2 of s1_top stuck at 0 in mid_up: mutant 7 of release
  1.3, equivalent (check S1).
- 17, ``gather_enum_base`` phase stuck at 0 in the line gate's enable: as
  release 1.3's mutant 17 (check base line).
- 97, ``intake_sweep`` mac_state bit 1 stuck at 0 in the idle state's hold
  value: mutant 96 of release 1.3, equivalent.
- 108, ``intake_sweep`` start stuck at 1 in the sweep's gate enable: mutant
  106 of release 1.3 (check sweep hold).
- 107, new logic: ``kwr_valid`` stuck at 0 in the enable of the zero map's gate
  for words 384 to 399. Those words are then never marked zero and are always
  read, so every output is unchanged and only the power rises; no bench at the
  ports can see it. The zero map check now also asserts that a row's read of a
  word written as zero since ``rst_n`` is left out but at a group's first slot.
  On a copy of the RTL with this mutant the workload run with the checks bound
  stops at "kernel read of word 399 made, which was written as zero since
  rst_n"; the unchanged RTL passes it with 39 checks bound.
- 26 and 96 survive only at the release bars, where the extra benches do not
  count: the review case rv_edges catches 26 (a constant bit of the
  interpolation's rounding term) and the reset bench's test_mode run catches
  96 (``gather_fifo`` spare_valid never reset), as in release 1.3.

Band framing and pass bounds
----------------------------

Release 1.6 changes two rules of the model (plan and specification, "Band"
and "Passes and the enumerator"):

- Planes. Plane k is valid when 0 < q3 < 2^23 and rdiv(-q_j * 2^16, q3) lies
  in 32 bits for j = 1, 2 and 4. No term is saturated any more. A pass with
  an invalid plane emits nothing and sets GEOMETRY.
- Band fill. ``band_fill`` takes the band stream as it is sent and returns
  each view that a ``band_first`` began, with the rows that arrived whole, and
  the runs of samples that the fill drops. A framing error (``band_last`` on a
  sample other than 511, none on 511, ``band_first`` anywhere but sample 0 of
  row 0, or none there) ends the view, and everything up to the next
  ``band_first`` is dropped, the row with a misplaced ``band_first``
  included. A view with m whole rows runs passes 0 to m-2, and one with fewer
  than two never starts, so its gather set goes to the next view. GEOMETRY
  counts only the passes that run.

Cases under the plane rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The case generators of ``model`` (gen_cases, review_cases with the commands
of the review folders' READMEs, and gen_eco1, gen_eco2, gen_power15,
gen_rounding and gen_view_cases) write their folders of ``tests/cases`` again
byte for byte. Three things bear on the plane rule:

- gather_edges. Planes 196 to 199 of its second view have q3 > 0 and c
  outside 32 bits and are invalid, so that view has 60 invalid planes and 60
  silent passes. None of their passes has a voxel on the detector.
- rv_saturate, in ``tests/cases/review16``. c lies at the edge of 32 bits in
  the last valid plane of one view and the first valid plane of the other
  (9,222 requests, 261 new values saturated), and the two windows lie side by
  side. The review run and the counters' sparse run read it, and
  ``tests/cases/eco1/rv_saturate`` follows it. ``tests/cases/review`` holds
  rv_edges and rv_signs only.
- The bench's plane model (``build_geometry``) follows the plan: a plane whose
  q3 lies outside (0, 2^23) or whose a, b or c leaves 32 bits is zeroed and
  makes GEOMETRY expected, in the design's bench and in the stream bench's
  expected GEOMETRY of a cut view.

Cases and runs
~~~~~~~~~~~~~~

``model/gen_view_cases.py`` writes the cases in ``tests/cases/views``
(described in their folder's README): vw_planes, a whole view of planes that
leave 32 bits from plane 13, vw_steep, a whole view of planes steeper than 2^23 in q3 from
plane 63, and four band streams with framing errors. Three cut a view at
m >= 2, by ``band_last`` early, by no ``band_last`` on sample 511 and by
``band_first`` on a later row, and one cuts two views at m = 0 and m = 1. Each
stream ends in a whole view. The generator stops unless vw_planes requests
voxel 0x000b51 once with GEOMETRY set. With the saturating planes of release
1.5 put back into the model it stops at "vw_planes: a voxel is requested
twice". It also stops unless vw_steep, with the q3 bound left out of the
model, reads a voxel twice (0x80d8e9, in passes 176 and 178) and sets
GEOMETRY with the bound.

The design's bench takes whole views only, and its ``corner`` run ends with
the last expected voxel and does not check GEOMETRY. The view bench
``view_tb`` is the release bench with ``tb/view_streams.svh`` added. It loads
the case itself (the run is set up with ``+gathercase=none``), runs it to the
end of the band stream, checks every request and new value and the ERROR bits
of ``error.hex``, and then clears RUN and waits for STOPPED. Each sample that
the fill must drop has to be taken in the cycle in which it is presented, but
the first of each drop, which may wait one cycle.
The retire check is off in the four streams with framing errors, because it
maps stream row k to row k mod 256 of view k / 256.

Both sign-off configurations list the six runs as extra bench runs, with
``+test=corner +cases=tests/cases/views +gathercase=none +watchdog=400000``,
``+viewcase=<case>`` and seeds 51 to 56. ``make bench-views`` runs them and
fails if any fails.

On the release RTL (7791a7c) every run fails:

=============== ======= =========================================================
case            cycles  first mismatches
=============== ======= =========================================================
vw_planes       140,410 ``vox: extra request 4096 at 000b51``, then the whole
                        window again in pass 53, 4,096 extra requests
vw_last_early   171,029 ``band: sample 2862, dropped after a framing error,
                        waits for band_ready``; ``vox: request 80 address
                        050008, expected 000000``, pass 4 of the cut view
vw_last_missing 170,603 sample 1536 waits; request 32 at 020008, pass 1
vw_first_late   171,058 sample 2050 waits; request 64 at 040008, pass 3
vw_short        400,000 sample 102 waits; the cut view runs on rows never
                        written (``vox: new value 0 (address 000000, old
                        09a6b7ec) is xxxxxxxx``), and the watchdog stops the
                        run with the band at sample 1637 of 133,221 and STATUS
                        0, the gather set taken
=============== ======= =========================================================

The review run of rv_saturate fails on it as well, at ``vox: request 4619
address 00faf4, expected c1fafe``: the release emits pass 100 of the first
view, whose plane 101 has c below -2^31.

vw_steep came with the q3 bound, after the others. On the plane engine
without the bound (13920f7) it fails with 18 extra requests, among them
``vox: extra request 3 at 80d8e9`` and ``extra request 5 at 80d8e9``, and
``ERROR reads 00000000 at the end, expected 00000004``.

On the merged RTL (02fb99d) ``make bench-views`` passes all six runs. The
first dropped sample waits one cycle in vw_last_missing and vw_short, where
``band_last`` is missing on sample 511 and ``band_ready`` follows the row for
the cycle in which the fill takes the error in; no other dropped sample waits.

========================= ======== ========= ======== ======
case                      requests dropped   ERROR    waits
========================= ======== ========= ======== ======
vw_planes                 4,096    0         04       0
vw_last_early             4,176    1,024     10       0
vw_last_missing           4,128    1,024     10       1
vw_first_late             4,160    1,535     10       0
vw_short                  4,096    1,024     10       1
vw_steep                  0        0         04       0
========================= ======== ========= ======== ======

What is not covered
~~~~~~~~~~~~~~~~~~~

- The error sample itself may wait for ``band_ready``, as any sample whose
  target SRAM is not free. Only the samples after it are held to the rule.
- No case has ``band_first`` on a sample other than 0 or a stream that starts
  without ``band_first``. The model handles both.
- No framing error comes with gaps on ``band_valid``, with back-pressure on
  the requests or next to a reset.
- vw_steep has planes with q3 of 2^23 or more from plane 63 on, but no
  voxel of its window lies in the passes before them; a case with requests on
  both sides of the bound was not made.
- The retire check is off where the streams carry framing errors. A row
  overwritten early would show in the new values, which are checked, but a
  breach of the slack alone would not.

Stream rules at the ports
-------------------------

The stream bench ``stream_tb`` is the release bench with
``tb/stream_scenarios.svh`` added, as the reset bench is. The DUT keeps its
own four lanes unless the file list defines STREAM_LANES, which then sets the
DUT's LANES and the bench's row time; sign-off builds its mutants without the
parameter, so the bench passes none by default. It holds two rules at the ports: clearing RUN with rows taken in
(interface specification, "Stream rules", and plan, "Ramp filter") and band
framing errors (plan, "Band" and "View start"). Each run names its scenario
with ``+stop=`` or ``+band=``. Both sign-off configurations list the nine runs
below at four lanes as extra bench runs, and ``make stream-tests`` runs them and
the three runs of the intake case again at eight lanes. It fails unless every
log ends in BENCH PASS with no error line.

Clearing RUN
~~~~~~~~~~~~

The row, sweep and waiting runs send the six rows of the intake case with a
sample in one cycle of ten on average, about 3,800 cycles a row. At each stop
the bench clears RUN, sees a KERNEL and a CONFIG write refused, and polls
STATUS until a bound.
By then every row taken in must have left on ``frow_``, bit-exact with its
``frow_first`` and ``frow_last``, and STATUS must read STOPPED with no busy
bit. The stopped block must accept a CONFIG and a KERNEL write of the values
it holds, keep ``det_ready`` low, send nothing and read the same STATUS for
2,000 cycles. RUN is then set again and the next rows must come out bit-exact.
The last rows of a run are not stopped.

The bound counts from the last sample of the stopped row: 30,000 cycles for
the sweep and the take of the buffer, 576 for the first group, the kernel fill
and the output FIFO, one row time of 262,144/LANES cycles, and 400 for two
STATUS reads. With row k on ``frow_`` and row k + 1 full it counts from the
first sample of row k on ``frow_``: two row times, 576 and 400.

======= ================================ ============================================
run     plusargs                         stops
======= ================================ ============================================
row     ``+rowcase=intake +stop=row      10 to 1,500 cycles after the first sample of
        +seed=51``                       each of rows 0 to 4, at random
sweep   ``+rowcase=intake +stop=sweep    10 to 15,000 cycles after the last sample of
        +seed=52``                       each of rows 0 to 4, at random, with
                                         STATUS.INTAKE_BUSY read set just before
waiting ``+rowcase=intake +stop=waiting  with row k on ``frow_`` and row k + 1 full
        +seed=53``                       (INTAKE_BUSY read clear after its last
                                         sample), for k = 0 and 2; rows k and k + 1
                                         must start 262,144/LANES cycles apart
gather  ``+gathercase=gather_corner      with rows 0 to 3 of the view in the band and
        +stop=gather +seed=54``          no gather set committed
======= ================================ ============================================

In the gather run RUN goes out alone, so the fill takes rows 0 to 3 of the view
and then waits for the gather. Once RUN is cleared, the gather set is written
and committed. Within 30,000 cycles the view must start and make exactly the 86
requests of passes 0 to 2, bit-exact, and STATUS must read GATHER_BUSY with the
set taken. The band port stays closed. RUN is then set again and the view must
run to its end.

A filter that takes a full row buffer only with RUN set fails the row, sweep
and waiting runs at their first stop: STATUS reads 0x00 at the bound, with the
row still in its buffer. A gather whose view start waits for RUN makes no
request in the gather run.

Band framing errors
~~~~~~~~~~~~~~~~~~~

The band runs put rows cut by a framing error ahead of the gather case's band
stream or inside it. From the sample after the error up to the next
``band_first`` the bench counts the cycles in which a sample waits with
``band_valid`` high and ``band_ready`` low. The first sample after the error
may wait one cycle, because the fill sees the error a cycle after it takes the
sample in error, and until then ``band_ready`` follows the row (low for a cycle
after sample 511). No later sample may wait, the drop must
be taken within its length plus 200 cycles, and ERROR.BAND_FRAME must then be
set.
In the four runs on gather_corner, RUN goes out alone and the gather set is
written and committed only after the drop. The case's view follows whole, with
``band_first`` on its row 0, and its requests and new values must be bit-exact.

========== ================================== ====================================================
run        rows cut by the error              expected
========== ================================== ====================================================
overrun    row 0 of 512 samples without       the view after it, bit-exact
           ``band_last``, then a row without
           ``band_first``
short      ``band_last`` on sample j of row 0 the same
           (j from 0 to 510 at random), then
           a row without ``band_first``
refirst    rows 0 and 1 of the case's view,   the cut view runs pass 0 on the committed set (its
           then a row with ``band_first`` on  24 requests), and the view runs whole on a second
           its sample 0                       copy of the set
unfinished row 0 of 101 samples               no ``vox_req_valid`` in the 60,000 cycles after
           (``band_last`` on sample 100),     GATHER_COMMIT and STATUS.GATHER_COMMITTED still set;
           then nothing                       the view then runs whole on that set
cut        view 1 of gather_edges with        view 1's requests of passes 0 to m − 2, then all of
           ``band_last`` on sample j of row m view 0's, and ERROR.GEOMETRY clear
           (m from 60 to 102), a row without
           flags, then view 0 whole, each
           with its own gather set
========== ================================== ====================================================

The plusargs hold ``+test=corner`` and ``+gathercase=gather_corner`` (``gather_edges``
for cut), ``+band=`` with the run's name and seeds 61 to 65. In the cut run
the pass of each request is that of the case's pass map (section "Runs"). View
1 holds requests in passes 58 to 101 and its planes are invalid from plane 200
on, in passes that the cut leaves out, so GEOMETRY must stay clear.

A fill that jumps to the next view on the error and waits there for the gather
keeps ``band_ready`` low after the first samples of the drop, and every band
run fails there. A gather that takes the rows of a cut view as filled starts
the view of the unfinished run within 60,000 cycles, on band SRAM that no row
wrote, and runs passes of the cut run past m − 2.

What is not covered
~~~~~~~~~~~~~~~~~~~

- The runs at eight lanes are not in sign-off, which builds the DUT with its
  default parameters.
- The band runs check the ports only. The values of the pass of the refirst run
  are those of the case's own pass 0, which reads the same rows, and no model
  run of a cut view was made.
- RUN is not cleared while a view runs, nor with the filter and the gather
  busy at once.

Mutants of release 1.6
----------------------

The mends of release 1.6 moved sign-off's draw. The working build's whole
sign-off (ac9ff86) caught 26 of 30 over all modules and 17 of 20 in control
logic with every bench, lines 96.2% and branches 97.0%. By the design's own
bench alone, which binds at a release, it caught 25 of 30 and 15 of 20. With
rv_depth as the bench's eighth run (735a647), sign-off's lock, design, bench,
coverage and mutants checks of ``gudgeon_133`` give 26 of 30 and 15 of 20 by
the design's bench alone, lines 95.0% and branches 95.6%. The survivors over
every bench:

- 7, ``ramp_filter`` issue_last_group never reset, and 8, ``intake_fit`` bit 2
  of s1_top stuck at 0 in mid_up: as in release 1.5, equivalent (last group
  check, check S1).
- 17, ``gather_enum_base`` phase stuck at 0 in the line gate's enable: as in
  release 1.5 (check base line).
- 12, new: the first stage of the request toggle's synchronizer
  (``u_ring.u_handshake.u_req_sync.stage1``) inverted. Each end of the
  handshake now takes the other's toggle level as it finds it after a reset
  and acts only on a change of the level, with the change qualified by the
  up flags. An inverted first stage inverts the level and every change of it
  at once, so the compute end sees the same changes in the same cycles and
  performs the same requests. The mutant is equivalent, and no test can catch
  it; the prover did not try it, because the design holds a loop.
- 98, ``intake_sweep`` mac_state bit 1 stuck at 0 in the idle state's hold
  value: mutant 97 of release 1.5, equivalent.
- 108, ``kwr_valid`` stuck at 0 in the enable of a zero map gate: mutant 107
  of release 1.5, caught by the zero map check of the RTL checks, which the
  sign-off runs do not bind.
- 109, ``intake_sweep`` start stuck at 1 in the sweep's gate enable: mutant
  108 of release 1.5 (check sweep hold).

At the release bars two more survive in control logic, each caught by an
extra bench: 97, ``gather_fifo`` spare_valid never reset (the reset bench's
test_mode run), and 104, a constant bit of the enumerator's step of ``base``
to the next view when a cut view is skipped (the view bench's vw_short).

The release 1.4 counters' note that a read refused while only the compute side
is in reset after ``ring_rst_n`` is not driven no longer applies: ``ring_rst_n``
does not reset the compute side from release 1.6 on.
