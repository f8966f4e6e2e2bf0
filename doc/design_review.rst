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
