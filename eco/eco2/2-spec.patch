--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -7,6 +7,49 @@
 in the 133 MHz grade) and ``ring_clk`` at 40 ns, asynchronous to each other. It is signed off flat with
 its seven SRAMs inside, so the chip sees one cell with no macros of its own.
 
+Release 1.4 and ECO 2
+---------------------
+
+Release 1.4 is ECO 2 on the layout of release 1.3.1, made in the metal layers
+alone, and is signed off at the same two periods. From it a read of a
+saturation count clears the count that it returns, as a write does:
+
+======= ================= ========= ============================================
+address name              access    content
+======= ================= ========= ============================================
+0x0004  FILTER_SATURATED  RC, W     bits 15:0: filtered samples sent on
+                                    ``frow_`` whose rounded result was
+                                    saturated to 16 bits; stops at 0xFFFF; any
+                                    read or write clears it
+0x0005  VOXEL_SATURATED   RC, W     bits 15:0: new values sent on ``vox_out``
+                                    whose 32-bit sum was saturated; stops at
+                                    0xFFFF; any read or write clears it
+======= ================= ========= ============================================
+
+While the count is below 0xFFFF and no write clears it, each event is then in
+exactly one read's value or in the count that remains, so software can sample
+the counts while RUN is set and add up what it reads. The count of one view is
+taken by one read of each count once the view has ended (RUN clear and STATUS
+showing the filter and the gather idle); no clearing write is needed. The
+interface specification (section "Saturation counts") gives the outcome of a
+read that does not reach the host. The reconstruction software must:
+
+- read each count once per sample and keep the sum itself, and never clear a
+  count with a write, which discards the events since the last read,
+- read each count within 65,534 clk cycles of the last read (557 us at 8.5 ns,
+  491 us at 7.5 ns) if it needs every event, since a count gains at most one a
+  cycle and stops at 0xFFFF. A value of 0xFFFF means that events may have been
+  missed,
+- leave 0x0004 and 0x0005 out of register dumps, debugger views and polling
+  tools unless the loss is accepted, because such a read clears the count and
+  its events never reach the software,
+- treat a read that gets no response, or a short one, across a ring reset as
+  a lost sample of unknown size, since the register file may have cleared the
+  count,
+- treat a compute reset as the end of a sample, since it clears both counts.
+  A read that meets one is answered 0xC2, or 0x82 with a valid value if the
+  answer had reached the ring side before the reset.
+
 Release 1.3 and the 133 MHz grade
 ---------------------------------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -219,8 +219,9 @@
 register write and read order  Requests are served in arrival order; a read
                                after a write to one address returns the new
                                value.
-clearing write and a counted   The count after the write is 1: the event of
-event in one cycle             that cycle is kept.
+clear and event in one cycle   A read returns the count without the event of
+                               its cycle. After a read or a write the count is
+                               1, so the event is kept.
 ============================== ================================================
 
 Ring protocol
@@ -300,41 +301,43 @@
 
 Register file (compute domain)
 
