The layout on sign-off's parasitics
===================================

Up to commit 1e70ee1 every layout stage sourced the open flow platform's
``setRC.tcl``. Its values were fitted to other designs: 2.5 ohm/um on Metal2
and 8.5 ohm/um on Metal1, and 2 ohm a via. The layout tool also writes the via
value into the database's cut layers, so the router's own extraction read
vias at a tenth of the kit's 20 ohm (record "Hand-off parasitics against
sign-off's"). The routed stages then handed that extraction to the slow and
the fast corner unscaled, while sign-off scales its capacitance by 1.12 and
0.88. Placement, the tree, repair and the ECO therefore judged the slow corner
on optimistic parasitics, and none of them saw the metal fill that comes after
the ECO.

What changed
------------

- The stages no longer read ``setRC.tcl``. The flow settings hold the kit's
  resistance as sign-off extracts it: wires at the target sheet resistance
  (the extraction rules' values at minimum width) and vias at the technology
  LEF's figure.
- Capacitance per layer is fitted by ``scripts/fit_wire_capacitance.py``
  (``make wire-capacitance``) to sign-off's typical extraction of a final
  layout. Each net's capacitance is fitted against its drawn length on each
  layer, by least squares over the 29,109 nets of 20 um or more of the
  release 1.0.1 layout. The net error is 11% at the median and 27% at the
  90th percentile, and the sum is 0.9% under sign-off's.
- Estimates before routing take one value a direction, the layers weighted
  by the drawn length of signal or clock nets on them.
- Every value is scaled to the corner as sign-off scales it (capacitance
  1.12 at slow, 0.88 at fast). A session of one corner takes the slow scale.
- The route, ECO and final stages extract with the router, write the SPEF,
  scale it per corner with ``scripts/scale_spef.py`` and read one file per
  corner. These are the same parasitics that the fill timing check reads.
- The stages and the fill timing check read the parasitics, then the
  constraints, then the parasitics again, as sign-off does. The port budgets
  count from a reference pin that the constraints choose at the registers'
  mean arrival when they are read. Read before the parasitics, they chose it
  on other wires, and the check gave 0.677 ns of setup on the new layout
  without fill where sign-off gave 0.639. It now gives 0.634.

=========== ======================== ============== =====================
layer       resistance, before /     capacitance    capacitance, now
            now (ohm/um)             before (fF/um)  (fF/um, typical)
=========== ======================== ============== =====================
Metal1      8.55 / 0.6875            about 0        0.1059
Metal2      2.54 / 0.44              0.1691         0.1359
Metal3      1.54 / 0.44              0.1828         0.1631
Metal4      0.63 / 0.44              0.1665         0.1123
Metal5      0.68 / 0.44              0.0857         0.1325
Via1-4      2 / 20 ohm a cut         --             --
TopVia1, 2  0.4, 0.22 / 4, 2.2 ohm   --             --
=========== ======================== ============== =====================

Fitted again on the new layout, the values of Metal2 to Metal5 move by 3% at
most, so they were kept. Metal1 carries 2% of the wire and moves by a third.

The ECO and the fill
--------------------

The fill record ("Timing of the filled layout") measured 116 ps of setup
lost to the fill at the slow corner of the release layout, up to 283 ps on
the reset's long net in shift, and a clock that arrives up to 81 ps later. A
fixed margin would hold only for that layout, so the ECO stage now times the
filled layout itself. It runs the fill stage's metal fill, extracts with the
fill, reads the corner files, deletes the fill shapes and repairs against
those parasitics. The fill stage then fills the repaired layout again.

Repair aims at the targets of the filled layout, 0.1 ns of setup and 0.05 ns
of hold. A further 0.02 ns covers the nets that repair changes, which it
times on estimates and which the final fill surrounds a little differently.
We tried this on the release layout (the ECO stage alone, from its routed
database, with the constraints then still read before the parasitics). The
stage's view of the filled layout agreed with the check to within 7 ps:

========================== ============== ============== ===============
func, filled layout (ns)   before the ECO ECO's view     own check
                                          after repair   after the fill
========================== ============== ============== ===============
setup, slow                0.051          0.140          0.140
hold, fast                 0.057          0.107          0.100
========================== ============== ============== ===============

It took 5 resized cells and 651 hold buffers. On the new layout the filled
slacks were over the margins already, and the ECO changed nothing. Its view
there (0.611 ns of setup, 0.090 ns of hold) equals the check's within 1 ps.

Three nets
----------

The names of the record "Hand-off parasitics against sign-off's" belong to
other nets after the rebuild, so we took nets of the same kind from the build
of commit 80620ab, whose layout commit 880c529 repeats. The clock's root net is still ``clk``. It now runs
264.5 um on Metal1 to the root buffer. The router's extraction is from the
route stage's database and sign-off's is its typical SPEF of the same layout
(``scripts/compare_spef.py``).

=========== ================================= =================== =================
net         wire (um), vias                   R router / sign-off C router / sign-off
                                              (ohm)               (fF)
=========== ================================= =================== =================
clk         Metal1 264.5, Metal2 12.6,        288.0 / 288.4       26.06 / 25.75
            Metal3 1.0; 5                     (-0.1%)             (+1.2%)
net9276     Metal2 37.4, Metal3 233.5; 6      238.8 / 240.3       35.66 / 35.61
                                              (-0.6%)             (+0.1%)
net9246     Metal5 673.3, Metal2 to Metal4    499.0 / 500.0       76.95 / 75.55
            7.0; 10                           (-0.2%)             (+1.9%)
=========== ================================= =================== =================

The old database read 319.8 against 445.9 ohm on ``clk`` and 130.4 against
235.8 ohm on the Metal2 and Metal3 net. Over the whole file the router now
gives 0.995 times sign-off's resistance and 1.034 times its capacitance (444.5
against 429.9 pF), with twice its coupling. The capacitance gap lies in the
two extraction engines, as before.

