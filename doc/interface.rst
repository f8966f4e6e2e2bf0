Gudgeon-FBP interface specification
===================================

This is what the neighbours of ``gudgeon`` see at its ports and registers. The
arithmetic behind the data is in the plan and specification.
Every output changes only on the rising edge of its clock. "Cycle c" is the
clock period that ends with rising edge c, in which inputs are sampled.

Ports
-----

Compute clock, reset and test (south edge)

============== ===== ===== =====================================================
port           dir   width meaning
============== ===== ===== =====================================================
clk            in    1     compute clock, 8.5 ns
rst_n          in    1     compute reset, active low, asynchronous assertion
scan_en        in    1     scan shift enable; 0 in ``func``
test_mode      in    1     test mode (reset bypass, clock-gate control); 0 in ``func``
scan_in        in    8     scan chain inputs, chains 0 to 6 on clk, 7 on ring_clk
scan_out       out   8     scan chain outputs; low in functional mode
============== ===== ===== =====================================================

Detector stream (west edge, budget 3.8 ns)

============== ===== ===== =====================================================
det_valid      in    1     a sample is present
det_data       in    16    sample, unsigned Q4.12
det_first      in    1     first sample of row 0 of a view
det_last       in    1     last sample (383) of each row
det_ready      out   1     row credit: a row may start in a cycle where it is high
============== ===== ===== =====================================================

Filtered rows out (east edge, north half, budget 4.25 ns)

============== ===== ===== =====================================================
frow_valid     out   1     a filtered sample is present
frow_ready     in    1     the sample is taken when valid and ready are both high
frow_data      out   16    filtered sample, signed
frow_first     out   1     sample 0 of row 0 of a view
frow_last      out   1     sample 511 of each row
============== ===== ===== =====================================================

Band fill (east edge, south half, budget 4.25 ns)

============== ===== ===== =====================================================
band_valid     in    1     a filtered sample of the band stream is present
band_ready     out   1     the sample is taken when valid and ready are both high
band_data      in    16    filtered sample, signed
band_first     in    1     sample 0 of row 0 of a view
band_last      in    1     sample 511 of each row
============== ===== ===== =====================================================

Voxel port (east edge, south half, budget 5.5 ns)

============== ===== ===== =====================================================
vox_req_valid  out   1     a voxel read request is present
vox_req_ready  in    1     the request is taken when valid and ready are both high
vox_req_addr   out   24    voxel address z·65536 + y·256 + x
vox_in_valid   in    1     an old voxel value returns, in request order
vox_in_data    in    32    old voxel value, signed
vox_out_valid  out   1     the new value, exactly two cycles after its vox_in
vox_out_data   out   32    sat32(old + contribution)
============== ===== ===== =====================================================

Register ring (north edge, budget 20 ns)

============== ===== ===== =====================================================
ring_clk       in    1     ring clock, 40 ns, asynchronous to clk
ring_rst_n     in    1     ring reset, active low, asynchronous assertion
ring_in_valid  in    1     a byte is present
ring_in_data   in    8     byte from the upstream node
ring_out_valid out   1     a byte is present
ring_out_data  out   8     byte to the downstream node
============== ===== ===== =====================================================

Paths at the ports
------------------

Every functional output comes straight from a register, through buffers only.
``scan_out`` passes one AND gate with ``test_mode``, which holds it low in
functional mode.

The detector data and flags, ``vox_in_data``, ``ring_in_valid`` and
``ring_in_data`` go straight into a register at the block edge. The other data
and handshake inputs meet logic first:

- ``vox_req_ready`` moves the request skid buffer, and also the FIFO's
  ``fifo_count`` and ``write_ptr`` and the ``stall`` register behind it. Its
  longest path is 8 cells into ``fifo_count``, with 0.619 ns of setup slack
  at the slow corner in the port check.
- ``band_valid`` is accepted against ``band_ready`` and moves the band fill's
  slot pointer and count, its accept-side row position and the next
  ``band_ready``, 11 cells into that register.
- ``frow_ready`` reaches only the output register, the two-entry skid buffer
  and the saturation event register of the filter output, so the stall that
  the filter sees stays registered. The enable takes up to 5 cells, the
  event one.
