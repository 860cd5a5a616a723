pdn-halo-1: the VSS rail under the pending table's lower SRAM
=============================================================

supply-signoff-1 found the top's worst VSS drop (2.85%, 20 mV) on one row's rail at
y = 92.88 um, below ``u_pending/g_macro[1]``. The top's floorplan stage ran in a scratch folder
at 94ead9f on 2 threads, from the synthesized top and the partition's early views that CI
trial 23 had written, and the power grid was read from ``2_floorplan.odb`` with a short
odb query. Nothing was placed or routed.

Cause
-----

The SRAM's lower edge is at 94.896 um and the SRAM grid's halo was the rows' halo, 2 um, so
its edge fell at 92.896 um. The rail of the row below is centred at 92.88 um, and the via
stack from its M2 rail to a core M5 strap would reach 92.903 um, inside the halo. pdngen
therefore ended the four M5 straps over the macro at the rail below (92.363 um), and the rail
had no via from x = 422.6 to 449.5 um::

    VSS M5 433.320 1.057 433.440 92.363
    VSS M3 422.535 92.863 422.625 92.897
    VSS M3 449.535 92.863 449.625 92.897

The clock cells at x = 431.7 to 439.5 um on that rail (``sram_clkbuf_3``, a leaf buffer, two
clock load cells and a clock gate) were fed through up to 13.5 um of 18 nm rail.

Fix
---

The SRAM grid's halo is now half the rows' halo above and below each macro (1 um), so that
no rail lies within reach of it. With the same floorplan, the four straps run on to the M6
strap at 93.537 um and the rail gets a via stack every 5.4 um::

    VSS M5 433.320 1.057 433.440 93.537
    VSS VIA45_1_2_58_58 433.320 92.857 433.440 92.903

============================ ============== ==============
whole top grid               halo 2 um      halo 1 um
============================ ============== ==============
VSS rail via stacks (M2-M5)  11,197         11,201
VDD rail via stacks (M2-M5)  11,431         11,431
pdngen warnings              0              0
============================ ============== ==============

Not run
-------

No IR analysis ran on this grid here. The drop with the fix comes from the next sign-off run
of the top.
