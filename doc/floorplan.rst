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
    |  | SRAM | P0 -> |  | SRAM | P1 -> |  | top  |  | <- P2 | SRAM |  | <- P3 | SRAM | |
    |  +--------------+  +--------------+  +------+  +--------------+  +--------------+ |
    |                              south channel                                        |
    +-----------------------------------------------------------------------------------+

The arrows point from each partition's SRAM block to its datapath and interface pins.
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

The core height is fixed at 388 rows of 0.27 um (104.76 um), which holds the 84 um SRAM
block and 20.8 um of rows below it, and makes the die 107 um high with margins of
1.08 um. The width follows from the area and is rounded up to a whole site of 0.054 um.
``flow/common/die_size.py`` applies the rule to the cell count of each new synthesis and
writes ``DIE_AREA`` and ``CORE_AREA`` into ``die_area.mk`` beside the level's results,
which the level's ``config.mk`` includes, so the floorplan follows the RTL.

For the run recorded in :doc:`flow`, synthesis gave N = 43,975 cells:

=============== ======================================= ===========================
item            value                                   note
=============== ======================================= ===========================
die             202.176 x 106.92 um                     ``DIE_AREA``
core            (1.08, 1.08) to (201.096, 105.84)       3,704 sites by 388 rows
core area       20,954 um2
utilization     52.0% by the rule                       54.6% after placement, with
                                                        scan flops, taps and buffers
=============== ======================================= ===========================

SRAM block
~~~~~~~~~~

The SRAMs form a block of 86.88 x 84.0 um in the north-west corner of the core, flush
with its west and north edges. Every macro has its pins on its west edge on M4. The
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

The north row spans y = 63.84 to 105.84 um and the south row y = 21.84 to 63.84 um, both
on the 0.048 um grid of the M4 pins. ``macros.tcl`` finds the macros by their master and
takes bank and macro from the instance name (``g_bank[b].u_bank/g_macro[m].u_sram``), so
no coordinate is typed in. Rows are cut 2 um around every macro
(``MACRO_ROWS_HALO_X``, ``_Y``), which leaves 6 um of rows in each channel.

Datapath and pins
~~~~~~~~~~~~~~~~~

The datapath fills the core east of the SRAM block, from x = 90 um, and the strip of
rows below the block. The interface pins (``dn_*``, ``up_*``, ``rst_n`` and ``part_id``)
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

The top region holds the top's standard cells, by the same rule, and four SRAMs: three
``fakeram7_128x64`` of 16.72 x 21.6 um for the pending table and one ``fakeram_256x64`` for
the norm table, 1,785.7 um2 together. Its width is that area at 52% over the height of a
partition::

    region width = (0.12 um2 x N + 1,785.7 um2) / 0.52 / 106.92 um

The plan of 14,000 cells gave 62 um, rounded up to 72 um. The synthesis of the top in the
run recorded in :doc:`flow` gave N = 50,450 cells, for a region of 141.0 um;
``die_size.py`` writes the top's die from its own cell count and the partition's abstract
in the same way.

Channels of 10 um run along the north and south edges and between every two blocks.
They carry the top's wires, which may not cross a partition below M7, and its repeaters.
None is wider than 12 um.

=============== ============================================================
item            value, for N = 50,450 and a 202.446 um partition
=============== ============================================================
die width       6 x 10 + 141.01 + 4 x 202.446 = 1,010.79 um
die height      10 + 106.92 + 10 = 126.92 um
core            (1.08, 1.08) to (1,009.692, 125.82)
partitions      ``u_part0`` at x = 10, ``u_part1`` at 222.45 (R0);
                ``u_part2`` at 585.90, ``u_part3`` at 798.35 (MY); all at y = 10
top region      x = 434.89 to 575.90
=============== ============================================================

``macros.tcl`` computes these positions from the die and the partition's size, so a
resized partition moves them with it.

SRAMs of the top region
~~~~~~~~~~~~~~~~~~~~~~~

The four SRAMs stand in the middle of the north side of the top region, as a group of
60.2 um. The norm table is mirrored so that its pins face east, across an 8 um channel, to
the first two pending macros, which are stacked one above the other with their pins
facing west. The third pending macro stands east of them, mirrored, with its pins facing
the rest of the region.

Pins
~~~~

The chain ports are on the west (``west_*``) and east (``east_*``) edges. The weight
memory port is on the south edge within 40 um of the middle. The estimator, APB, reset,
clock, test and scan ports are on the north edge within 120 um of the middle, and ``clk``
enters exactly at the middle. Signals route on M2 to M7.

Power
~~~~~

The top's standard cells have the partition's grid (M1, M2, M5, M6). M7 straps (0.544 um
wide, 10.8 um pitch) run north to south across the whole die, over the partitions too,
where they meet the partitions' M6 supply pins. An M8 and M9 mesh (1.6 um straps, 21.6 um
pitch) joins the M7 straps and carries the supply from the bumps, and its M9 straps are the
top's supply pins. The vias between M6 and
M7 use a cut pitch of 0.34 by 0.08 um and those between M8 and M9 one of 0.114 um, since
the default arrays break the via spacing rules of the kit. The SRAMs of the top region
get the same macro grid as in the partition.
