Port fan-out
============

The interface specification (section Ports) said:

    Every output comes straight from a register, and every data input goes
    into a register at the block edge before any logic. ``frow_ready`` and
    ``vox_req_ready`` drive only the enable of a two-entry skid buffer at their
    output register, so the stall that the units behind them see is
    registered.

The record "Worst paths of the closing layout" already showed
``vox_req_ready`` running through the voxel FIFO's occupancy arithmetic into
``fifo_count``. We checked every port of the released netlist in the same way.

What was run
------------

- ``make gds`` at 91a50c4 rebuilt the layout. Its final netlist is identical
  to the release build's, and so is its DEF once the header lines are left
  out. The clock tree, routing, ECO and finish scripts ask for 8 threads, so
  this run took them at 4 in an uncommitted copy of those scripts. The result
  did not change.
- ``make check-ports CHECK_DEF=build/flow/final/gudgeon.def
  CHECK_SPEF=slow=REF/slow_1p08V_125C.spef,fast=REF/fast_1p32V_m40C.spef``,
  where REF is the parasitics folder of the sign-off run of 91a50c4. The
  check walks the netlist from each port through buffers, delay cells and
  inverters to the first registers, counts the logic cells on the longest
  path, and reads the port's worst setup slack at the slow corner and hold
  slack at the fast corner in func mode, in one timing session a corner.
- ``make check-own-selftest``, which now also runs the check on a fixture of
  three registers whose ``det_data[0]`` meets a NAND gate ahead of its
  register, held to a table that allows no logic. The target passed, and the
  port check failed on the fixture as it should, on that port only:

::

    FAIL  det_data: 1 logic cells before the first registers, the document allows 0
    PORTS FAIL: 1 problems

Held to a table that gave 0 logic cells for every port, which is what the old
paragraph claimed for the data inputs and the outputs, the check failed on 12
rows of the released netlist: ``det_valid``, ``frow_ready``, ``band_valid``,
``band_data``, ``band_first``, ``band_last``, ``vox_req_ready``,
``vox_in_valid``, ``scan_out``, ``rst_n``, ``ring_rst_n`` and ``test_mode``.
The last four were not covered by the old text. With the corrected table in
the specification the check passes.

Inputs
------

Logic cells on the longest path from the port to its first registers, and the
registers reached. Slack is func mode, setup at the slow corner and hold at the
fast corner, in ns, from this run. Buses give their worst bit.

============== ===== ================================================ ====== =====
port           logic first registers                                  setup  hold
============== ===== ================================================ ====== =====
band_valid     12    ``u_gather.u_fill``: ready (12), acc_sample,     0.608  0.258
                     acc_seq, count, wr_ptr, slot_data, slot_first,
                     slot_last (67 pins)
vox_req_ready  9     ``u_gather.u_fifo``: fifo_count (9), main and    0.537  0.180
                     spare skid entries, write_ptr, stall (103 pins)
frow_ready     4     ``u_filter.u_output``: frow_valid, frow_data,    1.315  0.198
                     frow_first, frow_last, skid, skid_valid, 38 pins
band_data      2     ``u_gather.u_fill.slot_data``                    2.269  0.172
band_first     1     ``u_gather.u_fill.slot_first``                   2.347  0.251
band_last      1     ``u_gather.u_fill.slot_last``                    2.485  0.209
det_valid      1     ``u_intake.det_ready`` (1), ``in_valid`` (0)     3.401  0.091
vox_in_valid   1     ``u_gather.u_voxel.in_valid``                    1.394  0.168
det_data       0     ``u_intake.in_data``                             3.206  0.083
det_first      0     ``u_intake.in_first``                            3.461  0.096
det_last       0     ``u_intake.in_last``                             3.215  0.196
vox_in_data    0     ``u_gather.u_voxel.in_data``                     1.451  0.191
ring_in_valid  0     ``u_ring.in_valid``                              18.648 0.198
ring_in_data   0     ``u_ring.in_data``                               18.953 0.080
scan_in        0     scan input of each chain's first register        2.457  0.080
rst_n          2     2204 reset pins through the test-mode bypass,    5.925  - 
                     4 clock-gate enables of ``u_regs``
ring_rst_n     2     45 reset pins of ``u_ring``                      6.911  - 
test_mode      2     the bypasses, 2226 reset pins and 4 clock-gate   -      - 
                     enables
scan_en        0     7950 scan enables, 101 clock-gate test enables   -      - 
clk            0     1998 register, 101 clock-gate and 9 SRAM clock   -      - 
                     pins (a gated register counts under its gate)
ring_clk       0     188 register clock pins                          -      - 
============== ===== ================================================ ====== =====

Every functional output comes from a register's Q through buffers only.
``scan_out`` comes from the ``scan_out_gate`` AND gates with ``test_mode``.

Synthesis merges every load enable into AND-OR cells, as the kit has no flop
with an enable. No port reaches a mux2 that holds its own register, so the
check's "flop enable" kind does not occur, and the enable cells are counted as
logic. ``frow_ready`` reaches only the filter's output register and skid
buffer, as the old text said, through 4 such cells. ``vox_req_ready`` and
``band_valid`` go much further.

Against sign-off
----------------

The check reads constraints/func.sdc as written, its 5% derates included. On
the two port paths that the sign-off reports list, it comes out lower:

====================================== ============ =========
path                                   sign-off, ns check, ns
====================================== ============ =========
vox_req_ready to fifo_count[5], setup  0.634        0.537
ring_in_data[5] to in_data[5], hold    0.099        0.080
====================================== ============ =========

With the derates unset, the same session gives 0.774 ns on the first path, so
the sign-off figure lies between the two. We did not look further. The
specification gives the check's figures and names this run.

Not checked
-----------

Shift mode and the typical corner were not timed. The runs table was not
extended, as its columns hold a layout's figures and the layout did not
change. The Registers table of the specification has a header wider than its
column, which the RST reader reports as malformed. It was left as it was.
