ECO 1: saturation counters
==========================

Reconstruction software needs to know whether a view clipped, so that it can
lower GAIN or the attenuation and run the view again. ECO 1 adds two counters
to the register file of release 1.1. The change is made on the released
layout: the RTL, model, tests and specification of 1.1 stay as they are, the
change is a patch that the build applies to a copy, and a layout stage brings
the patched logic into the 1.1 routed database (before metal fill).

Registers
---------

Both registers are in the compute domain and read zero above bit 15.

======= ================= ============ =============================================
address name              access       content
======= ================= ============ =============================================
0x0004  FILTER_SATURATED  R, write     number of filtered samples sent on ``frow_``
                          clears       whose rounded result was saturated to 16 bits
0x0005  VOXEL_SATURATED   R, write     number of new voxel values sent on
                          clears       ``vox_out`` whose 32-bit sum was saturated
======= ================= ============ =============================================

Each count is 16 bits and stops at 0xFFFF. A write of any value clears it,
``rst_n`` clears it, and it can be read and cleared while RUN is set. Writes to
these addresses are never refused. Both addresses read zero in release 1.1, so
nothing else that software sees changes.

Events
------

The events come from saturation decisions that the datapath already makes.
Each is registered where it is decided, and the counter counts the registered
event, so no path gains more than one gate and every port path keeps its
logic.

Filter. The shift-and-saturate stage of the filter output already selects the
saturated value where the rounded sum is out of range (``in_range`` low). That
select is stored as a flag beside the sample in the four-entry result FIFO,
the skid buffer and the output register, and travels with it. A sample is
sent in the cycle in which ``frow_valid`` and ``frow_ready`` are both high. The
event register rises in the cycle after a flagged sample is sent.

Voxel. The voxel update already selects a saturated sum where the 33-bit sum
leaves the 32-bit range. The event register is loaded with that select on a
retire, on the same edge as ``vox_out_valid``, so it is high exactly in the
cycle in which the saturated value is on ``vox_out``.

=================== ===================================== =========================
event register      set in                                what it adds to paths
=================== ===================================== =========================
filter event        the cycle after a flagged sample      one gate on
                    is sent on ``frow_``                  ``frow_ready`` (the input
                                                          port's path gains a load,
                                                          not a level)
voxel event         the cycle in which the saturated      one load on each voxel
                    value is on ``vox_out``               input and head register;
                                                          the port paths
                                                          (``vox_in`` into its
                                                          register, the output
                                                          registers to
                                                          ``vox_out``) are
                                                          unchanged, and so is the
                                                          two-cycle latency
=================== ===================================== =========================

Counters
--------

Each counter is updated on every clock edge, with the first matching row of
this table:

=========================================== =====================================
condition in the cycle                      next value
=========================================== =====================================
``rst_n`` low                               0
a write to its address is performed         1 if its event is high, else 0
its event is high and the count is below    count + 1
0xFFFF
otherwise                                   count
=========================================== =====================================

A write is performed in the cycle in which the register file takes the
request from the ring handshake, the same cycle in which a read of the
register takes its value. A read returns the count as it was at the start of
that cycle. An event in the cycle of a clearing write is therefore not lost:
the count after the write is 1.

The outcomes where requests and events meet:

- a clearing write and an event in one cycle: the count becomes 1;
- an event at 0xFFFF: the count stays 0xFFFF; a write at 0xFFFF clears it;
- a read in the cycle of an event returns the count before that event;
- ``rst_n`` in mid-view: both counts are 0 from the first cycle of the reset,
  and read 0 in the first cycle after it ends. Samples and voxel values that
  were in flight when the reset struck are dropped with the rest of the work,
  so they are never sent and never counted. Counting starts again with the
  first sample or voxel value sent after RUN is set;
- ``ring_rst_n`` alone leaves both counts as they are; a read or clear caught in
  the handshake by that reset is done whole or not at all, as for every
  register.

The counters have no clock gate. They are 32 registers with an enable mux,
and leaving them ungated adds no branch to the clock tree of the released
layout.

Logic that changes
------------------

================================= ===============================================
registers                         change
================================= ===============================================
filter result FIFO, four entries  one new flag register each
filter skid buffer                one new flag register
filter output register            one new flag register (internal, no port)
filter event                      new
voxel event                       new
two 16-bit counters               new
ring handshake read data,         the read multiplexer gains addresses 0x0004
bits 15:0                         and 0x0005 (these registers are in the compute
                                  domain and take the register file's read data)
================================= ===============================================

Every other register, and every port, keeps its logic.

Layout stage
------------

The stage starts from the routed database of release 1.1 before metal fill,
and ends where the 1.1 flow ends, with fill, final views and the merged GDS.

- The patched RTL is synthesized by the same script and constraints as 1.1.
- Registers keep their names through synthesis and layout, so a register of
  the patched netlist is matched by name. The fan-in cone of each new or
  changed register is copied from the patched netlist into the database, back
  to the registers, ports and SRAM pins that bound it. Each bounding signal is
  taken from the database's own net, or from the nearest buffer of its tree.
  Cells of the old cones that no longer drive anything are removed.
- The new registers take the scan twins that every register has, under the
  same names.
- Every start cell is locked. The new cells are put at the mean place of the
  pins that they connect, then legalized by detailed placement around the
  locked cells. Filler cells are taken out before and put back after.
- New registers are clocked from the clock tree of release 1.1. A register
  behind an existing clock gate (the FIFO flags) takes that gate's tree, and
  one on the ungated clock takes the nearest leaf net of the ``clk`` tree.
- Scan. Each new register is spliced into the chain of the nearest start
  register of the same clock, right after it, so that no chain crosses the
  block to reach it and the chains stay within one clock. The chains file of
  the ECO lists the new order, and the scan shift check follows it. No
  register is left out of scan.
- Nets whose pins changed lose their wires and are routed again; the router
  keeps the rest. Timing is repaired with the start cells untouched, the
  antennas are checked, the fill is put back, and the GDS is streamed as in
  release 1.1.
