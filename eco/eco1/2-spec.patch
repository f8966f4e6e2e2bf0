diff --git a/doc/interface.rst b/doc/interface.rst
index 5278ac2..a023f92 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -88,14 +88,15 @@ and handshake inputs meet logic first:
 
 - ``vox_req_ready`` moves the request skid buffer, and also the FIFO's
   ``fifo_count`` and ``write_ptr`` and the ``stall`` register behind it. Its
-  longest path is 8 cells into ``fifo_count``, with 0.621 ns of setup slack
+  longest path is 8 cells into ``fifo_count``, with 0.619 ns of setup slack
   at the slow corner in the port check.
 - ``band_valid`` is accepted against ``band_ready`` and moves the band fill's
   slot pointer and count, its accept-side row position and the next
   ``band_ready``, 11 cells into that register.
-- ``frow_ready`` reaches only the output register and the two-entry skid
-  buffer of the filter output, so the stall that the filter sees stays
-  registered. The enable takes up to 5 cells.
+- ``frow_ready`` reaches only the output register, the two-entry skid buffer
+  and the saturation event register of the filter output, so the stall that
+  the filter sees stays registered. The enable takes up to 5 cells, the
+  event one.
 - ``band_data``, ``band_first`` and ``band_last`` go into the band fill's two
   slot registers through the slot's write select, with no logic cell in the
   netlist of release 1.1.
@@ -128,7 +129,7 @@ not counted. The port check holds the netlist to this column and fails on a
 port with more logic cells than the table gives. Slack is in func mode, setup
 at the slow corner and hold at the fast corner. A dash marks a port with no
 timed path in func mode. The figures come from the port check on the layout
-of release 1.1 (freeze fb440a7) with the sign-off run's parasitics. The layout
+of release 1.2 (ECO 1 on release 1.1) with its sign-off run's parasitics. The layout
 of 1.0.1 had 9 cells on ``vox_req_ready``, 12 on ``band_valid``, 4 on
 ``frow_ready`` and 2 on the band data (run record "Port fan-out"); synthesis
 of the recovered RTL builds these enables differently.
@@ -139,30 +140,30 @@ port                           budget inside logic setup   hold
 ============================== ====== ====== ===== ======= =======
 clk                            -      -      0     -       -
 ring_clk                       -      -      0     -       -
-rst_n                          -      8.5    2     7.186   -
-ring_rst_n                     -      8.5    2     7.740   -
+rst_n                          -      8.5    2     7.181   -
+ring_rst_n                     -      8.5    2     7.739   -
 scan_en                        -      -      0     -       -
 test_mode                      -      -      2     -       -
 scan_in[0:6]                   4.25   4.25   0     2.489   0.128
-scan_in[7]                     20.0   20.0   0     18.451  0.250
+scan_in[7]                     20.0   20.0   0     18.474  0.242
 scan_out[0:6]                  4.25   4.25   1     -       -
 scan_out[7]                    20.0   20.0   1     -       -
-det_valid                      3.8    4.7    1     3.118   0.139
-det_data det_first det_last    3.8    4.7    0     3.138   0.176
-det_ready                      3.8    4.7    0     3.387   0.171
-frow_ready                     4.25   4.25   5     1.831   0.124
-frow_valid frow_data           4.25   4.25   0     3.025   0.092
-frow_first frow_last           4.25   4.25   0     3.194   0.096
-band_valid                     4.25   4.25   11    0.858   0.167
-band_data band_first band_last 4.25   4.25   0     2.724   0.143
-band_ready                     4.25   4.25   0     3.072   0.174
-vox_req_ready                  5.5    3.0    8     0.621   0.155
-vox_in_valid                   5.5    3.0    1     1.440   0.183
-vox_in_data                    5.5    3.0    0     1.424   0.199
-vox_req_valid vox_req_addr     5.5    3.0    0     1.454   0.169
-vox_out_valid vox_out_data     5.5    3.0    0     1.763   0.174
-ring_in_valid ring_in_data     20.0   20.0   0     18.570  0.119
-ring_out_valid ring_out_data   20.0   20.0   0     18.534  0.235
+det_valid                      3.8    4.7    1     3.081   0.172
+det_data det_first det_last    3.8    4.7    0     3.191   0.156
+det_ready                      3.8    4.7    0     3.391   0.170
+frow_ready                     4.25   4.25   5     1.716   0.124
+frow_valid frow_data           4.25   4.25   0     2.936   0.092
+frow_first frow_last           4.25   4.25   0     3.227   0.095
+band_valid                     4.25   4.25   11    0.853   0.167
+band_data band_first band_last 4.25   4.25   0     2.735   0.147
+band_ready                     4.25   4.25   0     3.041   0.175
+vox_req_ready                  5.5    3.0    8     0.619   0.155
+vox_in_valid                   5.5    3.0    1     1.455   0.176
+vox_in_data                    5.5    3.0    0     1.434   0.197
+vox_req_valid vox_req_addr     5.5    3.0    0     1.431   0.167
+vox_out_valid vox_out_data     5.5    3.0    0     1.726   0.172
+ring_in_valid ring_in_data     20.0   20.0   0     18.569  0.118
+ring_out_valid ring_out_data   20.0   20.0   0     18.533  0.235
 ============================== ====== ====== ===== ======= =======
 
 Stream rules
@@ -218,6 +219,8 @@ two ring requests              The node serves one request at a time. A request
 register write and read order  Requests are served in arrival order; a read
                                after a write to one address returns the new
                                value.
+clearing write and a counted   The count after the write is 1: the event of
+event in one cycle             that cycle is kept.
 ============================== ================================================
 
 Ring protocol
@@ -308,6 +311,12 @@ address name            access content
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
@@ -335,3 +344,31 @@ RUN, the commits and GAIN are cleared by ``rst_n``; the shadow and active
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
