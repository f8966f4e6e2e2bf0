Gudgeon-FBP design review
=========================

The plan was broken by working concrete cases through it: budgets recomputed,
area and pin counts set against the floorplan, and each hazard followed cycle
by cycle. Every finding below has its failing case, the fix that the plan now
carries and the test or run that covers it. Test names are the testbench's
runs (``+test=NAME``); layout items name the flow check or the sign-off item.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first moment restarted to 0 but updated with weights 0 to 15, so it
       stayed wrong for the rest of the row after any restart. A ramp
       8192 + 100·p fitted a slope of 6,594 or −2,956 per sample.
     - serious
     - Fixed window positions, newest at 15. A restart loads S0 = x_new,
       S1 = 15·x_new and reads x_old as zero for 15 samples. The fit table is
       indexed by the count of valid samples.
     - model/check_fit.py against a direct least-squares sum at every sample;
       run ``backpressure`` on the intake case (truncated ramps and restarts,
       bit-exact)
   * - R2
     - Every pass spent a cycle on every column. With the volume inside the
       cone a view took 20.55 M cycles against 19.5 M, and the scan 63 s.
     - serious
     - The enumerator clips x on each line to where the slab meets the volume
       window.
     - run ``workload``, FIGURE scan_ms under 60,000
   * - R3
     - The tap chain spent LANES − 1 fill cycles per group, 65,920 cycles a
       row at four lanes against 65,536.
     - serious
     - Downward sweep with lane j on n0 − j. The next group's fill taps are
       captured from lane 0's reads in the current group.
     - run ``workload`` asserts 262,144/LANES cycles per row
   * - R4
     - Weighted samples reach 16.0 but were multiplied as signed 16 bits, so
       9.0 read as −7.18.
     - serious
     - Zero-extend to 17 bits, 17 × 16 signed products, 41-bit accumulators.
     - run ``backpressure`` on the intake case (samples at and above 8.0 and
       up to 16.0, bit-exact)
   * - R5
     - The fill wrote row r+3 into the SRAM still holding row r−1 while the
       last voxels of pass r−1 waited with ``vox_req_ready`` low.
     - serious
     - Each voxel carries its pass. An SRAM goes to the fill only after the
       band-read stage has retired the last pass that reads its row.
     - run ``stall`` (``vox_req_ready`` held low across pass changes while
       ``band_valid`` is high, bit-exact, with a port-level check of the
       retire rule)
   * - R6
     - A compute reset alone in mid-row left the neighbours streaming, and the
       intake took the tail of the row as a new row 0.
     - serious
     - ``det_first``, ``band_first`` and ``frow_first`` mark a view's start.
       Ports stay closed until RUN, then drop input up to the next flag.
     - run ``resets`` (rst_n at several points of a row and of a band fill,
       next whole view bit-exact)
   * - R7
     - Kernel writes were taken between rows, so a load starting in a gap lost
       most of its writes with no trace.
     - minor
     - Kernel writes only while stopped. Any other is refused with 0xC1 and
       sets REFUSED.
     - run ``backpressure``
   * - R8
     - The two row buffers and the kernel SRAM in one north row need
       1,202 um with channels, more than the core is wide.
     - serious
     - u_kernel_ram leaves the north row and stands beside lane 0.
     - floorplan check in CI (macros inside the core with their channels)
   * - R9
     - A 32-entry FIFO capped the gather at 32 voxels per round trip, 61.3 s
       at a 34-cycle round trip.
     - serious
     - 51 entries: 48 for the round trip and three for the skid buffer and
       the registered return. Full rate needs a round trip within 48 cycles,
       stated in the interface and integration notes with the longest read
       latency.
     - run ``workload`` at 48 cycles; run ``slowdram`` at 96 cycles (lower
       rate, exact results)
   * - R10
     - 0.50 mm² for 30,000 cells is low since scan flops alone take 0.318 mm²
       and the kit has no adder cells.
     - minor
     - Area from 63.5 um² per scan flop and 10.5 um² per other cell. The
       outline is derived again from the first synthesis.
     - cell and area counts in runs/
   * - R11
     - SRAM inputs need 0.85 to 0.95 ns of hold at the slow corner, more than
       a register's clock-to-output, so about 316 pins miss hold.
     - minor
     - The macro clocks lead their registers by about 0.5 ns.
     - hold at the slow and fast corners in the sign-off run

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The last voxels of pass 254 wait with ``vox_req_ready`` low while rows 0
       and 1 of the next view are already in the band. Were the new matrix
       taken at that point, they would be projected with it.
     - serious
     - A gather view starts only when the previous view's requests have all
       returned, which implies every stage is empty. ``band_first`` starts the
       band's row count and does not switch the set.
     - run ``stall`` (a second view with its own matrix appended)
   * - S2
     - Nothing marked a shadow set complete, so a view could start with 7 new
       and 5 old coefficients. A host one view ahead could also overwrite the
       gather's matrix before the gather took it.
     - serious
     - Separate row and gather sets, each with a commit bit. A view start waits
       for the commit and clears it. Writes to a committed set are refused and
       set SET_REFUSED.
     - run ``backpressure`` (next set partly written, commit held back)
   * - S3
     - The ring had no packet framing, so after a ring reset in mid-packet the
       tail bytes could be taken as a write header.
     - serious
     - A packet is one unbroken run of valid followed by an idle cycle. After a
       ring reset the node ignores input until valid has been low. A hop-0 run
       of another length than 8 is discarded.
     - runs ``ringreset`` and ``resets``
   * - S4
     - Ring writes during a compute-only reset were consumed and lost without
       a trace, and a read had no defined reply.
     - serious
     - While the compute side of the handshake is in reset, compute accesses
       are answered at once with 0xC1 or 0xC2. RING_STATUS.COMPUTE_READY
       tells the host when the compute side is back.
     - run ``resets`` (0xC1 and 0xC2 during ``rst_n``, COMPUTE_READY)

