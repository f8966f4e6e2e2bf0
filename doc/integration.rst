Gudgeon-FBP integration notes
=============================

``gudgeon`` is one flat hard block of 1284.96 x 1924.02 um in IHP SG13G2. Its
signals use Metal1 to Metal5, its supply pins are its TopMetal1 straps, and
TopMetal2 is left wholly to the chip. The block runs ``clk`` at 8.5 ns (7.5 ns
in the 133 MHz grade) and ``ring_clk`` at 40 ns, asynchronous to each other. It is signed off flat with
its seven SRAMs inside, so the chip sees one cell with no macros of its own.

Release 1.6
-----------

Release 1.6 keeps the outline, pins, timing budgets and register map of
release 1.5 and mends four faults of its function. What the host and the
neighbours see:

- Clearing RUN no longer leaves work behind. Every row that the intake has
  taken is filtered and sent on ``frow_``, a view whose first two rows are in
  the band starts once its gather set is committed, and STATUS.STOPPED then
  reads 1. A host that clears RUN at
  the end of a scan gets the last row out and then STOPPED.
- After a band framing error the block takes every sample up to the next
  ``band_first`` with ``band_ready`` high while RUN is set, but for at most
  one cycle right after the sample in error. The view cut by the error runs only the passes
  whose two rows arrived whole, and a view cut before its row 2 never starts
  and leaves the committed gather set for the next view.
- A plane whose q3 reaches 2^23, or whose a, b or c needs more than 32 bits, is
  invalid: its passes emit nothing and set GEOMETRY. A projection matrix of a
  real scanner keeps q3 far below that bound (it would mean more than 128
  detector rows for one voxel step in z), and no voxel is then read twice in a
  view.
- Each reset clears its own clock domain only (see "Resets and start-up"),
  and every request still gets exactly one response.
- The timing models' arcs of the ``ring_clk`` inputs (``ring_in_data``,
  ``ring_in_valid``, ``scan_in[7]``) lie up to 23.4 ps from the block's flat
  timing at the slow corner, the setup arcs on the optimistic side. The ring's
  budgets at its 40 ns period leave over 18 ns of setup slack at the chip, so
  this is noted rather than mended (record "Release 1.6").

Release 1.4 and ECO 2
---------------------

Release 1.4 is ECO 2 on the layout of release 1.3.1, made in the metal layers
alone, and is signed off at the same two periods. From it a read of a
saturation count clears the count that it returns, as a write does:

======= ================= ========= ============================================
address name              access    content
======= ================= ========= ============================================
0x0004  FILTER_SATURATED  RC, W     bits 15:0: filtered samples sent on
                                    ``frow_`` whose rounded result was
                                    saturated to 16 bits; stops at 0xFFFF; any
                                    read or write clears it
0x0005  VOXEL_SATURATED   RC, W     bits 15:0: new values sent on ``vox_out``
                                    whose 32-bit sum was saturated; stops at
                                    0xFFFF; any read or write clears it
======= ================= ========= ============================================

While the count is below 0xFFFF and no write clears it, each event is then in
exactly one read's value or in the count that remains, so software can sample
the counts while RUN is set and add up what it reads. The count of one view is
taken by one read of each count once the view has ended (RUN clear and STATUS
showing the filter and the gather idle); no clearing write is needed. The
interface specification (section "Saturation counts") gives the outcome of a
read that does not reach the host. The reconstruction software must:

- read each count once per sample and keep the sum itself, and never clear a
  count with a write, which discards the events since the last read,
- read each count within 65,534 clk cycles of the last read (557 us at 8.5 ns,
  491 us at 7.5 ns) if it needs every event, since a count gains at most one a
  cycle and stops at 0xFFFF. A value of 0xFFFF means that events may have been
  missed,
- leave 0x0004 and 0x0005 out of register dumps, debugger views and polling
  tools unless the loss is accepted, because such a read clears the count and
  its events never reach the software,
- treat a read that gets no response, or a short one, across a ring reset as
  a lost sample of unknown size, since the register file may have cleared the
  count,
- treat a compute reset as the end of a sample, since it clears both counts.
  A read that meets one is answered 0xC2, or 0x82 with a valid value if the
  answer had reached the ring side before the reset.

Release 1.3 and the 133 MHz grade
---------------------------------

Release 1.3 is one layout that is signed off at two clock periods: as
``gudgeon`` at 8.5 ns (117.6 MHz) and as ``gudgeon_133`` at 7.5 ns
(133.3 MHz). It keeps the outline, pin sides and supply of release 1.1 and the
function of release 1.2, whose saturation counters are now part of the RTL:

