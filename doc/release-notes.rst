Gudgeon-FBP release notes
=========================

Every release of the block ``gudgeon`` is one commit, signed off from a fresh
clone of it with build/ empty. The newest release comes first. Each section is
kept as it was written while its release was current, so a later finding
about an older release appears under the release that found it.

Release 1.6
-----------

Release 1.6 is release 1.5 with four faults of its function mended and a new
layout in the same outline. ``gudgeon`` (8.5 ns) and ``gudgeon_133`` (7.5 ns)
sign off the same RTL, layout and GDS, with the power goals of 1.5 in their
configurations.

What changed
~~~~~~~~~~~~

- The filter takes a full row buffer, and the gather starts a view whose rows
  0 and 1 are in, whether RUN is set or not. Clearing RUN left a completed row
  unfiltered and STOPPED never came.
- Band framing errors (plan, "Band"). The fill drops input up to the next
  ``band_first`` with ``band_ready`` high, but for one cycle at most right
  after the sample in error, and writes no SRAM. A view cut at row m runs
  passes 0 to m-2, and one cut before row 2 never starts and leaves the
  committed gather set for the next view. Before, the fill held
  ``band_ready`` low until the gather had run the cut view, and a view could
  start on band rows that never came.
- Planes (plan, "Passes and the enumerator"). A plane is valid only when
  0 < q3 < 2^23 and a, b and c fit in 32 bits. Saturated coefficients, and
  rounding on planes steeper than 128 detector rows a voxel, could make the
  bounds of two passes cross, and a voxel was then read twice in a view.
- Resets (plan, "Clocks, resets and modes"). Each end of the ring handshake is
  cleared by its own domain's reset alone and learns of the other's through a
  synchronized up flag. The answer flag that ``rst_n`` cleared asynchronously
  fed ring state that only ``ring_rst_n`` clears, and the request pulse that
  ``ring_rst_n`` cleared fed the register file.
- Flow. The global route no longer puts a diode at every SRAM pin and every
  gate that an SRAM drives, since the SRAM LEFs state their antenna areas; the
  repair stage times the layout with the fill that it gets; the comment at
  the SRAM clock taps gives the 0.8 ns aim that the code uses.
- Tests. The stream bench (``tb/stream_tb.sv``: RUN cleared with rows and
  views taken in, band framing errors at the ports; ``make stream-tests`` at
  four and eight lanes), the view bench (``tb/view_tb.sv``, six model-checked
  cases in tests/cases/views; ``make bench-views``), the reset crossing check
  (``make check-resets``, in the own checks and CI), the model's plane and
  band rules, rv_saturate of the new rule and rv_depth in tests/cases/review16,
  and rv_depth as an eighth run of the design's bench.
- Documents. The interface specification, the plan and the integration notes
  answer the review at the ports: the host's wait after ``ring_rst_n``, the
  refusal and 0xC0 latencies, STOPPED, commit bits, stream holds, rounding
  and others.

Figures against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the whole sign-off of the working build (runs/signoff.csv, written by
``--record``, at ac9ff86, whose RTL and layout the release commit keeps) and
its own checks, against release 1.5's release run.

=============================== =================== ===================
figure                          release 1.5         release 1.6
=============================== =================== ===================
power at 8.5 / 7.5 ns           41.64 / 46.45 mW    42.11 / 46.97 mW
workload energy, 8.5 / 7.5 ns   123,601 / 124,372   124,994 / 125,785 nJ
setup at 8.5 / 7.5 ns           +1.296 / +0.296 ns  +1.255 / +0.255 ns
hold, fast                      +0.110 ns           +0.111 ns
setup with the fill, 7.5 ns     +0.266 ns           +0.238 ns
hold with the fill, fast        +0.113 ns           +0.102 ns
clock slew at typical           106.9 ps            112.2 ps
synthesized / placed cells      57,603 / 67,431     57,575 / 67,671
antenna diodes                  at the SRAM pins    0
wire                            3,199,509 um        3,143,130 um
static drop, 8.5 / 7.5 ns       0.108 / 0.122%      0.126 / 0.144%
timing exceptions               24                  32
scan_ms at 8.5 / 7.5 ns         51,858 / 45,757     51,858 / 45,757
=============================== =================== ===================

The power rises by 0.47 and 0.53 mW with the new layout and logic, within the
goals of 43.5 and 48.5 mW. The eight new exceptions, four in each mode, bound
the two up flags' synchronizers as the toggles' are bound, each with its
reason in the SDC. Release 1.5's diodes were not counted apart; the 1.3
layout had 466 (plan, "Cell budget").

Release run
~~~~~~~~~~~

From a fresh clone of 4c1b603 with build/ empty: ``make gds grade-design``
(238 s), ``make -k -j2 signoff GRADE_SIGNOFF_ARGS=--release`` (1,673 s),
``make handoff`` (21 s) and ``make handoff-readback``. SIGNOFF PASS for
``gudgeon`` (30 checks, record included) and for ``gudgeon_133`` at the
release bars (30 checks), with 26 of 30 and 15 of 20 mutants and lines 95.0%
and branches 95.6% by the design's own bench; every own check passed in both
grades. The final DEF equals the working build's byte for byte and the GDS is
identical in layout. The kit's full deck ran on the working build's GDS: all
40 tables ended in 4,867 s, with only the SRAMs' 2,304 offgrid pins and
TM1.c and TM2.c.

The hand-off's timing read-back fails in both grades on 36 of 1,456 arcs, the
``ring_clk`` inputs at the slow corner, which lie 20.3 to 23.4 ps from the
block's flat timing against a bound of 5% or 20 ps; the supply and typical
read-backs pass (record "Release 1.6").

CI (``.ci/run``) on a fresh clone of 96aaa24 with build/ empty and an empty
home folder: "ci: 10 passed, 0 failed" in 1,065 s, with the view and stream
runs in the sign-off checks of the copy and the reset check in the layout
part.

After the release, the locked bench's plane model, the gather_edges summary
and the review folders follow the plane rule (76ac7cf); the RTL and layout are
unchanged, and both grades sign off at that commit with the same figures
(record "Locked files under the plane rule").

Release 1.5
-----------

Release 1.5 is commit 8a213f5: the function of release 1.4 with ECO 2 folded
into the sources, on a new layout in the same outline, with at least 10% less
power in both grades on release 1.4's workload (the design bench's
``workload`` run, typical corner, ``func``, no window). ``gudgeon`` (8.5 ns)
and ``gudgeon_133`` (7.5 ns) sign off the same RTL, layout and GDS, with the
power goals in their configurations.

What changed
~~~~~~~~~~~~

- ECO 2 is in the sources: a read of FILTER_SATURATED or VOXEL_SATURATED that
  the register file takes clears the count (interface specification,
  "Saturation counts"). Its patches, configurations and metal-only stage have
  left the head; its generated case stands in tests/cases/eco2 with a README.
