diff --git a/doc/interface.rst b/doc/interface.rst
index 5278ac2..b1990dd 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -218,6 +218,8 @@ two ring requests              The node serves one request at a time. A request
 register write and read order  Requests are served in arrival order; a read
                                after a write to one address returns the new
                                value.
+clearing write and a counted   The count after the write is 1: the event of
+event in one cycle             that cycle is kept.
 ============================== ================================================
 
 Ring protocol
@@ -308,6 +310,12 @@ address name            access content
 0x0003  ERROR           R/W1C  bit 0 REFUSED, bit 1 SET_REFUSED, bit 2
                                GEOMETRY, bit 3 DET_FRAME, bit 4 BAND_FRAME,
                                bit 5 VOX_UNEXPECTED, bit 6 VIEW
+0x0004  FILTER_SATURATED R, W    bits 15:0: filtered samples sent on ``frow_``
+                               whose rnd(acc, GAIN) was above 32,767 or below
+                               −32,768; stops at 0xFFFF; any write clears
+0x0005  VOXEL_SATURATED R, W    bits 15:0: new values sent on ``vox_out`` whose
+                               old + cont was above 2^31 − 1 or below −2^31;
+                               stops at 0xFFFF; any write clears
 0x0010  ROW_COMMIT      R/W    write 1: commit the row set; reads the commit
 0x0011  THRESHOLD       R/W    16 bits, Q4.12
 0x0012  MU              R/W    16 bits, Q0.16 attenuation per sample
@@ -335,3 +343,31 @@ RUN, the commits and GAIN are cleared by ``rst_n``; the shadow and active
 sets are cleared too, except VOL_HI, which resets to the whole cube.
 
 A write refused by a register (REFUSED, SET_REFUSED) is answered with 0xC1.
+
+Saturation counts
+~~~~~~~~~~~~~~~~~
+
+A sample is counted in FILTER_SATURATED one cycle after the cycle in which it
+is sent (``frow_valid`` and ``frow_ready`` high), and a new voxel value in
+VOXEL_SATURATED in the cycle in which it is on ``vox_out``. A read returns the
+count as it was at the start of the cycle in which the register file takes
+the request. Writes to either address are never refused and are answered
+0x81. Each count is updated on every ``clk`` edge by the first of these that
+holds:
+
+=========================================== =====================================
+in the cycle                                next count
+=========================================== =====================================
+a write to its address is performed         1 if a sample or value is counted in
+                                            that cycle, else 0
+a sample or value is counted and the count  count + 1
+is below 0xFFFF
+otherwise                                   count
+=========================================== =====================================
+
+``rst_n`` clears both counts at once, and they read 0 from the first request
+after the reset ends. Samples and values in flight when ``rst_n`` strikes are
+dropped and never counted. ``ring_rst_n`` alone leaves both counts as they are.
+A read and a clearing write are two requests, so events between them are
+counted and then cleared: software that needs the count of one view reads and
+clears while RUN is clear and STATUS shows the filter and the gather idle.
diff --git a/doc/plan.rst b/doc/plan.rst
index 5d964e8..eeff993 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -215,6 +215,11 @@ A group's L results leave in ascending n through a small output FIFO onto
 ``frow_last`` on n = 511. Only a ``frow_ready`` held low long enough to fill
 that FIFO stalls the lanes.
 
+Each sample sent on ``frow_`` whose rnd(acc[n], GAIN) lies above 32,767 or
+below −32,768 is counted in register FILTER_SATURATED. The saturation select
+travels with the sample through the output FIFO, so only samples taken by the
+receiver are counted.
+
 Kernel writes and CONFIG writes are accepted only while the filter is stopped:
 run enable clear, the intake idle, no full buffer and the output FIFO empty.
 Any other such write is refused and sets error REFUSED.
@@ -323,7 +328,9 @@ s(k, j) is sample j of row k of the band. A voxel that is not on the detector
 gets no read and keeps its value. Every other voxel issues a read at address
 z·65536 + y·256 + x and pushes cont into the 51-entry contribution FIFO when
 the request is accepted. When its old value arrives on ``vox_in`` the block
-sends ``sat32(old + cont)`` on ``vox_out`` exactly two cycles later.
+sends ``sat32(old + cont)`` on ``vox_out`` exactly two cycles later. Each value
+whose old + cont lies above 2^31 − 1 or below −2^31 is counted in register
+VOXEL_SATURATED in the cycle in which it is on ``vox_out``.
 
 The pipeline moves one voxel a cycle. With ``vox_req_ready`` low, or 51
 contributions held (in the skid buffer or waiting for their old voxel), every stage holds, and voxels may wait at any