Review of the area recovery
---------------------------

The area recovery of release 1.1 changes the gather's arithmetic in three
places: coordinates by stepping, the enumerator's plain sums and narrowed
widths, and the pipeline's whole rounded sums from the reciprocal on. The
review read the specification's new subsections and each change's RTL, built
cases against the reference model and ran them on the RTL of each change and
of the merge. No failing case was found. The items below were worked through,
each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - id
     - case worked through
     - covered by
   * - A1
     - Window edges: one column at (255, 255) with a voxel in every pass, a
       4 x 2 x 4 window at the origin, x = 255 on every line with most lines
       empty, a corner window with planes falling in x and y.
     - ``rv_edges`` and ``rv_signs`` (extra bench), run ``corner``
   * - A2
     - A plane's first and last column, and an empty column or line: the
       column base steps once per column and the line base once per line,
       empty ones included.
     - RTL check of the stepped coordinates on every run; ``rv_edges``
   * - A3
     - A stall or a reset in mid-column: the bases move with x, y and z under
       the same stage enables, and reset clears only valid bits.
     - runs ``backpressure``, ``stall`` and ``resets`` with the RTL checks
   * - A4
     - A view start with the previous view in flight and a new matrix, and
       planes 0 to 20 invalid so that the first pass to emit is 21.
     - ``rv_signs``; runs ``stall`` and ``backpressure``
   * - A5
     - The retire rule for band rows, with a voxel in every pass.
     - ``rv_edges`` (1,020 retire checks)
   * - A6
     - W at 2^16 − 2 to 2^16 + 3 and 2^17 − 3 to 2^17 + 2, q = −255, rW at
       32,768 and 65,535, U across 2^26 with iu = 511, negative rounding ties
       of u, fv clamped at both ends and on a pass boundary.
     - ``rv_edges``, ``rv_signs``; ``model/review_pipe_forms.py`` over 7.86 M
       (U, V, rW, r) and 1.80 M (val, rW) combinations; ``model/check_recip.py``
       over every W
   * - A7
     - Widths narrowed by a bound: q in 28 and 36 bits, heights within 41
       bits with a, b and c saturated (about ±509·2^31), line base 29 bits,
       column base 30 bits. Only values stepped past the last line or plane
       exceed a bound, and none of them is read.
     - ``rv_saturate``; RTL checks of the plane values, line starts and
       column heights

Review of ECO 1
---------------

The plan of ECO 1 (the saturation counters) was reviewed against the
requirements and the plan, with cases worked through cycle by cycle. The
faults found and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - "The nearest leaf net of the clk tree" could be a gated leaf (the skid
       flag would load only with FIFO entry 2), the kernel SRAM's early clock
       net, or a leaf already at eight sinks (32 counter bits on one leaf).
     - high
     - A new register's clock is taken only at the clock pin of a register
       that shares its clock in the patched netlist, so gating and polarity
       match and SRAM clock nets are never used. Leaves with eight loads are
       passed over, and registers with no leaf of room within 80 um get new
       leaf buffers of eight sinks, fed from the nearest leaf's parent.
     - ECO stage log (five new leaves); sign-off fanout, skew and port checks;
       own clock check on the ECO's layout
   * - E2
     - A voxel event loaded only on a retire would hold at 1 while
       ``vox_out`` holds, and count one saturated value many times.
     - high
     - Both event registers load on every edge and are cleared by the compute
       reset; the plan now says so and defines a retire.
     - ECO bench, voxel saturation cases; RTL check of the event width
   * - E3
     - A buffer after one inverter of a pair would give the inverted signal
       (SE high in func); the scan enable and scan input of the new registers
       were not said.
     - high
     - Signals are taken only through non-inverting buffers or at a pin of a
       register that shares them. SE and the scan input come from the chain's
       next register.
     - equivalence of the ECO's netlist with the patched RTL; scan shift check
       of the ECO's chains
   * - E4
     - The cone copy builds the saturation test and the adder's carry again,
       and the path table counted the RTL, not the layout.
     - medium
     - Accepted: the copy stops at registers, gates, SRAM pins and ports, and
       duplicates that logic (987 cells). The figures of the layout are in the
       ECO's record and the port check holds ``frow_ready`` to the interface
       specification.
     - port check on the ECO's layout; sign-off port budgets
   * - E5
     - Placing each new cell at the mean of its pins pulls the event registers
       most of the way to the register file.
     - medium
     - New registers stand at the mean place of their own unit's registers;
       gates are averaged around them.
     - ECO stage log; ECO record (distances)
   * - E6
     - "rst_n low gives 0" read as a synchronous clear from the pin.
     - medium
     - The counters and events are cleared asynchronously by the compute
       reset through its synchronizer, with the test-mode bypass.
     - crossings in sign-off; ECO bench reset runs
   * - E7
     - A splice after a synchronizer's first stage, no order among registers
       that share an anchor, one chain grown by 32.
     - medium
     - Synchronizer stages and the ring node are never anchors, and
       registers are taken in order of distance. The chains grow by 0 to 19
       (chain 3 to 1,168).
     - scan shift check of the ECO's chains
   * - E8
     - "Timing is repaired" names no view, margin, mode or corner, and
       antennas are only checked.
     - medium
     - The repair stage times the layout with its fill at slow and fast and
       repairs to 0.12 and 0.07 ns, with every start cell held; antennas are
       repaired with diodes.
     - fill timing check on the ECO's layout; sign-off
   * - E9
     - A read followed by a clear loses the events between them.
     - medium
     - No change: the registers are specified as read, write clears. The
       interface specification says how software reads one view exactly
       (while the units are idle).
     - none (specification)
   * - E10
     - The plan named no tests, proof or sign-off configuration; stopping the
       filter count needs 8.4 M cycles.
     - medium
     - The ECO has its own configuration with a [frozen] table, equivalence
       against the patched RTL and its own benches. The stop at 0xFFFF is
       tested on the voxel count, which reaches it in a short run.
     - ECO's sign-off configuration and benches
   * - E11
     - "Saturated" was not given in numbers: a result of exactly 32,767 at
       GAIN 25 is at the rail without saturation.
     - low
     - The rows give rnd(acc, GAIN) > 32,767 or < −32,768 and old + cont
       > 2^31 − 1 or < −2^31.
     - reference model; ECO bench
   * - E12
     - Counts of registers and sinks were wrong or missing.
     - low
     - 40 registers, 36 ungated and 4 gated, are stated.
     - none (wording)