- Zero taps (plan, "Zero taps"; changes P1 and P8 of the record "Power of
  release 1.4"): a lane holds its product stages for a zero tap; a map of
  kernel words written as zero since ``rst_n`` leaves out their kernel reads,
  and row reads whose lanes all meet known-zero taps.
- Only the row buffer that the filter reads is read (P11).
- The clock tree is built for power (P10): its leaves aim at 160 ps of slew at
  the slow corner, and are mostly buf_2 and inv_2 in place of buf_4 and buf_8.
- The spare stage tests a group's whole block, so every group lies in its
  unit's region; the register file's exception is gone.
- The RTL check of the saturation counts derives the taken request from the
  ring handshake, not from ``reg_ack``.
- New RTL checks (lane accumulators against a copy that loads every product,
  the kernel word against a copy of the SRAM that makes every read, the zero
  map, row reads left out), a kernel bench with rewrites, and zero-tap cases in
  tests/cases/power15, as extra bench runs of both configurations.
- The sign-off runs and the kit's deck record their peak memory
  (``build/memory.txt``), and ``make signoff`` takes ``GRADE_SIGNOFF_ARGS``
  for the release bars on ``gudgeon_133``.

Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the whole sign-off of the working build (runs/signoff.csv, written by
``--record``) and from release 1.4's release run; the record "Power recovery
layout" has the tables by group and unit.

=============================== =================== ===================
figure                          release 1.4         release 1.5
=============================== =================== ===================
power at 8.5 ns                 48.38 mW            41.64 mW (−13.9%)
power at 7.5 ns                 53.89 mW            46.45 mW (−13.8%)
workload energy, 8.5 / 7.5 ns   143,619 / 144,317   123,601 / 124,372 nJ
clock tree buffers at 8.5 ns    10.83 mW, 1,822     8.23 mW, 1,987
registers at 8.5 ns             23.51 mW, 9,368     21.66 mW, 9,902
SRAMs at 8.5 ns                 6.71 mW             4.28 mW
filter (unit) at 8.5 ns         8.28 mW             5.87 mW
repair buffers                  8,195, 1.07 mW      8,138, 1.14 mW
clock gates                     146                 179
setup at 8.5 / 7.5 ns           +1.351 / +0.351 ns  +1.296 / +0.296 ns
hold, fast                      +0.105 ns           +0.110 ns
setup with the fill, 7.5 ns     +0.338 ns           +0.266 ns
clock slew at typical           64.3 ps             106.9 ps
port skew                       0.082 ns            0.100 ns
synthesized / placed cells      55,266 / 65,390     57,603 / 67,431
wire                            3,089,000 um        3,199,509 um
static drop, 8.5 / 7.5 ns       0.163 / 0.185%      0.108 / 0.122%
scan_ms at 8.5 / 7.5 ns         51,858 / 45,757     51,858 / 45,757
=============================== =================== ===================

Release run
~~~~~~~~~~~

From a fresh clone of 8a213f5 with build/ empty: ``make gds grade-design``
(357 s), ``make -k -j2 signoff GRADE_SIGNOFF_ARGS=--release`` (2,848 s), ``make
handoff`` and ``make handoff-readback``. SIGNOFF PASS for ``gudgeon`` (30
checks, record included) and for ``gudgeon_133`` at the release bars (30
checks, nothing open); every own check passed in both grades; the hand-off
read back in both grades with 0 of 1,456 arcs apart, and its supply and
typical read-backs passed. The final DEF equals the working build's byte for
byte. The two sign-offs ran side by side and alone, from their measured peaks
of about 19 GB each (record "Release 1.5"). The kit's full deck (``make
drc-full DRC_PARTS=5``) then ran at the release commit on the GDS that the
release run wrote: all 40 tables ended in 7,686 s (peak 12.3 GB), with 2,306
markers, only the SRAMs' 2,304 offgrid pins and the TopMetal densities TM1.c
and TM2.c, as on the working build's identical GDS before it.

CI (``.ci/run``) on a fresh clone of 1f77bf2 with build/ empty and an empty
home folder: "ci: 10 passed, 0 failed" in 1,532 s, on a machine shared with
other runs (bench 344 s, coverage 520 s, mutants 1,204 s, the counters' five
runs with the RTL checks bound beside them), over the aim of about 20 minutes
that an unloaded run met at 1,122 s before the power changes. From 928f727 the
steps after the sign-off checks (placement, equivalence, early sign-off,
floorplan and RTL checks) run beside them as ``make ci-layout``; CI on a fresh
clone of 928f727 with an empty home then took 1,144 s with only the deck's
last table on the machine, and 1,364 s beside the whole deck (verification
plan, "Runs left out of CI").

Commits after the release commit change documents and records, the zero map's
RTL check (now both ways, 28019d1, and with the SRAM's enable low for a read
left out, 6c41ccf), and CI's order of steps (928f727), and move the tree
builder's own options into tools/clock_tree.tcl (1f77bf2); from that commit
the flow builds the release's final DEF byte for byte.

Rebuilding releases 1.4 and 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 on ECO 2 is in the sources, and the head no longer holds its
patches, its configurations or its metal-only stage. Release 1.4 is rebuilt
from its own commit, 17f993b, in a fresh clone with build/ empty. ``make gds``
builds release 1.3.1's layout to its final GDS, ``make eco2-gds`` then runs
ECO 2's metal-only stage, fill, final views and GDS on it, and ``make -k -j2
signoff`` signs off all four configurations, with the limits given under
release 1.4 ("Rebuilding"). Release 1.3.1 is rebuilt the same way from its
commit 986f6c9 with ``make -k -j2 signoff``, and its own section gives what
its read-back and the kit's deck need.

We tried the layouts of 1.4 once, from a clone of the repository checked out
at 17f993b with build/ a link to an empty folder. ``make gds`` took 364 s and
``make eco2-gds`` 143 s more, 507 s in all. Both final DEFs, 1.3.1's and ECO
2's, equal those of the working build of the 1.4 release run byte for byte.
The two GDS files differ from that build's only in the date stamps of the
library header and of each cell's header. Sign-off, the hand-off and the kit's deck were
not run from that clone.

Release 1.4
-----------

Release 1.4 is commit 17f993b: ECO 2 on the layout of release 1.3.1, made in
the metal layers alone. A read of FILTER_SATURATED or VOXEL_SATURATED that
the register file takes now clears the count by the same rule as a write, so
a running block can be sampled without loss (interface specification,
"Saturation counts", as ECO 2 patches it). Every cell keeps its master, place
and orientation, no cell is added or removed, and only Metal1 to Metal5 and
Via1 to Via4 change. The sources of 1.3.1 are unchanged: the ECO stands in
``eco/eco2`` as patches to a copy of the sources, its plan in the ECO's plan
("ECO 2: reads clear the saturation counts"), and ``make`` still builds
1.3.1, which ``gudgeon`` and ``gudgeon_133`` keep signing off.

