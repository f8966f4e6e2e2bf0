Supply netlist and typical corner read back
===========================================

Two of the hand-off views of ``gudgeon`` had been read by no tool: the netlist
with supply pins (``gudgeon_pg.v``) and the typical parasitics
(``gudgeon_typ_1p20V_25C.spef``). We read each of them once, the way the chip
would, with two checks that the project now runs from make. The views were
those of the release build (commit 4eff288), the set read back in "Hand-off
views read back", section "Release build, with metal fill". The checks were
those of commit 874d49c.

================================ ========= ==================
view                             size      sha256 begins
================================ ========= ==================
``gudgeon_pg.v``                 10.1 MB   ab3a58a5f42165b3
``gudgeon.v``                    8.2 MB    73936dd983cfdf80
``gudgeon_typ_1p20V_25C.spef``   90.8 MB   e27a34fe01181160
================================ ========= ==================

============================= ===================================================== =======
target                        what it does                                          time
============================= ===================================================== =======
``handoff-readback-supply``   links both netlists in the layout tool and checks      2.1 s
                              every supply pin and the instance list
``handoff-readback-typical``  times the block at the typical corner, func and        6.8 s
                              shift, one session each
``handoff-readback-selftest`` spoils the views in six ways and expects each check    18.4 s
                              to refuse them
============================= ===================================================== =======

The views are taken from the make variables ``READBACK_PG_NETLIST``,
``READBACK_NETLIST``, ``READBACK_TYPICAL_SPEF`` and ``READBACK_SDC``, which
default to the files in ``$(HANDOFF)`` and the working constraints. Each target
depends on its views, so on a build folder that holds only copied views, make
must be told not to rebuild them from the final layout
(``make -o build/handoff/gudgeon_pg.v ...``). That is how these runs were made.

Netlist with supplies
---------------------

The layout tool read the platform's technology LEF, the cell LEF and the three
SRAM LEFs, as the layout stages do, and then ``gudgeon_pg.v`` with
``read_verilog`` and ``link_design``. Its reader takes the supply pins as the
netlist writes them and connects nothing by name itself. In the spoilt copies
below, a pin left open came out unconnected and a pin put on ``VSS`` came out
on ``VSS``. The supply pins are those that the LEF marks ``USE POWER`` or
``USE GROUND``. They are ``VDD`` and ``VSS`` on every cell, and ``VDD!``,
``VDDARRAY!`` and ``VSS!`` on the SRAMs.

The check fails on a missing ``VDD`` or ``VSS`` port, a master without a power
or a ground pin, a supply pin left open or on the wrong net, a signal pin on
``VDD`` or ``VSS``, any warning of the session other than masters without
Liberty, and any instance that is missing from one netlist or has another
master in the other. The plain netlist was read in a second session of the
layout tool for the comparison.

================== ========= =================== ========= =======
supply pin         use       masters             on net    pins
================== ========= =================== ========= =======
``VDD``            power     cells               ``VDD``   63,733
``VSS``            ground    cells               ``VSS``   63,733
``VDD!``           power     SRAMs               ``VDD``   7
``VDDARRAY!``      power     SRAMs               ``VDD``   7
``VSS!``           ground    SRAMs               ``VSS``   7
================== ========= =================== ========= =======

All 127,487 supply pins were connected, each to the right net, and no signal
pin was on a supply net. ``VDD`` and ``VSS`` are ``inout`` ports on nets of the
same name, and the 192 signal ports are those of ``gudgeon.v``. The 63,740
instances, of 59 masters, are the same in both netlists, by name and by master:

=================== =========
kind                instances
=================== =========
logic               39,833
buffer or inverter  14,489
flip-flop or latch  7,950
tie                 796
antenna diode       466
clock gate          101
delay               98
SRAM                7
=================== =========

Neither netlist holds a fill cell, since the hand-off leaves them out of both,
and the layout has no decap cells. The check would drop fill cells from the
comparison if a later hand-off kept them.

Typical corner
--------------

The layout tool's timer read the cells' ``sg13g2_stdcell_typ_1p20V_25C.lib``,
the SRAMs' ``*_typ_1p20V_25C.lib`` (the same voltage and temperature),
``gudgeon.v`` and the typical SPEF, with one corner defined. The working
constraints ``func.sdc`` and ``shift.sdc`` were read with the clock tree marked
as built, through the stage scripts' reader that stops on a query matching
nothing, and every clock was propagated. The check fails on a driver with loads
that has no or partial parasitics, on any timer warning other than the missing
LEF, on an unconstrained endpoint and on negative slack.