- ``band_data``, ``band_first`` and ``band_last`` go into the band fill's two
  slot registers through the slot's write select, with no logic cell in the
  netlist of release 1.1.
- ``det_valid`` goes straight into the intake's input register, and through
  one cell into ``det_ready``, which falls in the cycle after a row starts.
- ``vox_in_valid`` meets one AND gate with the port's open flag.

The kit has no flop with a load enable, so synthesis builds every enable from
AND-OR cells, and these are counted as logic here. Were more margin needed on
``vox_req_ready`` or ``band_valid``, we would register the handshake and count
the accepted transfer a cycle late, an RTL change that would have to be checked
against the FIFO depth and the band fill's row look-ahead.

The clocks reach only clock pins, through the tree. ``rst_n`` and
``ring_rst_n`` drive the reset synchronizers and, through the synchronizers'
test-mode bypass, the asynchronous reset of every register in their domain.
``rst_n`` also opens the register file's four clock gates during reset.
``scan_en`` drives the scan enable of every register and the test
enable of every clock gate with no logic, ``test_mode`` the bypasses and the
``scan_out`` gates, and each ``scan_in`` the scan input of the first register
of its chain.

Budget is the port's input or output delay outside the block, and inside is
what is left of the period. For the resets, inside is the path's
set_max_delay. Logic counts the cells on the longest path between the port and
its first registers (inputs) or its last registers (outputs). Buffers, delay
cells, inverters, the clock tree and the scan mux inside each scan register are
not counted. The port check holds the netlist to this column and fails on a
port with more logic cells than the table gives. Slack is in func mode, setup
at the slow corner and hold at the fast corner. A dash marks a port with no
timed path in func mode. The figures come from the port check on the layout
of release 1.2 (ECO 1 on release 1.1) with its sign-off run's parasitics. The layout
of 1.0.1 had 9 cells on ``vox_req_ready``, 12 on ``band_valid``, 4 on
``frow_ready`` and 2 on the band data (run record "Port fan-out"); synthesis
of the recovered RTL builds these enables differently.

============================== ====== ====== ===== ======= =======
port                           budget inside logic setup   hold
                               ns     ns           ns      ns
============================== ====== ====== ===== ======= =======
clk                            -      -      0     -       -
ring_clk                       -      -      0     -       -
rst_n                          -      8.5    2     7.181   -
ring_rst_n                     -      8.5    2     7.739   -
scan_en                        -      -      0     -       -
test_mode                      -      -      2     -       -
scan_in[0:6]                   4.25   4.25   0     2.489   0.128
scan_in[7]                     20.0   20.0   0     18.474  0.242
scan_out[0:6]                  4.25   4.25   1     -       -
scan_out[7]                    20.0   20.0   1     -       -
det_valid                      3.8    4.7    1     3.081   0.172
det_data det_first det_last    3.8    4.7    0     3.191   0.156
det_ready                      3.8    4.7    0     3.391   0.170
frow_ready                     4.25   4.25   5     1.716   0.124
frow_valid frow_data           4.25   4.25   0     2.936   0.092
frow_first frow_last           4.25   4.25   0     3.227   0.095
band_valid                     4.25   4.25   11    0.853   0.167
band_data band_first band_last 4.25   4.25   0     2.735   0.147
band_ready                     4.25   4.25   0     3.041   0.175
vox_req_ready                  5.5    3.0    8     0.619   0.155
vox_in_valid                   5.5    3.0    1     1.455   0.176
vox_in_data                    5.5    3.0    0     1.434   0.197
vox_req_valid vox_req_addr     5.5    3.0    0     1.431   0.167
vox_out_valid vox_out_data     5.5    3.0    0     1.726   0.172
ring_in_valid ring_in_data     20.0   20.0   0     18.569  0.118
ring_out_valid ring_out_data   20.0   20.0   0     18.533  0.235
============================== ====== ====== ===== ======= =======

Stream rules
------------

- ``det_``: the sender may start a row (its first ``det_valid``) only in a cycle
  in which ``det_ready`` is high. All 384 samples of a started row are taken,
  with any number of idle cycles between them. ``det_ready`` falls in the cycle
  after a row starts and rises again when the next row can be taken.
- ``frow_`` and ``band_`` are valid/ready streams. Once ``frow_valid`` is
  high, it holds with ``frow_data`` and the flags until the sample is taken.
