ECO 2: reads clear the saturation counts
=========================================

ECO 2 makes a read of FILTER_SATURATED (0x0004) or VOXEL_SATURATED (0x0005)
clear the count that it returns, by the rule that a write follows (interface
specification, "Saturation counts"). Release 1.4 made it on the layout of
release 1.3.1 in the metal layers alone: every cell kept its master, place and
orientation, no cell was added or removed, and only Metal1 to Metal5 and Via1
to Via4 changed. The sources of 1.3.1 stayed as they were, and the ECO stood
in ``eco/eco2`` as patches that the build applied to a copy.

From release 1.5 on, ECO 2 is part of the sources: the RTL, the
specification, the integration notes, the model and its count check, the
counters' bench with its sample run, the RTL checks, and the case
``eco2_views`` in ``tests/cases/eco2``. The layout is built whole from them,
and ``gudgeon`` and ``gudgeon_133`` sign it off. This note keeps the ECO as it
was made. Release 1.4 is rebuilt from its commit 17f993b (release notes), and
the section "ECO tools after the fold" below gives what stayed in the head.

The change
----------

In the register file the clear term of each count was the write cycle of its
address, and is now the request register of its address:

.. code-block:: verilog

    assign clear_filter_saturated = req_taken & (reg_addr == ADDR_FILTER_SAT);
    assign clear_voxel_saturated  = req_taken & (reg_addr == ADDR_VOXEL_SAT);

``write_cycle`` is ``req_taken & reg_write``, and every request that the
register file takes is a read or a write, so the term loses ``reg_write`` and
nothing else. The read data stay a decode of the counts, acknowledged with
``req_taken``, and the ring handshake loads ``hold_rdata`` at the edge that
ends that cycle, the same edge at which the count takes its next value. A read
therefore returns the count as at the start of its cycle, and the count after
it is 1 if an event is counted in that cycle, else 0, exactly as after a write.

The gates in the layout
-----------------------

The metal-only stage (``flow/eco_metal.tcl``) finds every object by query on
the routed database before fill. The figures below are those of that database.

- The 32 count registers, by their RTL names ``u_regs.filter_saturated_count_reg[*]``
  and ``u_regs.voxel_saturated_count_reg[*]``, and their fan-in up to
  registers, 183 cells.
- ``write_cycle``: the one ``sg13g2_and2`` of that fan-in with an input on
  the request register's signal (``u_regs.req_taken``, or a net behind its
  buffers and inverter pairs with the same polarity). In 1.3.1 it is
  ``_046487_``, whose output reaches ``net3871`` through ``rebuffer3871``.
- The pins of the fan-in on ``write_cycle``'s nets: ``_077831_/B`` and
  ``_077870_/B``, two ``sg13g2_nand2_1`` whose other input is the decode of
  0x0004 and of 0x0005. The stage checks that each reaches no register but the
  counts (``_077831_`` reaches the 16 FILTER_SATURATED registers,
  ``_077870_`` the 16 VOXEL_SATURATED ones) and stops on any other count of
  gates or pins. The four other loads of ``net3871`` keep ``write_cycle``:
  ``_077869_`` and ``_086385_``, into bits 0 and 1 of the error register, and
  ``_082173_`` and ``_046497_``, the enables of the row and gather shadow
  sets' clock gates.

Both pins move to a net of the request register, so that each NAND becomes
NOT(decode AND ``req_taken``), the new clear.

Spare cells
-----------

The request register's signal runs through ``rebuffer3707`` to
``rebuffer3709`` (``buf_1``), the inverter pair ``rebuffer3711`` and
``rebuffer6772``, ``fanout9790`` and ``rebuffer3716`` (``buf_1``), and feeds the
register file's accept and decode logic on the way. The
two NAND gates stand about 130 and 180 um from the nearest of their pins. A
spare ``sg13g2_buf_4`` takes the two new loads, so that the request's net gains
one input pin, and the long wire to the gates is driven by the stronger cell.
The stage takes a free buffer of the register file's own group first
(``spare_regs_buf_*``), and the group nearest the moved pins only when that
group has none.

==================== ================================ ================================
pin                  before                           after
==================== ================================ ================================
spare_regs_buf_0/A   spare_regs_tielo_5_out (tie low) net3716 (``u_regs.req_taken``)
spare_regs_buf_0/X   open                             eco2_clear_request (new)
_077831_/B           net3871 (``write_cycle``)        eco2_clear_request
_077870_/B           net3871 (``write_cycle``)        eco2_clear_request
==================== ================================ ================================

Of the request's nets, the spare's input joins the one with a pin nearest to
it, ``net3716`` behind ``rebuffer3716``. The used spare stays held
(dont_touch) like every other spare, the rest of its group stays tied, and the
spare check of sign-off knows it as used (``eco/eco2/spares_used.txt``).