-======= =============== ====== =================================================
-address name            access content
-======= =============== ====== =================================================
-0x0000  CTRL            R/W    bit 0 RUN
-0x0001  CONFIG          R/W    bits 4:0 GAIN; writable only while stopped
-0x0002  STATUS          R      bit 0 STOPPED, bit 1 ROW_COMMITTED, bit 2
-                               GATHER_COMMITTED, bit 3 INTAKE_BUSY, bit 4
-                               FILTER_BUSY, bit 5 GATHER_BUSY
-0x0003  ERROR           R/W1C  bit 0 REFUSED, bit 1 SET_REFUSED, bit 2
-                               GEOMETRY, bit 3 DET_FRAME, bit 4 BAND_FRAME,
-                               bit 5 VOX_UNEXPECTED, bit 6 VIEW
-0x0004  FILTER_SATURATED R, W    bits 15:0: filtered samples sent on ``frow_``
-                               whose rnd(acc, GAIN) was above 32,767 or below
-                               −32,768; stops at 0xFFFF; any write clears
-0x0005  VOXEL_SATURATED R, W    bits 15:0: new values sent on ``vox_out`` whose
-                               old + cont was above 2^31 − 1 or below −2^31;
-                               stops at 0xFFFF; any write clears
-0x0010  ROW_COMMIT      R/W    write 1: commit the row set; reads the commit
-0x0011  THRESHOLD       R/W    16 bits, Q4.12
-0x0012  MU              R/W    16 bits, Q0.16 attenuation per sample
-0x0013  DIST            R/W    15 bits, Q11.4 source-detector distance, pixels
-0x0014  U0              R/W    13 bits, Q9.4 detector centre column, pixels
-0x0015  V0              R/W    12 bits, Q8.4 detector centre row, pixels
-0x0020  GATHER_COMMIT   R/W    write 1: commit the gather set; reads the commit
-0x0021  P11 .. P34      R/W    projection matrix at 0x0021 to 0x002C, row-major
-                               (P11, P12, P13, P14, P21, ..., P34); P_i1..P_i3
-                               signed 20 bits Q3.16, P_i4 signed 28 bits Q11.16
-0x002D  VOL_LO          R/W    volume window low corner: bits 7:0 x_lo, 15:8
-                               y_lo, 23:16 z_lo; gather set
-0x002E  VOL_HI          R/W    high corner, inclusive, same fields; reset value
-                               0x00FFFFFF; gather set
-0x1000  KERNEL          W      0x1000 + k writes h[k], k = 0..511, signed 16
-                               bits; only while stopped; reads zero
-======= =============== ====== =================================================
+======= ================ ====== =================================================
+address name             access content
+======= ================ ====== =================================================
+0x0000  CTRL             R/W    bit 0 RUN
+0x0001  CONFIG           R/W    bits 4:0 GAIN; writable only while stopped
+0x0002  STATUS           R      bit 0 STOPPED, bit 1 ROW_COMMITTED, bit 2
+                                GATHER_COMMITTED, bit 3 INTAKE_BUSY, bit 4
+                                FILTER_BUSY, bit 5 GATHER_BUSY
+0x0003  ERROR            R/W1C  bit 0 REFUSED, bit 1 SET_REFUSED, bit 2
+                                GEOMETRY, bit 3 DET_FRAME, bit 4 BAND_FRAME,
+                                bit 5 VOX_UNEXPECTED, bit 6 VIEW
+0x0004  FILTER_SATURATED RC, W  bits 15:0: filtered samples sent on ``frow_``
+                                whose rnd(acc, GAIN) was above 32,767 or below
+                                −32,768; stops at 0xFFFF; cleared by any read
+                                or write
+0x0005  VOXEL_SATURATED  RC, W  bits 15:0: new values sent on ``vox_out`` whose
+                                old + cont was above 2^31 − 1 or below −2^31;
+                                stops at 0xFFFF; cleared by any read or write
+0x0010  ROW_COMMIT       R/W    write 1: commit the row set; reads the commit
+0x0011  THRESHOLD        R/W    16 bits, Q4.12
+0x0012  MU               R/W    16 bits, Q0.16 attenuation per sample
+0x0013  DIST             R/W    15 bits, Q11.4 source-detector distance, pixels
+0x0014  U0               R/W    13 bits, Q9.4 detector centre column, pixels
+0x0015  V0               R/W    12 bits, Q8.4 detector centre row, pixels
+0x0020  GATHER_COMMIT    R/W    write 1: commit the gather set; reads the commit
+0x0021  P11 .. P34       R/W    projection matrix at 0x0021 to 0x002C, row-major
+                                (P11, P12, P13, P14, P21, ..., P34); P_i1..P_i3
+                                signed 20 bits Q3.16, P_i4 signed 28 bits Q11.16
+0x002D  VOL_LO           R/W    volume window low corner: bits 7:0 x_lo, 15:8
+                                y_lo, 23:16 z_lo; gather set
+0x002E  VOL_HI           R/W    high corner, inclusive, same fields; reset value
+                                0x00FFFFFF; gather set
+0x1000  KERNEL           W      0x1000 + k writes h[k], k = 0..511, signed 16
+                                bits; only while stopped; reads zero
+======= ================ ====== =================================================
 