From a fresh clone of 17f993b with build/ empty, the two layouts were built
first (404 s), and then ``make -k -j2 signoff`` ran the four sign-offs with
their own checks, while ``make drc-full`` ran the kit's deck on the same
build's GDS of ECO 2 and ``--release`` on ``gudgeon_133_eco2`` started once the
first sign-off had ended. With three sign-off runs and the deck at once the
machine's 47 GB ran out, and the kernel killed the ``--release`` run and the
``gudgeon_133_eco2`` run of ``make signoff`` (after 1,919 s). The rest ended as
it should: SIGNOFF PASS for ``gudgeon`` and ``gudgeon_133`` (30 checks each)
and for ``gudgeon_eco2`` (31, the frozen check and the goals included), and
every own check of all four passed, those of ``gudgeon_133_eco2`` on the
parasitics that its killed run had written. ``signoff run
signoff/gudgeon_133_eco2.toml --release`` then ran alone in the same build,
into the configuration's own folder: SIGNOFF PASS at the release bars (31
checks, 1,989 s). ``make handoff`` built ECO 2's views. ``make
handoff-readback`` failed on the typical read-back, whose script expected two
warnings from each of 280 spare gates where 279 now have open outputs. With
that script mended (63f95ba) it read both grades back with 0 of 1,456 arcs
apart. The release's DEF of ECO 2 is the working build's byte for byte and its
GDS the same but for date stamps, and the DEF of 1.3.1 from the same build is
release 1.3.1's byte for byte. The kit's whole deck ran to its end on the
release run's own GDS of ECO 2 (its SHA-256 recorded beside the run) in
10,955 s: all 40 tables ended, the maximal one in 10,940 s, and the merged
report holds 2,306 markers, the SRAMs' 2,304 offgrid pins and TM1.c and TM2.c
alone (run record "Release 1.4").

What changed
~~~~~~~~~~~~

- The change (``eco/eco2/1-rtl.patch``): the clear term of each count is the
  request register of its address, ``req_taken``, in place of the write cycle.
  The specification gives the outcome of each read that does not reach the
  host (refused in compute reset, discarded, caught by ``rst_n``, cut off by
  ``ring_rst_n``, made by a debugger), marks the counts RC, and the
  integration notes give the software's rules (``2-spec.patch``). The model
  predicts each read's value and the remainder (``3-model.patch``).
- Review: one reviewer with the requirements, the specification change and
  the plan found the change and its rewiring sound and six faults in the
  checks, the stage and the documents, one of them medium (design review,
  "Review of ECO 2").
- Tests (``4-tests.patch``, ``5-checks.patch``): the counters' bench under the
  new rule, with a read in an event cycle, reads at 0xFFFF with and without an
  event, reads and writes back to back, reads refused and caught by ``rst_n``
  and cut off by ``ring_rst_n``, 71 other addresses, and a new run that
  samples both counts through three views while RUN is set and sums them to
  the model's events. The RTL check of the counts follows the new rule. Six
  hand-made mutants of the clear logic are each caught by the bench and the
  RTL check.
- The metal-only stage (``flow/eco_metal.tcl``) finds the count registers by
  name, their fan-in and ``write_cycle`` by query, moves the two pins of the
  clear logic on ``write_cycle`` to a spare ``buf_4`` of the register file's
  group fed from the request register, and routes only the four touched nets,
  with every other net held (record "ECO 2 layout").
- Proof that only metal changed: the frozen check against 1.3.1's final
  layout (ports, pins, pin order, outline, placement, base layers, clock tree,
  no exception) with goals of 0 cells added, removed, resized and moved; the
  GDS compared layer by layer (``make check-gds-layers``, which fails on a
  moved cell); the final DEFs compared net by net (``make check-eco-nets``);
  the spare check with the used spare listed; and equivalence of the final
  netlist with the patched RTL (``make eco2-equivalence``) and, but for the
  32 count registers, with 1.3.1's netlist (``make eco2-registers``).
- ``make signoff`` signs off all four configurations, ``make handoff`` gives
  the ECO's views and ``make drc-full`` runs the kit's deck on the ECO's GDS.
  CI adds the lock and design of the ECO's configurations and the counters'
  bench on the patched copy.

The masks of the ECO, from the GDS comparison (shapes in 1.3.1 and 1.4):

=========== ============ ============ =========== ============ ============
layer       1.3.1        1.4          layer       1.3.1        1.4
=========== ============ ============ =========== ============ ============
Metal1      6,035,382    6,035,386    Via1        2,098,614    2,098,616
Metal2      3,170,273    3,170,271    Via2        1,088,160    1,088,159
Metal3      1,362,893    1,362,899    Via3        515,790      515,794
Metal4      158,144      158,162      Via4        146,619      146,624
Metal5      42,546       42,555
Metal1 fill 52,371       52,370       Metal4 fill 117,598      117,573
Metal2 fill 73,852       73,853       Metal5 fill 59,070       59,069
Metal3 fill 54,607       54,606
=========== ============ ============ =========== ============ ============