- ``vox_``: reads return in request order with no back-pressure. The controller
  writes the value on ``vox_out`` back in its own fixed slot, so ``vox_out``
  carries no address. Once ``vox_req_valid`` is high, it holds with
  ``vox_req_addr`` until the request is taken. At most 51 requests are
  outstanding. A ``vox_in_valid`` with no request outstanding is ignored. It
  sets error VOX_UNEXPECTED while the port is open, and no error while the
  port is closed after ``rst_n``. The controller's longest read latency is 200
  cycles; full rate needs a round trip within 48 cycles.
- After ``rst_n`` every port is closed until RUN is set. The intake then drops
  samples up to the next ``det_first``, and the band fill up to the next
  ``band_first``. Clearing RUN closes ``det_`` and ``band_`` at the next row
  boundary; work in progress finishes as far as its inputs allow, and setting
  RUN again goes on from there.
- A framing error on ``band_`` sets BAND_FRAME, and the band fill then takes
  every sample up to the next ``band_first``, which starts row 0 of the next
  view. While RUN is set, ``band_ready`` is high all that time but for at most
  one cycle right after the sample in error; with RUN clear the port stays
  closed. The view cut by the error runs only the passes
  whose two rows arrived whole, and none if fewer than two rows did ("Band" in
  the plan and specification).

Where requests meet
-------------------

============================== ================================================
resource                       outcome
============================== ================================================
two ports of a row buffer      The sweep reads port A and writes port B of the
                               buffer it fills, never at one address in one
                               cycle. The filter reads port A of the other
                               buffer only. A buffer is never owned by both.
kernel SRAM, filter and ring   A kernel write is performed only while the filter
                               is stopped, when the filter does not read. At any
                               other time it is refused, the kernel is
                               unchanged, and REFUSED is set.
band fill and gather reads     The fill writes only an SRAM whose row is
                               retired; the gather reads only the SRAMs of the
                               passes of voxels in flight. They never meet.
voxel read and write-back      A voxel is read at most once per view. A view
                               starts only when every request of the previous
                               view has returned and been written back, so no
                               read can overtake an outstanding write-back.
geometry writes, running view  Writes go to the shadow set. A unit copies the
                               shadow into its active set only at its own view
                               start, and only if committed. A write to a set
                               register while that set is committed is refused
                               and sets SET_REFUSED; the shadow is unchanged.
two ring requests              The node serves one request at a time. A request
                               that arrives while one is being served or
                               answered is discarded and sets OVERRUN.
register write and read order  Requests are served in arrival order; a read
                               after a write to one address returns the new
                               value.
clear and event in one cycle   A read returns the count without the event of
                               its cycle. After a read or a write the count is
                               1, so the event is kept.
============================== ================================================

Ring protocol
-------------

A packet is one unbroken run of ``ring_in_valid`` followed by at least one idle
cycle. Requests and responses are 8 bytes:

===== ==================================================
byte  content
===== ==================================================
0     hop count
1     opcode
2     address bits 15:8
3     address bits 7:0
4..7  data bits 31:24, 23:16, 15:8, 7:0
===== ==================================================

========= =========================================================
opcode    meaning
========= =========================================================
0x01      write request
0x02      read request
0x81      write done
0x82      read done; bytes 4 to 7 hold the value
0xC1      write refused (compute side in reset, or refused by the register)
0xC2      read refused (compute side in reset)
0xC0      unknown opcode, at any address; other bytes as received
========= =========================================================

- A request (opcode bit 7 clear) with a hop count other than 0 is forwarded
  with the hop count less one, three ring_clk cycles after it arrives (the
  input register, the stage that decides the hop count from the opcode, and
  the output register). A response (bit 7 set)
  is forwarded unchanged. Forwarding is cut-through, so a malformed packet for
  another node passes as it came.
- A request with hop count 0 is this node's. It is not forwarded. Once its run
  has ended after exactly 8 bytes the node serves it and sends the response
  (hop count 0, the same address, data as above) as 8 bytes followed by an idle
  cycle, as soon as no forwarded packet is passing. A write response and a
  refused response (0xC1, 0xC2) echo the request's data. The first response
  byte leaves 8 or 9 ring_clk cycles after the request's last byte for a
  compute register, a write that it refuses included. It leaves 4 cycles
  after it for the node's own register, for an unknown opcode, which the node
  answers itself, and for a request that finds the compute side in reset. A
  run of another length with hop count 0 is discarded and sets MALFORMED.
