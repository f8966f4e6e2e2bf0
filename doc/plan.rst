Gudgeon-FBP plan and specification
==================================

Gudgeon-FBP is the cone-beam filtered backprojection engine of the dental CBCT
reconstruction processor. It is one flat block, ``gudgeon``, in IHP SG13G2,
closed at 117.6 MHz (8.5 ns) at the slow corner with seven SRAM macros. Rows of
a projection come in from the detector preprocessing block, are weighted,
extended and ramp-filtered and go out to DRAM. The gather unit reads the
filtered rows back four at a time and adds each voxel's contribution into the
volume that the DRAM controller streams through the voxel port. Filtering of
view k+1 and backprojection of view k run at the same time.

This document is the specification. Ports, registers and the ring protocol are
in the interface specification. The reference model in
``model/`` implements every formula below bit for bit.

Units
-----

========== ======================== =============================================
instance   module                   job
========== ======================== =============================================
u_intake   intake                   row intake, truncation fit, extension,
                                    cosine weight, ping-pong buffer ownership
u_math     math_unit (in u_intake)  shared square root and reciprocal (divider)
u_filter   ramp_filter              LANES MAC lanes, kernel SRAM, ``frow_`` port
u_gather   gather                   band fill, enumerator, projection, bilinear
                                    interpolation, 1/W² weight, voxel update
u_ring     ring_node                ring protocol on ``ring_clk``, handshake into
                                    the compute domain
u_regs     register_file            configuration, shadow and active sets,
                                    status and sticky errors
========== ======================== =============================================

The SRAM wrappers stand at the top level: ``u_row_ram0``, ``u_row_ram1``
(RM_IHPSG13_2P_512x16_c2_bm_bist), ``u_kernel_ram``
(RM_IHPSG13_1P_512x16_c2_bm_bist) and ``u_band_ram0`` to ``u_band_ram3``
(RM_IHPSG13_1P_512x32_c2_bm_bist). Each wrapper ties the BIST inputs off, ties
A_DLY (and B_DLY) to 1, and registers DOUT in a flop placed at the pins, so a
read has two cycles of latency: address at edge t, data in the wrapper's
register after edge t+2. The register always loads DOUT, and DOUT holds while no
read is issued, so a unit that stalls simply issues no read.

Notation
--------

All values are integers. ``rnd(n, k)`` is the rounding shift used everywhere,
to nearest with ties away from zero::

    rnd(n, k) = sign(n) * floor((|n| + 2^(k-1)) / 2^k)      for k >= 1
    rnd(n, 0) = n

``rdiv(n, d)`` for d > 0 is the rounded quotient ``sign(n) * floor((2|n| + d) /
(2d))``. ``isqrt(n)`` for n >= 0 is the square root rounded to nearest:
``f + (n - f*f > f ? 1 : 0)`` with ``f = floor(sqrt(n))``. ``clamp(n, lo, hi)``
saturates. ``sat16``, ``sat32`` saturate to signed 16 and 32 bits. Each
formula below rounds at every step as written, and its result is the one that
these steps give, which can differ from the nearest value of the exact
quantity.

Intake
------

Normal operation
~~~~~~~~~~~~~~~~

A row is 384 unsigned Q4.12 samples ``x[0..383]``. The sample with ``det_first``
is sample 0 of row 0 of a view, and ``det_last`` marks sample 383 of every row.
Rows of a view are numbered 0 to 255. ``det_ready`` is a row credit: the sender
may start a row only in a cycle in which ``det_ready`` is high, and once started
every sample with ``det_valid`` is taken, at up to one per cycle, with no stall.
``det_ready`` is high when the run enable is set, the intake is idle, a row
buffer is free, and, where the next row is row 0 of a view, the row set is
committed.

The row is written into the free buffer at addresses 64 to 447 (sample i at
64 + i) through port B while the fit runs on the same samples. After the row
the intake fits both ends, then sweeps addresses 0 to 511 once, reading each
address through port A and writing its weighted value through port B one or
more cycles later (never the same address in one cycle). The sweep is
sequential and uses the shared math unit. The buffer is handed to the filter
at most 30,000 cycles after the last sample.

Truncation detector and fit window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample is high when ``x > THRESHOLD``. The left end is truncated when x[0] is
high, the right end when x[383] is high.

The fit window has 16 fixed positions k = 0..15, the newest sample at 15. It
keeps the zeroth moment S0 = Σ x_k (24 bits) and the first moment
S1 = Σ k·x_k (32 bits), and n, the count of valid samples (1 to 16). The window
restarts at sample 0 and at every sample i > 0 that is high while x[i-1] is not
(the detector has moved to a new run). A restart sets S0 = x_i, S1 = 15·x_i,
n = 1, and the next 15 samples see x_old = 0. Otherwise, with x_old the sample
leaving position 0 (zero for 15 samples after a restart)::

    S0' = sat24u(S0 + x_new - x_old)
    S1' = sat32u(S1 - S0' + 16*x_new)
    n'  = min(n + 1, 16)

This is the frequency-setting loop. x_new − x_old, 16·x_new, 15·x_new and the
restart decision are formed one stage earlier, so the cycle holds only the two
adders, the saturation and the restart select. The saturation cannot trigger
for a 16-bit sample stream (S0 < 2^20, S1 < 2^23), and it is kept so that the
sums stay bounded under any state that scan or a fault can load.

The left fit uses the first high run, of length m0 = min(16, run length),
captured after sample m0 − 1 (the window then holds x[0..m0-1] at positions
16 − m0 to 15, n = m0). The right fit uses the window after sample 383.

Fit constants
~~~~~~~~~~~~~

For n valid samples, with J1 = n(n−1)/2, J2 = (n−1)n(2n−1)/6 and
Δ = n·J2 − J1², the least-squares line x(k) = c + g·(k − 15) has::

    c = (S0*(J2 - 15*J1) + J1*S1) / Δ        g = (S0*(J1 - 15*n) + n*S1) / Δ

The table holds A_n, B_n, C_n, D_n, each the exact rational above times 2^22,
rounded to nearest with ties away from zero (signed 28 bits). For n = 1,
A = 2^22 and B = C = D = 0. Then::

    c = rnd(A_n*S0 + B_n*S1, 22)        g = rnd(C_n*S0 + D_n*S1, 22)

Because the constants are rounded at 2^−22 and S1 reaches 2^23, c and g lie
within 1.4 LSB of the exact least-squares values (model/check_fit.py measures
it on random rows with restarts).

Right end: E_R = clamp(c, 0, 65535), G_R = clamp(g, −65536, 65535).
Left end (m0 = n): E_L = clamp(c − g·(m0 − 1), 0, 65535),
G_L = clamp(−g, −65536, 65535). E is the edge value and G the slope per sample
pointing away from the row. The four products are formed serially; they are not
in the one-cycle loop.

Water-cylinder extension
~~~~~~~~~~~~~~~~~~~~~~~~

A water cylinder whose line integral p and slope p' match the edge continues as
p(d)² = p² + 2·p·p'·d − 4μ²·d² at distance d beyond the edge, so the extension
needs only a square root. With MU the attenuation per detector sample in Q0.16::

    K    = rnd(MU*MU, 6)                     4μ² in Q8.24
    R(d) = E*E + 2*E*G*d - K*d*d             exact, signed, Q8.24
    p(d) = min(isqrt(clamp(R(d), 0, 2^32 - 1)), 65535)

The left extension writes p_L(d) at address 64 − d, the right extension
p_R(d) at address 447 + d, for d = 1 to 64. An end that is not truncated is
extended with zeros. R(d) may be formed by forward differences; the result is
the exact integer either way.

Cosine weight
~~~~~~~~~~~~~

For buffer address i (0 to 511) of row ``row`` (0 to 255), with DIST, U0 and V0
in Q.4 pixels::

    du = 16*i - U0         dv = 16*row - V0
    Q  = DIST*DIST + du*du + dv*dv            < 2^31
    s  = isqrt(Q)
    w  = (s == 0) ? 0 : min(rdiv(DIST * 2^15, s), 32768)     Q1.15
    y  = min(rnd(x * w, 15), 65535)

x is the sample at address i (the extension value at 0 to 63 and 448 to 511),
and y is the value written back. DIST is 15 bits, U0 13 bits and V0 12 bits
unsigned, so Q fits 31 bits. The square root and the division are iterative in
u_math (radix 2), shared with the extension; one sample takes at most 44 cycles,
so a sweep of 512 addresses plus 128 extension roots stays under 25,000 cycles.

Row set and view start
~~~~~~~~~~~~~~~~~~~~~~

THRESHOLD, MU, DIST, U0 and V0 form the row set. At the first sample of row 0 of
a view the intake takes the committed shadow set as its active set and clears
the commit. Since ``det_ready`` stays low ahead of an expected row 0 until the
set is committed, an orderly sender always meets a committed set. A
``det_first`` on any other row restarts the row count at 0; it takes the set if
committed, and otherwise keeps the active set and sets error VIEW.

A ``det_last`` on a sample other than 383, or a sample 383 without it, sets
error DET_FRAME, ends the row at that point (the rest of the row is taken as
zero samples), and the intake then drops input up to the next ``det_first``.

Ping-pong buffers
~~~~~~~~~~~~~~~~~

