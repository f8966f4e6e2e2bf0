Gudgeon-FBP integration notes
=============================

``gudgeon`` is one flat hard block with its supply pins on TopMetal1 and no
shapes on TopMetal2, which is left to the chip. Signals use Metal1 to Metal5.
The hand-off views are the GDS, the LEF abstract, the final netlist, the SDC of
each mode and a Liberty model at the slow and fast corners, all built by
``make handoff``.

Neighbours
----------

- Detector preprocessing block (west edge). It must start a row only while
  ``det_ready`` is high and must then deliver all 384 samples; it may pause
  between samples. ``det_first`` marks row 0 of every view.
- DRAM controller (east edge). It takes filtered rows on ``frow_`` and returns
  them on ``band_`` in view order, 512 samples a row with ``band_first`` on row 0
  of a view. On the voxel port it returns the old voxel for each accepted
  request in request order, with no back-pressure, and writes back the value
  that ``vox_out`` carries in its own fixed slot. Full gather rate needs a round
  trip, from an accepted request to its ``vox_in``, of at most 48 cycles
  (408 ns); above that the rate falls to 48 voxels per round trip. The longest
  read latency must stay under 200 cycles, on which the compute reset's
  minimum length rests.
- Register ring host (north edge). It keeps one request outstanding and waits
  for the response. It polls RING_STATUS.COMPUTE_READY after a compute reset
  before it writes the configuration.

Timing at the boundary
----------------------

============= ===================== =============================
interface     edge                  budget inside the block
============= ===================== =============================
det_          west                  3.8 ns in and out
frow_         east, north half      4.25 ns
band_         east, south half      4.25 ns
vox_          east, south half      5.5 ns
ring_         north                 20 ns on ring_clk
scan, test    south                 20 ns in shift mode
============= ===================== =============================

Budgets count from the mean clock arrival at the block's registers. Every
output leaves from a register and every data input goes into one.

Resets and start-up
-------------------

``rst_n`` must be held low for at least 256 clk cycles and ``ring_rst_n`` for at
least 2 ring_clk cycles. Either may be pulsed alone. After ``rst_n`` the host
writes the kernel, CONFIG, the row set and the gather set with their commits,
then sets CTRL.RUN. The block then waits for the next ``det_first`` and
``band_first``. For every later view the host writes and commits the next row
set once STATUS.ROW_COMMITTED reads 0, and the next gather set once
STATUS.GATHER_COMMITTED reads 0.

Test
----

Eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``clk``
and chain 7 on ``ring_clk``. Shift with ``scan_en`` and ``test_mode`` at 1 and both
clocks at 40 ns. ``test_mode`` bypasses the reset synchronizers.