Every other layer, Activ, GatPoly, Cont, NWell, the implants and TopVia1 and
above among them, is identical, and so is every one of the 141,274 cell
instances.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.3.1 (986f6c9)
     - 1.4 (17f993b)
   * - FILTER_SATURATED and VOXEL_SATURATED
     - cleared by a write
     - cleared by a read or a write
   * - cells added, removed, resized, moved against 1.3.1
     - 
     - 0, 0, 0, 0 (spare cells in use: 1)
   * - nets with other pins or wiring
     - 
     - 4 (the frozen check counts 5)
   * - layers changed in the GDS
     - 
     - Metal1 to Metal5 with their fill, Via1 to Via4
   * - sign-off setup at 8.5 / 7.5 ns, hold fast / slow
     - +1.351 / +0.351, +0.105 / +0.305 ns
     - the same
   * - setup with the fill, slow: func / shift at 7.5 ns
     - +0.338 / +0.838 ns
     - +0.338 / +0.838 ns
   * - power at 8.5 / 7.5 ns, IR drop
     - 48.4 / 53.9 mW, 0.16 / 0.18%
     - the same
   * - wire length, vias
     - 3,088,757 um, 485,141
     - 3,089,000 um, 485,151
   * - Metal1 to Metal5 density, global
     - 42.02, 37.35, 39.23, 49.88, 48.04%
     - 42.02, 37.35, 39.23, 49.88, 48.03%
   * - coverage (lines, branches)
     - 95.7 / 96.4%
     - 95.7 / 96.5%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - CI on a fresh clone
     - 1,010 s at fffbe42
     - 969 s at 63f95ba (the deck's maximal table beside it)

Status at release
~~~~~~~~~~~~~~~~~

Closed: reads clear the saturation counts; the change made in the metal
layers alone with one spare buffer and shown so by the frozen check, the GDS
and DEF comparisons and equivalence; the kit's deck on the release run's own
GDS at the release commit.

Open: sign-off's frozen check counts 5 nets rerouted where the DEFs differ in
4, and the goal holds 5; the register file's spare group over its region's
edge, which cost the ECO about 160 um of wire; a read refused while ``rst_n``
is low is tested only with both counts at 0; the RTL check of the counts keys
on the same request register as the RTL's clear; the two runs lost to the
machine's memory in the release run were run again alone; and the items
carried from 1.3.1.

Rebuilding
~~~~~~~~~~

Release 1.4 is rebuilt from a fresh clone of 17f993b with build/ empty by
``make -k -j2 signoff``, which also rebuilds release 1.3.1's layout byte for
byte, with ``--release`` and ``make drc-full`` run after it rather than beside
it on a machine of 47 GB; its hand-off read-back needs the script of 63f95ba.

Release 1.3.1
-------------

Release 1.3.1 is commit 986f6c9: the layout of release 1.3 with Metal2 and
Metal3 filled to the kit's density rules, the kit's whole DRC deck run to its
end, the mutant survivors of 1.3 answered, CI within about 20 minutes and the
spare cells kept ready for a metal-only fix. The RTL is that of 1.3 (frozen at
4cb5e39), and the netlist, placement and routing are those of 1.3: the DEFs of
the placement, clock tree, routing and ECO stages equal 1.3's but for their
header comments, so only the fill and the GDS differ.

From a fresh clone of 986f6c9 with build/ empty, ``make -k -j2 signoff``
ended in SIGNOFF PASS for ``gudgeon`` and for ``gudgeon_133`` (30 checks
each) in 49 minutes, with every own check passing at 7.5 ns and those that
depend on the period at 8.5 ns too. ``make handoff`` built the views of both
grades, and ``make handoff-readback`` read them back with 0 of 1,456 arcs
apart in each grade. ``signoff run signoff/gudgeon_133.toml --release``
passed (30 checks) on the same build. The release run's final DEF is the
working build's, byte for byte, and its GDS equals the working build's but
for the date stamps. The kit's whole deck ran to its end on that GDS in 7,858
s, with no marker but the SRAMs' 2,304 offgrid pins and the TopMetal density
(run record "Release 1.3.1").

What changed
~~~~~~~~~~~~

- Metal fill (run record "Metal2 density of release 1.3"). The logic of 1.3
  fills core areas that took 5 um squares in 1.2, and the gaps between its
  Metal2 wires took only 1 um shapes, so Metal2 fell to 33.90%. Metal2 and
  Metal3 now take every size from 1 to 5 um, largest first. The ECO stage keeps
  timing with the fill of 1.3, against which its routing was repaired, so the
  layout before the fill stays that of 1.3, and the own fill timing check
  judges the new fill.
- The kit's full deck (``make drc-full``): main tables, maximal rules, density
  and antenna, in six parts, with every table's markers and run time
  (``scripts/drc_tables.py``, which fails on a table that did not end or on a
  marker other than the SRAMs' offgrid pins and the TopMetal density).
- Tests (verification plan, release 1.3's survivors). The reset bench
  (``tb/reset_tb.sv``) adds two runs to both configurations: last_group resets
  the filter while it issues a row's last group and sends the row again, with
  the rounding case rounding_carry that carries into the top slice of the
  filter output's rounding 49 times; test_mode pulses ``rst_n`` between two
  clock edges in test mode with both skid entries full, which catches mutant 95.
  Mutants 6, 17 and 106 are argued equivalent with new RTL checks that fail on
  each hand-made copy, and 7 changes no signal.
- CI's coverage and mutant checks run on a copy of the grade's configuration
  without the counters' stop run (``make ci-config``), which ``make
  bench-long`` runs once beside them (from fffbe42, after the release
  commit), and sign-off's runs in CI take at most four jobs.
- Spare cells: a stage of their own (``flow/spares.tcl``, the placed DEF
  unchanged), held through every stage (the flops from the end of the ECO
  stage), and counted on the final layout by ``make check-spares``, one of the
  own checks of sign-off. The register file's group keeps its place over its
  region's edge with the 1.3 placement, as the settings and the plan say. The
  plan describes how a metal-only fix gives a spare flop a reset.
- The README is short, and the release history is in this document.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.3 (0c78891)
     - 1.3.1 (986f6c9)
   * - Metal2 / Metal3 density, global
     - 33.90% / 36.39%
     - 37.35% / 39.23%
   * - Metal2 / Metal3 density, 800 um windows
     - 28.87 to 38.01% / 31.02 to 39.77%
     - 33.15 to 40.39% / 34.22 to 41.40%
   * - Activ, GatPoly, Metal1, Metal4, Metal5 density, global
     - 38.95, 20.17, 42.02, 49.88, 48.04%
     - the same
   * - setup with the fill, slow: func / shift at 7.5 ns
     - +0.340 / +0.854 ns
     - +0.338 / +0.838 ns
   * - setup with the fill, slow: func / shift at 8.5 ns
     - +1.340 ns /
     - +1.338 / +1.838 ns
   * - hold with the fill, fast
     - +0.111 ns
     - +0.111 ns
   * - sign-off setup at 8.5 / 7.5 ns, hold fast / slow
     - +1.351 / +0.351, +0.105 / +0.305 ns
     - the same
   * - the kit's full deck
     - 37 of 40 tables ended: M2.j, SRAM offgrid pins 2,304, TM1.c, TM2.c;
       antenna and maximal rules had not ended
     - all 40 tables ended (maximal 7,850 s): SRAM offgrid pins 2,304,
       TM1.c, TM2.c only
   * - CI on a fresh clone
     - 1,567 s at 0f4e988 (load 8.6 to 13.5)
     - 1,010 s at fffbe42 (load 1.2 to 1.7)
   * - coverage (lines, branches)
     - 95.7 / 96.4%
     - 95.7 / 96.4%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 18 of 20
   * - mutant survivors
     - 6, 7, 17, 95, 96, 106
     - 6, 7, 17, 96, 106, each argued, three with a failing RTL check

Status at release
~~~~~~~~~~~~~~~~~

Closed: Metal2 density (M2.j), the kit's deck to its end, mutant 95, the top
slice carry, CI time, the spares' hold and count on the final layout, the
spare stage, the statement on a spare flop's reset (a metal-only fix can move
its RESET_B from the tie net to the reset tree through a spare buffer).

Open: the register file's spare group over its region's edge (kept with the
1.3 placement); CI's mutant check without the stop run could miss a mutant
only that run catches (none in the present draw); survivors 6, 7, 17, 96 and
106 stay in the count as argued; and the items carried from 1.3 (the scan
time's DRAM round trip condition, the refused first read after ``rst_n``,
about 54,000 logic cells against about 30,000, TopMetal fill the chip's,
models without the fill, typical sheet resistance in extraction, the SRAMs'
fast Liberty at -55 C).

Rebuilding
~~~~~~~~~~

Release 1.3 is rebuilt from a fresh clone of 0c78891 with build/ empty by
``make -k -j2 signoff``; its hand-off read-back needs the read-back scripts
of c512cc6. Release 1.3.1 is rebuilt the same way from 986f6c9. ``make drc-full`` runs
the kit's deck on its GDS, and its summary needs the script of 1806d82,
since the script of the release commit cannot read the runner's merged
report.


Release 1.3
-----------

Release 1.3 is commit 0c78891: one RTL, one layout and one GDS, signed off
twice. As ``gudgeon`` it meets the specification's limits at 8.5 ns
(117.6 MHz), and as ``gudgeon_133`` it meets the 133 MHz grade's limits at
7.5 ns (signoff/gudgeon_133.limits.toml, copied from the lock unchanged): the
same port budgets in ns, the voxel port within four cycles, no intake stall,
the scan within 46,200 ms, the outline of 1.1. The function is that of release
1.2, whose saturation counters are now part of the RTL (ECO 1 folded into the
sources), and the grade's scan time holds for a DRAM round trip within 48
cycles, 360 ns at 7.5 ns (integration notes).

From a fresh clone of 0c78891 with build/ empty, ``make -k -j2 signoff`` ended
in SIGNOFF PASS for ``gudgeon`` and for ``gudgeon_133`` (30 checks each, the
record of runs/signoff.csv included), with every own check passing at 7.5 ns
and those that depend on the period at 8.5 ns too. ``make handoff`` built the
views of both grades, and ``make handoff-readback`` read them back with 0 of
1,488 arcs apart in each grade once three faults of the read-back scripts were
fixed (d9971dc, 462abd2, c512cc6, the views and the layout unchanged).
``signoff run signoff/gudgeon_133.toml --release`` passed (30 checks) on the
same build (run record "Release 1.3").

What changed
~~~~~~~~~~~~

The sources are the grade's change plan, the design review's rows G1 to G23,
and the records "133 MHz grade: RTL changes by path" and "133 MHz grade:
layout runs".

- The RTL was changed at the paths that the first placement at 7.5 ns named:
  the filter lanes' and intake's products as byte products over registered
  stages, the filter output's rounding in slices, the gather's reciprocal
  products in a stage of their own (15 stages), its stage 0 sums, reciprocal
  and weight rebalanced, ``vox_req_ready`` and ``band_valid`` each down to one
  or two gates before their registers, and the enumerator's column and line
  steps in short parts. Every FIGURE line of the locked bench is that of 1.2
  at both periods. The RTL is frozen at 4cb5e39.
- Synthesis aims at 6.5 ns for the 7.5 ns layout, and registers carry their
  RTL names (``u_fifo.write_ptr_reg[2]``).
- The layout keeps the 1.1 floorplan and adds 406 spare cells in 14 groups
  (gates, multiplexers, inverters, buffers and two scan flops a group),
  planned buffer trees for the resets, SRAM clocks 0.8 ns ahead of their
  registers, and a routed ECO stage that also repairs slew on the extracted
  wires.
- FILTER_SATURATED now reaches its stop at 0xFFFF in a bench run (129 rows of
  saturating samples), which kills the mutant that survived in 1.2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.2 (1df3137)
     - 1.3 (0c78891)
   * - compute clock
     - 8.5 ns
     - 8.5 ns and 7.5 ns, one layout
   * - setup, slow corner: sign-off / with the fill (own check), at 8.5 ns
     - +0.472 / +0.331 ns
     - +1.351 / +1.340 ns
   * - setup, slow corner: sign-off / with the fill, at 7.5 ns
     -
     - +0.351 / +0.340 ns
   * - hold, fast corner: sign-off / with the fill
     - +0.100 / +0.091 ns
     - +0.105 / +0.111 ns
   * - hold, slow corner (sign-off)
     - +0.294 ns
     - +0.305 ns
   * - shift setup, slow corner: sign-off / with the fill
     - +1.854 / +1.616 ns
     - +1.048 / +0.854 ns at 7.5 ns, +2.048 / +1.854 ns at 8.5 ns
   * - cells synthesized flat
     - 49,801 (at 8.5 ns)
     - 55,399 (at 6.5 ns)
   * - cells placed and routed
     - 59,959
     - 65,397
   * - spare cells
     - none
     - 406 in 14 groups
   * - utilization of the core (cells and SRAMs)
     - 64.5%
     - 69.3%
   * - power (workload run) at 8.5 ns / 7.5 ns
     - 42.4 mW /
     - 48.4 / 53.9 mW
   * - static IR drop at the chip's feed points, 8.5 ns / 7.5 ns
     - 0.16%
     - 0.16% (1.96 mV) / 0.18% (2.22 mV)
   * - 360-view scan (FIGURE scan_ms) at 8.5 ns / 7.5 ns
     - 51,858 ms /
     - 51,858 / 45,757 ms
   * - clock skew, port skew, clock slew
     - 0.169 ns, 0.086 ns, 127 ps
     - 0.155 ns, 0.082 ns, 64 ps
   * - coverage (lines, branches), mutants
     - 95.5/96.4%, 28/30, 17/20
     - 95.7/96.4%, 27/30, 17/20

Status at release
~~~~~~~~~~~~~~~~~

The block is signed off at release 1.3 in both grades. The release run ends
in SIGNOFF PASS for ``gudgeon`` at 8.5 ns and for ``gudgeon_133`` at 7.5 ns on
the same layout, with ``--release`` passing on ``gudgeon_133``,
signoff/pending empty, and the project's own checks passing at 7.5 ns (and at
8.5 ns where the period enters them).

Closed in 1.3:

- The 133 MHz grade: the grade's limits locked and met, its configuration
  signed off on the same layout as the specification's, its stand-alone
  constraints handed over beside those of 8.5 ns.
- ECO 1 in the sources, with its bench as an extra bench of both
  configurations and eco/eco1 gone from the head.
- FILTER_SATURATED's stop at 0xFFFF reached by a bench run, and both hand-made
  mutants of the stop caught by it.
- The paths that 7.5 ns named fixed in the RTL at their cause, each change in
  the record "133 MHz grade: RTL changes by path", after a review of the
  change plan (design review G1 to G23).
- 406 spare cells in every unit's region, counted by the floorplan check.
- Planned reset trees. The shift-mode path from the reset pins takes about
  2 ns at the slow corner, against 5 to 7 ns of repair buffers before.
- Registers named from their RTL signals in every netlist and view.
- The clock tree held to the slew limit, and the ECO's 127 ps leaf is gone.
- The SRAM clocks lead their registers by 0.7 to 0.8 ns.

Open, and left as they are:

- The kit's full DRC deck with its density rules finds Metal2 at 33.90% of the
  die on the release GDS, under the kit's minimum of 35% (M2.j, where 1.2 had
  36.17%). Sign-off's DRC, which passed, leaves the density rules out at this
  size. More Metal2 fill is needed, which changes the GDS, so this is open for
  the next release. Its other tables found only the SRAMs' offgrid pins and
  the chip's TopMetal density, and the maximal table had not ended when this
  was written (record "Release 1.3").
