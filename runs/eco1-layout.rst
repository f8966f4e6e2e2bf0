ECO 1 on the layout of release 1.1
==================================

ECO 1 adds the two saturation counters (FILTER_SATURATED, VOXEL_SATURATED) to
the routed database of release 1.1 before metal fill. The patched RTL
synthesizes to 49,801 cells against 49,317 (40 new registers, none removed, and
every register name of 1.1 kept). The ECO stage (``flow/eco1_patch.tcl`` with
``scripts/eco_patch.py``) then takes 52 seconds and the repair stage about four
minutes; the released fill and final stages and the GDS merge follow.

What the patch is
-----------------

``scripts/eco_patch.py`` reads the patched synthesis and the database's own
netlist. The 40 new registers are those that the database lacks; the 16 changed
ones (bits 15:0 of the ring handshake's read data) are named in
``eco/eco1/changed_registers.txt``. We first tried to find changed registers by
comparing each register's cone between the two syntheses, with buffers and
drive strengths left out. That marked 4,415 registers as changed, because the
synthesis shapes untouched logic differently from run to run, and comparing
by simulation would miss the read data's change, which shows at two addresses
out of 65,536. The list is therefore written by hand from the RTL's difference,
and the equivalence proof of the final netlist against the patched RTL finds
any register that it misses.

================================= ==========
patch                             count
================================= ==========
new registers                     40
changed registers                 16
cells of copied cones             987
cells of the old cones removed    321
new clock leaf buffers            5
================================= ==========

Runs that decided something
---------------------------

First routed run. Routed in one pass with no DRC and no antenna violation, but
two faults showed:

- Hold at the fast corner was 0.001 ns, on ``frow_ready`` through the new event
  gate into the filter event register (input delay 0 at the fast corner).
- 24 nets had more than eight loads. 23 were signals that repair can buffer;
  one was the clock leaf ``clknet_leaf_44_clk`` with 25 sinks, because every leaf
  near the register file already had eight and the stage fell back on the
  nearest one.

Fixes: registers whose clock has no leaf with room within 80 um get new leaf
buffers, each a copy of the nearest leaf buffer fed from its parent net, with
eight sinks at most (five buffers, 36 registers); and a repair stage that
times the layout with its fill and repairs to 0.12 ns of setup and 0.07 ns of
hold with every start cell held, after buffering the overloaded signal nets.

Second run, with the repair and a whole sign-off. The sign-off failed on
equiv, rtl, structure, constrained, power, ir and frozen::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco1_cell545)
    fail registers: 48 of 8271 registers' next states differ from the synthesised netlist
    error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL, after:
      MISMATCH [355072] STATUS reads 00000000 after RUN was cleared, STOPPED stays 0
    fail placement: 321 changes: _043850_ (removed), _043851_ (removed), ...

A copied buffer had its own input moved onto its own output: when each pin on
a signal of the start took the nearest net of that signal's buffer tree, the
tree search passed through the new buffer itself, which had been connected to
the signal's root a moment before. That loop broke the read data path, which
explains the 48 registers (the counters and the 16 read-data bits) and the
bench failing on the netlist. The search now skips new cells. The 321
placement changes are the removed cells of the old read multiplexer, which the
[frozen] table now lists as exceptions (``make eco1-frozen-except``).

Third run, with the loop mended: whole sign-off PASS (30 checks, the frozen
check and the goals included), and every own check passing on the ECO's
layout. Its worst clock slew was 144 ps at the typical corner (limit 150 ps),
on a new leaf: a copy of a buf_4 leaf driving eight counter registers spread
over the register file.

Fourth run: every new leaf is a buf_8. The clock slew fell to 127 ps, now at
the voxel event register on a leaf of 1.1, and the worst setup moved to the
counter's own increment (+0.472 ns at the slow corner in sign-off, +0.331 ns
with the fill): in the final stage's timing the low bit that launches it is
clocked 0.24 ns after the high bit that captures it, the two standing on
different new leaves. This is the layout of the release.

============================== ========== ========== ========== ========== =========
run                            setup slow hold fast  clock slew cells      sign-off
                               (ns)       (ns)       (ps)       added
============================== ========== ========== ========== ========== =========
1 (c92d058, stage timing)      +0.537     +0.001                           not run
2 (b573fbe)                    +0.616     +0.100                1,201      FAIL
3 (78c103e)                    +0.616     +0.100     144        1,196      PASS
4 (a3bbe69, release layout)    +0.472     +0.100     127        1,161      PASS
============================== ========== ========== ========== ========== =========

The new RTL checks
------------------

Three RTL checks of the new logic are bound into every bench run on the
ECO's RTL (``make check-rtl`` with the ECO's design, 18 checks bound): the
counters' table, the filter event once per flagged sample sent, and the voxel
event with each saturated value. Each was seen failing on a mutant of its
logic, in one bench run each on a copy of the patched tree:

=============================================== ============== ==================================================
mutant                                          run            first failure
=============================================== ============== ==================================================
counts step by 2                                workload       ``saturation counts 0000 and 0002, expected 0000
                                                               and 0001``
voxel event on a negative sum, not an overflow  workload       ``voxel saturation event 1, expected 0``
filter event without ``frow_ready``             backpressure   ``filter saturation event 1, expected 0``
=============================================== ============== ==================================================
