Floorplan
=========

The die is a long strip with the four partitions in a row and the top's own logic in a
region between the second and the third. The chain ports enter at the two short edges,
so the chain runs through the die from west to east, and every partition's interface ends
at the side that faces the top region.

::

    +-----------------------------------------------------------------------------------+
    |                              north channel                                        |
    |  +--------------+  +--------------+  +------+  +--------------+  +--------------+ |
    |W | SRAM | P0 -> |  | SRAM | P1 -> |  | top  |  | <- P2 | SRAM |  | <- P3 | SRAM | E|
    |  +--------------+  +--------------+  +------+  +--------------+  +--------------+ |
    |                              south channel                                        |
    +-----------------------------------------------------------------------------------+

The arrows point from each partition's SRAM block to its datapath and interface pins. W and
E mark the chain port registers, which stand in the end channels next to their pins.
``u_part0`` and ``u_part1`` are placed as drawn (R0). ``u_part2`` and ``u_part3`` are
mirrored about the vertical axis (MY), which puts their datapath and pins on their west
side.

Partition
---------

Size
~~~~

The partition holds eight ``fakeram_256x64`` macros of 16.72 x 42.0 um (5,617.9 um2 in
all) and its standard cells, which are sized at 0.12 um2 a cell. Its core is sized for a
starting utilization of 52%, counting standard cells and macros over the core::

    core area = (0.12 um2 x N + 5,617.9 um2) / 0.52

The core height is fixed at 460 rows of 0.27 um (124.2 um), which holds the 84 um SRAM
block with about 20 um of rows above and below it, and makes the die 126.36 um high with
margins of 1.08 um. The height gives the top's die a ratio near 6:1. The width follows
from the area and is rounded up to a whole site of 0.054 um.
``flow/common/die_size.py`` applies the rule to the cell count of each new synthesis and
writes ``DIE_AREA`` and ``CORE_AREA`` into ``die_area.mk`` beside the level's results,
which the level's ``config.mk`` includes, so the floorplan follows the RTL.

For N = 43,975 cells:

=============== ======================================= ===========================
item            value                                   note
=============== ======================================= ===========================
die             170.856 x 126.36 um                     ``DIE_AREA``
core            (1.08, 1.08) to (169.776, 125.28)       3,124 sites by 460 rows
core area       20,952 um2
utilization     52.0% by the rule                       55% after placement, with
                                                        scan flops, taps and buffers
=============== ======================================= ===========================

SRAM block
~~~~~~~~~~

The SRAMs form a block of 86.88 x 84.0 um at the west edge of the core, flush with it and
about centred in height, 19.44 um (nine steps of 2.16 um, 8 rows and 45 M4 pitches) below
the core's north edge, so that the macros' M4 pins stay on their tracks. Every macro has its pins on its west edge on M4. The
block is two rows of two facing pairs: in each pair, macro A is mirrored (MY), so that its
pins face the pins of macro B across a 10 um channel, which holds the bank's address,
data and control registers and the hold buffers of the macro inputs. Between the pairs,
the back of one macro B abuts the back of the next macro A.

=========== ========= ========== ======================== =============
bank        row       pair       macro A (MY) west edge    macro B (R0)
=========== ========= ========== ======================== =============
0           north     west       1.08                     27.80
1           north     east       44.52                    71.24
2           south     west       1.08                     27.80
3           south     east       44.52                    71.24
=========== ========= ========== ======================== =============

The north row spans y = 63.84 to 105.84 um and the south row y = 21.84 to 63.84 um. ``macros.tcl`` finds the macros by their master and
takes bank and macro from the instance name (``g_bank[b].u_bank/g_macro[m].u_sram``), so
no coordinate is typed in. Rows are cut 2 um around every macro
(``MACRO_ROWS_HALO_X``, ``_Y``), which leaves 6 um of rows in each channel.

Datapath and pins
~~~~~~~~~~~~~~~~~

The datapath fills the core east of the SRAM block, from x = 90 um, and the strips of
rows above and below the block. The interface pins (``dn_*``, ``up_*``, ``rst_n`` and ``part_id``)
are on the south edge within 70 um of the east end. ``clk``, ``test_mode`` and the scan
pins are on the north edge, in a 12 um window over the middle of the datapath. All pins
are on M5, and the partition routes on M2 to M6.

Power
~~~~~

The standard cell rails are M1 and M2, under M5 straps (0.12 um wide, 5.4 um pitch) and
M6 straps (0.288 um, 5.4 um pitch). The M6 straps are the partition's supply pins. Over
each SRAM a macro grid lays M5 straps at 2.7 um pitch across the macro's M4 supply
rails, connected down to M4 and up to the M6 straps.

Top
---

Size
~~~~

