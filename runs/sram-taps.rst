SRAM clock advance
==================

The SRAM inputs need 0.85 to 0.95 ns of hold at the slow corner, so each SRAM
clock is built to arrive about 0.5 ns ahead of the registers at its DOUT pins. The
clock tree stage takes the SRAM clock pins off clk, builds the tree, and then
hangs each SRAM on a tree net through a buf_8 of its own, placed in front of
the clock pin. The tree net is one of the ungated tree, of the clock's own
polarity and with room for one more load.

Cause
-----

The first selection (commit 8bcfeb4) took the nearest tap whose arrival lay
0.17 ns ahead of the aim, that being what the buffer and its wire were expected
to add. On two SRAMs the tap was a weak leaf driver, and the buffer and wire
added 0.37 and 0.39 ns, so the advance came out at half of what was meant
(slow corner, ns):

================== ============ ============= ==========
SRAM               SRAM clock   DOUT register advance
================== ============ ============= ==========
u_band_ram1        1.580        1.875         0.295
u_row_ram0         1.603        1.856         0.253
================== ============ ============= ==========

Fix
---

The taps are now ranked by how near their arrival lies to the aim, with a small
penalty for distance, and up to eight are tried in turn. Each try is timed on
the placement estimate, and the first one within 0.08 ns of the advance is kept,
else the best one tried. The stage stops if an advance after repair lies more than
0.15 ns off.

================== ======================= =======================
SRAM               advance, 8bcfeb4 (ns)   advance, 023ca3b (ns)
================== ======================= =======================
u_band_ram0        0.610                   0.496
u_band_ram1        0.295                   0.525
u_band_ram2        0.463                   0.464
u_band_ram3        0.523                   0.525
u_kernel_ram       0.484                   0.468
u_row_ram0         0.253                   0.505
u_row_ram1         0.552                   0.555
================== ======================= =======================

The advances are those of the slow corner at the clock tree stage, after repair.

Results
-------

On the routed and extracted layout the SRAM paths stand as follows (slow
corner unless noted):

==================================== ===========
path                                 slack (ns)
==================================== ===========
DOUT into its register, setup        1.199
register into SRAM input, setup      3.803
register into SRAM input, hold       0.160
same, fast corner                    0.064
DOUT into its register, hold, fast   1.944
==================================== ===========

The clock tree stage added 275 hold buffers and the global route stage another
213, with a hold margin of 0.1 ns at both corners. Sign-off on slack and
electrical alone gave a setup slack of 0.638 ns and a hold slack of 0.092 ns.

The tree of clk has 1,475 buffers, 9 to 12 levels and about 203 mm of wire.
Its latency at the slow corner is 1.82 to 1.92 ns, with 113 ps of slew at the
worst register.

Feed buffers
------------

A later RTL gave a tree with only 86 taps that had room, most of them far from
the SRAMs. The selection then hung the buf_8 of an SRAM on a tree net over up
to 990 um of wire, and that wire slowed the tree below the tap too, so an SRAM
timed at 0.44 ns came out at 0.32 ns once all seven were connected, and the
stage stopped.

Each SRAM clock now has two buffers: a feed buffer beside its tap, which drives
the long wire, and the buffer at the pins. The taps early enough for the aim
are tried nearest first, the first that gives at least 0.42 ns is kept, and
delay buffers (buf_1) at the pin buffer take off what is over 0.58 ns. The
stage stops only if an advance after repair lies more than 0.25 ns off. On the
RTL of commit e80599c the tree had 121 taps with room, and the SRAMs came out
as follows (slow corner, after repair):

================== ============= ============= ===============
SRAM               advance (ns)  delay buffers tap level
================== ============= ============= ===============
u_band_ram0        0.501         0             2
u_band_ram1        0.560         5             0 (root)
u_band_ram2        0.436         0             leaf
u_band_ram3        0.672         0             1
u_kernel_ram       0.479         1             2
u_row_ram0         0.429         0             leaf
u_row_ram1         0.468         0             3
================== ============= ============= ===============

On u_band_ram3 one delay buffer would have taken the advance below 0.42 ns,
so it was taken out again. Sign-off on slack and electrical then gave a setup
slack of 0.423 ns and a hold slack of 0.074 ns.

Not checked
-----------

The input registers of each SRAM were not used to set its advance, only the
DOUT registers. Their hold into the SRAM pins is met by the repair, as the
table shows.