- While a request is served or its response is pending or being sent, a new
  request for this node, or any packet that arrives while the response is
  being sent, is discarded and sets OVERRUN. This holds for a run of any
  length with hop count 0, which then sets OVERRUN alone and not MALFORMED. A
  packet that arrives within 2 cycles of the response's first or last byte
  may be discarded with OVERRUN or taken.
- Addresses 0xFF00 and up are the node's own and are answered without the
  compute domain. Other addresses go through the handshake to the register
  file. While the compute side of the handshake is in reset they are answered
  at once with 0xC1 or 0xC2; a request caught in the handshake by a compute
  reset is answered with 0xC1 or 0xC2 too. Such a 0xC1 does not tell whether
  the register file took the write. A register that ``rst_n`` clears holds its
  reset value either way, but a KERNEL word, which the kernel SRAM keeps
  through ``rst_n``, may have been written, so the host writes it again.
- After ``ring_rst_n`` rises, ``ring_in_valid`` must stay low for 4 ring_clk
  cycles, whatever the phase of the release. The node leaves reset two or three
  ring_clk edges after the rise, and a run that starts within those 4 cycles
  may be dropped with no response and no status bit.
- A run of one byte has no opcode and is taken as a request. Addresses 0xFF01
  to 0xFFFF read zero and ignore writes.

The host keeps one request outstanding on the ring and waits for its response.
A write takes about 25 ring_clk cycles through this node, so a 512-word kernel
load takes about 0.5 ms.

Registers
---------

Addresses are 16 bits, data 32 bits. Narrow registers read zero above their
width, and set registers are sign- or zero-extended as stated. An unmapped
address reads zero and ignores writes.

Ring node (answered in the ring domain)

======= =============== ====== =================================================
address name            access content
======= =============== ====== =================================================
0xFF00  RING_STATUS     R/W1C  bit 0 COMPUTE_READY (read only): the compute side
                               of the handshake is out of reset; bit 1 OVERRUN;
                               bit 2 MALFORMED (sticky, write 1 to clear)
======= =============== ====== =================================================

Register file (compute domain)

======= ================ ====== =================================================
address name             access content
======= ================ ====== =================================================
0x0000  CTRL             R/W    bit 0 RUN
0x0001  CONFIG           R/W    bits 4:0 GAIN; writable only while stopped
0x0002  STATUS           R      bit 0 STOPPED: RUN clear, intake idle, no full
                                row buffer and the filter output FIFO empty
                                (the gather may still be busy); bit 1
                                ROW_COMMITTED, bit 2 GATHER_COMMITTED, bit 3
                                INTAKE_BUSY, bit 4 FILTER_BUSY, bit 5
                                GATHER_BUSY
0x0003  ERROR            R/W1C  bit 0 REFUSED, bit 1 SET_REFUSED, bit 2
                                GEOMETRY, bit 3 DET_FRAME, bit 4 BAND_FRAME,
                                bit 5 VOX_UNEXPECTED, bit 6 VIEW
0x0004  FILTER_SATURATED RC, W  bits 15:0: filtered samples sent on ``frow_``
                                whose rnd(acc, GAIN) was above 32,767 or below
                                −32,768; stops at 0xFFFF; cleared by any read
                                or write
0x0005  VOXEL_SATURATED  RC, W  bits 15:0: new values sent on ``vox_out`` whose
                                old + cont was above 2^31 − 1 or below −2^31;
                                stops at 0xFFFF; cleared by any read or write
0x0010  ROW_COMMIT       R/W    write bit 0 set: commit the row set; reads the
                                commit
0x0011  THRESHOLD        R/W    16 bits, Q4.12
0x0012  MU               R/W    16 bits, Q0.16 attenuation per sample
0x0013  DIST             R/W    15 bits, Q11.4 source-detector distance, pixels
0x0014  U0               R/W    13 bits, Q9.4 detector centre column, pixels
0x0015  V0               R/W    12 bits, Q8.4 detector centre row, pixels
0x0020  GATHER_COMMIT    R/W    write bit 0 set: commit the gather set; reads
                                the commit