======= ================= ====== ===============================================
address name              access content
======= ================= ====== ===============================================
0x0004  FILTER_SATURATED  R, W   bits 15:0: filtered samples sent on ``frow_``
                                 whose rounded result was saturated to 16 bits;
                                 stops at 0xFFFF; any write clears it
0x0005  VOXEL_SATURATED   R, W   bits 15:0: new values sent on ``vox_out`` whose
                                 32-bit sum was saturated; stops at 0xFFFF; any
                                 write clears it
======= ================= ====== ===============================================

The chip picks the grade by the clock it gives ``clk``. The port budgets stay
in ns at both grades, because the neighbours' delays do not shrink with our
clock, so at 7.5 ns the block keeps 1.0 ns less inside:

============= ===================== ====================== ======================
interface     outside the block     left inside at 8.5 ns  left inside at 7.5 ns
============= ===================== ====================== ======================
``det_``      3.8 ns                4.7 ns                 3.7 ns
``frow_``     4.25 ns               4.25 ns                3.25 ns
``band_``     4.25 ns               4.25 ns                3.25 ns
``vox_``      5.5 ns                3.0 ns                 2.0 ns
``ring_``     20 ns on ring_clk     20 ns                  20 ns
============= ===================== ====================== ======================

What the faster grade asks of the neighbours:

- Full gather rate needs the DRAM controller's round trip, from an accepted
  request to its ``vox_in``, to stay within 48 cycles, which is 360 ns at
  7.5 ns (408 ns at 8.5 ns). Above that the rate falls to 51 requests per
  round trip plus three cycles, so at a round trip of R cycles about
  51·R/(R + 3) requests are outstanding. A controller that needs 408 ns
  (55 cycles at 7.5 ns) gives a 360-view scan of about 51.7 s, no faster than
  the 8.5 ns grade, so the grade's 45.8 s holds only with the shorter round
  trip.
- ``rst_n`` must be held low for at least 256 clk cycles: 2.18 us at 8.5 ns,
  1.92 us at 7.5 ns. The controller's longest read latency must stay under
  1.7 us (200 cycles at 8.5 ns, 227 at 7.5 ns), so that every read issued
  before the reset has returned inside it.
- The stand-alone constraints come for both grades (``func_CORNER.sdc`` and
  ``func_133_CORNER.sdc``, and the same for ``shift``). The timing models are
  the same for both, since the block's arcs do not depend on the period.

The figures below are those of release 1.1 unless a sentence says otherwise.

Hand-off views
--------------

``make handoff`` builds every view into build/handoff/ from the final layout.
None of them is committed.

=============================================== ==================================================
file                                            contents
=============================================== ==================================================
``gudgeon.gds``                                 the merged GDS that sign-off read
``gudgeon.lef``                                 abstract: size, signal pins, VDD and VSS on their
                                                TopMetal1 straps, Metal1 to Metal5 obstructed over
                                                the whole block, nothing on TopMetal2
``gudgeon.v``, ``gudgeon_pg.v``                 final netlist, without and with supply pins
``gudgeon_CORNER.spef``                         parasitics at the slow, typical and fast corners
``MODE_CORNER.sdc``                             stand-alone constraints of ``func`` and ``shift``
                                                at the slow and fast corners
``gudgeon_MODE_CORNER.lib``                     timing models of ``func`` and ``shift`` at the
                                                slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
                                                corners, with ``clk`` and ``ring_clk`` as clocks
=============================================== ==================================================

The parasitics are sign-off's own extraction of the final layout, so that the
views time the block exactly as sign-off did. The kit's extraction rules hold
one nominal corner: the typical SPEF is that extraction, and the slow and fast
files hold the same values under a capacitance unit of 1.12 and 0.88 pF, as
sign-off scales them. ``make handoff`` therefore runs a whole sign-off of the
same layout first. The models are written one corner a session from the final
netlist, that corner's SPEF, the kit's cell Liberty (revision 0.1.4, which
sign-off reads too) and that corner's stand-alone constraints less their
driving cells. Their delays (clock to output, the clock tree inside) carry no
derate, while their setup and hold checks do, so the chip must derate the
block's cell as it derates its own (5% early and late).