The register file's spare group stands over its region's edge (17 of its 29
cells inside, a listed exception of release 1.3), and its buffers lie at the
group's far side from the count logic: the spare stands about 235 um from the
moved pins and 120 um from the request's nearest pin. A metal-only change
cannot move it, and the record gives the wire that this costs.

Routing
-------

Four nets change their pins: ``net3871`` loses two loads, ``net3716`` gains
the spare's input, the tie net loses it, and ``eco2_clear_request`` is new.
Only these lose their wires and are routed again, incrementally, with every
other signal net held while the router runs. Left free, the router rewrote two
untouched nets far from the change, each losing a Via1 on a straight Metal2
run. The released fill, final and GDS steps then run on the stage's output, so
the fill differs from 1.3.1's only where the new wires stand.

Timing
------

The new clear path runs from ``u_regs.req_taken_reg`` through the request's
buffers, the spare buffer and a NAND into the count logic, and had over 2 ns
of setup slack at the slow corner in the stage's extraction at 7.5 ns. The
request's other paths gain the spare's input pin and about 120 um of wire on
``net3716``. A violation from the new wires is fixed by routing or with another
spare buffer, never by a new or resized cell.

Proof that only metal changed
-----------------------------

- The ECO's sign-off configurations (``gudgeon_eco2`` at 8.5 ns,
  ``gudgeon_133_eco2`` at 7.5 ns) keep ports, pins, pin order, outline,
  placement, base layers and clock tree frozen against 1.3.1's final layout,
  with no exception, and their goals hold cells added, removed, resized and
  moved at 0 and nets rerouted at the 5 that the check counts.
- The final DEF is compared with 1.3.1's (``make check-eco-nets``): equal
  components, pins and supply nets, and only the four nets of this plan
  (``eco/eco2/nets.txt``) with other pins or wiring.
- The GDS of the ECO is compared with 1.3.1's layer by layer: every layer
  below Metal1, and TopVia1 and above, must be identical.
- Equivalence: the ECO's netlist against the patched RTL and its synthesis.

ECO tools after the fold
------------------------

The metal-only stage finds ECO 2's gates by the counts' names and the request
register's polarity, so it serves no other change and left the head with the
fold. These stand in commit 17f993b, the release commit of 1.4:

- the metal-only stage ``flow/eco_metal.tcl`` and the targets ``eco2-tree``,
  ``eco2-synth``, ``eco2-stage`` and ``eco2-gds`` that build the ECO's layout,
- ``eco2-equivalence`` (the patched RTL against its synthesis, and that
  synthesis against the final netlist) and ``eco2-registers``,
- the sign-off configurations ``gudgeon_eco2`` and ``gudgeon_133_eco2`` with
  their frozen table and goals, and ``signoff-eco2`` and
  ``signoff-eco2-grade`` with the ECO's own checks,
- ``eco/eco2``: the five patches, the list of touched nets (``nets.txt``) and
  the list of used spares (``spares_used.txt``).

The checks of a metal-only change stay as make targets for a later ECO, each
told its files on the command line:

============================= =============================== ==========================================
target                        script                          variables
============================= =============================== ==========================================
``check-eco-nets``            ``scripts/eco_nets.py``         ``ECO_BASE_DEF``, ``CHECK_DEF``,
                                                              ``ECO_NETS``
``check-gds-layers``          ``scripts/gds_layers.py``       ``GDS_BASE``, ``GDS_ECO``
``check-gds-layers-selftest`` ``scripts/gds_bad_copy.py``     ``GDS_BASE``
``eco-registers``             ``scripts/cut_registers.py``,   ``ECO_BASE_NETLIST``, ``ECO_FINAL_NETLIST``,
                              ``scripts/eco_differences.py``  ``ECO_REGISTERS``, ``ECO_REGISTER_COUNT``
``eco-equivalence``           the equivalence check           ``ECO_SYNTH_NETLIST``, ``ECO_FINAL_NETLIST``
``check-spares``              ``scripts/check_floorplan.py``  ``SPARES_USED``
============================= =============================== ==========================================

At the fold we ran ``check-eco-nets``, ``check-gds-layers``, ``eco-registers``
and ``eco-equivalence`` once on 1.4's files in the working build of its
release run (1.3.1's and ECO 2's final DEF, GDS and netlists, and ECO 2's
synthesis), with the list of nets of 17f993b. Each gave what the release gave:

- 4 of 64,950 nets differ, exactly the four listed.
- The 16 base layers are identical, and 14 layers of Metal1 to Metal5 and
  Via1 to Via4, drawn and fill, changed.
- 32 points differ between the two final netlists, and with the counts' data
  inputs cut the two are equivalent.
- ECO 2's final netlist is equivalent to the synthesis of its RTL.

The GDS self-test was not run at the fold.