The top region holds the top's standard cells and four SRAMs: three ``fakeram7_128x64`` of
16.72 x 21.6 um for the pending table and one ``fakeram_256x64`` of 16.72 x 42.0 um for the
norm table. It is sized from the synthesized cell area A of the top's own logic, which is
the chip area of the synthesis report less the partitions and SRAMs at their Liberty
areas. Cells grow by about 15% from synthesis to placement through scan flops, port
buffers and repair (6,538 to 7,499 um2 in ``top-place-2``). With the SRAMs counted with their 2 um
halos (2,544.4 um2) and a placed density of 58% over the full height of the core H, the
region is::

    region width = (1.15 x A + 2,544.4 um2) / 0.58 / H

The die is the region, four partitions and six channels of 10 um wide, and a partition,
a north channel of 10 um and a south channel of 12 um high. The rule fixed the outline at
RTL freeze, and the die has been held at that outline since (862.72 x 148.36 um, the
specification's die goal of 128,000 um2). ``flow/common/die_size.py`` still applies the rule
to each new synthesis, and ``flow/loughor_svd/outline.py`` then writes the frozen outline
into ``die_area.mk`` with the core that fits it, so the top region takes the width that the
partitions and channels leave. For the mended RTL of signoff-7 (52,305 cells), the rule gives
a die 865.37 um wide, and the outline's 119.29 um region holds the same cells at a placed
density of 59.3% rather than 58%. The rule for the synthesis of commit c193997 (A = 6,584.9
um2 for 50,936 cells, a partition of 170.856 x 126.36 um) gave:

=============== ============================================================
item            value
=============== ============================================================
core height     541 rows, 146.07 um
top region      (1.15 x 6,584.9 + 2,544.4) / 0.58 / 146.07 = 119.42 um
die             6 x 10 + 119.42 + 4 x 170.856 = 862.84 um wide,
                12 + 126.36 + 10 = 148.36 um high
core            (1.08, 1.08) to (861.732, 147.15)
partitions      ``u_part0`` at x = 10.032, ``u_part1`` at 191.088 (R0);
                ``u_part2`` at 501.168, ``u_part3`` at 681.840 (MY); all at y = 12
top region      x = 371.71 to 491.13, between the channels beside
                ``u_part1`` and ``u_part2``
=============== ============================================================

``macros.tcl`` computes these positions from the die and the partition's size, so a
resized partition moves them with it. Each partition then moves by whole steps of
0.048 um, at most 1.92 um, until both ends of its M6 supply pins, 1.08 um inside its edges,
are 0.3 um clear of the M7 straps. An M7 strap that only grazes those ends overlaps them
too little for a via (PDN-0110), as 23 vias at the east end of ``u_part2`` were in the first
floorplan of ``top-place-3``. The channels beside the partitions are then 9.8 to 10.2 um
wide.

The placer is given a fixed target density of 0.65 (``PLACE_DENSITY``). A density derived
from the whole core, as ``PLACE_DENSITY_LB_ADDON`` gives, would be about 0.4 on this die,
which spreads the top's logic over the channels.

Channels
~~~~~~~~

Channels run along the north edge (10 um), the south edge (12 um) and between every two
blocks (10 um).
The top has no horizontal signal layer over a partition (M7 is vertical, M8 and M9 carry
the supply), so every wire between the two halves of the die runs in the north or south
channel on M2, M4 or M6, and it may turn on M7 across a partition. These wires are the
chain (65 bits each way at each end), the ``dn_`` and ``up_`` buses of the far partitions,
whose pins sit at the east end of ``u_part0`` and the west end of ``u_part3``, the scan
chains, resets and the clock. The table counts the nets that must cross a line across the
die in the placed design of ``top-place-3``.

==================================== ============ ================================
line across the die                  nets         mostly
==================================== ============ ================================
over ``u_part0`` or ``u_part3``      137          chain words, clock, scan, resets
middle of ``u_part1`` or ``u_part2`` 425          the far partition's ``dn_`` and
                                                  ``up_`` buses, and the above
pin end of ``u_part1``, ``u_part2``  511          both partitions' buses
==================================== ============ ================================

The tracks of one 10 um channel are 208 on M4 (0.048 um pitch), about 135 on M6
(0.064 um pitch, less the supply straps) and about 240 on M2 (0.036 um pitch, less the
rails), 1,166 for the pair. The busiest line, at the pin end of ``u_part1`` and
``u_part2``, needs 511 of them, 74% of the M4 and M6 tracks alone. The partitions'
interface pins are on their south edges, though, so the buses of both partitions of a half
meet in the south channel there, about 580 wires across 10 um. With the platform's reserve
of a quarter of every layer for local wiring, the global route overflowed by 152 in that
corner (``top-route-1``). The south channel is therefore 12 um wide, the most the floorplan
allows, and the reserve is cut to a tenth on M2 to M7 in the global route
(``grt_layers.tcl``), since the channels hold only buffers.

The repeaters of a long net between the die's halves are placed on the straight line between
its ends, and the legalizer puts those that fall on a partition into the nearest channel
between two partitions, halfway up. Each hop then climbs to the north or south channel and
back, 130 um of M3 for a 180 um run on M2, and the worst path of ``top-place-5`` read
-594.7 ps on global-route parasitics against -60.9 ps after the tree. Before global routing,
``grt_layers.tcl`` moves every cell more than 8 um inside such a channel to its nearer end, and
the repair at global route splits every net longer than 100 um, so that new repeaters stand
in the north and south channels at about the spacing of the clock trunks.

Chain port registers
~~~~~~~~~~~~~~~~~~~~

The input and output registers of each chain port (``u_west_port`` and ``u_east_port``,
130 flops each) are fenced into their end channel next to their pins by
``flow/loughor_svd/fences.tcl``, before the first global placement. The hook finds the
instances by the patterns ``WEST_PORT_CELLS`` and ``EAST_PORT_CELLS`` and makes an
exclusive region from the die edge to 2.5 um short of the partition's halo. The strip left
by the partition takes the port buffers, the clock buffers of the port registers and the
first repeaters of the long wires. The detailed placer's improvement pass ignores fences
and moves port registers out of them, so it is off for the top (``ENABLE_DPO`` = 0).

Top region
~~~~~~~~~~

All logic other than the port registers stays in the column between ``u_part1`` and
``u_part2``, channels included. Only buffers and inverters may stand in the other
channels. After the global placement, ``flow/loughor_svd/region_pull.tcl`` moves any other
cell that the placer drew into a channel, towards a partition's pins, to the nearest point
3 um inside the column, and leaves it to the legalizer. Soft placement blockages over the
channels would keep such cells out in the placer itself, but the global placer counts the
whole area of every blockage against each fence and stops (GPL-0302, GPL-0304).

SRAMs of the top region
~~~~~~~~~~~~~~~~~~~~~~~

The four SRAMs stand in the middle of the north side of the top region, as a group of
60.2 um. The norm table is mirrored so that its pins face east, across an 8 um channel, to
the first two pending macros, which are stacked one above the other with their pins
facing west. The third pending macro stands east of them, mirrored, with its pins facing
the rest of the region.

Their common top edge is the highest point on the 0.048 um grid of the M4 pins, at or below
the partitions' top, at which no macro edge or halo edge falls near the power grid.
Elsewhere pdngen loses vias. An M5 strap stops 0.072 um beyond a halo edge, and its via to
an M6 strap is skipped (PDN-0110) where that end falls on the strap, or dropped (PDN-0195)
where it falls on a row's M2 rail. A macro edge on an M6 strap loses the M5 to M6 vias of
the SRAM grid there. ``macros.tcl`` keeps every such edge 0.2 um clear of the M6 straps
(0.369 to 0.657 and 0.753 to 1.041 um above the core's south edge, every 5.4 um) and every
strap end 0.03 um clear of a rail's centre. For the run of :doc:`flow` the tops are at
138.192, 0.168 um below the partitions' top. The two stacked pending macros stand 0.096 um
apart, since abutted, the upper one's lowest M4 pin would be 0.048 um from the lower one's
obstruction.

The SRAM grid's halo is 1 um above and below each macro, half the rows' halo. At 2 um the
top rail of the row under the lower pending macro lay 0.016 um inside the grid's halo, so the
core's M5 straps stopped one rail short of it and 27 um of that VSS rail were fed only from
their ends, under the pending table's clock buffers (2.85% drop in supply-signoff-1). At 1 um
the straps reach that rail with four more via stacks, and no via is lost elsewhere
(pdn-halo-1).

Pins
~~~~

The chain ports are on the west (``west_*``) and east (``east_*``) edges. The weight
memory port is on the south edge within 40 um of the middle. The estimator, APB, reset,
test and scan ports are on the north edge over the top region, 5 um in from its ends, and
``clk`` enters exactly at the middle of the north edge. Signals route on M2 to M7.

Power
~~~~~

The top's standard cells have the partition's grid (M1, M2, M5, M6). M7 straps (0.544 um
wide, 10.8 um pitch) run north to south across the whole die, over the partitions too,
where they meet the partitions' M6 supply pins. An M8 and M9 mesh (1.6 um straps, 21.6 um
pitch) joins the M7 straps and carries the supply from the bumps, and its M9 straps are the
top's supply pins. The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those
between M8 and M9 one of 0.114 um, since the default arrays break the via spacing rules of
the kit. The SRAMs of the top region get the same macro grid as in the partition.