``make handoff-readback`` reads the views back as a chip would (record
"Hand-off views read back" in runs/). Every port arc of the four models lies
within 5% or 20 ps of its reference: sign-off's own figure for outputs, and
for inputs the block's flat timing on sign-off's parasitics, because sign-off
lists each endpoint's worst path and gives an input's own figure only where it
is that path. On the views of release 1.1 the largest gap is 14 ps, on the
clock to output of ``ring_out_data[3]`` at the slow corner (0.8%); on those of
1.0.1 it was 45 ps. The chip needs no margin on the block's ports beyond its
own.

Sign-off's extraction leaves the floating metal fill out, and so do the views.
The own check of the filled layout (record "Timing of the filled layout")
stands in for the fill's share: with the fill, the block still meets setup and
hold in both modes at both corners. On release 1.1 it leaves 0.592 ns of
setup at the slow corner (0.596 ns without the fill in the same extraction) and
0.107 ns of hold at the fast one, because the layout stages now time the
filled layout in their ECO. The fill makes the clock insertion later by up to
88 ps at the slow corner and 35 ps at the fast one. The port arcs of the
filled block move by about as much (outputs later, inputs needing more hold and
less setup), and the models, like sign-off, do not show it. At the fast
corner, where hold binds, that is 35 ps against input hold
arcs of at most 0.51 ns and earliest clock to output of at least 0.57 ns.

Pins
----

Pins on the west and east edges are on Metal3 and those on the north and south
edges on Metal2. Every signal pin is 0.2 um wide, on the routing grid, and
reaches the block's edge. The table gives each bus's pin centres along its
edge.

.. pin table begin

Generated by scripts/pin_table.py from the LEF abstract of ``make handoff``.

====================== ========= ===== ====== ====================
port                   direction side  layer  centre (um)
====================== ========= ===== ====== ====================
``det_data[15:0]``     input     west  Metal3 y 1328.46 to 1376.34
``det_first``          input     west  Metal3 y 1348.62
``det_last``           input     west  Metal3 y 1359.54
``det_ready``          output    west  Metal3 y 1358.70
``det_valid``          input     west  Metal3 y 1360.38
``ring_clk``           input     north Metal2 x 654.24
``ring_in_data[7:0]``  input     north Metal2 x 526.56 to 681.12
``ring_in_valid``      input     north Metal2 x 734.88
``ring_out_data[7:0]`` output    north Metal2 x 707.04 to 726.24
``ring_out_valid``     output    north Metal2 x 737.76
``ring_rst_n``         input     north Metal2 x 772.32
``band_data[15:0]``    input     east  Metal3 y 230.58 to 333.90
``band_first``         input     east  Metal3 y 357.42
``band_last``          input     east  Metal3 y 347.34
``band_ready``         output    east  Metal3 y 659.82
``band_valid``         input     east  Metal3 y 661.50
``frow_data[15:0]``    output    east  Metal3 y 1453.62 to 1544.34
``frow_first``         output    east  Metal3 y 1483.02
``frow_last``          output    east  Metal3 y 1467.06
``frow_ready``         input     east  Metal3 y 1441.86
``frow_valid``         output    east  Metal3 y 1435.98
``vox_in_data[31:0]``  input     east  Metal3 y 136.50 to 326.34
``vox_in_valid``       input     east  Metal3 y 961.38
``vox_out_data[31:0]`` output    east  Metal3 y 161.70 to 312.90
``vox_out_valid``      output    east  Metal3 y 615.30
``vox_req_addr[23:0]`` output    east  Metal3 y 616.98 to 674.94
``vox_req_ready``      input     east  Metal3 y 585.90
``vox_req_valid``      output    east  Metal3 y 459.90
``clk``                input     south Metal2 x 686.88
``rst_n``              input     south Metal2 x 781.92
``scan_en``            input     south Metal2 x 927.84
``scan_in[7:0]``       input     south Metal2 x 20.64 to 27.36
``scan_out[7:0]``      output    south Metal2 x 684.00 to 729.12
``test_mode``          input     south Metal2 x 775.20
====================== ========= ===== ====== ====================

.. pin table end

Supply
------

The block's supply pins are its TopMetal1 straps, 2.2 um wide at a 75.6 um
pitch (twenty rows), upright and the full height of the core. There are 17 of
each net, VSS at x = 23.68 + 75.6 k and VDD 37.8 um east of each. VDD also has
four short TopMetal1 pieces over the band SRAMs, which the abstract gives as
pins too. Metal5 straps at the same pitch and width run across the block and
over the SRAMs, and the Metal1 rails reach TopMetal1 through via stacks.

