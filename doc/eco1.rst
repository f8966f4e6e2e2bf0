ECO 1: saturation counters
==========================

Reconstruction software needs to know whether a view clipped, so that it can
lower GAIN or the attenuation and run the view again. ECO 1 adds two counters
to the register file of release 1.1. Release 1.2 made the change on the
released layout: the RTL, model, tests and specification of 1.1 stayed as they
were, the change was a set of patches that the build applied to a copy, and a
layout stage brought the patched logic into the 1.1 routed database (before
metal fill). From release 1.3 on the patches are part of the sources (RTL,
specification, model, counters' bench and RTL checks), and the layout is built
whole. This note keeps the ECO as it was made; release 1.2 is rebuilt from its
commit 1df3137 (release notes, "Release 1.2"). The ECO stage's scripts
(``flow/eco_patch.tcl``, ``flow/eco_repair.tcl``, ``scripts/eco_patch.py``)
stay for a later ECO, which names its start database, RTL and changed
registers (Makefile, "ECO on the base").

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
event. Both event registers are loaded on every clock edge and cleared
asynchronously by the compute reset, so each is high for exactly one cycle per
counted item.

Filter. The shift-and-saturate stage of the filter output selects the
saturated value where rnd(acc, GAIN) is above 32,767 or below −32,768. That
select is stored as a flag beside the sample in the four-entry result FIFO,
the skid buffer and the output register, and travels with it. A sample is
sent in the cycle in which ``frow_valid`` and ``frow_ready`` are both high. The
event register is loaded with ``frow_valid``, ``frow_ready`` and the flag, so it
is high in the cycle after a flagged sample is sent. A result of exactly
32,767 or −32,768 that needed no saturation is not counted.

Voxel. The voxel update selects a saturated value where old + cont is above
2^31 − 1 or below −2^31. A retire is the edge that loads ``vox_out_valid``
with 1, one per old value taken. The event register is loaded with the retire
and the select on every edge, together with ``vox_out_valid``, so it is high
exactly in the cycle in which the new value is on ``vox_out``.

=================== ===================================== =========================
event register      set in                                what it adds to paths
=================== ===================================== =========================
filter event        the cycle after a flagged sample      one gate after the input
                    is sent on ``frow_``                  buffer of ``frow_ready``,
                                                          into a new register
voxel event         the cycle in which the saturated      loads on the voxel input
                    value is on ``vox_out``               and head registers; the
                                                          port paths (``vox_in``
                                                          into its register, the
                                                          output registers to
                                                          ``vox_out``) and the
                                                          two-cycle latency are
                                                          unchanged
=================== ===================================== =========================

Counters
--------

Each counter is cleared asynchronously by the compute reset (``rst_n`` through
the reset synchronizer of the compute domain, bypassed in test mode like every
other register's), and otherwise updated on every clock edge with the first
matching row of this table:

=========================================== =====================================
condition in the cycle                      next value
=========================================== =====================================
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

A read and a clearing write are two ring requests, so events that fall
between them are counted and then cleared. Software that needs the count of
one view reads and clears while the units are idle (RUN clear and STATUS
showing the filter and gather idle).

The counters have no clock gate. They are 32 registers with clear, increment
and stop logic, and leaving them ungated adds no clock gate to the released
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

The ECO adds 40 registers: 36 on the ungated ``clk`` (the counters, the skid
and output flags and the two events) and 4 behind the FIFO entries' clock
gates. Every other register, and every port, keeps its logic.

Layout stage
------------

The stage starts from the routed database of release 1.1 before metal fill,
and ends where the 1.1 flow ends, with fill, final views and the merged GDS.

- The patched RTL is synthesized by the same script and constraints as 1.1.
- Registers keep their names through synthesis and layout, so a register of
  the patched netlist is matched by name. The fan-in cone of each new register,
  and of each register named as changed (the 16 read-data registers), is
  copied from the patched netlist into the database, back to the registers,
  clock gates, SRAM pins and ports that bound it. A signal from a port is taken
  after the port's buffer. A clock or reset is taken at the pin of a register
  of the start that shares it in the patched netlist, so that its polarity and
  gating are the same. Cells of the old cones that no longer drive anything are
  removed. The changed registers are named by hand, from the RTL's
  difference; the equivalence proof of the final netlist against the patched
  RTL finds any that the list misses.
- The new registers take the scan twins that every register has, under the
  same names.
- Every start cell is locked. A new register is put at the mean place of the
  registers of its own unit (the FIFO flags among their entries, the counters
  in the register file, the events beside the filter output and the voxel
  update), and a new gate at the mean place of what it connects, found by
  averaging over a few rounds. Detailed placement then legalizes the new cells
  around the locked ones. Filler cells are taken out before and put back after.
- Each clock, reset or other signal of the start is taken from the nearest net
  of that signal with fewer than eight loads. A register whose clock has no
  leaf with room within 80 um gets a new leaf buffer (buf_8) fed from the
  same parent net as the nearest leaf buffer of that clock, with eight sinks at
  most. SRAM clock nets are never used, because no register shares them.
- Scan. Each new register is spliced into the chain right after the nearest
  register of the start on the compute clock, in order of distance, and takes
  the scan enable of the register that follows it. Synchronizer stages and the
  ring node are never anchors, so a first stage keeps its second stage right
  behind it. The chains file of the ECO gives the new lengths, and the scan
  shift check follows it. No register is left out of scan.
- Nets whose pins changed lose their wires and are routed again; the router
  keeps the rest. Antennas are checked and repaired with diodes.
- A repair stage then times the layout with the metal fill that follows,
  in mode ``func`` at the slow and fast corners, and repairs to 0.12 ns of setup
  and 0.07 ns of hold, as the release's ECO stage does. Every start cell is held
  (no resize, move or removal), so only new cells change. Shift mode is judged
  by sign-off and the fill timing check.
- The released fill and final stages and the GDS merge then run unchanged on
  the ECO's build.

Targets
-------

The ECO's own targets stand as goals in its sign-off configuration, beside the
locked limits that it shares with 1.1. They are derived from the synthesis of
the patched RTL, which adds 40 registers and keeps every register name of 1.1,
and from the patch that the stage works out from it:

================= ======= ======================================================
figure            bound   derivation
================= ======= ======================================================
cells_added       1,300   40 registers and 987 cells of copied cones, with about
                          25% for clock leaves, repair buffers and diodes
cells_removed     471     the cells of the old cones of the 16 changed registers;
                          only those that drive nothing after the change go
cells_resized     0       every start cell is held during repair
cells_moved       0       every start cell is locked during placement
nets_rerouted     3,000   the new nets (about 1,100) and the start nets whose
                          pins change (about 700 at the ECO stage), with room
                          for the repair's
================= ======= ======================================================

The [frozen] table keeps the ports, pins, pin order, outline and the
placement of every start cell, with the removed cells of the old read
multiplexer listed as its exceptions. The release run measured 1,161 cells
added, 321 removed, none resized or moved, and 2,681 nets rerouted.

What the count adds to each path, as built (own port check and sign-off of
the release run):

================== ======================== ==================== ================
path               1.1                      1.2                  change
================== ======================== ==================== ================
``frow_ready`` in  5 cells deep, 38         5 cells deep, 41     three more
                   registers, setup +1.831, registers, setup     registers (the
                   hold +0.124 ns           +1.716, hold +0.124  event, skid and
                                            ns                   output flags)
``vox_req_ready``  8 cells, +0.621 ns       8 cells, +0.619 ns   none
in
``vox_in`` and     registered at the port   unchanged            the event loads
``vox_out``        both ways, 2 cycles                           the input and
                                                                 head registers
read data into     read multiplexer of 25   of 27 addresses      rebuilt for bits
the ring           addresses                                     15:0
handshake
================== ======================== ==================== ================

The worst setup path of the ECO's layout is its own: the ripple increment of
VOXEL_SATURATED, +0.472 ns at the slow corner in sign-off (+0.331 ns with the
fill), against the block's former worst, ``vox_req_ready`` into the FIFO count.
