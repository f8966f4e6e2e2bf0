SRAM clock lead of u_band_ram3
==============================

At the freeze's layout (commit 79e7fb6) the project's clock check failed on one
row: u_band_ram3's clock led its DOUT registers by 0.725 ns at the slow corner
with the sign-off run's parasitics, past the window of 0.3 to 0.7 ns. The
other six SRAMs led by 0.44 to 0.55 ns.

Cause
-----

The lead did not move much at routing. The clock tree stage had already left
u_band_ram3 at 0.673 ns on its placement estimate, and extraction of the 680 um
feed wire added 0.05 ns. The stage kept 0.673 ns for two reasons:

- The tap search took the first tap that gave at least 0.42 ns, with no upper
  bound, and left the excess to delay cells.
- The delay cells were placed beside the tap, not at the pin buffer. The
  variable that held the pin buffer's row was reused for each tap's place in
  the search, so the buf_1 was put at the far end of the feed wire and had to
  drive all of it. A probe of the stage printed what that did:

::

    tap clknet_1_0__f_clk of u_band_ram3.u_sram at 685.32: 0.673
    trim 0 of u_band_ram3.u_sram: 0.673 -> -0.133
      u_band_ram3.u_sram_clock_delay_0/A 0.794
      u_band_ram3.u_sram_clock_delay_0/X 1.481   (buf_1, 0.15 pF of wire)

The stage then took the delay cell out again, since the advance had fallen
under its floor, and kept 0.673 ns. On u_band_ram1 the same fault had put
five buf_1 at its tap, which still landed inside the window by chance.

Fix
---

In the clock tree stage (commit d3b1f24):

- Delay cells now stand at the pin buffer, so that a buf_1 drives only the
  pin buffer's input.
- Up to twelve taps are timed, and the one nearest the 0.5 ns advance is kept
  (a try within 0.04 ns ends the search).
- Each delay cell is the buf_1 or dlygate4sd1_1 that lands nearer the advance.
- The stage stops if an SRAM lies more than 0.12 ns off the advance, before or
  after repair. The routed lead has come out up to 0.08 ns either side of the
  stage's estimate, so this keeps it inside the window.

Results
-------

Leads in ns, the registers' mean clock arrival less the SRAM clock pin's, func
mode. The tree stage's column is its slow-corner placement estimate after
repair. The routed columns are the project's clock check on the sign-off run's
parasitics: 79e7fb6 before, and 2b976a5 (layout of d3b1f24) after.

============== ========== ========== ========= ========== ========== =========
SRAM           tree stage routed     routed    tree stage routed     routed
               before     slow       fast      after      slow       fast
                          before     before               after      after
============== ========== ========== ========= ========== ========== =========
u_band_ram0    0.501      0.548      0.246     0.501      0.551      0.249
u_band_ram1    0.560      0.481      0.249     0.438      0.500      0.218
u_band_ram2    0.436      0.477      0.237     0.523      0.595      0.290
u_band_ram3    0.672      0.725      0.313     0.504      0.437      0.230
u_kernel_ram   0.479      0.550      0.271     0.484      0.570      0.273
u_row_ram0     0.429      0.439      0.175     0.512      0.591      0.277
u_row_ram1     0.468      0.473      0.200     0.468      0.475      0.201
============== ========== ========== ========= ========== ========== =========

u_band_ram3 now hangs on the root net of clk through three dlygate4sd1_1 cells
at its pin buffer. All seven lie inside the window, and the check-clocks row
has left signoff/pending.

The whole sign-off run of 2b976a5 passed every check but record, which failed
only because the new die_aspect goal had no recorded figure yet:

::

    PASS  slack        39 of 39 items passed, 338 s
    PASS  ir           2 of 2 items passed, 1556 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect

Setup slack at the slow corner rose from 0.423 to 0.552 ns, and hold slack at
the fast corner from 0.074 to 0.096 ns. The project's own checks (scan,
four-state and clocks) passed on the same layout.

Not checked
-----------

The window of 0.3 to 0.7 ns is a build tolerance about the 0.5 ns aim. The
plan's SRAM read path section derives the timing limits on the lead, which lie
well outside it.