We assume the chip crosses the block with a horizontal TopMetal2 grid of the
kit's reference size: straps 2.2 um wide at a 75.6 um pitch, VDD and VSS
alternating 37.8 um apart. That pitch matches the block's own, so every
TopMetal2 strap meets a TopMetal1 strap of its net each 75.6 um, and the
block sees 445 feed points on VDD and 426 on VSS (counted from a first VDD
strap 13.6 um above the block's lower edge). The block draws 35 mA at 1.2 V
(42.0 mW). A single 2.2 um TopMetal2 strap may carry 35 mA by the kit's DC
current limit of 16 mA per um, so the crossings are far from that limit and
the pitch is the chip's own choice. A coarser chip grid moves the feed points,
not the figure below, as long as each TopMetal1 strap is crossed.

=========================================================== ======================
supply feed                                                 static drop, each rail
=========================================================== ======================
over the whole length of every TopMetal1 strap (79e7fb6)    0.07% (release 1.0)
at the 445 and 426 TopMetal2 crossings above (release 1.1)  0.16% (1.86 mV)
=========================================================== ======================

The limit is 3% per rail. The drop lies in the block's Metal1 rails and via
stacks, not in TopMetal1, which is why the two feeds read alike. The chip's own
drop in TopMetal2 and its pads comes on top and is not counted here.
``make power-sources`` writes the feed points from the final layout.

Clocks
------

Each clock enters by its pin on the south (``clk``) or north (``ring_clk``)
edge and drives one root buffer. The figures are sign-off's for release 1.1
in ``func`` (ns): the clock's mean arrival over all registers of the clock, from
the pin, and the largest distance of a port register's arrival from that mean.

========== ======= ============== ======= =====================
clock      corner  port registers mean    largest port distance
========== ======= ============== ======= =====================
clk        slow    237            1.699   0.059
clk        typical 237            1.082   0.036
clk        fast    237            0.726   0.022
ring_clk   slow    19             0.686   0.010
ring_clk   typical 19             0.428   0.009
ring_clk   fast    19             0.276   0.009
========== ======= ============== ======= =====================

The SRAM clocks are built to lead the registers at their outputs by about
0.5 ns, inside the block, and need nothing from the chip. The chip balances
its own clock against the block's mean insertion at each corner. With the
metal fill the mean arrival of ``clk`` is 88 ps later at the slow corner and
35 ps at the fast one (own fill check), which the models leave out as
sign-off does.

Port budgets
------------

The budgets are the delay outside the block, from the clock edge at the
neighbour to the block's pin (inputs) or from the block's pin to the capture at
the neighbour (outputs). The block has the rest of the period less 0.25 ns of
uncertainty. Every output leaves from a register. Most data inputs go straight
into one, and the interface specification (section "Paths at the ports") lists
the few that pass logic first, such as ``vox_req_ready`` and ``band_valid``,
with their slack.

============= ===================== ===================== ============================
interface     edge                  outside the block     left inside the block
============= ===================== ===================== ============================
``det_``      west                  3.8 ns                4.7 ns
``frow_``     east, north half      4.25 ns               4.25 ns
``band_``     east, south half      4.25 ns               4.25 ns
``vox_``      east, south half      5.5 ns                3.0 ns
``ring_``     north                 20 ns on ring_clk     20 ns
scan, test    south                 20 ns in ``shift``    20 ns
============= ===================== ===================== ============================

The working constraints count each budget from the block's mean clock arrival
at its registers. The stand-alone files give the same budgets as plain numbers
against the clock at the block's pin: the corner's mean arrival of the clock is
added to each input delay and taken off each output delay, with both -max and
-min of a file taken at its own corner. Each file states the arrivals that it
folds in, measured on the hand-off parasitics over all registers of the clock.
They equal the sign-off run's own means to 1 ps:

========== ======== ========
clock      slow     fast
========== ======== ========
clk        1.649    0.701
ring_clk   0.633    0.271
========== ======== ========

What the budgets assume of the neighbours:

- The detector preprocessing block launches from a register and leaves 3.8 ns
  for its launch, wire and the block's pin. It starts a row only while
  ``det_ready`` is high, then delivers all 384 samples, and may pause between
  samples. ``det_first`` marks row 0 of every view.
- The DRAM controller's arbiter launches late and captures early, so of the
  8.5 ns it leaves the block about 3 ns in each direction, and every voxel port
  is registered at the east edge. It takes filtered rows on ``frow_`` and
  returns them on ``band_`` in view order, 512 samples a row with
  ``band_first`` on row 0 of a view.
- On the voxel port the controller returns the old voxel for each accepted
  request in request order, with no back-pressure. Full gather rate needs its
  round trip, from an accepted request to its ``vox_in``, to stay within
  48 cycles (408 ns at 8.5 ns, 360 ns at 7.5 ns); above that the rate falls
  to 51 voxels per round trip plus three cycles. Its longest read latency must
  stay under 1.7 us, on which the compute reset's minimum length rests.
- The controller writes back the value on ``vox_out`` in its own fixed slot
  after its read, which is why ``vox_out`` carries no address and why the block
  must give the new value within four cycles of the old one. It gives it in
  two, registered ports included.
- The register ring host keeps one request outstanding, waits for the
  response, and polls RING_STATUS.COMPUTE_READY after a compute reset before it
  writes the configuration.

Resets and start-up
-------------------

Both resets are asserted asynchronously and released through two-stage
synchronizers. Each clears its own clock domain only, and the other domain
learns of it through the ring handshake's synchronized up flags.

- ``rst_n`` must be held low for at least 256 clk cycles (2.18 us), so that
  every voxel read issued before it has returned and been dropped.
- ``ring_rst_n`` must be held low for at least 2 ring_clk cycles (80 ns).
- No order is needed. Either may be pulsed alone, and at power-up they may
  end in either order. A ring request that meets the compute side in reset is
  refused (0xC1 or 0xC2), and RING_STATUS.COMPUTE_READY tells the host when the
  compute side is out of reset.

After ``ring_rst_n`` rises, the host must keep ``ring_in_valid`` low for 4
ring_clk cycles, whatever the phase of the release. The ring node leaves
reset two or three ring_clk edges after the rise and drops a run that it finds
under way, so a packet cut by the reset is never taken as a header.
After ``rst_n`` the host waits for COMPUTE_READY, writes the kernel, CONFIG, the
row set and the gather set with their commits, and then sets CTRL.RUN. The
block waits for the next ``det_first`` and ``band_first``. For every later view
the host writes and commits the next row set once STATUS.ROW_COMMITTED reads 0,
and the next gather set once STATUS.GATHER_COMMITTED reads 0.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Shift with
``scan_en`` and ``test_mode`` at 1 and both clocks at 40 ns. ``test_mode``
bypasses the reset synchronizers, so the tester drives every register's reset
from the reset pins, and opens the gates on ``scan_out``, which read 0 in
``func``.

======= ========== ==========
chain   clock      registers
======= ========== ==========
0 to 5  clk        1,393 each
6       clk        1,392
7       ring_clk   188
======= ========== ==========

Chains 0 to 6 are stitched on ``clk`` and chain 7 on ``ring_clk``, so no chain
crosses a clock. Clock gates open on ``scan_en``.

Not checked
-----------

- The SRAMs' fast Liberty is at -55 C, against -40 C for the cells. The fast
  corner's SRAM figures, in sign-off and in the fast models, rest on it.
- The chip's own TopMetal2 grid, pads and package were not modelled. The drop
  figure takes the feed points as ideal.
- The timing models were read only by the router's timer. The netlist with
  supply pins was linked by the router's reader against the kit's LEF, and
  the typical SPEF timed at the typical corner (record "Supply netlist and
  typical corner read back").
- The models and SPEF leave the metal fill out, as sign-off does. The fill's
  share is measured by the own check of the filled layout, not carried in any
  view.
- The kit's antenna deck, its density rules and its extra DRC rules are not
  part of the sign-off run. The records "Kit decks outside sign-off", "Metal
  fill" and "Activ filler" in runs/ give what they found, and from release
  1.3.1 ``make drc-full`` runs the kit's whole deck, which ends on the
  release GDS with no marker but the SRAMs' offgrid pins and the TopMetal
  density (record "Release 1.3.1"). The block fills Metal1 to Metal5 and
  Activ itself. On the GDS of release 1.3.1 the global densities are Activ
  38.95%, GatPoly 20.17%, Metal1 42.02%, Metal2 37.35%, Metal3 39.23%, Metal4
  49.88% and Metal5 48.04%, against the kit's 35 to 60% (record "Metal2
  density of release 1.3"). The chip's Activ fill must
  leave out the block's outline, because the kit's filler macro keeps no
  distance to the filler already there. TopMetal1 and TopMetal2 carry no fill,
  so the chip's fill step must bring these up over the block (TopMetal1
  between the supply straps).
