First routed layout and the port buffers
========================================

The first layout that went through the clock tree, routing and the GDS merge
(commit d069bb7) was given to the whole sign-off run. It routed with no router
violation, and the drc and lvs decks, routing, antenna, grid, macros, slack and
clocks all passed. Two things failed. The bench does not build in the sign-off
simulator, which stops bench, coverage, mutants, gatesim, power and ir, and
electrical failed on the ports::

    OPEN  electrical   18 of 19 items passed, 212 s
            fail port_buffers: 45 ports meet logic with no buffer or pad between:
            band_data[0], band_data[10], band_data[11], band_data[12], band_data[13] and 40 more

Cause
-----

The flow put no buffer on the ports. Where the placement repair had buffered a
port's net for load or slew the port passed, and the rest met logic directly.
The scan outputs, scan_en and test_mode are constant in func mode, so
buffer_ports passes over them, but they switch in shift mode and need a buffer
as much as the others.

Fix
---

The clock tree stage now runs buffer_ports on inputs and outputs before the
tree, then insert_buffer on scan_en, test_mode and each scan_out net. The stage
and the final views stop if any port other than a clock meets anything but one
buffer, delay cell or inverter. Hold repair may put a delay cell between the
port and its buffer, and sign-off counts that as a buffer.

With the port buffers the input paths got shorter wires to the logic, and the
worst setup path (from vox_req_ready) gained time.

================================ ============ ============
sign-off figure                  d069bb7      8bcfeb4
================================ ============ ============
ports without a buffer           45           0
setup slack, slow corner (ns)    0.436        0.765
hold slack, fast corner (ns)     0.024        0.101
cells (no fill)                  63,861       63,766
================================ ============ ============

The second column comes from a run of slack, electrical and clocks alone.

Clock tree
----------

Sign-off measured a skew of 0.176 ns over the whole of clk, a port skew of
0.084 ns against the mean arrival, and a clock slew of 70 ps at the typical
corner, so clocks passed. The 101 clock gates stay in the tree, and the stage
stops if their count changes.

Not checked
-----------

Power and ir have no figure while the bench does not build. The drc deck ran
without the kit's extra rules and without density, as at a release of a design
over 10,000 cells.