Review of the 133 MHz grade
---------------------------

The grade's change plan was reviewed against the requirements, the plan and
the interface specification, after the first placed timing at 7.5 ns had named
the paths and before the pipeline changes were written. The reviewer worked
cases cycle by cycle through the voxel FIFO and its credit, the voxel port's
latency, the intake fit's restarts, resets in mid-traffic and the spare cells,
and read no RTL. The change plan took each row as stated in the fourth column
unless the last column, which gives what covers it in release 1.3, says
otherwise (G11, G15, G16, G17).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The plan pushes cont into the 51-entry FIFO when the request is
       accepted, and the main and spare skid registers load through clock
       gates of their own. The enables of the 51 entry gates (accept and
       write_ptr = i) and of both skid gates therefore depend on
       ``vox_req_ready``. The change plan lists only the count, the write
       pointer, the stall and the skid's next state. A gate enable cannot take
       a select in the last gate. It must also settle before the gate's clock,
       which arrives one to three tree levels ahead of the registers behind it
       (gates 4 to 6 levels below the port, gated registers 7 to 8). At 7.5 ns
       the port leaves 2.0 ns inside.
     - high
     - Take accept off every gate enable. Open the gate of entry write_ptr
       whenever the main skid entry is valid, write its cont there in each
       such cycle, and advance write_ptr only on accept. That entry is free,
       because a valid main entry means at most 50 accepted contributions
       (count plus skid at most 51), so it is never the head. Put the two skid
       registers on ``clk`` with accept selecting their D (about 90 bits,
       about 180 cells). Assert count plus skid at most 51 in the RTL.
     - RTL check of count plus skid entries at most 51 and of the head
       register, bound in every bench run (make check-rtl); the port
       check counts one cell after ``vox_req_ready``; sign-off of
       ``gudgeon_133`` (gating and slack)
   * - G2
     - The routed port check of release 1.2 gives ``vox_req_ready`` 0.619 ns
       with 3.0 ns inside, so 7.5 ns leaves −0.381 ns on that netlist.
       Placement at 7.5 ns gives 0.341 ns, a loss of about 0.72 ns, as for the
       register paths. The change plan sets no target for port paths and does
       not estimate what is left after the change. The select still drives
       about 100 D pins (count 6, pointer 6, stall, two skid entries of 24
       address and 20 contribution bits with their valid), which takes three
       buffer levels at a fanout of 8, and the pin may stand anywhere in
       y 136 to 961 um.
     - medium
     - Give port paths the register rule (0.77 ns at placement, G18). Budget
       the changed path in 2.0 ns: pin buffer and wire, fan-out tree, one
       multiplexer, setup and 0.25 ns of uncertainty. Place the pin at the
       skid's y. Hold the port check to the new cell count (one or two in place
       of 8) for both grades.
     - port check at both periods and sign-off's port budgets of
       ``gudgeon_133``; the paths kept 0.67 to 0.70 ns at placement
       (record "133 MHz grade: RTL changes by path")
   * - G3
     - The depth rule (51 = 48 + 3, for the two skid entries and the
       registered return) names no edges. The change plan raises the count on
       accept, while the plan's stall counts contributions in the skid too.
       At full rate the spare entry stays empty, so the reviewer cannot tell
       from the documents whether the third cycle exists and whether the limit
       is 48 or 49 cycles. A registered ready would not remove the port
       select. The valid and address registers must advance in the cycle
       after a transfer, or the accepted request is shown again and taken
       twice. Registering the ready only for the count, pointer and stall lags
       them one cycle, which needs a 52nd entry or cuts full rate to 47
       cycles. At 8.5 ns a 408 ns controller needs exactly 48 cycles, so the
       shared RTL would drop the 8.5 ns grade to 51/52 of full rate.
     - medium
     - Keep the ready unregistered with precomputed selects, as planned.
       State the invariant edge by edge: the count rises on accept, falls on
       the edge after ``vox_in`` is registered, and the registered stall rises
       when count plus skid reaches 51. The pointer's wrap at 51 belongs in the
       precomputed branch. Derive the 48 cycles from these edges.
     - locked bench, run slowdram (a 96-cycle round trip, rate checked) and
       workload at both periods; RTL check of the FIFO invariant
   * - G4
     - The grade keeps 51 entries and the 48-cycle rule. A controller with the
       408 ns round trip that suffices at 8.5 ns needs 55 cycles at 7.5 ns and
       gets 51 requests per 58 cycles. With the whole cube on the detector the
       gather then takes 16.78 M × 58/51 = 19.08 M cycles a view (143 ms),
       about 51.7 s for 361 views, against the grade's 46,200 ms and the
       51.9 s of the 8.5 ns grade. The 45,757 ms figure assumes full rate.
     - high
     - A round trip of at most 48 cycles (360 ns at 7.5 ns) is a stated
       condition of the grade's scan time in the change plan and the
       integration notes. The FIFO keeps 51 entries, because the locked
       testbench and the interface specification hold 51 outstanding
       requests; a 58-entry FIFO would change the interface.
     - none in the bench (the locked controller model keeps 48 cycles); stated
       in the change plan and the integration notes
   * - G5
     - The plan says that above 48 cycles the rate falls to 48 voxels per
       round trip (48/55 = 0.873 at 55 cycles). The change plan gives 51 per
       58 cycles (0.879). The two agree only at 48.
     - low
     - Use 51/(R + 3) for R above 48 in the plan, the change plan and the
       integration notes, once G3 has fixed the 3.
     - none (wording); the plan, the change plan and the integration notes give
       51 per round trip plus three cycles
   * - G6
     - No planned change touches the cycle from the ``vox_in`` register to
       the ``vox_out`` register (head select, 32-bit add, sat32 and the
       saturation event), but its slack at 7.5 ns is not given and it is
       absent from the placement table. If it misses, a stage is not
       available. The requirements allow four cycles, but the interface
       specification fixes two and the controller writes back in its own
       fixed slot. A registered head must serve a round trip of one cycle,
       since the interface gives no minimum latency. A stage between the
       ``vox_in`` register and the retire adds a held cycle and moves full
       rate to 47 cycles. Moving the contribution's last rounding behind the
       FIFO to relieve ``contribution_13`` (0.608 ns) would lengthen this
       cycle.
     - medium
     - Quote this cycle's slack and hold it to the rule. If it binds, prefetch
       the head into a register with a bypass for an entry written in the same
       cycle, and add no stage. Keep all contribution arithmetic ahead of the
       FIFO.
     - FIGURE voxel_latency_cycles 2 in every bench run at both periods; sign-
       off slack of ``gudgeon_133``
   * - G7
     - The fit keeps 0.813 ns, 0.04 ns above the 0.77 ns of G18, and waits
       for routing to show it binding, when a rework costs a whole layout
       iteration. The likely restructures fail concrete cases. (a) With the
       restart select taken off the end and applied at the next feedback, the
       captures read the unselected sum. With x[0] = 5000 high and x[1] = 100
       low (m0 = 1), the left fit captured after sample 0 gets
       sat24u(S0 of the previous row's window + 5000 − x_old) in place of
       5000. A low x[382] and high x[383] do the same to the right fit with
       n = 1. (b) S1 formed in parallel as S1 − S0 + (15·x_new + x_old) is
       exact only while S0 does not saturate. From a loaded S0 = 5 with
       x_old = 100 and x_new = 0, S0' = 0 and S1' = S1, but the parallel form
       gives S1 + 95.
     - medium
     - The fallback is settled in the change plan: operands of S0, S1 and n
       zeroed by the early restart (S0 = x, S1 = 15x, n = 1, also for restarts
       in samples 0 and 1), never the restart select off the end or a parallel
       S1 that ignores S0's saturation. It is built only if the fit falls
       under the placement rule after the other changes.
     - the fit stays as written (0.773 ns at placement, met after the tree);
       the fallback was built, proved equal to it and placed worse
       (record "133 MHz grade: RTL changes by path")
   * - G8
     - The change plan does not say what the new state resets. If a moved
       lane enable or result hold sits on a gated register without reset,
       ``rst_n`` in cycle 511 of a group leaves it set, and the first edge
       after release pushes a garbage group into the output FIFO, so
       ``frow_valid`` rises before any row. A precomputed value kept in a
       register of its own (count + 1 beside the count) resets to 0 in place
       of 1. The bound checks of the new stages compare garbage unless
       qualified by valid. At 7.5 ns the 256-cycle minimum of ``rst_n`` is
       1.92 us, and the controller's 200 cycles of 8.5 ns are 227 cycles, so
       reads issued before the reset still return inside it, with 29 cycles to
       spare in place of 56.
     - medium
     - State that the valid bit of each new stage and each moved enable are
       reset asynchronously, and that partial products, skid and FIFO data
       are not. Form precomputed values from the reset registers, never in
       registers of their own. Qualify the new checks by valid. Give the reset
       length for both periods.
     - bench runs resets and ringreset at both periods; four-state reset check
       (make check-xprop) on RTL and netlist
   * - G9
     - About 8,700 ``clk`` registers after the changes need five levels at a
       fanout of 8, about 1,240 buffers. In ``shift`` they must be reached
       within 7.5 ns, against 7.18 ns on release 1.0. The plan does not say
       that repair keeps off the tree, that its root is the test-mode bypass
       output (one net for both modes), that it includes the register file's
       four clock gates and the handshake's AND gate, or that a leaf keeps a
       free pin. A leaf at eight loads leaves a metal fix no reset connection
       within the fanout limit.
     - low
     - Build one tree a domain from the bypass output, keep repair off it, aim
       it at a stated delay well inside the recovery check and the shift
       limit, and leave one pin free on the leaves near spare flops.
     - reset trees in the placement stage, kept dont_touch (plan "Reset
       trees"); sign-off recovery, removal and the shift max delay
   * - G10
     - The change plan gives no count or mix of spare cells and refers to a
       table in the plan that does not exist. "Every unit's region" is
       undefined, because the placer is given no regions. Cells inserted
       after global placement land in the soft-blocked channels or displace
       placed cells unless their places are given.
     - medium
     - Add a table to the plan with the number and kinds of spare cells for
       each area, the areas as coordinates inside the placed units and
       outside the channels, and a total.
     - plan "Spare cells" with its table; floorplan check counting the groups
       (make check-floorplan) and its self-test
   * - G11
     - Spare flops on the clock net with tied inputs are registers outside
       full scan unless stitched, and lengthen a chain if stitched. A tied
       reset pin leaves a metal fix no reset (G9). With no spare clock gate a
       fix adds a gated register only with a hold multiplexer a bit. Antennas
       are repaired with diodes, which a metal-only fix cannot add, and the
       fill over Metal1 to Metal5 must be redone round new wires. The
       equivalence check meets registers with no RTL counterpart. The
       requirements ask that every cell serve the function.
     - medium
     - Make the spare flops scan flops stitched into the nearest chain, with
       reset on a reset leaf and D on a tie of its own. Add spare diodes or
       plan jumpers to Metal5. Declare the spares to the equivalence check as
       unmatched and fail on any other unmatched register. Give the plan's
       reason for spares against the requirement, and say which fixes they
       serve (a gate, a polarity, a few bits of ungated state) and which need
       base layers.
     - spare flops are scan flops stitched into the chains (own scan check);
       equivalence of the placed netlist; their resets are tied, which a
       metal fix cannot change (README, open items)
   * - G12
     - The retire rule names "the band-read stage". If the read and capture
       stages move one later while the retire still looks up to the old
       index, the fill can overwrite a row in use. Case: the last voxel of
       pass 37 waits at the new read stage with 51 held, the enumerator is in
       pass 38, and row 41 (band SRAM 1, like row 37) is offered. Row 37
       retires, row 41 overwrites it and the voxel interpolates row 41. A
       voxel between read and capture is not covered either. The plan says
       DOUT holds while no read is issued but not that it holds over a write,
       and a stalled voxel's data is reloaded from DOUT each cycle.
     - high
     - Derive the retire's stage set from the read stage's index in one
       place, and carry the pass number and the detector test into the new
       stage. State that DOUT holds over a write, or extend the protection to
       the capture stage.
     - RTL check that no fill write reaches an SRAM holding a row of a voxel
       from stage 0 to the capture stage, in every bench run; review
       case rv_signs, which caught the sign fault of the new stage
       (record "133 MHz grade: layout runs")
   * - G13
     - A gather view starts when the last voxel of the previous view has left
       the U/V/W stage. If the P × z sum is split over stages 0 and 1 and
       stage 1 still reads p_j3, that voxel can be in stage 1 when the next
       view takes its set, and its U, V and W mix two matrices. The bound
       checks of on_range, fraction, U and V at stages 0, 2 and 5 name stages
       that move.
     - medium
     - Name in the view-start rule the last stage that reads P, or register
       every P product before stage 1. Move each check with its value.
     - the view start waits for the whole pipeline to empty (gather, comment at
       ``pipe_empty``); bench runs with consecutive views (workload,
       review cases)
   * - G14
     - Two registered partial products are a stage in both variants, not
       only in the fallback. With the enables unchanged, the product of cycle
       511 of group g, h·x[0], is accumulated in cycle 0 of group g+1. Each
       output then carries the previous group's x[0] term in place of its own,
       an error of x[0] times a difference of two taps. x[0] is the left
       extension at d = 64, zero unless the left end is truncated and its
       cylinder reaches that far, so benches on plain rows pass.
     - high
     - Move the accumulate, clear and result-hold enables one cycle later in
       both variants, and hold the product registers with the lanes on a
       stall.
     - bench runs workload (row 3, x[0] = 4140) and backpressure (x[0] = 6814
       and 59063), which fail with the enables left unmoved; RTL check
       of the lane stages
   * - G15
     - Kernel and CONFIG writes are accepted with RUN clear, the intake idle,
       no full buffer and the output FIFO empty. A buffer in the filtering
       state is not named, and the FIFO is empty for most of a group. After
       RUN is cleared mid-row, a GAIN write can be taken while the row
       finishes. With a product stage, the last group's sums also stay in the
       lanes for a cycle after the last read.
     - medium
     - Add "no buffer filtering" and "lanes idle" (no product, sum or held
       result) to the stop condition.
     - RTL check of the filter's stop condition with the new stages; the locked
       bench clears RUN only after traffic ends, so no run meets a stop
       with work in flight
   * - G16
     - Band and row SRAM DOUT registers have 0.198 ns at placement. By the
       change plan's own rule the lead must lift them to 0.75 ns, but the
       routed leads of 0.408 ns (u_row_ram0) and 0.472 to 0.533 ns (band
       SRAMs) give 0.606 to 0.731 ns, and the clock check's floor of 0.3 ns
       gives 0.498 ns. The plan's SRAM read path leaves about 1 ns at 8.5 ns,
       so about none at 7.5 ns, under the 0.1 ns of the filled layout. Eleven
       DOUT bits carry a repair buf_1, and the access is 6.45 ns in the plan
       and 6.72 ns in the change plan.
     - high
     - Raise the lead aim to about 0.9 ns (window 0.7 to 1.1 ns). At 7.5 ns
       SRAM input setup (1.7 ns at the built lead) binds near 2.2 ns of lead
       and DOUT hold at fast (1.9 ns) near 2.4 ns. The SRAM input hold repair
       (0.63 − L) falls to zero. Keep repair off the DOUT nets.
     - own clock check with the window 0.6 to 1.0 ns (the aim became 0.8 ns,
       since only the tree's first levels come that early); sign-off
       setup and hold of the DOUT registers at both grades
   * - G17
     - The table lists the filter output partial sum (0.538 ns), the column
       base ``a_base_v`` (0.583 ns) and ``contribution_13`` (0.608 ns) below
       0.75 ns with no change. Only the worst endpoint of a group is shown,
       the report stopped at 1,581 endpoints, and the number below 0.75 ns is
       not given. The counters' increment is "not expected to bind" with no
       figure.
     - medium
     - List every endpoint under the rule from an unbounded report with a
       change or a reason, and make the rule a check on the grade's
       placement.
     - the placement stage's report and the records list the endpoints under
       the rule; no flow check fails on them
   * - G18
     - 1.003 − 0.331 = 0.672 ns, and with the 0.1 ns fill target 0.772 ns, not
       0.75 ns. The worst slacks at placement and with fill belong to
       different endpoints, so their difference is not the loss of any one
       path, and a single endpoint can lose more. Port and SRAM paths are
       outside the rule.
     - medium
     - Match the endpoints of release 1.2 at placement and in the filled
       sign-off, take the largest loss for each class (register, port, SRAM),
       and state the rule per class.
     - record "133 MHz grade: layout runs" (stage by stage figures of each run)
   * - G19
     - At 7.5 ns the routed 0.853 ns of ``band_valid`` becomes −0.147 ns. The
       change plan moves only the next ``ready``. ``band_valid`` also drives
       the slot pointer and count, the accept-side row position and the
       enables of the input slots' clock gates, with no figure for any.
     - medium
     - Give each of these endpoints the precomputed select or its routed
       slack, and take ``band_valid`` off the slot gate enables where a slot
       can be written ahead of its sample.
     - port check (two cells after ``band_valid``) and sign-off port budgets of
       ``gudgeon_133``; RTL check of ``band_ready``
   * - G20
     - "A few cycles a pass" misses stages paid per line. The gather takes
       255 × 256 × (256 + 3) = 16.91 M cycles a view, so one more cycle at
       each line switch adds 65,280 cycles a view, 176.7 ms a scan at 7.5 ns,
       40% of the 443 ms between 45,757 and 46,200 ms. The line base is such
       a stage, since its two-phase load sets the per-line overhead of three
       cycles. A filter bubble of one cycle a group adds 32,768 cycles a view,
       hidden while the filter (16.81 M) stays under the gather, and visible
       from four cycles a group.
     - medium
     - State for each change where its latency is paid (voxel, line, group,
       pass or view) and add the costs against 443 ms.
     - FIGURE scan_ms 45,757 at 7.5 ns, unchanged; the added stage is paid per
       pass and view
   * - G21
     - The change plan says nothing of power. Static IR drop follows the
       average current, which rises by 133.3/117.6 = 1.134 with the clock
       before the added registers and buffers. A drop above 2.65% at 8.5 ns
       misses the 3% per rail at 7.5 ns.
     - medium
     - Run static IR on the grade's layout with the sustained workload's
       activity at 7.5 ns and report both grades.
     - power and drop in sign-off of ``gudgeon_133`` at 7.5 ns
   * - G22
     - The SRAMs' minimum cycle time and clock pulse widths at the slow corner
       are not compared with 7.5 ns and its 3.75 ns halves, which the feed and
       pin buffers distort. An access of 6.45 to 6.72 ns leaves little room.
     - medium
     - Quote the macros' minimum period and pulse widths at slow and the duty
       cycle at their clock pins.
     - pulse width and minimum period checks in sign-off's slack of
       ``gudgeon_133``
   * - G23
     - Several figures do not carry over. The requirements give the voxel
       budget as 5.5 ns and as 65% of the period, 4.875 ns at 7.5 ns. The
       ring's first response byte after 8 or 9 ring_clk cycles depends on the
       compute clock. The 138 clock gates, 14 stage gates, chains of 1,149
       and the port check's cell column change with the new stages. Release
       1.3 changes the frozen RTL (ECO 1 folded in, new stages) but keeps the
       1.1 outline. The change plan cites a plan section "SRAM clock leads",
       which is titled "SRAM clocks".
     - low
     - Say the grade keeps 5.5 ns because the controller's delays are fixed
       in ns. Measure the ring response at 7.5 ns. Give the grade's figures
       beside those of 8.5 ns, record release 1.3 as a new freeze with its
       reason, and say what becomes of the ECO 1 flow.
     - integration notes and plan at both periods; ring timing runs (ringreset)
       at 7.5 ns


Review of ECO 2
---------------

ECO 2 (a read clears the saturation counts) was reviewed against the
requirements, the specification change and the ECO's plan, with the cases of
reads that do not reach the host, the handshake's timing at both periods and
the rewired gates worked through. The reviewer checked the rewired netlist
against the patched rule with random vectors and the decode gates over every
address, simulated the patched register file, ring node and handshake at 8.5
and 7.5 ns, and found the change and its rewiring sound. The faults it showed
were in the checks, the stage script and the documents:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - The spare check did not know the used spare: on the ECO's final DEF it
       failed with ``spare_regs_buf_0/X, spare_regs_buf_0/A`` not tied, and
       the list that the plan named did not exist.
     - medium
     - The check takes a committed list of used spares
       (``eco/eco2/spares_used.txt``: the buffer's input on ``net3716`` and
       output on ``eco2_clear_request``), checks those as connected and every
       other spare as tied, and must fail on a listed spare left tied and on an
       unlisted spare in use.
     - ``make check-spares`` in the own checks of ``gudgeon_133_eco2``, with
       its self-tests
   * - F2
     - The stage sorted the candidate spare buffers by group and then by
       distance, so distance decided: a ring buffer 150 um away would have won
       over the register file's own at 235 um.
     - low
     - The sorts are swapped, so the group decides and distance breaks ties.
       On 1.3.1 the register file's group is also the nearest, so the choice
       is unchanged.
     - the stage's log (``spare_regs_buf_0 of group regs``)
   * - F3
     - The plan named ``write_cycle``'s other loads as the error register and
       the refusal logic, and the request's drivers as ``buf_1`` cells from
       ``rebuffer3707`` to ``rebuffer3716``.
     - low
     - The plan names the loads (two into the error register, two enables of
       the shadow sets' clock gates) and the request's chain, with its
       inverter pair.
     - none (wording)
   * - F4
     - The integration notes put the new clear rule into release 1.3's
       register table, and said a read caught by ``rst_n`` gets 0xC2 where the
       specification also allows 0x82.
     - low
     - Release 1.4 has a section of its own with the registers and the
       software's rules; 1.3's table is as it was.
     - none (wording)
   * - F5
     - "Every event is counted in exactly one read's value or in the count
       that remains" is false after a write or at the stop at 0xFFFF.
     - low
     - The sentence carries its conditions: between resets, with no write,
       and while the count never stood at 0xFFFF when an event came.
     - counters' bench, view sampling run (values summed over the run equal
       the model's events)
   * - F6
     - A read discarded as MALFORMED was missing from the table of reads that
       do not reach the host; the procedure for one view's count was dropped;
       the access column still read "R, W", so a dump tool would take the
       registers as safe to read.
     - low
     - A MALFORMED row (count not cleared), the procedure (one read of each
       count once the view has ended, no write), and access RC, defined below
       the register table.
     - none (specification)

Review of the power plan (release 1.5)
--------------------------------------

The power plan of release 1.5 (the record "Power of release 1.4" with its
ranked changes, the plan's zero taps and row buffer reads, and the gating of
registers that another branch had begun) was reviewed against the requirements
and the plan, with scan, the resets, both modes, the gating next to the SRAMs
and the ring handshake worked through. The reviewer also ran short
simulations: the rows-only workload, the four-state run, a lane count of eight
on a copy of the RTL and of 1.4's, three generated kernel cases and a mutant of
the zero map, and a synthesis of the filter alone. Changes P1, P8 and P11 gave
the right results with four lanes in every case tried. The faults:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P-R1
     - The gating branch put the port input registers (P9) on gates enabled by
       ``vox_in_valid`` and ``det_valid``, and the filter's output word and
       skid buffer (P2) on a gate enabled through ``frow_ready``. At 7.5 ns
       those ports keep about 0.46 and 0.72 ns of setup, from which the gate's
       lead over its registers and the latch's setup would come; the ruling
       of the third review (G1) keeps port paths to one gate.
     - high
     - None of the gating branch's changes (P2 to P7, P9) is in release 1.5.
       The goals are met by P1, P8, P10 and P11, and each of the others would
       need its don't-care statement, its RTL check and, where it keeps every
       register, its equivalence proof first. G1 stands.
     - ``make check-ports`` and the fill timing check at 7.5 ns on the release
       layout
   * - P-R2
     - With LANES = 8 the row read was left out on a history of three slots
       and after the third slot of a group, where a sample meets eight lanes'
       taps: 10 filtered samples wrong in the rows-only workload.
     - medium
     - The history is L−1 slots deep and the first L−1 slots of a group read
       (a77c62b). The bench assumes four lanes, so no run at eight was made
       with the fix.
     - RTL check that a row read left out meets only zero taps, written for
       any lane count; design bench and RTL checks at four lanes
   * - P-R3
     - The record's P8 line proposed a kernel extent; the RTL builds a map of
       512 flops with 32 gates, about 4% more cell area inside the frozen
       outline, and its select toggles in every filter cycle.
     - medium
     - An extent cannot shrink safely without knowing every word above it,
       and the SRAM keeps the kernel through ``rst_n``, so the map stays. Its
       cells and power are counted in the record "Power recovery layout".
     - sign-off's power of the release layout; cell counts
   * - P-R4
     - Reading the map one slot ahead was the filter's latest path in
       synthesis (0.005 ns to spare on synthesis's estimate).
     - low
     - Measured on the routed layout: +0.58 ns at 7.5 ns, slow corner, against
       +0.20 ns for the worst path of the block; no change.
     - sign-off's slack check in both grades
   * - P-R5
     - No test clears a map bit by rewriting a zero word as nonzero: a mutant
       whose bits never clear passed every run but a case with a longer kernel
       written after a shorter one.
     - medium
     - Generated kernel cases with rewrites, holes and resets, run as an extra
       bench of both configurations (verification plan, release 1.5).
     - kernel bench runs, RTL checks bound
   * - P-R6
     - The gating branch's P2, P5, P7 and P9 change registers' values in
       cycles where nothing reads them, and P3 relies on the SRAM models'
       DOUT holding without a read, which the equivalence check, comparing
       macros at their pins, cannot see; no other proof was planned.
     - medium
     - Not in release 1.5 (see P-R1). P1, P8 and P11 change register values
       too; each has RTL checks against a copy that loads every product and
       makes every read, seen to fail on mutants.
     - RTL checks in every bench run of ``make check-rtl``
   * - P-R7
     - The estimates reached the goal only with P6, P5, P2 and P3 built too.
     - low
     - Measured before the rest was built: P1, P8 and P11 with the clock tree
       for power (P10) take sign-off's power to 41.84 mW at 8.5 ns and
       46.67 mW at 7.5 ns on the same workload (record "Power recovery
       layout", third run).
     - sign-off's power goals in both configurations
   * - P-R8
     - ``row_skip`` was used before its declaration, which a strict front end
       refuses.
     - low
     - Declared with the pipeline's control signals (a77c62b).
     - none; the filter was elaborated once with Yosys's SystemVerilog front
       end (read_slang), which passed
   * - P-R9
     - Control state with an asynchronous reset on gated clocks, against the
       plan's rule: the zero map, and the gating branch's output flags and
       sweep registers.
     - low
     - The map is recorded as the one exception, with its reason; the
       branch's registers are not in 1.5.
     - reset bench and four-state runs on the RTL and the netlist

Review of the mends of release 1.6
----------------------------------

The four changes of release 1.6 (filter and view start with RUN clear, band
framing recovery, plane validity, the handshake's resets) were worked through
by hand against the plan and the RTL, with a random search of legal matrices
in the model for swapped pass bounds. No serious or medium fault was found.
The bound that keeps consecutive bounds apart was rederived with the rounding
errors of both planes and holds for every voxel with W of 2^16 or more; the
search found swaps only where W is 22,869 or less, off the detector.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-R1
     - A KERNEL write is taken and the SRAM word written, and ``rst_n`` falls
       one clk cycle later, before the acknowledge toggle reaches a ring_clk
       edge. The node answers 0xC1, which the specification called a refusal,
       though the kernel SRAM keeps the word through the reset.
     - minor
     - Interface specification, "Ring protocol": a 0xC1 for a request caught
       by a compute reset does not tell whether the write was taken, and the
       host writes a KERNEL word again. Exactly one response is still given.
     - none at the ports; the design bench's ringreset run covers registers
       that ``rst_n`` clears
   * - M-R2
     - A framing error, then RUN cleared: ``band_ready`` stays low until RUN
       is set again, where the text said it stays high up to the next
       ``band_first``.
     - minor
     - The plan, the interface specification and the integration notes say
       "while RUN is set"; RUN closes the port as at a row boundary.
     - none; the band runs keep RUN set through the drop
   * - M-R3
     - A RING_STATUS read 40 ns after ``rst_n`` falls still reads
       COMPUTE_READY = 1, against "reads 1 only while both ends are up".
     - minor
     - The plan allows the 2 or 3 ring_clk cycles of the synchronizer; a
       request launched then is answered 0xC1 or 0xC2 through the lost path.
     - reset bench and the design bench's resets run