Each row buffer is free, filling (intake), full, or filtering. The intake owns
port B of both buffers and port A of the buffer it fills; the filter owns port A
of the buffer it filters. A full buffer that waits while the other is filtered
is not read (release 1.5, change P11 of the record "Power of release 1.4"):
the filter's read names its buffer. Each full buffer carries the row's view-start flag,
which the filter passes to ``frow_first``. Buffers are handed over in order.

Ramp filter
-----------

The filter computes, for n = 0 to 511::

    acc[n] = Σ_{m=0}^{511} h[|n - m|] * x[m]        41-bit signed
    y[n]   = sat16(rnd(acc[n], GAIN))

with x the weighted sample zero-extended to 17 bits, h[0..511] the signed 16-bit
half kernel in the kernel SRAM, and GAIN 0 to 31.

Schedule. With L = LANES, group g computes outputs n0 − j for lanes j = 0..L−1,
n0 = g·L + L − 1, and a row has ceil(512/L) groups. Lanes whose n exceeds 511
are idle. Each group takes exactly 512 cycles: cycle t broadcasts x[511 − t] to
every lane. Lane 0 reads h[abs(n0 − 511 + t)] from the kernel SRAM (a tap index
above 511 reads as zero), and lane j uses the tap that lane j−1 used one cycle
earlier. In cycles t < j lane j needs h[511 − n0 + j − t]; these L−1 taps are
the ones lane 0 read in cycles 1 to L−1 of the previous group (for group 0,
in the last cycles of the previous row's last group), and they are held in L−1
registers and loaded into the chain at the group switch. A row therefore takes
ceil(512/L)·512 cycles, 262,144/L where L divides 512. After a kernel load the
first row is preceded by one fill of L−1 kernel reads, made while the filter is
stopped.

A group's L results leave in ascending n through a small output FIFO onto
``frow_``, row after row, with ``frow_first`` on n = 0 of row 0 of a view and
``frow_last`` on n = 511. Only a ``frow_ready`` held low long enough to fill
that FIFO stalls the lanes.

Each sample sent on ``frow_`` whose rnd(acc[n], GAIN) lies above 32,767 or
below −32,768 is counted in register FILTER_SATURATED. The saturation select
travels with the sample through the output FIFO, so only samples taken by the
receiver are counted.

The filter takes a full buffer whether the run enable is set or not, so every
row that the intake has completed is filtered and sent after RUN is cleared.
Kernel writes and CONFIG writes are accepted only while the filter is stopped:
run enable clear, the intake idle, no full buffer and the output FIFO empty.
Any other such write is refused and sets error REFUSED.

Zero taps (release 1.5, changes P1 and P8 of the record "Power of release
1.4"). A kernel is zero over much of its length (h[128] to h[511] in the
workload), and a zero tap adds nothing, so the filter neither reads nor
multiplies it:

- A map of 512 bits, one a kernel word, is set where the word was last written
  as zero since ``rst_n``, and cleared by ``rst_n``. A row's kernel read of a
  word marked zero is not made (the SRAM's enables stay low), and the tap
  registers take zero in its place: a flag follows each read, made or left
  out, to the kernel port's output register and masks it. The kernel that the
  SRAM keeps through ``rst_n`` is read in full until it is written again. The
  fill after a kernel load reads every word, zero or not. The map is read one
  slot ahead, at the address of the group's next read, and a group's first
  read is always made.
- A row buffer read is left out where the taps of its slot and of the L−1
  slots before it are all known zero, since the L lanes that use the sample
  then all have a zero tap; the first L−1 slots of a group always read,
  because lanes 1 to L−1 start a group on the fill taps. The sample register and
  the lanes' copies of it are not loaded for such a read, and hold don't-care
  values until the next sample that is read.
- A lane whose tap is zero does not load its byte products, tap-byte products
  and product. While its stage holds a zero tap, a stage's registers keep their
  last values, which are don't-care: a flag for each stage marks them, the next
  stage's gate stays closed, and the accumulator reads the flagged product as
  zero through a mask. The accumulator loads a zero product only where the sum
  would change: at a group's first product and while a carry is pending into
  its high half. Its value, and so the hold registers and the output, are the
  same in every cycle as with every product loaded.

The map's 512 flops take ``rst_n`` asynchronously and load through 32 gates
of their own, open only for a kernel write into their 16 words. They are the
one exception to the rule of the gather's gated registers that control state
with an asynchronous reset stays on ``clk``: on ``clk`` they would cost some
2.6 mW, and their reset needs no clock edge. The map's cells and area are
counted in the record "Power recovery layout". Its read one slot ahead,
behind the next slot's address, is the filter's latest path in synthesis; in
the routed layout of that record's third run it meets 7.5 ns at the slow
corner with 0.58 ns to spare.

The RTL checks compare the accumulator of every lane in every cycle with a
copy that loads every product, the kernel word taken by the tap registers with
a copy of the SRAM from which every read is made, and the product that each
lane accumulates with the sample times the tap, and they check that every lane
has a zero tap where it meets the sample of a row read left out.

Gather
------

Band
~~~~

The band port carries the filtered rows of each view in order, 512 signed
samples a row, ``band_first`` on sample 0 of row 0 of a view and ``band_last``
on sample 511 of each row. Row k of the view stands in band SRAM k mod 4, word j
holding sample j in bits 15:0 and sample j+1 in bits 31:16 (sample 512 reads as
zero). The fill holds sample j and writes word j when sample j+1 arrives, so
each sample costs one write. An SRAM is free for its next row once the row it
holds is retired. Row k of a view is last read by pass min(k, 254), and it is
retired when the enumerator has left that pass and no voxel of that pass (or an
earlier one) remains at or before the band-read stage. ``band_ready`` is low
while the target SRAM is not free.

A framing error is ``band_last`` on a sample other than 511 or missing on
sample 511, or ``band_first`` anywhere but sample 0 of row 0 of a view or
missing there. It sets BAND_FRAME, and the fill drops input up to the next
``band_first``, the rest of the row in error included, so a row that carries a
misplaced ``band_first`` is dropped and starts no view. The fill sees the error
a cycle after it takes the sample in error, so ``band_ready`` can be low in that
one cycle. From then on it writes no SRAM and, while the run enable is set,
holds ``band_ready`` high up to the next ``band_first``, so every sample is
taken at once.
The next ``band_first`` starts row 0 of the next view, unless it carries
``band_last`` as well, which is a framing error that starts no view.

The view in which the error came is cut at row m, the row in error, so its rows
0 to m − 1 are whole. The fill tells the enumerator the count of whole rows and
that no more rows of the view will come. With m >= 2 the view runs passes 0 to
m − 2 as it would have without the error and then ends. Passes m − 1 to 254
emit nothing, read nothing and set no GEOMETRY. With m < 2 the view never
starts, and a committed gather set stays committed for the next view. No pass
reads a row that did not arrive whole.

After a cut, row 0 of the next view waits until the enumerator has left the cut
view and no voxel of it remains at or before the band-read stage, which can be
later than its SRAM is free. The wait keeps the rows of the next view out of the
whole-row count that the enumerator tests while it ends the cut view.

Passes and the enumerator
~~~~~~~~~~~~~~~~~~~~~~~~~

The active gather set holds the projection matrix P, rows p1, p2, p3, with
coefficients p_i1..p_i3 signed 20-bit Q3.16 and p_i4 signed 28-bit Q11.16, for
voxel coordinates X = (x, y, z, 1), each 0 to 255. For detector row k
(plane k, 0 to 255)::

    q_j = p2j - k*p3j                                 j = 1..4, exact
    a_k = rdiv(-q_1 * 2^16, q_3)
    b_k = rdiv(-q_2 * 2^16, q_3)
    c_k = rdiv(-q_4 * 2^16, q_3)
    plane k is valid when 0 < q_3 < 2^23 and a_k, b_k, c_k lie in [-2^31, 2^31 - 1]
    Z_k(x, y)  = c_k + a_k*x + b_k*y                  exact
    zb_k(x, y) = clamp(ceil(Z_k / 2^16), z_lo, z_hi + 1)

The volume window (x_lo..x_hi, y_lo..y_hi, z_lo..z_hi, inclusive, part of the
gather set) selects the region that is reconstructed; it is the whole cube
after reset. Pass r (0 to 254) covers, in this order, y = y_lo..y_hi, then
x = x_lo..x_hi, then z = zb_r(x, y) up to zb_{r+1}(x, y) − 1. The upper bound of pass r is the lower
bound of pass r+1. A pass with an invalid plane emits nothing and sets error
GEOMETRY. Passes run 0 to 254 for every view whose rows all arrive. A view cut
by a band framing error runs fewer passes or none, as "Band" gives.

Every voxel on the detector is read at most once per view, because zb_k(x, y)
does not fall from one valid plane to the next at such a voxel. Column (x, y)
meets detector row k (V = kW) at the height −(q_1·x + q_2·y + q_4)/q_3, and
where W > 0 this height rises with k, because dv/dz = q_3/W. A valid plane
holds the rounded quotients themselves, so Z_k is that height times 2^16 with
an error of at most (1 + x + y)/2, under 2^-8 voxel. Two consecutive bounds can
therefore swap only where q_3(k) + q_3(k+1) > 2^17·W / (1 + x + y). On the
detector W >= 2^16, so q_3 < 2^23 on both planes rules this out. A plane with
q_3 of 2^23 or more (over 128 detector rows a voxel along z where W >= 1), or
with a coefficient beyond 32 bits, is therefore invalid. Where W <= 0 the
heights fall with k, and a voxel there can be enumerated in more than one
pass, but it is off the detector and never read.

The three divisions of a plane are made by a serial divider in the background
during the pass before they are needed. A quotient that overflows the divider,
or exceeds signed 32 bits once rounded, marks the plane invalid, and the engine
skips the rest of that plane. On each line the enumerator clips x to
the columns where zb_{r+1} > z_lo and zb_r <= z_hi, with a conservative bound
stepped per line from per-pass values, so no cycle is spent on a column
outside the volume. A column inside the clip with an empty z range costs one
cycle. Per-line overhead is at most three cycles.

Enumerator widths
~~~~~~~~~~~~~~~~~

Every height in the enumerator is exact, and every register is as wide as the
largest value that it can hold. The bounds follow from the ranges above.

- With k <= 255, q_1..q_3 lie in [−2^27 + 255, 2^27 − 1] and q_4 in
  [−2^35 + 255, 2^35 − 1], so the plane engine holds them in signed 28 and 36
  bits. After plane 255 the engine still steps them to k = 256. That value is
  never read, because no later plane of the view is computed and the next view
  loads them again.
- a, b and c of a valid plane are signed 32-bit and x, y <= 255, so the magnitude of c + a·x + b·y is at most 511·2^31
  < 2^40. Every height, height minus one, line start and partial sum of the
  shift-and-add products (c + a·x' + b·y' with x', y' <= 255) fits signed 41
  bits.
- The numerator of a line threshold or a crossing is N = z·2^16 − Z(x, y_lo)
  for z = z_lo or z_hi, and the magnitude of N is at most 511·2^31 + 2^24 < 2^40.
- Every division starts from a remainder below 2^32 (abs(q_j) / 2^16 < 2^20
  for the coefficients, abs(N) / 2^8 < 2^32 for the thresholds) and takes at
  most 40 further dividend bits (abs(N) for the crossings, abs(b) for the
  slope), followed by
  zeros. The divider holds 41 dividend bits, of which a crossing's first is
  always zero, shifts zeros in behind them and keeps its cycle counts. Its
  remainder is below the 32-bit divisor after the overflow check.

The line start of plane r, Z_r(x_lo, y) + a_r·(xs − x_lo), is formed as one
product and sum in the first cycle of a line and held for the second, in which
the same 32 × 8 product serves plane r + 1. The enumerator's sums and products
are written as plain arithmetic, so that synthesis builds each of them as one
tree with its carry network at the end.

Per-voxel pipeline
~~~~~~~~~~~~~~~~~~

::

    U = p11*x + p12*y + p13*z + p14         V, W alike, exact, Q11.16
    on_range = 2^16 <= W < 2^17              W in [1, 2)
    wf  = W - 2^16;  r0 = T[wf >> 9]         T[i] = floor(2^23 / (128 + i + 0.5) + 0.5)
    e   = rnd(2^33 - W*r0, 16)
    rW  = min(rnd(r0*e, 16), 65536)          1/W in Q1.16
    u   = rnd(U*rW, 24);  v = rnd(V*rW, 24)  Q.8 detector coordinates
    on_detector = on_range and 0 <= u < 2^17
    iu = u >> 8;  fu = u & 255;  fv = clamp(v - 256*r, 0, 255)
    top = s(r, iu)*(256 - fu) + s(r, iu+1)*fu
    bot = s(r+1, iu)*(256 - fu) + s(r+1, iu+1)*fu
    val = top*(256 - fv) + bot*fv
    w2  = rnd(rW*rW, 16)
    cont = rnd(rnd(val, 8) * w2, 20)         signed, |cont| < 2^20

s(k, j) is sample j of row k of the band. A voxel that is not on the detector
gets no read and keeps its value. Every other voxel issues a read at address
z·65536 + y·256 + x and pushes cont into the 51-entry contribution FIFO when
the request is accepted. When its old value arrives on ``vox_in`` the block
sends ``sat32(old + cont)`` on ``vox_out`` exactly two cycles later. Each value
whose old + cont lies above 2^31 − 1 or below −2^31 is counted in register
VOXEL_SATURATED in the cycle in which it is on ``vox_out``.

The pipeline moves one voxel a cycle. With ``vox_req_ready`` low, or 51
contributions held (in the skid buffer or waiting for their old voxel), every stage holds, and voxels may wait at any
stage for any time. Each voxel carries its pass number, which steers the band
rows and the retire rule above.

Arithmetic forms from the reciprocal on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages from the reciprocal to the contribution are written so that each
rounded result is one sum of products, which synthesis builds as one adder tree
with one carry network, and each stage register holds only what a later stage
reads. The stage count and every port's cycle behaviour are unchanged. The
forms below are exact rewrites of the formulas above.

Reciprocal. With q = ((W·r0 + 32767) >> 16) − 2^16 we have e = 2^16 − q, and
because r0·2^16 is a multiple of 2^16::

    rW = r0 + ((2^15 − r0*q) >> 16)

A sweep of every W in [1, 2) through the reference model
(``model/check_recip.py``) gives q from −255 to 254, so q is bits 24 to 16 of
W·r0 + 32767 read as a signed 9-bit number, and the W·r0 product is needed
only below bit 25. The second product shrinks from 16 × 17 to 16 × 9 bits. The
same sweep gives r0 from 32,832 to 65,281 and rW from 32,768 to 65,535, so bit
15 of both is always set and is not stored. rW never reaches 65,536, so the
clamp is left out. The seed table is read after the stage 3 register, which
then holds wf alone.

Detector coordinates. u and v are each one product with its rounding
constant, and the stage 6 register holds the results that stage 7 reads::

    u_sum = U*rW + 2^23 − [U < 0]              u = u_sum >> 24
    t_sum = V*rW + 2^23 − r*2^32               t = t_sum >> 24 = v − 256*r

on_detector is on_range with bits 43 to 41 of u_sum clear, and fv is 0 when
t_sum is negative, 255 when any of its bits 41 to 32 is set and bits 31 to 24
otherwise. The pass r is read at stage 5, where the voxel carries it too. The
row of v is no longer stored, because fv is its only reader.

Weight and contribution. The pipeline carries rW − 2^15 (15 bits) to stage
11, where w2 is formed beside the interpolated value. The value stage stores
floor(val/256) and the rounding bit, and the last stage forms::

    cont = (floor(val/256)*w2 + up*w2 + 2^19 − [val < 0]) >> 20
    up   = val[7] and (val[6:0] != 0 or val >= 0)

as one sum and registers the 20-bit result, which goes to the FIFO without
further logic. When floor(val/256) is −1 and up is set the product is zero and
the sign term has no effect.

===================== ========================== ===========================
stage register        before                     after
===================== ========================== ===========================
3                     seed, wf (32 bits)         wf (16 bits)
4                     error, seed (33 bits)      q, r0 − 2^15 (24 bits)
5                     rW (16 bits)               rW − 2^15 (15 bits)
6                     four partial products,     column, fu, fv, on_detector,
                      w2, on_range (110 bits)    rW − 2^15 (41 bits)
7                     column, fu, row, fv,       column, fu, fv,
                      w2 (51 bits)               rW − 2^15 (40 bits)
8 to 11, each         w2 (16 bits)               rW − 2^15 (15 bits)
12                    val, w2 (48 bits)          floor(val/256), up,
                                                 w2 (41 bits)
13                    two partial products       cont (20 bits)
                      (45 bits)
===================== ========================== ===========================

The RTL checks compare each rewritten value against the formula above,
computed at full width from the same voxel's inputs, on every run of the
testbench.

Coordinates by stepping
~~~~~~~~~~~~~~~~~~~~~~~

U, V and W are formed from a base per voxel column and one product in z. For
coordinate j (1 for U, 2 for V, 3 for W)::

    Y_j(y)    = p_j2*y + p_j4                  per line, stepped by p_j2
    B_j(x, y) = Y_j(y) + p_j1*x                per column, stepped by p_j1
    U, V, W   = B_j(x, y) + p_j3*z             in the pipeline

The line generator forms B_j at the first column xs of each line, beside its
slope products. Two multiply-add units serve the three coordinates. A 20 x 8
unit gives U's base in the first cycle of a line and V's in the second. A 20 x
4 unit gives W's base, from the low four bits of xs in the first cycle and the
high four bits, weighted by 16, in the second. Y_j is held for the line in the
product stage and steps by p_j2 each time a line leaves that stage, empty lines
included. Before the first line of a pass reaches the product stage the same
units load Y_j(y_lo) = p_j4 + p_j2*y_lo. The column loop loads B_j with the
line and adds p_j1 for each further column, empty columns included, and the
voxels of a column carry its B_j to the pipeline. U, V and W are summed there,
one tree each, as the voxel enters, and only the saturated U, the clamped V,
on_range and fraction travel on to stages 5 and 2, where the later stages read
them. The base registers load through seven clock gates, of which the three
in the column loop also clock the other registers of their stage (see Clock
gates).

Every sum is exact. The following hold at each register that carries a base:

- Y_j equals p_j2*y + p_j4 for the line in the product stage, or for the
  next line to enter it. It is loaded with y = y_lo in every cycle from a
  pass start until the first line of the pass enters the stage, and lines
  pass the stage in order of y, one step each. The first line enters no
  earlier than six cycles after the pass start, when both cycles of each
  load have passed.
- A line's B_j is Y_j + p_j1*xs, taken with its descriptor, whose first
  column is xs. W's two halves add up to p31*xs because
  xs = xs[3:0] + 16*xs[7:4]. The first cycle of a line lasts exactly one
  clock, and the second, which repeats while the descriptor waits, sees the
  same inputs each time.
- The column loop's B_j equals p_j1*x + p_j2*y + p_j4 of the column it holds,
  since x goes up by exactly one per step and B_j by exactly p_j1. Stages b
  and c copy B_j with x and y under the same enables, so a stall holds both
  and a column with no voxel still steps. Each voxel leaves stage c with the
  B_j of its column and its own z.
- Reset clears only the valid bits. A view starts with a pass start, which
  reloads Y_j before any line uses it, and the matrix is constant while any
  voxel of the view is in flight.

p_j1*x, p_j2*y and p_j4 each lie within +-2^27, so Y_j fits 29 bits and B_j 30
bits signed, and U, V and W keep their 31 bits. The saturation of U and the
clamp of V are applied to the exact sum as before. A check bound into the RTL
on every bench run compares each base in the column loop with p_j1*x + p_j2*y +
p_j4, and on_range, fraction, U and V at stages 0, 2 and 5 with the direct
formula. The units select on a copy of the line generator's phase register,
kept off the select of the slope multiplier for timing, and a second check
compares the copy with the original in every cycle.

View start
~~~~~~~~~~

A gather view starts, whether the run enable is set or not, when the gather set
is committed, rows 0 and 1 of the view are in the band, the last voxel of the previous view has left the U/V/W
stage, and every request of the previous view has returned, so that no read of
the new view can overtake a write-back of the old one. The enumerator then takes the shadow set as active, clears the commit,
and computes planes 0 and 1 before pass 0. ``band_first`` starts the band's row
count and does not switch the set. A view whose band was cut before row 2 is
skipped without taking the set, and the enumerator waits for the next view.

Cell budget
-----------

The first synthesis (recorded in runs/) gave the counts of release 1.0 at
LANES = 4. Every lane count from 4 to 8 lands above 30,000 cells, and four lanes
comes nearest. Release 1.1 recovered area in the gather without changing its
function (record "Area recovery in the gather"): the x and y parts of the
coordinates are stepped, the enumerator's sums are written as sums at bounded
widths, the products after the reciprocal are whole rounded sums, and 30 clock
gates replace the hold multiplexers of 1,550 enabled registers.

The gather stays at about twice its estimate of 14,500. What remains is the
arithmetic that the sections above prescribe at one voxel a cycle (three
products in z, the u and v products, the reciprocal, the interpolator, the
contribution and w2, about 20,000 cells with the 51-entry FIFO), built in a kit
without adder cells, where a full adder costs about four cells, and an
enumerator that steps two planes' 41-bit heights at one column a cycle. A
quarter off the release's gather (27,000 cells) was not reached, and four
attempts are recorded with their figures. The total is above the first
estimate of 31,500 and inside the 60,000 cells that the limits plan for.

=========================== ========== =========== =========== =========== ===========
unit                        estimate   synthesized placed,     synthesized placed,
                                       1.1         routed 1.1  1.3         routed 1.3
=========================== ========== =========== =========== =========== ===========
intake with the math unit   6,000      7,873       7,430       8,625       8,232
filter, four lanes          7,500      7,799       7,518       10,005      9,698
gather with the FIFO        14,500     30,530      29,189      33,408      32,270
ring node and registers     3,500      4,053       2,766       3,997       2,938
logic between units                                43                      41
top level with the SRAMs               201         185         202         185
clock trees                                        1,602                   1,822
reset trees                                                                328
repair buffers                                     8,936                   8,017
port buffers                                       188                     190
scan output gates                                  8                       8
spare cells                                                                406
tie cells                                          796                     796
antenna diodes                                     465                     466
total                       31,500     50,456      59,126      56,237      65,397
=========================== ========== =========== =========== =========== ===========

The 133 MHz grade's RTL changes (record "133 MHz grade: RTL changes by path")
added registers in the filter lanes, the intake multiplier and the gather
pipeline, and release 1.3 synthesizes at 6.5 ns for its 7.5 ns layout, so the
units grow by 7 to 29% over 1.1 (1.0 had 56,280 cells synthesized at 8.5 ns).
The layout adds the reset trees and the spare cells.

The synthesized columns keep the units whole (``make cell-counts``; 1.1 at
its freeze, 1.3 at 4cb5e39). The placed columns are the final
layouts of the freezes, counted by ``scripts/count_units.py``. Registers and clock gates
keep their RTL names and are counted by the first part of the name (u_intake,
u_filter, u_gather, u_ring, u_regs). The 38,755 logic cells that synthesis
leaves unnamed are given to the unit whose registers they feed, or, where that
names no single unit, to the unit whose registers feed them. Forty-three cells
are left between units. Applied
to the synthesis that keeps the units whole, this rule lands within 0.6% of
every unit's own count, except that it puts the register file's read-back
logic (about 770 cells) into the ring node. For that reason the two share a row.

Cells that the layout adds have rows of their own. These are the clock trees
with the SRAM clock buffers, the reset trees, the repair buffers (setup, hold,
slew and fanout), the buffer at every port and the scan enable's buffers, the
scan output gates, the spare cells, the tie cells and the antenna diodes. The layout gives every tied SRAM pin a tie cell of its own, where
synthesis has one of each kind. The total includes the seven SRAMs. The fill cells
(82,412 in 1.1, 75,877 in 1.3) are left out of it, and the kit has no tap cells.

The layout of 1.3 starts from a flat synthesis of 55,399 cells at the freeze
(49,324 for 1.1), 838 fewer than a synthesis that keeps the units whole. It takes out the 1,454
buffers of that netlist and buffers anew in its repairs, so each unit ends
below its synthesized count.

Throughput
----------

========================================================= ==============
figure                                                    value
========================================================= ==============
budget for one view (60 s, 361 views, 117.6 MHz)          19.5 M cycles
filter, 256 rows at 65,536 cycles (LANES = 4)             16.8 M cycles
gather, one cycle a voxel on the detector plus overheads  at most 17.2 M
intake, per row                                           under 30,000
========================================================= ==============

Full gather rate needs the controller's round trip, from a request to its old
voxel on ``vox_in``, to stay within 48 cycles (408 ns at 8.5 ns, 360 ns at
7.5 ns); above that the rate falls to 51 voxels per round trip plus three
cycles. The FIFO has 51 entries because the two skid entries and
the registered return hold a contribution for three cycles that the round trip
does not count.

Clocks, resets and modes
------------------------

=========== ============ ===================== ================================
clock       port         period                domain
=========== ============ ===================== ================================
clk         clk          8.5 ns or 7.5 ns      intake, filter, gather, registers
ring_clk    ring_clk     40 ns, asynchronous   ring node
=========== ============ ===================== ================================

In mode ``func`` both clocks run at their periods with ``scan_en`` and
``test_mode`` at 0. In mode ``shift`` both run at 40 ns with both at 1.

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer of its domain, bypassed while ``test_mode`` is 1 so that scan
controls it. A reset clears the registers of its own domain and no others, and
that holds for the two ends of the ring handshake as well:

- Each end has an up flag, which its own reset clears together with its
  toggle. The other end takes the flag through a two-stage synchronizer.
- An end acts on the other end's toggle only while that flag reads high. The
  toggle's event needs one stage more than the flag, so a toggle moved by a
  reset always finds the flag already low.
- Neither end clears the other's toggle. After a reset the compute end takes
  the request toggle's level as it finds it before it raises its flag, and the
  ring end waits for an answer only to a request launched while the compute
  end's flag was high. The level found is never taken for a request or an
  answer.

The compute end raises its flag a cycle after it has seen the ring end's flag
high, so RING_STATUS.COMPUTE_READY reads 1 only while both ends are up, but
for the 2 or 3 ring_clk cycles that a compute reset takes through the
synchronizer. A request launched then is answered 0xC1 or 0xC2.

``rst_n`` clears the configuration and every compute unit. The ports stay closed
(``det_ready``, ``band_ready`` and ``vox_req_valid`` low, ``vox_in`` ignored
with no error) until the run enable is set. The intake and the band fill then drop input up to
the next ``det_first`` and ``band_first``. Its minimum length is 256 clk cycles
(2.18 us): the DRAM controller's longest read latency is 200 cycles, so every
read issued before the reset has returned, and been dropped, before it ends.

``ring_rst_n`` clears the ring node and the ring end of the handshake. The
node's input valid flags reset high, and it leaves reset two or three ring_clk
edges after the rise, so it takes no run that is under way then and the tail of
a packet cut by the reset is never taken as a header. A request that was in the
handshake when either reset struck is either done whole or not at all. Its
minimum length is 2 ring_clk cycles (80 ns), which lets the ring's reset
synchronizers see it over a full clock period and the compute end see the ring
end's flag low for several of its cycles.

Clock gates
~~~~~~~~~~~

Clock gates are the kit's latch gate with a test enable (sg13g2_slgcp_1) behind
the ``clock_gate`` wrapper, with ``scan_en`` on the test enable. The layout
holds the 138 gates of synthesis, and the ring node has none.

========= ====== =========================================================
unit      gates  gated registers
========= ====== =========================================================
u_intake  6      fit window, fit loop, fit capture, math unit, sweep and
                 its multiply-accumulate
u_filter  20     each lane's multiplier, accumulator and hold (12), tap
                 fill (3), tap chain, output FIFO entries (4)
u_gather  108    FIFO entries (51) and skid registers (2), pipeline stages
                 (14) and their hold, plane engine (20), line generator
                 (5) with its bases (4), column loop (5), plane record,
                 band fill hold, input slots and output word (4), voxel
                 output
u_regs    4      shadow and active banks of the row set and the gather set
========= ====== =========================================================

A register that loads under an enable is built by synthesis as a flop with a
hold multiplexer in front, about two cells a bit (an and-or-invert cell and an
inverter) on top of the flop. In the gather such registers are put on a gate
of their own wherever at least six bits share one enable, and their always
block keeps only the select between sources. The synthesis of the gather at
d4a2189 holds 1,550 such bits. The gates added, and the three column loop gates
that take more registers, are these:

=================== ================================================ ==============
module              registers                                        enable
=================== ================================================ ==============
plane engine        q1, q2, q3, q4 (one gate each)                   init or its step
plane engine        acc                                              any state that writes it
plane engine        mcand, mplier, cnt                               multiply-accumulate
plane engine        plane_zl, right_zl (one gate each)               end of its product
plane engine        den, plane_a, plane_b, plane_s, plane_ul,        its own write
                    plane_uh, four thresholds (one gate each)
divider             rem, bits, quotient                              start or a step
line generator      stage 1 to 3 registers and the descriptor        ``move``
line generator      first                                            first phase
line generator      u0, u1 and zl0, zl1 (one gate each pair)         load or a step
column loop         a_x, a_z0, a_z1 with the a bases                 ``a_adv``
column loop         a_xe, a_y, a_pass, a_a0, a_a1                    a new descriptor
column loop         b and c stage registers with their bases         ``b_adv``, ``c_done``
column loop         c_z                                              ``c_done`` or a step
band fill           out_data, each input slot (one gate each)        its write
FIFO                main and spare skid registers (one gate each)    its load
=================== ================================================ ==============

The plane engine's registers already sit behind the engine's own gate (enable
busy, start or init). We do not hang a second gate below that one, because the
clock trees count levels below a single gate. Each new gate of the engine and
of its divider is fed from ``clk`` with the engine's enable and the register's
own enable together, so that it opens in exactly the cycles in which the
register loaded before. Control state with an asynchronous reset (the valid
bits, state machines, counters, the band fill's row state and the view base)
stays on ``clk`` with its enable, so every reset run starts as before.

A gate's enable is the register's old load condition, sampled by the gate's
latch while ``clk`` is low, so the gated clock has no glitch and pulses in
exactly the cycles in which the register loaded before. Function and cycle
timing are unchanged, and the testbench with the bound RTL checks covers them
on every run. One of these checks compares every gated register of the plane
engine in every cycle with the value that the engine's former datapath block
gives from the same signals.

The cell count of the gather at 7b48de5 is 30,530 (33,456 at d4a2189), and the
flat synthesis meets the clock by 0.16 ns of its estimate (0.24 ns at d4a2189),
on the adder of the line generator's zl1.

Clock trees
~~~~~~~~~~~

Both trees are built after placement with clusters of at most eight sinks, the
kit's fanout limit, which holds on clock nets too, and a skew bound of 0.15 ns.
The stage stops if the tree changes the number of clock gates. The SRAM clock
pins are taken off ``clk`` while the tree is built, so that it does not balance
them against the registers.

We measure the trees on the final layout with ``make clock-tree-table``
(``scripts/clock_tree_table.py``), which walks both clock nets from their
ports in the router and times every clock pin at the slow and fast corners
with the func constraints. Given ``CLOCK_TREE_NAME``, it writes its two tables
between the marker comments of that name below. The tables here are those of
the release 1.1 layout, on the final DEF built at commit b42378a, which is the
release run's byte for byte (run record "Release 1.1"). The parasitics are
sign-off's own extraction (slow_1p08V_125C and fast_1p32V_m40C) from the whole
sign-off run of that DEF that preceded the recording of its figures.

.. clock tree tables release-1.1 begin

================ =================== ===== ======================================== ==============
part             sinks               cells cells by kind                            levels
================ =================== ===== ======================================== ==============
clk, above gates 1,109 registers and 226   buf_4 123, buf_8 69, buf_16 26, buf_1 6, 8 to 9, 4 to 6
                 the 138 gates             buf_2 2
clk, below gates 6,934 registers     1,331 buf_4 624, buf_8 374, buf_2 283, buf_16  1 to 3
                                           30, buf_1 20
SRAM clocks      9 clock pins of 7   14    buf_8 14                                 5 to 6
                 SRAMs
ring_clk         188 registers       31    buf_8 24, buf_16 6, buf_2 1              3
================ =================== ===== ======================================== ==============

=================== ===== ============== ===== ====== ============== ===== ======
sinks               pins  slow (ns)      mean  spread fast (ns)      mean  spread
=================== ===== ============== ===== ====== ============== ===== ======
clk, every register 8,043 1.720 to 1.888 1.806 0.167  0.732 to 0.819 0.776 0.087
clk, ungated        1,109 1.720 to 1.841 1.772 0.121  0.740 to 0.786 0.765 0.046
clk, gated          6,934 1.730 to 1.888 1.811 0.158  0.732 to 0.819 0.778 0.087
ring_clk            188   0.719 to 0.740 0.730 0.021  0.286 to 0.305 0.296 0.020
SRAM clock pins     9     1.242 to 1.349 1.285 0.107  0.529 to 0.587 0.556 0.058
=================== ===== ============== ===== ====== ============== ===== ======

.. clock tree tables release-1.1 end

Levels count buffers and inverters, and the 1.1 trees have no inverters.
Above the gates they run from the port to an ungated register or to a gate,
below the gates from the gate to its registers, so a gated register lies 7 to
8 levels below the port. The SRAM clocks are the feed and pin buffers of each
SRAM (see SRAM clocks), which reach the SRAM clock pins about 0.5 ns ahead of
the registers by design. Nine antenna diodes on clock nets are not counted as
sinks.

Insertion delays are late arrivals in ns, with the 5% derate of the func
constraints, and the spread is the latest minus the earliest arrival of the
row. Sign-off's own clock skew figure for the same layout is 0.158 ns. The
release 1.0.1 layout had 101 gates and 1,527 tree cells, 274 of them
inverters.

Trees of a later ECO layout go between the markers below, written by ``make
clock-tree-table CLOCK_TREE_LAYOUT=... CLOCK_TREE_SPEF=... CLOCK_TREE_NAME=eco``
on that layout and its own sign-off parasitics. The tables below are those of
the ECO 1 layout (release 1.2), measured on its final DEF with the parasitics
of a sign-off run of the same DEF. The ECO adds five buf_8 leaves on the
ungated ``clk`` for 36 of its registers and hangs its other four on the leaves
of the FIFO entries' gates, so only the ungated rows change: 36 more sinks and
5 more cells, with the latest ungated register 77 ps later than in 1.1.

.. clock tree tables eco begin

================ =================== ===== ======================================== ==============
part             sinks               cells cells by kind                            levels
================ =================== ===== ======================================== ==============
clk, above gates 1,145 registers and 231   buf_4 123, buf_8 74, buf_16 26, buf_1 6, 8 to 9, 4 to 6
                 the 138 gates             buf_2 2
clk, below gates 6,938 registers     1,331 buf_4 624, buf_8 374, buf_2 283, buf_16  1 to 3
                                           30, buf_1 20
SRAM clocks      9 clock pins of 7   14    buf_8 14                                 5 to 6
                 SRAMs
ring_clk         188 registers       31    buf_8 24, buf_16 6, buf_2 1              3
================ =================== ===== ======================================== ==============

=================== ===== ============== ===== ====== ============== ===== ======
sinks               pins  slow (ns)      mean  spread fast (ns)      mean  spread
=================== ===== ============== ===== ====== ============== ===== ======
clk, every register 8,083 1.738 to 1.918 1.821 0.180  0.742 to 0.829 0.786 0.087
clk, ungated        1,145 1.738 to 1.918 1.797 0.180  0.750 to 0.819 0.778 0.069
clk, gated          6,938 1.743 to 1.915 1.825 0.172  0.742 to 0.829 0.787 0.087
ring_clk            188   0.722 to 0.744 0.733 0.022  0.287 to 0.306 0.297 0.020
SRAM clock pins     9     1.256 to 1.364 1.298 0.108  0.539 to 0.595 0.565 0.056
=================== ===== ============== ===== ====== ============== ===== ======

.. clock tree tables eco end

The tables below are those of release 1.3, the layout built at 7.5 ns, on its
final DEF with the parasitics of the whole sign-off run of ``gudgeon`` that
recorded its figures. The tree is built anew for the new base, with the
leaves held to the clock slew limit, and the ECO's extra leaves are gone.

.. clock tree tables release-1.3 begin

================ =================== ===== ======================================= =============
part             sinks               cells cells by kind                           levels
================ =================== ===== ======================================= =============
clk, above gates 1,300 registers and 288   buf_4 120, buf_8 102, buf_16 39, buf_1  8 to 10, 4 to
                 the 146 gates             20, buf_2 7                             7
clk, below gates 7,908 registers     1,490 buf_4 907, buf_8 439, buf_2 130, buf_16 1 to 4
                                           11, buf_1 3
SRAM clocks      9 clock pins of 7   14    buf_8 14                                3 to 5
                 SRAMs
ring_clk         188 registers       30    buf_4 22, buf_8 5, buf_16 3             3
================ =================== ===== ======================================= =============

=================== ===== ============== ===== ====== ============== ===== ======
sinks               pins  slow (ns)      mean  spread fast (ns)      mean  spread
=================== ===== ============== ===== ====== ============== ===== ======
clk, every register 9,208 1.577 to 1.742 1.665 0.166  0.722 to 0.798 0.763 0.075
clk, ungated        1,300 1.577 to 1.709 1.653 0.132  0.724 to 0.788 0.757 0.064
clk, gated          7,908 1.591 to 1.742 1.667 0.152  0.722 to 0.798 0.763 0.075
ring_clk            188   0.742 to 0.758 0.750 0.017  0.293 to 0.310 0.304 0.016
SRAM clock pins     9     0.743 to 0.885 0.828 0.142  0.331 to 0.432 0.391 0.101
=================== ===== ============== ===== ====== ============== ===== ======

.. clock tree tables release-1.3 end

Release 1.5 builds the tree for power as well as timing (change P10 of the
record "Power of release 1.4"): its leaves aim at a slew of 160 ps at the slow
corner with a limit of 200 ps at the registers, where the libraries' pace had
the leaves aim at 92.5 ps and take buf_8 and buf_16 for most clusters of
eight. The leaves are now mostly buf_2 and inv_2, the fanout limit of eight
still sets the clusters, the skew bound stays 0.15 ns, and the gates stand where
the tree builder puts them, early in the tree (the builder's report gives them
0.84 ns before the last register). Sign-off judges the clock slew at typical
against 150 ps: 106.9 ps. The tables below are those of release 1.5's layout,
on the final DEF of the working build of beffa56 with the parasitics of the
whole sign-off run of ``gudgeon`` that recorded its figures.

.. clock tree tables release-1.5 begin

================ =================== ===== ====================================== =========
part             sinks               cells cells by kind                          levels
================ =================== ===== ====================================== =========
clk, above gates 1,322 registers and 273   buf_2 152, buf_8 51, buf_4 32, buf_16  8, 4 to 6
                 the 179 gates             27, buf_1 11
clk, below gates 8,420 registers     1,661 buf_2 495, inv_2 470, buf_8 235, buf_4 1 to 4
                                           210, buf_1 105, inv_4 80, inv_8 27,
                                           inv_1 24, buf_16 14, inv_16 1
SRAM clocks      9 clock pins of 7   24    buf_8 14, dlygate4sd1_1 8, buf_1 2     4 to 5
                 SRAMs
ring_clk         188 registers       29    buf_8 23, buf_16 6                     3
================ =================== ===== ====================================== =========

=================== ===== ============== ===== ====== ============== ===== ======
sinks               pins  slow (ns)      mean  spread fast (ns)      mean  spread
=================== ===== ============== ===== ====== ============== ===== ======
clk, every register 9,742 1.851 to 2.061 1.954 0.210  0.785 to 0.895 0.835 0.110
clk, ungated        1,322 1.866 to 2.000 1.928 0.135  0.793 to 0.868 0.827 0.074
clk, gated          8,420 1.851 to 2.061 1.958 0.210  0.785 to 0.895 0.836 0.110
ring_clk            188   0.679 to 0.705 0.687 0.026  0.282 to 0.303 0.296 0.021
SRAM clock pins     9     1.037 to 1.130 1.072 0.093  0.403 to 0.458 0.432 0.054
=================== ===== ============== ===== ====== ============== ===== ======

.. clock tree tables release-1.5 end

SRAM clocks
~~~~~~~~~~~

Each SRAM clock is hung on the tree after it is built, about 0.8 ns ahead of
the mean clock arrival at the SRAM's DOUT registers (see SRAM read path). A
buf_8 stands just beyond the halo in front of the clock pins, and a second
buf_8, the feed buffer, stands beside a tap of the tree and drives the long
wire to it, so that this wire loads no net of the tree. A tap is a net of the
ungated ``clk`` tree with the clock's own polarity and at most eight loads, and
SRAMs may share one while it has at most eight loads. Up to twelve taps early enough for the aim are tried,
nearest first, each timed on the placement. The one whose advance lies nearest
0.8 ns without falling under 0.72 ns is kept. While the advance is over
0.84 ns, delay cells (buf_1 or dlygate4sd1_1, whichever lands nearer) go in
before the pin buffer one at a time. These cells are then fixed, and repair
follows.

================ ======================== ===================== =========== ========
SRAM             tap                      delay cells           tree stage  routed
================ ======================== ===================== =========== ========
u_band_ram0      ``clknet_1_1_0_clk``     none                  0.714       0.771
u_band_ram1      ``clknet_1_1_0_clk``     none                  0.751       0.781
u_band_ram2      ``clknet_1_1_0_clk``     none                  0.733       0.795
u_band_ram3      ``clknet_1_1_0_clk``     none                  0.769       0.797
u_kernel_ram     ``clknet_3_5_0_clk``     none                  0.783       0.790
u_row_ram0       ``clknet_0_clk``         none                  0.719       0.823
u_row_ram1       ``clknet_0_clk``         none                  0.801       0.886
================ ======================== ===================== =========== ========

The advances of release 1.3 are in ns at the slow corner, against the mean arrival at the DOUT
registers that the SRAM drives directly. The tree stage figure is the
placement estimate after repair, and the routed one is from the project's clock
check on the final layout with extracted parasitics. Both ports of a row buffer
share one clock.

Reset trees
~~~~~~~~~~~

Each reset synchronizer reaches its registers through the bypass multiplexer,
and the net after that multiplexer is built as a planned buffer tree at the
placement stage, ahead of repair. In shift mode ``rst_n`` drives the same net
through the multiplexer, and its bound is one compute period (7.5 ns in the
133 MHz grade). Left to synthesis and repair, the net of ``u_rst_sync`` became
chains of buf_1 up to 16 deep, 5.2 ns from ``rst_n`` to the latest register
at placement.

The tree is built from the sinks up. The sinks are cut into groups of at most
eight, the kit's fanout limit, by halving the wider side of their spread in
proportion to the groups that each half needs, and a buffer is placed at the
centre of each group. The buffers are grouped in the same way, level by level,
until eight or fewer are left, and a top buffer at the multiplexer drives
them, so every sink lies the same number of levels down. The synthesis buffers
on the net are taken out first.

- Leaves are buf_4, or buf_8 where the group spreads over more than 250 um of
  half-perimeter (ten leaves of ``u_rst_sync``).
- The levels above are buf_8.
- The top is buf_16, or buf_8 where it drives the leaves.

The tree's cells and nets are dont_touch, so that the repairs of the
placement, clock tree and global route stages leave it as built. A tree built
after the placement stage's repair would need the same protection from the
later repairs, and one built before lets that repair time the rest of the
design with the tree in place. The two resets of the handshake have eight
sinks each and are left to repair.

====================== ======== ====== ====== ============================== ==============
reset                  clock    sinks  levels buffers                        insertion (ns)
====================== ======== ====== ====== ============================== ==============
u_rst_sync             clk      2,228  4      buf_16 1, buf_8 50, buf_4 269  0.955 to 1.126
u_ring.u_node_rst_sync ring_clk 28     2      buf_8 1, buf_4 4               0.338 to 0.342
====================== ======== ====== ====== ============================== ==============

The sinks of ``u_rst_sync`` are 2,224 RESET_B pins and four logic inputs.
Insertion delays are late arrivals of the rising edge from the multiplexer's
output to the sinks, at the slow corner with the 5% derate of the func
constraints, on the placement's estimates. The placement stage writes them to
``reset_tree.rpt``.

The tree of ``u_rst_sync`` takes the place of the 397 buffers that its net had
at placement, with 320. The worst slacks of the reset paths change as follows,
in ns at 7.5 ns on the estimates after the placement and clock tree stages.
The shift row counts every path from ``rst_n`` and ``ring_rst_n``.

=================================== ============== ============== ============== ==============
check                               placed, before placed, tree   clock tree,    clock tree,
                                                                  before         tree
=================================== ============== ============== ============== ==============
func recovery, slow                 1.905          5.284          1.740          5.110
func recovery, fast                 5.156          6.455          5.118          6.372
func removal, fast, ``u_rst_sync``  0.380          0.554          0.345          0.468
shift max delay, slow               1.988          5.239          2.132          5.147
=================================== ============== ============== ============== ==============

The worst func removal of all four nets lies on the two resets of the
handshake, which have no tree. At placement it is 0.287 ns at the fast corner
before and after. After the clock tree stage it is 0.287 ns before and
0.222 ns with the tree, on ``u_ring.u_compute_end_rst_sync`` (0.296 ns
before), because the clock tree of ``clk`` came out differently.

Scan
~~~~

Full scan with eight chains, seven on ``clk`` and one on ``ring_clk``, is
inserted after the floorplan, where every register is replaced by its scan
twin under the same name. The chains are stitched by location after global
placement, in serpentine order over bands of twenty rows (75.6 um), and the
``clk`` registers are cut into seven chains of nearly equal length. A synchronizer's
first stage goes into its chain right before its second stage. Each
``scan_out`` leaves through an and2 gate opened by ``test_mode``, which takes
the place of the RTL's tie to 0.

================ ========== ========================
chain            clock      registers (release 1.3)
================ ========== ========================
0, 2, 4          clk        1,316 each
1, 3, 5, 6       clk        1,315 each
7                ring_clk   188
================ ========== ========================

The ``clk`` chains hold the 9,180 registers of release 1.3 with the 28 spare
flops (1,149 a chain in 1.1). ``scan_en`` reaches the 9,396 scan registers and
the 146 gates through the buffers and inverters that global placement and the
repairs build.

Floorplan
---------

The die is (standard-cell area + macro area) / 0.54, 1.5 times as tall as wide,
counted on the flat synthesis of the frozen RTL. Release 1.1 froze its RTL at
commit fb440a7, after the area recovery, and the outline with it. At that
freeze synthesis gave 796,073 um² of cells and the seven SRAMs take
541,152 um², which asks for 2,476,343 um², or 1284.87 x 1927.31 um. The width
is rounded up to the 0.48 um site and the height down to whole 3.78 um rows,
so the die is 1284.96 x 1924.02 um (2.472 mm², 54.1% used at the freeze). The
core lies 10.08 um (21 sites) inside the die at the sides and 11.34 um (three
rows) at top and bottom, 1264.80 x 1901.34 um in 503 rows of 2,635 sites.
Release 1.0 froze at commit 161aded with 845,637 um² of cells and a die of
1308.48 x 1961.82 um. Later RTL changes need a reason from a report, a review
or a failing test, given in the commit. In the final layout of the freeze the
standard cells without fill take 1,000,233 um², and with the SRAMs they fill
64.1% of the core.

The floorplan of 1.0.1 was drawn from the data flow, and the data flow has not
changed: the same units, SRAMs and ports. The smaller outline therefore keeps
every macro at its distance from the core edge and every channel at its width,
and only the gaps in the middle shrink: the one between the row buffers by
23.5 um, and the logic area between the kernel SRAM and the band block by
37.8 um.

The SRAMs block Metal1 to Metal4 and only Metal5 (horizontal) crosses them, so
no logic region may be closed in by macros and every vertical path needs a
channel.

Macros
~~~~~~

Every SRAM has its signal pins along the lower long edge on Metal2, so R0 turns
them south and MX north. Places are lower-left corners in um. A place measured
from the west or south is rounded up to the 0.48 um site in x and the 0.42 um
track in y, one measured from the east or north is rounded down, so that no
channel comes out narrower than asked.

==================== ================================ ================ ================ ====== =====
instance             master                           size (um)        place (um)       orient pins
==================== ================================ ================ ================ ====== =====
u_row_ram0.u_sram    RM_IHPSG13_2P_512x16_c2_bm_bist  402.61 x 219.77  50.40, 1652.70   R0     south
u_row_ram1.u_sram    RM_IHPSG13_2P_512x16_c2_bm_bist  402.61 x 219.77  831.84, 1652.70  R0     south
u_kernel_ram.u_sram  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  523.68, 1341.06  R0     south
u_band_ram0.u_sram   RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  50.40, 51.66     MX     north
u_band_ram1.u_sram   RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  507.36, 51.66    MX     north
u_band_ram2.u_sram   RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  50.40, 363.30    R0     south
u_band_ram3.u_sram   RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  507.36, 363.30   R0     south
==================== ================================ ================ ================ ====== =====

- North half, the row path. The row buffers stand 40 um from the core's top
  edge and 40 um from its west and east edges. The 379 um gap between them
  holds the ring pins. The kernel SRAM is centred between the core's sides,
  120 um below the row buffers.
- South half, the voxel path. The band SRAMs form a 2 x 2 block 40 um from the
  core's west and south edges, 40 um apart side by side. The lower pair is
  mirrored, so both pairs face the 120 um channel between them, which holds
  their DOUT registers.

The placer is given no regions, and the units come to lie as follows.

- The intake's fit unit sits at the west under u_row_ram0, beside the
  ``det_`` pins. The math unit and the sweep fill the gap between the row
  buffers.
- The filter lanes and output FIFO sit at the east under u_row_ram1, beside
  the ``frow_`` pins. The tap registers lie between the kernel SRAM and the
  lanes.
- The ring node and the register file sit mid-die below the kernel SRAM, about
  500 um south of the ring pins.
- The enumerator sits at the west above the band block. The projection and the
  reciprocal are in the middle, and the interpolator east of the band block.
  The band fill lies round the band channel. The FIFO and the voxel adder are
  at the south-east, beside the ``band_`` and ``vox_`` pins.

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

Every SRAM has a hard placement blockage of 5 um round it, and the rows are cut
along it. A channel of up to 80 um, between two SRAMs or between an SRAM and the
core edge, gets a soft placement blockage from halo to halo (or to the core
edge), which keeps the placer out and leaves the channel to the router. The
layout has ten of them.

=============================================== =========== ===============
channel                                         width (um)  blockage
=============================================== =========== ===============
west of u_row_ram0, u_band_ram0 and u_band_ram2 40.32       soft
north of the row buffers                        40.21       soft
east of u_row_ram1                              40.43       soft
south of the lower band pair                    40.32       soft
between the two SRAMs of each band pair         40.32       soft
between the lower and upper band pairs          120.30      none
between the row buffers and the kernel SRAM     120.30      none
between the row buffers                         378.83      none
=============================================== =========== ===============

Spare cells
~~~~~~~~~~~

From release 1.3 every unit's region holds groups of spare cells, so that a
later fix can be made in the metal layers alone. We derived the mix from the
placed netlist of commit 19842d6, which has 54,503 cells without the tie cells
and SRAMs.

===================== ======= =====
function              cells   share
===================== ======= =====
NAND, NOR, AND, OR    15,340  28.1%
AOI, OAI              15,329  28.1%
flops                 8,271   15.2%
INV                   7,009   12.9%
XOR, XNOR             4,530   8.3%
BUF                   3,608   6.6%
MUX2                  278     0.5%
clock gates           138     0.3%
===================== ======= =====

A small fix (a missed term in a condition, an enable, a held value, one more
state bit) takes a few two-input gates, a multiplexer, an inverter, a buffer for
a longer wire and one or two flops. A group therefore has 22 cells, with the
gates in about the netlist's shares. The plain two-input gates get more than
the AOI and OAI cells, because any function can be built from them. MUX2 is
rare in the netlist, but a fix that selects or holds a value needs one, and a
multiplexer does that in a single cell, so every group has three. Flops
are 2 of 22 rather than the netlist's 15%, because a flop is the largest cell
and a fix seldom adds more than a bit or two of state. The gates use the
kit's _2 and _4 sizes where there are such sizes, so that a spare can drive
a wire across its region.

========== ================= ========== ========
kind       cell              per group  in all
========== ================= ========== ========
nand2      sg13g2_nand2_2    2          28
nor2       sg13g2_nor2_2     2          28
and2       sg13g2_and2_2     1          14
or2        sg13g2_or2_2      1          14
a21oi      sg13g2_a21oi_2    2          28
o21ai      sg13g2_o21ai_1    2          28
xor2       sg13g2_xor2_1     2          28
mux2       sg13g2_mux2_2     3          42
inv        sg13g2_inv_4      3          42
buf        sg13g2_buf_4      2          28
flop       sg13g2_sdfrbpq_1  2          28
tielo      sg13g2_tielo      6          84
tiehi      sg13g2_tiehi      1          14
========== ================= ========== ========

The flops are the scan flop sg13g2_sdfrbpq_1, and the stitcher puts them on
the ``clk`` chains by location like every other flop (four more flops on each
chain). The project's scan check requires every register to be a scan flop
and every scan flop to be on a chain, so a plain flop or a scan flop off the
chains would fail it. On a chain the spare flop is tested by the flush, and a
fix that uses it keeps full scan without a new stitch.

Every gate input and every flop's D is tied low through a tie cell of the
same group, and the flops' RESET_B is tied high. SCD and SCE are on the chain
and on ``scan_en`` as for any scan flop. A tie cell drives at most eight pins,
the Liberty's default fanout limit, so the 44 low pins of a group take six
tielo cells. CLK is on ``clk`` before clock tree synthesis, so the tree
builder gives each spare flop a leaf. Gate outputs are left open. The
gates, the tie cells and their nets are set dont_touch, so that repair can
neither remove nor buffer them. The flops are not, because the tree builder
must be free to connect them.

There are 14 groups, 406 cells with the tie cells (0.73% of the 55,310 other
cells of the placed layout, 0.56% without the tie cells). That is one group
for about every 3,750 cells of the intake, the filter and the gather. The
register file and the ring node, 3,051 cells together, get one group each, so
that every unit has its own.

The groups are made in a stage of their own (``flow/spares.tcl``), after
global placement and before the scan stitch, which puts the flops on the
chains. Registers keep their RTL names, so they show where each unit came to
lie. A part with several groups is cut into slices of equal register count
along its longer side. A group is placed at the register of its slice nearest
the slice's centroid that stands clear of every SRAM by 20 um, plus the
group's half size and 10 um for legalization, and whose unit owns most of the
20 registers nearest to it. The cells are laid in rows about 30 um long
there, and detailed placement legalizes them. The places below are the
centroids of the placed groups of release 1.5's layout.

============== ========= ================== ================= ==================
group          unit      registers of       place (um)        cells
============== ========= ================== ================= ==================
intake_fit     u_intake  u_intake.u_fit     142.1, 1222.4     22 and 7 tie cells
intake_sweep   u_intake  u_intake.u_sweep   273.7, 1509.3     22 and 7 tie cells
filter_1       u_filter  u_filter, west     741.8, 1589.0     22 and 7 tie cells
filter_2       u_filter  u_filter, east     1112.1, 1369.5    22 and 7 tie cells
gather_enum_1  u_gather  u_enum, west       164.0, 805.3      22 and 7 tie cells
gather_enum_2  u_gather  u_enum, east       615.1, 840.5      22 and 7 tie cells
gather_pipe_1  u_gather  u_pipe, west       818.4, 635.8      22 and 7 tie cells
gather_pipe_2  u_gather  u_pipe, middle     1005.0, 803.1     22 and 7 tie cells
gather_pipe_3  u_gather  u_pipe, east       1138.9, 700.0     22 and 7 tie cells
gather_fill    u_gather  u_fill             748.3, 300.4      22 and 7 tie cells
gather_fifo    u_gather  u_fifo             1089.3, 208.9     22 and 7 tie cells
gather_voxel   u_gather  u_voxel            1236.0, 376.0     22 and 7 tie cells
regs           u_regs    u_regs             507.8, 1071.3     22 and 7 tie cells
ring           u_ring    u_ring             637.1, 1258.9     22 and 7 tie cells
============== ========= ================== ================= ==================

Every group has the mix of the table above, and a cell is named after its
group, kind and index (spare_gather_pipe_2_mux2_1).

The region of a unit is where the unit owns most of the 20 registers nearest
to a point. Every cell of a group must lie in its unit's region. Up to release
1.4 the stage tested only the register at the group's place, so the register
file's group stood over its region's edge beside the gather, with 17 of its 29
cells inside, and the settings listed it as an exception. From release 1.5 the
stage tests the whole block of a group (its centre, corners and edge
midpoints) and the exception is gone; the register file's group lies inside
its region with all 29 cells.

Two checks read the groups. The floorplan check (``make check-floorplan``)
reads the placed layout and ``make check-spares``, one of the own checks of
sign-off, reads the final one. Both find each group with its full mix and its
tie cells, every input tied by the group's own tie cells, the flops on the
``clk`` tree (on the port's net before the tree, on a leaf after it), the gate
outputs open, no tie cell over eight pins, every cell 20 um or more from the
SRAMs, and every cell in its unit's region but for the exception above. Both
must fail on the bad settings of ``scripts/bad_settings.tcl``.

Every spare cell is held (dont_touch) from the stage that makes it. The flops
are held from the end of the ECO stage, because the tree builder must reach
them, and holding them from the tree on changed the repairs' choices of 20
other cells. No repair of release 1.3 changed a spare flop, and the final
layout has every group with its masters. A stage stops if it finds a spare cell
that is not held, and the ECO repair stage releases at its end only the cells
that it held itself.

A metal-only fix that needs a register with a reset takes one of the group's
flops and moves its RESET_B from the group's tiehi net to the reset tree of
its unit. The tie is a tie cell and a metal net, so cutting the net at the pin
and joining the pin to another net changes only the metal layers. Every leaf
of the tree of ``u_rst_sync`` drives eight sinks, the kit's fanout limit (280
of its 281 leaves in release 1.3, the last one seven), so the fix cannot
join a leaf's net directly. It puts one of the group's buf_4 cells in place of
one sink of the nearest leaf, 9 to 220 um away from the groups of release 1.3,
and hangs that sink and the spare flop on the buffer. The moved sink's reset
then comes one buffer later, so the fix must meet the recovery and removal
checks and the shift mode's one-period bound from ``rst_n``, and the
buffer's input comes from a metal net. A flop whose reset is not needed keeps
its tie.

ECO 2 (release 1.4) was the first such fix. It used one cell,
``spare_regs_buf_0``, whose input moved from its tie net to the request
register's net and whose output drove the two gates of the counts' new clear
(the ECO's plan). The spare check takes the list of used spares
(``SPARES_USED``, ECO 2's list in release 1.4), checks those as connected and
every other spare as tied, and fails on a listed spare left tied or an
unlisted one in use. From release 1.5 on ECO 2 is in the sources and the
layout is built whole, so no spare is in use and the list is empty.

Pins
~~~~

Pins on the west and east edges are on Metal3, those on the north and south
edges on Metal2, with 20 um kept clear at every corner. Within its region a pin
stands where its logic is placed.

================================== ===== ============================== ==================
ports                              pins  region                         placed (um)
================================== ===== ============================== ==================
``det_``                           20    west edge                      y 1328 to 1376
``frow_``                          20    east edge, north half          y 1436 to 1544
``band_``                          20    east edge, south half          y 231 to 662
``vox_``                           92    east edge, south half          y 136 to 961
``ring_``, with ring_clk and       20    north edge, between the row    x 527 to 772
ring_rst_n                               buffers (x 453.01 to 831.84)
clk, rst_n, test_mode, ``scan_``   20    south edge                     x 21 to 928
================================== ===== ============================== ==================

The supply pins are the TopMetal1 straps of the grid.

Power grid
~~~~~~~~~~

=========================== ========== =========== =========== ==========================================
shapes                      layer      width (um)  pitch (um)  position
=========================== ========== =========== =========== ==========================================
rails                       Metal1     0.44        3.78        on every row edge
straps                      Metal5     2.2         75.6        VSS at y = 24.36 + 75.6 k, VDD 18.9 um above
straps                      TopMetal1  2.2         75.6        VSS at x = 23.68 + 75.6 k, VDD 37.8 um east
straps over the SRAMs       Metal5     1.8         20          VSS 10 um above the SRAM's lower edge, VDD 10 um above VSS
=========================== ========== =========== =========== ==========================================

The pitch of 75.6 um is twenty rows. The TopMetal1 straps, 17 of each net, run
the full height of the core. The Metal5 straps, 25 of each net, run between the
outermost TopMetal1 straps of their net and leave out the stretches over an SRAM
and its halo. The rails reach TopMetal1 through via stacks, and the Metal5
straps join TopMetal1 where they cross. A Metal5 strap near a rail of the other
net would block that rail's via stack, so the Metal5 straps start 13.02 um above
the core edge and keep a 16.7 um gap between VSS and VDD. The SRAMs bring their
supply up on Metal4, and the grid over each SRAM ties it to Metal5 and on to
TopMetal1. TopMetal2 is left to the chip.

Routing
~~~~~~~

Signals use Metal1 to Metal5 (Metal1, Metal3 and Metal5 horizontal, Metal2 and
Metal4 vertical) on tracks of 0.48 um in x and 0.42 um in y. The global router
takes 65% of the capacity off Metal2, 50% off Metal3 and 15% off Metal4 and
Metal5, because a crowded Metal2 slows the detailed route most. TopMetal1
carries only the grid.

After the ECO stage, Metal1 to Metal5 are filled over the whole die, 1 um
inside its edge, with floating filler shapes of 1 to 5 um kept 0.5 um from
every other shape (Metal5 only the wider ones, 1.2 um apart), so that the block
meets the kit's density rules by itself. TopMetal1 and TopMetal2 are left to
the chip's fill.

The layout stages estimate and extract with the kit's resistance as sign-off
takes it (wires at the target sheet resistance, vias at 20 ohm) and with a
capacitance per layer fitted to sign-off's typical extraction, each scaled to
the corner as sign-off scales it. The ECO stage times the layout with the
metal fill that follows it, and repairs that view to 0.12 ns of setup and
0.07 ns of hold. These are the targets of the filled layout (0.1 and 0.05 ns)
with 0.02 ns for the nets that repair changes, which it times on estimates
(record "The layout on sign-off's parasitics").

SRAM read path
~~~~~~~~~~~~~~

The access time is 6.45 ns at the slow corner, so DOUT goes straight into the
wrapper's register with no logic between, leaving about 1 ns of setup slack.
Repair has since put a buf_1 on 11 DOUT bits (8 of the kernel SRAM, one of
u_band_ram1 and two of u_band_ram3).

The SRAM inputs need 0.80 to 0.90 ns of hold at the slow corner at the built
slews (A_DIN of the 512x32 SRAM 0.898 ns, A_ADDR 0.863 ns), more than the
0.31 to 0.35 ns clock-to-output of the scan register that drives them, so the
macro clocks lead their registers. With a lead L, an input driven straight from
a register misses hold by 0.898 + 0.05 − 0.322 − L = 0.63 − L ns (0.05 ns of
hold uncertainty), and hold repair adds that much delay to its path. The lead
costs nothing elsewhere up to about 3 ns. The SRAM input setup at the slow
corner binds first (2.7 ns of slack at the built lead, from u_gather.u_fifo.stall
to u_band_ram0's A_MEN), then the hold of DOUT into its register at the fast
corner (1.9 ns of slack), and DOUT's setup only gains.

We aim at 0.8 ns, and the project's clock check holds the routed lead to 0.6
to 1.0 ns at the slow corner. At 8.5 ns the aim was 0.5 ns; the 133 MHz grade
raised it, because the SRAM read path (6.72 ns of access at the slow corner)
had only 0.198 ns at placement with ideal clocks at 7.5 ns (133 MHz grade
change plan, design review G16, which asked for 0.9 ns). Only the tree's
root and first level reach the SRAMs that early (a second-level tap gave
0.61 ns, a leaf 0.48 ns), so SRAMs may share a tap while it has room for a
load, and 0.8 ns is what they reach across the die. From 0.63 ns on no hold
delay is left to repair on the SRAM inputs. The ceiling is a build tolerance about the aim, not
a timing limit, and sits far below the 2.2 ns at which setup into the SRAM
binds at 7.5 ns and the 2.4 ns at which DOUT's hold at the fast corner does.