+A read of a register marked RC clears it (see "Saturation counts").
 Reading a set register returns its shadow value. Writing 1 to a commit
 register sets the commit, and any write to a set or commit register while that
 set is committed is refused. The commit is cleared by the unit that takes the
@@ -356,19 +359,60 @@
 0x81. Each count is updated on every ``clk`` edge by the first of these that
 holds:
 
-=========================================== =====================================
-in the cycle                                next count
-=========================================== =====================================
-a write to its address is performed         1 if a sample or value is counted in
-                                            that cycle, else 0
-a sample or value is counted and the count  count + 1
-is below 0xFFFF
-otherwise                                   count
-=========================================== =====================================
+================================================ ===============================
+in the cycle                                     next count
+================================================ ===============================
+a read or write of its address is performed      1 if a sample or value is
+                                                 counted in that cycle, else 0
+a sample or value is counted, count below 0xFFFF count + 1
+otherwise                                        count
+================================================ ===============================
 
 ``rst_n`` clears both counts at once, and they read 0 from the first request
 after the reset ends. Samples and values in flight when ``rst_n`` strikes are
-dropped and never counted. ``ring_rst_n`` alone leaves both counts as they are.
-A read and a clearing write are two requests, so events between them are
-counted and then cleared: software that needs the count of one view reads and
-clears while RUN is clear and STATUS shows the filter and the gather idle.
+dropped and never counted. ``ring_rst_n`` alone does not change either count,
+but a read that it cuts off may already have cleared its count (see below).
+
+A read clears the count that it returns, while the event of its own cycle
+stays in the count. Between two resets, with no write to the address and as
+long as the count never stood at 0xFFFF when an event came, every event is
+therefore counted in exactly one read's value or in the count that remains:
+the values of all reads plus the final count equal the number of events, and a
+running block can be sampled without loss. A write discards the count without
+returning it, and an event that comes while the count stands at 0xFFFF is not
+counted.
+
+The events of a count reach the software that samples it only in the 0x82
+response to its own read. The outcomes of a read that does not give one are:
+
+==================================== ============= =============================
+read                                 response      count
+==================================== ============= =============================
+refused, compute side in reset       0xC2 at once  Not cleared, because the read
+                                                   never reaches the register
+                                                   file. While ``rst_n`` is low
+                                                   both counts are held at 0.
+discarded by the node (OVERRUN)      none          Not cleared.
+discarded as MALFORMED (a run of     none          Not cleared.
+other than 8 bytes)
+caught by ``rst_n`` in the handshake 0xC2, or 0x82 0 after the reset, whether or
+                                     if the answer not the register file took
+                                     had already   the read, because ``rst_n``
+                                     reached the   clears both counts. Events
+                                     ring side     not in a delivered value are
+                                                   lost with the reset.
+cut off by ``ring_rst_n``            none, or a    Cleared if the register file
+                                     run of fewer  took the read before the
+                                     than 8 bytes  reset reached the compute
+                                                   side of the handshake, and
+                                                   its events are then lost to
+                                                   the host. Otherwise not
+                                                   cleared. The host cannot
+                                                   tell the two apart.
+made by a debugger or register dump  0x82          Cleared. The events are in
+                                                   the debugger's value alone
+                                                   and are lost to the software
+                                                   that samples the count. A
+                                                   dump of the whole map clears
+                                                   both counts.
+==================================== ============= =============================