The estimate on global routes (``estimate_parasitics -global_routing`` at the
slow corner) is 18% over sign-off's slow capacitance and 33% over its
resistance. That comes from the routes' length, which the router's report puts
at 1.55 times the drawn wire. A fit of the layers against the global routes'
length would have cancelled it, but it gave Metal2 0.061 fF/um (under a lone
wire's figure in the technology LEF) with a median net error of 21%, so we
kept the physical values. The estimate is therefore pessimistic at global
route (0.435 ns of setup against 0.611 ns once extracted), where it used to be
optimistic (0.494 against 0.216).

Result
------

Builds of commit 1e70ee1 (before; the same layout as release 1.0.1) and
880c529 (after), each through ``make gds``, then ``make check-fill-timing``
(as at commit 880c529) and ``signoff run signoff/gudgeon.toml --only slack``.
The builds of commits 80620ab and 880c529 gave the same DEF. Slack in ns:

====== ====== ====== ============ ============ ============ ============
mode   corner check  before,      before,      after,       after,
                     no fill      with fill    no fill      with fill
====== ====== ====== ============ ============ ============ ============
func   slow   setup  0.167        0.051        0.634        0.610
func   slow   hold   0.274        0.291        0.299        0.307
func   fast   setup  1.826        1.827        1.854        1.850
func   fast   hold   0.071        0.065        0.078        0.090
shift  slow   setup  0.916        0.633        2.258        2.098
shift  slow   hold   0.274        0.291        0.299        0.307
shift  fast   setup  5.592        5.504        5.995        5.945
shift  fast   hold   0.071        0.065        0.078        0.090
====== ====== ====== ============ ============ ============ ============

========================================= ============ ============
                                          before       after
========================================= ============ ============
sign-off setup (ns)                       0.238        0.639
sign-off hold (ns)                        0.072        0.079
cells                                     63,733       64,300
cell area (um2)                           1,026,288    1,034,562
global route overflow (tracks)            2            1
flow from floorplan to GDS (s)            224          318
========================================= ============ ============

Sign-off's worst setup path was ``u_gather.u_pipe.row_y[26]`` before, from a
coordinate stage register through weak cells on long wires. Its register
drove 78 fF at 227 ps of slew, and an ``a221oi_1`` reached 675 ps. The same
endpoint now has 1.408 ns: repair sized the carry chain up (``a21o_2`` and
``a21oi_2``), and no slew on it is over 0.4 ns. The worst setup path is now
the input ``vox_req_ready`` into ``u_gather.u_fifo.fifo_count[5]``, 0.639 ns
at sign-off. The fill costs it 24 ps. The reset's recovery in shift still
loses 160 ps to the fill, out of 2.26 ns.

The flow takes about 1.5 minutes longer, mostly in writing and scaling the
SPEF files at the route, ECO and final stages.

The kit's maximum sheet resistance
----------------------------------

``make fill-timing-max-resistance`` times the filled layout at the slow corner
with each wire at the technology LEF's sheet resistance, the process maximum
(103 against 88 mohm/sq on Metal2 to Metal5, 135 against 110 on Metal1). On
the build of commit 880c529 the resistance rises by 2.1% over the file (vias
stay at 20 ohm) and 499 to 550 ohm on ``net9246``:

====== ====== ===================== ================= ===============================================
mode   check  target resistance     maximum           worst endpoint
====== ====== ===================== ================= ===============================================
func   setup  0.610                 0.622             ``u_gather.u_fifo.fifo_count[5]``
func   hold   0.307                 0.313             ``u_band_ram2.dout[17]`` SCD
shift  setup  2.098                 2.089             ``u_gather.u_enum.u_plane.u_div.left[1]`` RESET_B
====== ====== ===================== ================= ===============================================

The input path gains 12 ps. Its budget counts from the mean clock arrival,
which moves with the clock's wires; we did not take the path apart. This is a
record and gates nothing.

Not done
--------

- The own clock and port checks, when run on the placed design without
  sign-off's SPEF, still estimate with the platform's ``setRC.tcl``.
- The whole sign-off (``make signoff``) was not run on the new layout, only
  its timing. Routing, DRC, antennas, electrical limits and the clock checks
  are unchecked.
- The ECO margins were tried on one layout that needed repair (the release
  layout), not on the new one, which needed none.
- The capacitance fit is a mean over nets. Single nets lie up to 27% off it
  (90th percentile), and a layout with other densities may want it made
  again.
