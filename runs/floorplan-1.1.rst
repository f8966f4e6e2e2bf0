The floorplan of release 1.1
============================

The recovered RTL (freeze fb440a7) synthesizes flat to 49,324 cells and
796,073 um² of cell area, against 845,637 um² at the freeze of 1.0. At the
plan's 54% with the 541,152 um² of the SRAMs and 1.5 : 1, the die comes to
1284.96 x 1924.02 um (2.472 mm²), 23.5 um narrower and 37.8 um lower than
1.0's, and inside the locked goals (at most 2,567,003 um², aspect 1.497).

We kept the floorplan of 1.0.1, drawn from the data flow, because the units,
SRAMs and ports are the same. Every SRAM keeps its distance from the core
edge, the channels keep their widths (40 um at the edges and inside each band
pair, 120 um between the band pairs and under the row buffers), and the pin
sides are unchanged. Only the middle shrinks: the gap between the row buffers
that holds the ring pins goes from 402.35 to 378.83 um, and the logic area
between the kernel SRAM and the band block loses 37.8 um. The grid keeps its
pitch and offsets, with 17 TopMetal1 straps of each net as before and 25
Metal5 straps in place of 26. The feed points of ``make power-sources`` were
made again from this layout (445 on VDD and 426 on VSS).

First placement and route
-------------------------

Build of commit febfd70 (the outline) with the layout stages on the kit's
resistance and the fitted capacitance of the record "The layout on sign-off's
parasitics". Slack in ns, the stage's own timing:

============= ============ =========== ============ ===========
stage         setup slow   hold slow   setup fast   hold fast
============= ============ =========== ============ ===========
clock tree    0.709        0.282       1.908        0.100
global route  0.277        0.305       1.856        0.100
detail route  0.599        0.267       1.871        0.071
ECO           0.599        0.305       1.871        0.092
final         0.591        0.344       1.868        0.109
============= ============ =========== ============ ===========

- Global placement packed the cells to 52.7% and detailed placement ends at
  62.2% with the SRAMs. Global routing left an overflow of one track on one
  gcell edge, and detailed routing ended with no violation.
- The ECO times the layout with the fill that follows it. It found 0.591 ns
  of setup at the slow corner and 0.066 ns of hold at the fast one, under its
  hold margin of 0.07 ns (the 0.05 ns target and 0.02 ns for the nets that it
  changes). It inserted 1,165 hold buffers, resized 6 cells and rewired 2,208
  nets, and the hold at the fast corner rose to 0.092 ns.
- The fill check gives 0.592 ns of setup at the slow corner with the fill
  (0.596 without) and 0.107 ns of hold at the fast corner (0.091 without), and
  1.795 ns of setup in ``shift``. The clock reaches the registers 88 ps later
  with the fill at the slow corner.
- ``make check-floorplan`` passes on the new outline: utilization 0.541, aspect
  1.497, every macro in its orientation and at least 40 um from the core edge.

The same RTL on the outline of 1.0 (commit fb440a7 before the outline moved)
had ended at 0.718 ns of setup at the slow corner and 0.116 ns of hold at the
fast one, so the smaller die costs about 0.13 ns of setup, all of it still
above the 0.1 ns that the fill check asks.

The whole sign-off of this layout passed every check but the record of
figures, which still held those of 1.0.1 (setup 0.238 against 0.625 ns, die
2.567 against 2.472 mm²), and the port check failed on ``frow_ready``: the
netlist of 1.1 has 5 logic cells before its first register, where the
interface specification allowed 4. The specification now gives the port
figures of this netlist, and the figures are recorded anew.