- CI takes about 34 minutes, over the 20 that it aims at, because the mutant
  check repeats the counters' stop run (8.5 M cycles) for every mutant.
- Some placed paths stay near the 0.77 ns placement rule and scatter between
  runs (the ``vox_req_ready`` fan-out 0.67 to 0.70 ns, the line generator's
  first and desc_z1, the intake fit 0.773 ns). All are met after the tree and
  in sign-off with margin.
- The carry into the top slice of the filter output's rounding is never
  reached by the bench, so a mutant there would survive.
- The spare flops' resets are tied inactive, so a metal-only fix cannot give a
  new register a reset, and the ECO repair stage clears dont_touch on every
  cell it held, spares included, at its end.
- The faster grade's scan time holds only for a DRAM round trip within 360 ns.
  The FIFO keeps 51 entries because the interface and the locked bench hold 51
  outstanding requests.
- A read in the very first cycle after ``rst_n`` ends is refused by the ring
  handshake, so the counters' bench reads at the first request taken.
- Carried from 1.1: the block near 56,000 cells against the requirements'
  "about 30,000" (the grade added about 11%), no TopMetal1 or TopMetal2 fill
  (the chip's), the models and sign-off leave the metal fill out, typical
  sheet resistance at every corner in sign-off's extraction, the SRAMs' fast
  Liberty at -55 C, and the global-route estimates read high.

The RTL of release 1.3 is frozen at 4cb5e39 with the outline of 1.1. Later
functional changes can be made as ECOs on its routed database (Makefile, "ECO
on the base"), with the spare cells for fixes in the metal layers.

Rebuilding
~~~~~~~~~~

Release 1.3 is rebuilt from its own commit: ``git checkout 0c78891``, then
``make -k -j2 signoff``, ``make handoff`` and ``make handoff-readback`` in a
clean build/. The read-back scripts of 0c78891 stop on the three faults named
above, so the release run read the views back with the scripts of c512cc6
(record "Release 1.3").

Release 1.2
-----------

This section describes commit 1df3137 as released. eco/eco1, its
configuration and its make targets no longer stand in the head, where ECO 1 is
part of the sources.

Release 1.2 is commit 1df3137: release 1.1 with ECO 1, which adds two
saturation counters that reconstruction software reads to see whether a view
clipped (FILTER_SATURATED at 0x0004 and VOXEL_SATURATED at 0x0005, plan
"ECO 1: saturation counters"). The change was made as an ECO on the routed
database of 1.1. The RTL and scripts of 1.1 stay as released, the RTL, model,
test and specification changes are patches in eco/eco1/ that make applies to
a copy under build/, and a scripted layout stage brings the patched logic into
the 1.1 database with every 1.1 cell in its place. The ECO has its own
sign-off configuration (signoff/gudgeon_eco1.toml) with the same locked
limits, a [frozen] table whose start is the 1.1 routed database, and its own
targets.

From a fresh clone of 1df3137 with build/ empty, ``make -k -j2 signoff`` ended
in SIGNOFF PASS for 1.1 (30 checks) and for the ECO (31 checks, the frozen
check and the ECO's goals among them), with every own check passing on both
layouts. ``signoff run signoff/gudgeon_eco1.toml --release`` and ``make
eco1-handoff`` and ``make eco1-handoff-readback`` ran on the ECO's layout (run
record "Release 1.2"). The plan's review and the layout runs are in the
records "Review of the ECO 1 plan" and "ECO 1 on the layout of release 1.1".

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.1 (b42378a)
     - 1.2 (1df3137)
   * - cells synthesized flat
     - 49,317
     - 49,801 (40 new registers)
   * - cells placed and routed
     - 59,119
     - 59,959
   * - cells added, removed, resized, moved (frozen check)
     -
     - 1,161, 321, 0, 0
   * - nets rerouted (frozen check)
     -
     - 2,681
   * - ports, pins, pin order, outline, placement of start cells (frozen check)
     -
     - unchanged, except the 321 removed cells of the old read multiplexer
   * - setup, slow corner: sign-off / with the fill (own check)
     - +0.625 / +0.592 ns
     - +0.472 / +0.331 ns
   * - hold, fast corner: sign-off / with the fill
     - +0.095 / +0.107 ns
     - +0.100 / +0.091 ns
   * - hold, slow corner (sign-off)
     - +0.294 ns
     - +0.294 ns
   * - shift setup, slow corner: sign-off / with the fill
     - +2.038 / +1.795 ns
     - +1.854 / +1.616 ns
   * - clock skew, port skew, clock slew
     - 0.158 ns, 0.059 ns, 74 ps
     - 0.169 ns, 0.086 ns, 127 ps
   * - power (workload run)
     - 42.0 mW
     - 42.4 mW
   * - static IR drop at the chip's feed points
     - 0.16% (1.86 mV)
     - 0.16% (1.86 mV)
   * - scan chains (registers)
     - 7 x 1,149 on clk, 188 on ring_clk
     - 1,149 to 1,168 on clk (8,083), 188 on ring_clk
   * - coverage, mutants
     - 95.2/96.3%, 28/30, 17/20
     - 95.5/96.4%, 28/30, 17/20

The worst setup path of the ECO is its own: the ripple increment of
VOXEL_SATURATED, sixteen gates from the count's low bit to its high bits, whose
cells the cone copy placed among the register file's registers. The clock slew
of 127 ps (limit 150 ps) is at the voxel event register, on a leaf of 1.1 that
it shares with the voxel update's registers.

Status at release
~~~~~~~~~~~~~~~~~

The block is signed off at release 1.2. The release run ends in SIGNOFF PASS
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
- The cause of the ``resets`` run's failure with the review case rv_saturate
  is found. It is the case folder, not the design (record "The resets run
  with a review case").
- runs/signoff.csv holds the 1.1 die's aspect (1.497), and the plan's clock
  tree tables are those of 1.1 and of the ECO.

Open, and left as they are:

- FILTER_SATURATED's stop at 0xFFFF is not reached by any test. At most 512
  events come a row, so it takes 128 rows (8.4 M cycles). Its mutant survives
  in a draw of the new logic and is argued in the ECO's verification plan. The
  RTL check of the counters' table holds it in every bench run, but no run
  reaches 0xFFFF on that counter.
- A read in the very first cycle after ``rst_n`` ends is refused by the ring
  handshake (the compute side is still leaving reset), so the bench reads both
  counts at the first request that the block takes.
- The ECO's setup margin is its own counter (0.331 ns with the fill at the
  slow corner, against 0.592 ns for 1.1).
- The kit's extra DRC rules found nothing on the 1.1 GDS and on the ECO's
  layout one step before the release (five clock leaves apart). Their run on
  the release GDS itself had not finished when this was written (record
  "Release 1.2").
- Carried from 1.1: the gather above its 27,000-cell aim (30,530) and the block
  near 50,000 cells against the requirements' "about 30,000", no TopMetal1 or
  TopMetal2 fill (the chip's), the models and sign-off leave the metal fill
  out, typical sheet resistance at every corner in sign-off's extraction, the
  SRAMs' fast Liberty at -55 C, and the global-route estimates read high.

The RTL of 1.1 is frozen at commit fb440a7, and the outline with it. Changes
to the delivered block are made as ECOs: patches in eco/, a layout stage on
the released database, and a sign-off configuration of their own.

Rebuilding
~~~~~~~~~~

Release 1.2 is rebuilt from its own commit: ``git checkout 1df3137``, then
``make -k -j2 signoff``, ``make eco1-handoff`` and ``make
eco1-handoff-readback`` in a clean build/ (README of that commit).

Release 1.1
-----------

Release 1.1 is commit b42378a. From a fresh clone of it with build/ empty,
``make signoff`` ended in SIGNOFF PASS with every project check passing, the
timing of the filled layout among them, ``signoff run signoff/gudgeon.toml
--release`` passed, and ``make handoff`` and ``make handoff-readback`` built
and read back every view (run record "Release 1.1").

It recovers area in the gather without changing the function, gives the block
an outline of its own derived from the smaller design, and closes the layout
on sign-off's parasitics.

- The gather synthesizes to 30,530 cells, 16.7% under the 36,643 of 1.0.1, by
  four recorded attempts (record "Area recovery in the gather"): stepped x and
  y parts of the coordinates, plain sums at bounded widths in the enumerator,
  whole rounded sums after the reciprocal, and 30 clock gates in place of the
  hold multiplexers of 1,550 enabled registers. The aim of 27,000 cells was
  not reached, and the record and the plan's cell budget say what limits it.
  Every BENCH and FIGURE line of the locked bench is the same as on 1.0.1,
  cycle counts included, and the change had the plan's review (design review,
  "Review of the area recovery"), whose cases run as an extra bench.
- The RTL is frozen at commit fb440a7, and the outline with it: 54% of the
  freeze's synthesis, 1.5 : 1, a die of 1284.96 x 1924.02 um. The floorplan of
  1.0.1 keeps its macros, channels, pin sides and grid, and only the middle
  shrinks (record "The floorplan of release 1.1").
- The layout stages take the kit's resistance (vias at 20 ohm, not the
  platform's 2) and a wire capacitance fitted to sign-off's extraction, and
  the ECO times the layout with the metal fill that follows it (record "The
  layout on sign-off's parasitics").

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.0.1 (a59fc30)
     - 1.1 (b42378a)
   * - cells synthesized, units kept: intake, filter, gather, registers and
       ring, top
     - 7,910, 7,828, 36,643, 4,046, 202
     - 7,873, 7,799, 30,530, 4,053, 201
   * - cells synthesized flat, placed and routed
     - 55,834, 63,733
     - 49,317, 59,119
   * - die area, aspect
     - 2,567,002 um², 1.499
     - 2,472,289 um², 1.497
   * - utilization of the core (cells and SRAMs, final layout)
     - 62.7%
     - 64.1%
   * - setup, slow corner: sign-off / with the fill (own check)
     - +0.238 / +0.051 ns
     - +0.625 / +0.592 ns
   * - hold, fast corner: sign-off / with the fill
     - +0.072 / +0.065 ns
     - +0.095 / +0.107 ns
   * - hold, slow corner (sign-off)
     - +0.255 ns
     - +0.294 ns
   * - shift setup, slow corner: sign-off / with the fill
     - +0.994 / +0.633 ns
     - +2.038 / +1.795 ns
   * - clock skew, port skew, clock slew
     - 0.207 ns, 0.124 ns, 61 ps
     - 0.158 ns, 0.059 ns, 74 ps
   * - power (workload run)
     - 43.9 mW
     - 42.0 mW
   * - static IR drop at the chip's feed points
     - 0.07% (0.83 mV)
     - 0.16% (1.86 mV)
   * - 360-view scan (FIGURE scan_ms)
     - 51.9 s
     - 51.9 s

Status at release
~~~~~~~~~~~~~~~~~

The block is signed off. The release run ends in SIGNOFF PASS with the outline
goals in the limits, ``--release`` passes, signoff/pending is empty, and the
project's own checks (scan shift through every chain, no unknown control
output after reset, SRAM clock lead and port register clocks, the logic at the
ports against the interface specification, the RTL checks, and the timing of
the filled layout) pass on the final layout.

Closed in 1.1:

- The gather is 16.7% smaller at synthesis and the block 11.7% (flat), with
  the same function and cycle behaviour, and the die is 3.7% smaller.
- The layout stages judge the kit's parasitics, so the router's extraction
  lies within 1% of sign-off's resistance and about 3% of its capacitance on
  the nets of the record, and closure sees the fill: 0.592 ns of setup is left
  with it at the slow corner, where 1.0.1 had 51 ps.
- The filled layout of 1.1 was timed once with the kit's maximum wire sheet
  resistance at the slow corner (``make fill-timing-max-resistance``, a record
  and not a gate): 0.591 ns of setup in func and 1.788 ns in shift, against
  0.592 and 1.795 ns at the typical sheet resistance.
- The review cases of the area recovery run in sign-off as an extra bench.

Open, and left as they are:

- The gather stays above the aim of 27,000 cells (30,530) and near twice its
  first estimate. The block is 49,317 cells flat against the requirements'
  "about 30,000", inside the 60,000 of the limits. The untried candidates
  (about 400 cells together) are in the record.
- TopMetal1 and TopMetal2 carry no fill, and the chip's fill step must bring
  them up over the block. The integration notes say so.
- The models, like sign-off, leave the metal fill out. With the fill the clock
  reaches the registers up to 88 ps later at the slow corner and 35 ps at the
  fast one, and the integration notes give these figures.
- Sign-off's extraction takes the wires' typical sheet resistance at every
  corner. The maximum was timed once as a record (above).
- The estimates at global route read 18% more capacitance and 33% more
  resistance than sign-off, because global routes are longer than the drawn
  wire. The own clock and port checks on the placed design still estimate
  with the platform's figures.
- The kit's extra DRC rules were not run on the 1.1 GDS (sign-off's own DRC
  and antenna checks pass, and the kit's antenna deck found nothing on it).
  Sign-off's LVS does not read the Activ filler's layer. The kit's density
  deck, run on the 1.1 GDS outside sign-off, gives Activ 38.3% and Metal1 to
  Metal5 36.3 to 51.5%, inside their limits, and TopMetal1 5.8% and TopMetal2
  0%, which are the chip's.
- The SRAMs' fast Liberty is at -55 C, against -40 C for the cells.
- The bench's ``resets`` run with the review case rv_saturate is not among the
  sign-off runs. It passes on 1.1 when the case is named inside the default
  case folder (``+gathercase=review/rv_saturate``) and the watchdog is raised
  to 500,000 cycles. With ``+cases=tests/cases/review`` it looked for its row
  case in the review folder, and with no row case it waited for ever for a
  detector row (run record "The resets run with a review case"). No design
  fault is implied. The two views of rv_saturate share a window, so the bench
  turns its pass checks off for that case in every run.

The RTL is frozen at commit fb440a7, and the outline with it. Later RTL
changes need a reason from a report, a review or a failing test, written in
the commit.

Rebuilding
~~~~~~~~~~

Release 1.1 is rebuilt from its own commit: ``git checkout b42378a``, then
``make signoff``, ``make handoff`` and ``make handoff-readback`` in a clean
build/. At 1.2 the same 1.1 database is built by ``make signoff-base``,
unchanged, since the ECO touches none of its sources.

Release 1.0.1
-------------

Release 1.0.1 is commit a59fc30. From a fresh clone of it with build/ empty,
``make signoff`` ended in SIGNOFF PASS with every project check passing, the
timing of the filled layout among them, ``signoff run signoff/gudgeon.toml
--release`` passed, and ``make handoff`` and ``make handoff-readback`` built
and read back every view (run record "Release 1.0.1").

It changes no logic, outline, floorplan or placement of 1.0.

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

The table is that of the run record "Release 1.0.1".

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0 (4eff288)
     - 1.0.1 (a59fc30)
   * - setup slack, func, slow
     - 0.552 ns
     - 0.238 ns
   * - hold slack, fast / slow
     - 0.096 / 0.298 ns
     - 0.072 / 0.255 ns
   * - setup slack, shift, slow
     - 1.047 ns
     - 0.994 ns
   * - setup / hold with the fill (own check)
     - not measured
     - 0.051 / 0.065 ns
   * - clock skew / port skew
     - 0.208 / 0.124 ns
     - 0.207 / 0.124 ns
   * - clock slew
     - 59 ps
     - 61 ps
   * - power
     - 43.3 mW
     - 43.9 mW
   * - static drop
     - 0.07% (0.81 mV)
     - 0.07% (0.83 mV)
   * - model arcs off sign-off or flat timing
     - 451 of 1,370 past 5%
     - 0 of 1,456 past 5% or 20 ps, largest 45 ps
   * - Activ density (kit's density deck)
     - 34.0%
     - 38.1%
   * - die
     - the same
     - 2,567,002 um², 1.499
   * - cells
     - the same
     - 55,834 synthesized, 63,733 placed
   * - coverage, lines / branches
     - the same
     - 94.9% / 95.8%
   * - mutants, all / control
     - the same
     - 27 of 30 / 17 of 20
   * - FIGURE scan_ms, voxel_latency_cycles, intake_stall_cycles
     - the same
     - 51,858, 2, 0

Status at release
~~~~~~~~~~~~~~~~~

The block is signed off. The release run ends in SIGNOFF PASS with the outline
goals in the limits, ``--release`` passes, signoff/pending is empty, and the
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
- The filled layout is timed, with and without the fill. 51 ps of setup is
  left at the slow corner, of 167 ps in the same extraction without fill.
  The own check ``make check-fill-timing`` stands in for the fill's share,
  which sign-off's extraction leaves out.
- Activ is at 38.1% against the kit's 35%.
- The interface specification says which inputs pass logic before their first
  register (``vox_req_ready``, ``band_valid``, ``frow_ready`` and the band data
  among them), with budget and slack, and ``make check-ports`` holds it to the
  netlist.
- The netlist with supplies was linked and every supply pin found on its net,
  and the typical SPEF was timed at the typical corner, within 8 ps of
  sign-off.

Closed in 1.0: the SRAM clock lead (all seven lead by 0.437 to 0.595 ns), the
drop with a chip's feed points, the worst paths of each mode on record, every
mutant survivor answered, the hand-off views built, the kit's antenna deck and
extra rules run, and Metal1 to Metal5 filled.

Open, and left as they are:

- The cell count is nearly twice the first estimate of 30,000, inside the
  60,000 of the limits. The gather is 35,000 cells of it, and the plan's cell
  budget gives the split by unit.
- TopMetal1 and TopMetal2 carry no fill, and the chip's fill step must bring
  them up over the block. The integration notes say so.
- The models, like sign-off, leave the metal fill out. With the fill the clock
  reaches the registers up to 81 ps later at the slow corner and 30 ps at the
  fast one, and the port arcs move with it. The integration notes give these
  figures.
- The extraction, in sign-off and in the fill check, takes the wires'
  typical sheet resistance at every corner. The kit's maximum is 17% higher
  on Metal2 to Metal5.
- The layout stages of release 1.0.1 extract with the platform's per-via
  estimate of 2 ohm in the database, so their own timing reports (not
  sign-off's) read vias low. Since then the stages take the kit's resistance
  and time the ECO with the fill (record "The layout on sign-off's
  parasitics"), which changes the layout, and no release carries it yet.
- The kit's extra DRC rules ran on the GDS before the fill only. Its antenna
  deck found nothing on the 1.0.1 layout (record "Release 1.0.1"). Sign-off's
  LVS does not read the Activ filler's layer.
- The SRAMs' fast Liberty is at -55 C, against -40 C for the cells.

The RTL is frozen at commit 161aded, and the outline with it. Later RTL
changes need a reason from a report, a review or a failing test, written in
the commit.

Rebuilding
~~~~~~~~~~

Release 1.0.1 is rebuilt from its own commit: ``git checkout a59fc30``, then
``make signoff``, ``make handoff`` and ``make handoff-readback`` in a clean
build/ (record "Release 1.0.1").

Release 1.0
-----------

Release 1.0 is commit 4eff288. From a fresh clone of it with build/ empty,
``make signoff`` ended in SIGNOFF PASS with every project check passing,
``signoff run signoff/gudgeon.toml --release`` passed, and ``make handoff``
built every view (run record "Release 1.0"). It is the layout of 1.0.1 without
Activ filler, timed with the platform's cell Liberty, with hand-off views from
the router's extraction.

As the first release it has no release before it. Its figures against the
targets were those of the release run of 4eff288, bench figures from the
workload run of the same sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - target
     - required
     - measured
   * - compute clock, slow corner, 5% OCV, 0.25 ns uncertainty
     - 8.5 ns
     - setup slack +0.552 ns
   * - hold at slow and fast corners
     - ≥ 0
     - +0.298 ns slow, +0.096 ns fast
   * - ring clock, asynchronous
     - 40 ns
     - met (setup slack in shift mode +1.047 ns)
   * - modes
     - func and shift
     - both timed and passing
   * - port budgets (det\_ 3.8, frow\_/band\_ 4.25, vox\_ 5.5, ring\_ 20 ns)
     - from the mean clock arrival
     - passing, port skew 0.124 ns
   * - voxel port, old voxel in to new voxel out
     - ≤ 4 cycles
     - 2 cycles (FIGURE voxel_latency_cycles)
   * - intake fit
     - one sample a cycle, no stall
     - 0 stall cycles (FIGURE intake_stall_cycles)
   * - 360-view, 256-cube scan
     - < 60 s
     - 51.9 s (FIGURE scan_ms 51,858)
   * - filter row time at LANES = 4
     - 262,144 / LANES
     - 65,536 cycles, asserted
   * - outline
     - 1.5 : 1, frozen at the RTL freeze
     - 1308.48 x 1961.82 um, 2,567,002 um², aspect 1.499
   * - signal layers, grid
     - Metal1 to Metal5; Metal5 and TopMetal1
     - as required; TopMetal2 unused
   * - static IR drop
     - ≤ 3% per rail
     - 0.07% (0.81 mV), fed only where a chip's TopMetal2 straps cross
   * - SRAM clock lead over the DOUT registers (own check)
     - 0.3 to 0.7 ns, slow
     - 0.437 to 0.595 ns
   * - cells
     - about 30,000, limit 60,000
     - 55,834 synthesized, 63,733 placed
   * - DRC, LVS
     - clean
     - 0 markers, LVS match
   * - coverage
     - 90% lines and branches
     - 94.9% lines, 95.8% branches
   * - mutants
     - 26 of 30, 14 of 20 control
     - 27 of 30, 17 of 20

Status at release
~~~~~~~~~~~~~~~~~

The block is signed off. The release run ends in SIGNOFF PASS with the outline
goals in the limits, ``--release`` passes, signoff/pending is empty, and the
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
- The hand-off views are built by ``make handoff`` and were read back once
  (record "Hand-off views read back").
- The kit's antenna deck and extra DRC rules, which sign-off leaves out at
  this size, found nothing in the block's own layout. The offgrid markers that
  they found lie inside the kit's SRAMs (record "Kit decks outside sign-off").
- Metal1 to Metal5 are filled, and the kit's density rules pass on them
  (record "Metal fill").

Open, and left as they are:

- The cell count is nearly twice the first estimate of 30,000, inside the
  60,000 of the limits. The gather is 35,000 cells of it, and the plan's cell
  budget gives the split by unit.
- The kit's density deck, which sign-off does not run, still finds Activ at
  34.0% against its global 35%, and no fill on TopMetal1 and TopMetal2. The
  chip's fill step must bring these up over the block, and the integration
  notes say so.
- The hand-off models stand apart from sign-off, because their parasitics come
  from the router's own extraction, which counts the metal fill. Their hold
  figures lie up to 0.15 ns under sign-off's, and the integration notes advise
  a hold margin for that.
- The SRAMs' fast Liberty is at -55 C, against -40 C for the cells.

The RTL is frozen at commit 161aded, and the outline with it. Later RTL
changes need a reason from a report, a review or a failing test, written in
the commit.

Rebuilding
~~~~~~~~~~

Release 1.0 is rebuilt from its own commit: ``git checkout 4eff288``, then
``make signoff`` and ``make handoff`` in a clean build/, as its release run did
(record "Release 1.0").
