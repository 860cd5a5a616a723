ir-estimate-2: the top's IR estimate on sign-off's own inputs
=============================================================

Sign-off's ir check reads 3.38% VDD and 3.30% VSS at the top of release-2 (aa469f8, RTL of
e0d6f6a) against 2.0%, and the pending row put this down to its solver, which takes a
hardened block's current at one node joined to the middle of each supply pin shape. The
estimate that stood in for it (1.79% and 1.61%) cut the partitions' M6 pins into 10.8 um
pieces, but it also assumed its power: 182.0 mW, with each partition at 37.4 mW, each SRAM
at 3.11 mW and the top's logic at 20 mW spread by cell area. This run makes the estimate solve
sign-off's own problem, so that the pins are the one difference, on release-2's routed build
and its sign-off outputs. Every session ran alone on 4 threads.

Inputs
------

Sign-off's ir script for the top feeds each rail at 285 squares of 1.6 um on M9, the
``[power.sources]`` points of the configuration, sets each instance's power from its power run
and each partition at the partition's own run (37.369 mW), and sets the kit's layer
resistances. The power run gives 177.748 mW in all: 149.477 mW for the four partitions,
15.826 mW for the top's cells and 12.444 mW for its four SRAMs, so the top's own part is
28.271 mW. The old estimate already had the same feed points, and differed in power and in its
database (``6_final.odb`` rather than sign-off's export of it).

``scripts/ir_inputs.py`` now writes the estimate's inputs from the configuration, the level's
``power/instances.tsv`` and the partition's ``report.json``, and the estimate reads sign-off's
``layout/final.odb``. It checks that every powered instance is in the database and that the
power it sets adds up to the power run's (177.748 mW on 190,990 instances).

Pins whole
----------

With ``IR_PINS=whole`` the estimate gave sign-off's figures at both levels. The tolerance was
set at 0.01 percentage points, the rounding of the printed figure, because the same solver on
the same inputs must give the same answer, and any larger difference would mean an input still
differed. The voltage files were then compared node by node with sign-off's, and every node
agreed exactly (190,990 nodes at the top and 115,513 in the partition, on both rails)::

    FAIL top_ir_estimate: loughor_svd VDD 3.38% (23.63 mV) at most 2.0%, worst at u_part0 M1 (95.4600, 73.3770), 190990 nodes, pins whole
    FAIL top_ir_estimate: loughor_svd VSS 3.30% (23.11 mV) at most 2.0%, worst at u_part3 M1 (767.2680, 72.9930), 190990 nodes, pins whole
    PASS top_ir_estimate: svd_partition VDD 0.70% (4.92 mV) at most 1.0%, worst at g_bank\[2\].u_bank/u_read_gate/delaybuf_3_clk M1 (43.7400, 19.7100), 115513 nodes, pins whole
    PASS top_ir_estimate: svd_partition VSS 0.41% (2.90 mV) at most 1.0%, worst at clkbuf_1_0__f_clk M1 (63.8280, 30.7800), 115513 nodes, pins whole

The worst top nodes are the partitions' own nodes, at the middle of each partition.

Pins cut, and the partitions' own profile
-----------------------------------------

Cut into 10.8 um pieces, the partitions' nodes fall to 3.5 to 4.7 mV, and the worst nodes move
to the top's SRAMs and its east channel (1.77% VDD, 1.63% VSS). The pieces stay joined at the
partition's one node, though, so the current takes the pieces with the least resistance. For
a fixed total current that sharing dissipates the least power, so the drop it gives is the
lowest that any real sharing can give, and the cut figure is a lower bound.

The partition's own ir run gives where its current really enters: the current through each of
its M5-M6 vias, with its pins held at the supply. ``IR_PINS=profile`` draws each partition's
power at those 848 (VDD) and 864 (VSS) vias, in those shares, with the pins kept as wires of
the top. About half of the current enters in four 10.8 um columns over the partition's SRAM
columns, 12.7% of it in the first, over the SRAMs at the partition's edge (x 1 to 18 um). That edge faces the
die's west end in ``u_part0`` and, mirrored, its east end in ``u_part3``. The bump array ends
short of both ends of the die: the last VDD column stands 56 um from the east edge and the
first VSS column 48 um from the west edge. The top then misses 2.0% at its east end::

    FAIL top_ir_estimate: loughor_svd VDD 2.77% (19.36 mV) at most 2.0%, worst at east_port_tap_0 M1 (856.7640, 74.2500), 194378 nodes, blocks drawn by their profile
    FAIL top_ir_estimate: loughor_svd VSS 2.29% (16.05 mV) at most 2.0%, worst at east_port_tap_4 M1 (855.9000, 74.5200), 194442 nodes, blocks drawn by their profile

============================== =============== =============== ================================
release-2, routed              VDD             VSS             worst nodes
============================== =============== =============== ================================
sign-off's ir check            3.38% (23.6 mV) 3.30% (23.1 mV) ``u_part0``, ``u_part3``
estimate, pins whole           3.38% (23.63)   3.30% (23.11)   the same, every node equal
estimate, pins cut 10.8 um     1.77% (12.39)   1.63% (11.43)   top SRAM, east channel
estimate, partitions' profile  2.77% (19.36)   2.29% (16.05)   east channel, ``u_part3`` edge
old estimate (assumed power)   1.79%           1.61%           release-2's own checks
partition, sign-off            0.70% (4.92)    0.41% (2.90)
partition, estimate            0.70% (4.92)    0.41% (2.90)    every node equal
============================== =============== =============== ================================

============================== =============== =============== ===============
largest drop, mV               whole           cut             profile
============================== =============== =============== ===============
partition pins, VDD            23.63           4.23            18.86 (u_part3)
partition pins, VSS            23.11           4.65            14.85 (u_part0)
east channel, VDD / VSS        6.31 / 9.33     7.63 / 11.43    19.36 / 16.05
west channel, VDD / VSS        3.87 / 5.39     6.22 / 7.65     8.49 / 15.14
top region, VDD / VSS          12.31 / 10.83   12.39 / 10.92   12.36 / 10.88
============================== =============== =============== ===============

So the solver's one node accounts for the partitions' 20 to 24 mV, but with the partitions'
current where their own run draws it the top still misses its share at both ends of the die.
That drop is the design's.

Grid trials
-----------

Two changes were tried on the same database, with the partitions by their profile. The bump
columns were added to a copy of the inputs by hand, and the wider M8 was drawn in the session
before the solve (``IR_GRID=scripts/ir_trial_m8.tcl``):

==================================================== =============== ===============
trial                                                VDD             VSS
==================================================== =============== ===============
none                                                 2.77%           2.29%
bump columns more at the ends (VDD at 849.88 um,     1.77%           1.55%
VSS at 5.08 and 847.48 um), five points a bump
M8 straps 4.8 um wide instead of 1.6                 1.70%           1.75%
M8 at 4.8 um, pins cut 10.8 um                       1.38%           1.38%
M8 at 4.8 um, pins whole (sign-off's model)          2.63%           2.64%
==================================================== =============== ===============

The bump columns need a change of the bump array and so of the configuration's sources, which
this run did not make. The wider M8 is a change of the grid alone: M8 carries the current
along the die past the last bump columns, and M8 and M9 hold no signal wires. It is proposed in
``flow/loughor_svd/pdn.tcl`` (``-width 4.8``, spacing and pitch unchanged), not yet built.
``scripts/ir_trial_m8.tcl`` stands in for it by growing each M8 strap upward with the vias
as they are; pdngen would give the wider straps larger via arrays, so the trial's figure is on
the high side. Sign-off's own model would still read 2.63% and 2.64% on it, at the partitions'
nodes.

Checks of the estimate
----------------------

``ir_inputs.py --selftest`` refused 12 of 12 bad inputs and accepted the good one. The
estimate itself failed on each bad input tried::

    FAIL top_ir_estimate: no net VDDX in loughor_svd
    FAIL top_ir_estimate: no build/ir/bad/none/inputs.tcl
    FAIL top_ir_estimate: no current profile build/ir/bad/noprofile/profile_svd_partition_VDD.tsv
    FAIL top_ir_estimate: 1 of 190991 powered instances are not in the database
    FAIL top_ir_estimate: no M9 wire of VDD under the source M9 1.0 1.0
    FAIL ir_inputs: no sign-off report build/ir/bad/nowhere/svd_partition/report.json for svd_partition

A first profile run stopped in the solver (signal 11) on load cells made in the database
without LEF, and the target printed ``FAIL top_ir_estimate: loughor_svd VDD stopped``; the
loads are now read as LEF. A first cut run had also cut the SRAMs' pins, because the script
took every block master; it now cuts only the configuration's hardened blocks.

Not checked
-----------

The profile holds the partition's pins at the supply, as the partition's run does, and the
top's model leaves out the partition's M5 straps between its pins. The SRAMs' power rests on
their typical-only views, so every figure here is an estimate. The proposed M8 was not built,
and the DRC of its wider via arrays is not known. Each top solve took about a minute a rail,
the partition's under half a minute.

Bump map to the die's ends
--------------------------

The profile run put the worst drop past the ends of the bump lattice, whose last VDD column
stood 56 um from the east edge and first VSS column 48 um from the west edge. The proposed
4.8 um M8 cannot be built: pdngen stops on the layer's width limit::

    [ERROR PDN-0107] Width (4.8000 um) specified for layer M8 is greater than maximum width (2.0000 um).

At the largest width, 2.0 um, the estimate read 2.50% VDD and 2.16% VSS, still over. M8 stays
at 1.6 um, and ``bump_sources.py`` instead adds a VDD column at the west edge and a VSS column
at the east edge, on the straps of their own rail and 21.6 um from the other rail's end bumps,
so that each rail's bumps reach both ends of the die (60 bumps a rail, from 57). On release-2's
routed top and power run, with the new ``[power.sources]``:

=================================== ============ ============
model                               VDD          VSS
=================================== ============ ============
pins whole (sign-off's model)       3.37%        3.29%
pins cut into 10.8 um pieces        1.77%        1.56%
partitions by their current profile 1.77%        1.55%
=================================== ============ ============

The worst point moved to the pending table's SRAMs in the top region. The new map has not been
through a sign-off run, and the row ``loughor_svd:ir`` in ``signoff/pending`` is a 'tool:' row
again, with these figures.