The SPEF annotated every driver but 32. These are the ``B_DOUT`` outputs of
the two-port SRAMs ``u_row_ram0`` and ``u_row_ram1``, whose nets have no load
and so no wire. The check lists them and lets them pass. The figures below are
set against the typical corner of the release's sign-off run, whose extraction
holds 416 pF against 463 pF in the hand-off file with its floating fill.

======= ========== ============ ============ ================================
mode    check      read back    sign-off     worst path
                   (ns)         (ns)
======= ========== ============ ============ ================================
func    setup      1.352        1.432        ``vox_req_ready`` to
                                             ``u_gather.u_fifo.fifo_count[5]``
func    hold       0.166        0.195        ``u_gather.u_fill.out_data[4]``
                                             to ``u_band_ram1.u_sram``
shift   setup      3.767        3.974        recovery, ``rst_n`` to
                                             ``u_gather.u_fill.sample[5]``
shift   hold       0.166        0.195        as in func
======= ========== ============ ============ ================================

The timer's worst setup slack takes in the recovery checks, so the sign-off
figure for shift is its recovery slack. Sign-off lists ``ring_in_data[5]`` as
its worst hold path (0.195 ns, our 0.196 ns). It has the SRAM path above at
0.196 ns, 30 ps more than we find. Every slack is positive.

The mean clock arrival is the same in both modes. It lies between the slow and
fast figures that were folded into the hand-off constraints ("Hand-off views
read back", section "Release build, with metal fill"):

============ ========== ============= ========== =================
clock        slow (ns)  typical (ns)  fast (ns)  sign-off, typical
============ ========== ============= ========== =================
``clk``      1.682      1.042         0.671      1.048
``ring_clk`` 0.644      0.401         0.264      0.401
============ ========== ============= ========== =================

Spoilt views
------------

``scripts/handoff_bad_views.py`` writes six spoilt copies of the views under
test into the build folder, and ``make handoff-readback-selftest`` expects each
check to exit 1 on them with the message that names the fault. Every one was
refused:

- ``VDD`` of the first cell (``ANTENNA_1``) left open,
- ``VDDARRAY!`` of the first SRAM on ``VSS``,
- the first cell taken out,
- the first net with loads (``_000001_``) taken out of the SPEF,
- an exception on ``u_no_such_unit.*`` added to ``func.sdc``,
- ``clk`` at 1.0 ns in ``func.sdc``.

In the same order, the checks said::

  FAIL  supply pins unconnected: 1 (ANTENNA_1/VDD)
  FAIL  supply pins on the wrong net: 1 (u_band_ram0.u_sram/VDDARRAY! on VSS)
  FAIL  instances: 63739 against 63740 in the plain netlist, missing ANTENNA_1
  FAIL  func: no warnings but LPN-0068 (STA-3366 1)
  FAIL  func: drivers with loads and without full parasitics: 1 (u_regs.vol_hi_shadow\[0\]$_DFF_PP1_/Q)
  FAIL  func: the session ended with 1 (.../bad/no_match/func.log)
  func: Error: ... no_match.sdc, 98 SDC query get_cells u_no_such_unit.* matches nothing
  FAIL  func: worst setup slack -6.1480 ns

Not checked
-----------

- The supply check is logical. It does not set the netlist's supplies against
  the layout's straps, which is sign-off's LVS, and no other reader (a
  simulator with supply-aware models, an LVS netlist reader) read the file.
- Fill cells, which carry supply pins in the layout, are in neither netlist, so
  their supplies were not seen here.
- At the typical corner only the worst setup and hold slacks and the mean clock
  arrivals were read. Slew, capacitance and fanout limits and the port arcs
  were not. There is still no typical SDC or timing model in the hand-off.
- The typical run reads the working constraints, which source sign-off's
  helper. The stand-alone constraints exist for the slow and fast corners only.
- The 30 ps between our hold slack into ``u_band_ram1`` and sign-off's at the
  typical corner was not traced beyond the difference of the two extractions.

Release 1.0.1
-------------

On the views of release 1.0.1 (commit a59fc30), whose typical SPEF is sign-off's
own, both read-backs passed again in the release run. The supply counts are
those above. At the typical corner the block now times within 7 ps of
sign-off's typical figures:

====== ================= ================= ================ ================
mode   setup, read back  setup, sign-off   hold, read back  hold, sign-off
====== ================= ================= ================ ================
func   1.363             1.356             0.163            0.163
shift  3.935             3.936             0.163            0.163
====== ================= ================= ================ ================

The mean arrival of ``clk`` at the typical corner reads 1.048 ns against
sign-off's 1.048.
