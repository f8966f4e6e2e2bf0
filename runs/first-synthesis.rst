First synthesis and the lane count
==================================

The first synthesis of the whole RTL (commit 3b3491c, slow corner, registers
kept, clock gates kept) gave 55,423 cells, 7,889 of them registers, and
838,200 um² of standard cells. A second synthesis that keeps the five units
whole gave the split below.

========== ======== ==========
unit       cells    area um²
========== ======== ==========
u_intake   7,846    121,236
u_filter   7,827    111,821
u_gather   36,470   525,734
u_regs     2,976    60,771
u_ring     960      18,352
top        201      550,001 (with the seven macros)
total      56,280   1,387,916
========== ======== ==========

The filter alone, synthesized the same way at each lane count, gave 7,677
cells at four lanes, 9,343 at five and 14,009 at eight. Every lane count
therefore lands above 30,000 cells, and four lanes comes nearest, so LANES
stays at 4.

The gather is two and a half times its planned 14,500 cells. The enumerator
(about 11,000 cells) holds the plane engine with its 53-bit serial divider,
the per-line clip arithmetic and the exact 41-bit height stepping for two
planes. The per-voxel pipeline (about 23,000) holds nine coordinate products,
the reciprocal, two 28 x 17 products for u and v, the interpolator and the
weight products, over 14 stages with 2,600 registers. All of this arithmetic
is what the specification prescribes, so the plan's cell budget was low, not
the design padded. The total stays inside the 60,000 cells that the limits
plan for.

The floorplan was derived from this area at 54% utilization: a die of
1305.12 x 1958.04 um (1.5 : 1, taller than wide).