0x0021  P11 .. P34       R/W    projection matrix at 0x0021 to 0x002C, row-major
                                (P11, P12, P13, P14, P21, ..., P34); P_i1..P_i3
                                signed 20 bits Q3.16, P_i4 signed 28 bits Q11.16
0x002D  VOL_LO           R/W    volume window low corner: bits 7:0 x_lo, 15:8
                                y_lo, 23:16 z_lo; gather set
0x002E  VOL_HI           R/W    high corner, inclusive, same fields, each of
                                which must not be below its low field; reset
                                value 0x00FFFFFF; gather set
0x1000  KERNEL           W      0x1000 + k writes h[k], k = 0..511, signed 16
                                bits; only while stopped; reads zero
======= ================ ====== =================================================

A read of a register marked RC clears it (see "Saturation counts").
Reading a set register returns its shadow value. A write with bit 0 set to a
commit register sets the commit, and any write to a set or commit register
while that set is committed is refused. The commit is cleared by the unit that takes the
set. An error event in the same cycle as a write-1-to-clear leaves the bit
set. A write to a read-only register is ignored and answered 0x81.
RUN, the commits and GAIN are cleared by ``rst_n``; the shadow and active
sets are cleared too, except VOL_HI, which resets to the whole cube.

A write refused by a register (REFUSED, SET_REFUSED) is answered with 0xC1.

Saturation counts
~~~~~~~~~~~~~~~~~

A sample is counted in FILTER_SATURATED one cycle after the cycle in which it
is sent (``frow_valid`` and ``frow_ready`` high), and a new voxel value in
VOXEL_SATURATED in the cycle in which it is on ``vox_out``. A read returns the
count as it was at the start of the cycle in which the register file takes
the request. Writes to either address are never refused and are answered
0x81. Each count is updated on every ``clk`` edge by the first of these that
holds:

================================================ ===============================
in the cycle                                     next count
================================================ ===============================
a read or write of its address is performed      1 if a sample or value is
                                                 counted in that cycle, else 0
a sample or value is counted, count below 0xFFFF count + 1
otherwise                                        count
================================================ ===============================

``rst_n`` clears both counts at once, and they read 0 from the first request
after the reset ends. Samples and values in flight when ``rst_n`` strikes are
dropped and never counted. ``ring_rst_n`` alone does not change either count,
but a read that it cuts off may already have cleared its count (see below).

A read clears the count that it returns, while the event of its own cycle
stays in the count. Between two resets, with no write to the address and as
long as the count never stood at 0xFFFF when an event came, every event is
therefore counted in exactly one read's value or in the count that remains:
the values of all reads plus the final count equal the number of events, and a
running block can be sampled without loss. A write discards the count without
returning it, and an event that comes while the count stands at 0xFFFF is not
counted.

The events of a count reach the software that samples it only in the 0x82
response to its own read. The outcomes of a read that does not give one are:

==================================== ============= =============================
read                                 response      count
==================================== ============= =============================
refused, compute side in reset       0xC2 at once  Not cleared, because the read
                                                   never reaches the register
                                                   file. While ``rst_n`` is low
                                                   both counts are held at 0.
discarded by the node (OVERRUN)      none          Not cleared.
discarded as MALFORMED (a run of     none          Not cleared.
other than 8 bytes)
caught by ``rst_n`` in the handshake 0xC2, or 0x82 0 after the reset, whether or
                                     if the answer not the register file took
                                     had already   the read, because ``rst_n``
                                     reached the   clears both counts. Events
                                     ring side     not in a delivered value are
                                                   lost with the reset.
cut off by ``ring_rst_n``            none, or a    Cleared if the register file
                                     run of fewer  took the read before the
                                     than 8 bytes  reset reached the compute
                                                   side of the handshake, and
                                                   its events are then lost to
                                                   the host. Otherwise not
                                                   cleared. The host cannot
                                                   tell the two apart.
made by a debugger or register dump  0x82          Cleared. The events are in
                                                   the debugger's value alone
                                                   and are lost to the software
                                                   that samples the count. A
                                                   dump of the whole map clears
                                                   both counts.
==================================== ============= =============================
