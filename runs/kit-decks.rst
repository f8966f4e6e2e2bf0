Kit decks outside sign-off
==========================

The sign-off run leaves out the kit's extra DRC rules at this size, does not
check density, and does not run the kit's antenna deck. We ran them once on the
closing GDS, the merged GDS of the flow at d3b1f24, whose DEF and netlist are
the same bytes as those of the release run. Both ran with the kit's
``run_drc.py`` in the background, beside the other work of the session.

================================ ============================== ============ ==========
run                              options                        wall time    peak memory
================================ ============================== ============ ==========
antenna deck                     ``--antenna_only``             47 minutes   6.7 GB
full rule set with extra rules   ``--mp=3`` (main, extra,       3 h 4 min    5 GB
and density                      density, offgrid, angle)
================================ ============================== ============ ==========

Antenna
-------

The kit's antenna deck found nothing::

    INFO | Completed running Antenna checks.
    INFO | KLayout DRC Check Passed: No DRC violations detected in the layout.
    INFO | Total DRC Run time: 2807.57 seconds

Main rules, offgrid and angle
-----------------------------

The 37 tables of the main rules, with the offgrid and angle tables, ran in
about 97 minutes. All are clean but two.

offgrid, ``metal1_pin_Offgrid`` (all features on a 5 nm drawing grid), 2,304
markers, every one inside a kit SRAM. Their Metal1 pin shapes are drawn on a
1 nm grid. The markers are the kit's and are listed here, not mended:

======================================= ========= =====================
macro                                   markers   instances
======================================= ========= =====================
RM_IHPSG13_1P_512x32_c2_bm_bist         512 each  u_band_ram0 to 3
RM_IHPSG13_1P_512x16_c2_bm_bist         256       u_kernel_ram
RM_IHPSG13_2P_512x16_c2_bm_bist         none      u_row_ram0 and 1
======================================= ========= =====================

density, 56 markers. The block carries no fill of its own:

=============================== ======================= ================================
rule                            minimum                 block, drawn layer alone
=============================== ======================= ================================
AFil.g, global Activ            35%                     34.0%
M1.j, global Metal1             35%                     28.9%
M2.j to M5.j, global            35%                     15.4, 17.5, 14.6 and 10.7%
M2Fil.h to M5Fil.h, any         25% with filler         12 of the 800 um windows fail
800 x 800 um window                                     on each layer
TM1.c, global TopMetal1         25%                     5.7%
TM2.c, global TopMetal2         25%                     0% (left to the chip)
=============================== ======================= ================================

The densities were measured on the same GDS with KLayout, merged shapes of the
drawing datatype over the die.

Extra rules
-----------

The extra rules (the kit's maximal table) ran on one core with 15 threads
offered and took 3 hours 3 minutes, which set the length of the whole run
(3 hours 4 minutes). They found nothing::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 11001.18 seconds
    Violated rules are : {'M2.j', 'M5.j', 'M3Fil.h', 'AFil.g', 'M5Fil.h', 'M1.j', 'M4Fil.h',
      'metal1_pin_Offgrid', 'TM1.c', 'M2Fil.h', 'TM2.c', 'M3.j', 'M4.j'}

The violated rules of the whole run are the density and offgrid ones above.

What followed
-------------

The density markers were in the block's own layout. A fill stage now fills
Metal1 to Metal5, and the kit's density deck then leaves only Activ (34.0%
against 35%) and TopMetal1 and TopMetal2, which are the chip's (record "Metal
fill"). The antenna deck and the extra rules were not run again on the filled
GDS.
