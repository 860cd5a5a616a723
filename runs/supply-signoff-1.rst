supply-signoff-1: the top's grid and IR checks with the held clock buffers tied
================================================================================

Release 1.0's top failed sign-off's grid check and could not run its IR check, because 896
clock buffers held dont_touch had no supply net (runs/release-1.0.rst). On a copy of release
1.0's routed top after its hold ECO, ``make flow-top-supply`` (``supply_connect.tcl`` as committed in
8d73636) tied them, and the final stage and GDS were made again from that database on 3
threads with the release's partition views and kit. ``signoff run signoff/loughor_svd.toml
--only grid,ir`` (sign-off 1.6d) then ran on the result in its own output folder. This is not a
``make signoff`` run and gives no verdict for the design.

::

    supply_connect: 896 held cells tied, 0 supply pins left on no net
    FAIL  grid   7 of 8 items passed, 104 s
          fail pending/*: nothing fails under the pending row loughor_svd:grid: remove the row
    OPEN  ir     1 of 2 items passed, 442 s
          fail drop/VSS: 2.8501 % (at most 2), 20 mV at clkbuf_leaf_2_clk (437.022, 92.88)

======================= ============================ ============================
top                     release 1.0                  supply-signoff-1
======================= ============================ ============================
supply pins on no net   1,792                        0
grid                    FAIL                         pass but for the pending row
IR drop, VDD            not run                      1.77% at u_pending/g_macro[0]
IR drop, VSS            not run                      2.85% at clkbuf_leaf_2_clk
own estimate            1.73% VDD, 1.51% VSS         not run
======================= ============================ ============================

The VSS miss is the design's own. The worst nodes all lie on one row's VSS rail at y = 92.88 um,
from x = 431.7 to 439.5 um, directly below the pending table's SRAM ``g_macro[1]`` (its lower
edge at 94.896 um). That row segment holds the pending SRAMs' clock buffer
(``sram_clkbuf_3``), a leaf buffer of the main tree, two clock load cells and a clock gate of
``u_pending``, cells that switch every cycle. The grid there was read from the database: the
rail runs unbroken from x = 364.0 to 499.0 um (the rails above it stop at the SRAM's halo), the
M3 straps at x = 427.9 to 444.1 um reach it with vias, the M5 straps end at y = 92.36 um, and an
M8 ``VSS`` strap runs at y = 90.68 to 92.28 um, so no missing strap was found and the cause is
not yet traced. In the partition a like pattern, SRAM clock buffers together at a row end
beside a macro, dropped VDD by 1.06% until ``part_clock_eco.tcl`` moved them (part-eco-1). The project's estimate reads 1.51% VSS near
the same place (at ``u_pending/g_macro[1]``), so it does not reproduce this hotspot; the
difference has not been traced.

The worst VDD node is no longer a partition's supply pin, where sign-off's one-node feed gave
3.38% on release-2, so the 'tool:' reason of the pending IR row no longer describes the worst
node, and the row now records the design's VSS miss.

Not run
-------

The rest of sign-off, the own checks and the views were not run on this database.
