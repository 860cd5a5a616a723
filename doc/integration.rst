Integration notes
=================

The node is delivered as one hardened block, ``loughor_svd``, of 862.719 x 148.36 um. It
holds four placed copies of the hardened partition ``svd_partition`` and four SRAM macros of
its own, routes its signals on M2 to M7 and carries its supply on M8 and M9. Every functional
port is registered at its die edge. The release is release 1.0 (``make signoff`` at 580cf56,
RTL c262d83). The clock, IR and open-item figures in these notes come from its routed databases.
The pin positions, the port budgets of the Liberty views, the views' slacks and the bank
record were measured on release-2's databases (``make signoff`` at aa469f8, RTL e0d6f6a),
and have not been measured again on release 1.0, which was built by the same floorplan scripts
on a die 0.011 um wider. Timing that rests on the SRAMs' typical-only views or on the
partition's abstract is marked as an estimate.

Outline and pins
----------------

The die spans (0, 0) to (862.719, 148.36) um and the core (1.08, 1.08) to (861.624, 147.15)
um. Pins sit on the die edge. The table gives the span of each group's pin centres in the
routed database.

======= ====================================================== ====== ==========================
edge    ports                                                  layer  span (um)
======= ====================================================== ====== ==========================
west    ``west_in_*``, ``west_out_*``                          M4     y = 67.596 to 97.260
east    ``east_in_*``, ``east_out_*``                          M4     y = 67.404 to 95.916
north   ``clk``                                                M5     x = 431.340
north   ``pclk``, ``rst_n``, ``presetn``, ``est_*``,           M5     x = 367.020 to 495.948
        ``apb_*``, ``scan_en``, ``test_mode``, ``scan_in``,
        ``scan_out``
south   ``wm_*``                                               M5     x = 391.404 to 462.732
======= ====================================================== ====== ==========================

``clk`` enters at the middle of the north edge. The other north pins lie over the top region
between ``u_part1`` and ``u_part2``, and the weight memory pins within 40 um of the middle of
the south edge. No signal is routed above M7, and M8 and M9 carry only the supply. The
placement of the partitions and SRAMs inside the block is given in :doc:`floorplan` and in the
bank record below.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are its M9 straps. The
abstract draws each strap in abutting pieces, cut midway between the vias that feed it from
M8, and the partition's abstract its M6 straps likewise at their vias from M5; the pieces
cover the straps.

========= ===== ======================================================================
rail      layer pins
========= ===== ======================================================================
``VDD``   M9    40 straps of 1.6 um, from y = 1.071 to 147.159 um, centres at
                x = 7.48 + 21.6 k um (k = 0 to 39)
``VSS``   M9    40 straps of 1.6 um, the same length, centres at x = 5.08 + 21.6 k um
========= ===== ======================================================================

Beneath the pins, M8 straps of the same width and pitch form a mesh with the M9 straps, and
M7 straps of 0.544 um at a 10.8 um pitch cross the whole die from south to north. Over each
partition the M7 straps meet the partition's own supply pins, 23 M6 straps a rail of 0.288 um
at a 5.4 um pitch across the partition's core, through vias at a cut pitch of 0.34 by 0.08 um. The top's
standard cells have the partition's grid of M1, M2, M5 and M6, and each SRAM a macro grid of
M5 straps over its M4 rails (see :doc:`floorplan`).

The chip's grid must land on the M9 straps. The drop figures of the design assume micro-bumps
with 16 um pads on a 43.2 um lattice for each rail, on every second M9 strap of the rail:

========= ========================================= ======================== =======
rail      bump columns                              bump rows (y, um)        bumps
========= ========================================= ======================== =======
``VDD``   x = 29.08 + 43.2 k um (k = 0 to 18)       29.08, 72.28, 115.48     57
``VSS``   x = 48.28 + 43.2 k um (k = 0 to 18)       48.28, 91.48, 134.68     57
========= ========================================= ======================== =======

The nearest bumps of the two rails are 27 um apart. A coarser array misses the top's share of
2% of the supply, because M9 is thin. On this lattice the project's estimate of the static drop
(``make top-ir-estimate``, release 1.0) gives 1.73% (12.08 mV) on ``VDD`` and 1.51% (10.56 mV)
on ``VSS``, with each partition drawn by the current profile of its own sign-off run. Sign-off's
own drop check did not run on release 1.0 (see the open items). With the held clock buffers
tied to the supplies it reads 1.77% on ``VDD`` and 2.85% on ``VSS``, the ``VSS`` figure at a row
of clock buffers below a pending-table SRAM, which is an open item. Sign-off gives the block 176.5 mW at TT over the steady
state of the bench's workload run (release 1.0), an estimate that rests on the SRAMs'
typical-only views.

Clocks
------

============ =========== =============================================== ==============================
clock        pin         period                                          relation
============ =========== =============================================== ==============================
``clk``      north, M5   904.2 ps (1105.92 MHz) in func, 10 ns in shift  core clock of every chip of
                                                                         a chain, one frequency
                                                                         reference
``pclk``     north, M5   10 ns (100 MHz)                                 asynchronous to ``clk``
============ =========== =============================================== ==============================

The port budgets below count from the mean clock arrival at the port registers, so a parent
sees them shifted by the block's insertion delay. The partitions' clock pins count among the
top's port registers with the insertion of the partition's view.

========== ============================== ======== ======== ======== ===================================
clock      registers                      SS (ps)  TT (ps)  FF (ps)  source
========== ============================== ======== ======== ======== ===================================
``clk``    top, all registers (mean)      719.5    535.9    433.0    sign-off report, release 1.0
``clk``    top, port registers (mean)     729.8             449.6    clock report, release 1.0
``pclk``   top, all registers (mean)      67.0     49.7     39.8     sign-off report, release 1.0
``pclk``   top, port registers (mean)     67.0              39.8     clock report, release 1.0
``clk``    partition, all registers       309.0    231.5    187.8    sign-off report, release 1.0
``clk``    partition, port registers      306.5             183.9    clock report, release 1.0
========== ============================== ======== ======== ======== ===================================

The SRAMs' clock pins load the ``clk`` trees with their typical-only view, so the ``clk``
figures are estimates at SS and FF. At the port the same insertion appears in the block's Liberty view. The
table gives the range over each interface's ports in the hand-off Liberty at SS and FF, for
clock-to-output at a load of 10 fF, referred to the edge at the clock pin.

=================== ======== ================ ================ =============================
interface           clock    setup (ps),      hold (ps),       clock to output (ps),
                             SS / FF          SS / FF          SS / FF
=================== ======== ================ ================ =============================
chain inputs        ``clk``  -368.4 / -267.6  522.4 / 343.9
chain outputs       ``clk``                                    760.7-798.8 / 462.5-484.5
estimator inputs    ``clk``  -446.8 / -295.4  559.9 / 349.3
``est_ready``       ``clk``                                    861.4-867.8 / 508.6-509.8
``wm_ready``        ``clk``  -270.0 / -201.4  511.2 / 323.4
``wm_*`` outputs    ``clk``                                    775.4-847.3 / 474.6-504.8
APB inputs          ``pclk`` 362.4 / 213.1    19.4 / 17.9
APB outputs         ``pclk``                                   192.6-237.5 / 106.5-123.9
=================== ======== ================ ================ =============================

The setup column gives the largest setup time of the group and the hold column the largest hold
time. A negative setup time means that the data may arrive after the edge at the pin. The
Liberty view rests on the partition's abstract and the SRAMs' typical-only views, so every figure
of this table is an estimate.

Port budgets
------------

The reference edge is the mean clock arrival at the port registers. The input figure is the
latest time after it at which an input may arrive, and the output figure is the time that the
receiver needs before the next edge. Every ``-min`` delay is 0, so an input may change from the
reference edge on, and an output changes no earlier than that edge. The budgets assume inputs
driven by ``BUFx4_ASAP7_75t_L`` and 10 fF on every output, and are derived in :doc:`constraints`.

=================================================== ======== ============ =============
interface                                           clock    input (ps)   output (ps)
=================================================== ======== ============ =============
chain (``west_*``, ``east_*``)                      ``clk``  500          500
estimator (``est_*``)                               ``clk``  320          320
weight memory (``wm_*``)                            ``clk``  360          360
APB (``apb_*``)                                     ``pclk`` 4000         4000
scan chains 0 to 18, ``scan_en``, ``test_mode``     ``clk``  361.7        361.7
scan chain 19                                       ``pclk`` 4000         4000
every port, shift mode                              either   4000         4000
=================================================== ======== ============ =============

Paths from ``rst_n`` and ``presetn``, which are asserted asynchronously, are bounded to one
``clk`` period (904.2 ps) with no hold check. Paths between ``clk`` and ``pclk`` meet
only in the register bridge and carry the same bound. The chain links have no back-pressure,
and each chip passes a partial or full word on four cycles after it arrives.

Bring-up and reset
------------------

The core-side settings are flops of the ``clk`` domain that only ``rst_n`` clears. Every setting
except ``RUN`` takes a write only while ``RUN`` is 0, and a ``CTRL`` write while ``RUN`` is 1
changes ``RUN`` alone.

=============== ============= ======= ================================================================
setting         field         reset   rule
=============== ============= ======= ================================================================
``RUN``         ``CTRL[0]``   0       set last; setting it starts a restart, clearing it drops every
                                      slot and stops the estimator and chain ports (see :doc:`interface`)
``POSITION``    ``CTRL[2:1]`` 0       0 single, 1 head, 2 middle, 3 tail, from west to east
``LEAD``        ``CTRL[7:4]`` 9       (LEAD - 1) x F > T + S + 2, and the same on every chip of a
                                      chain
``THRESH``      0x008 [4:0]   10      the same on every chip of a chain
``NULL_LEVEL``  0x00C [31:0]  16      the same on every chip of a chain
``SWEEP_LIMIT`` 0x010 [4:0]   10      1 to 31 (a write of 0 stores 1), the same on every chip
=============== ============= ======= ================================================================

The chips of a chain must hold the same ``THRESH``, ``NULL_LEVEL`` and ``SWEEP_LIMIT``,
because their decisions must agree bit for bit, and the same ``LEAD``.

1. Run ``clk`` and ``pclk``, hold ``rst_n`` and ``presetn`` low, then release them in either
   order. Both are released through a two-stage synchronizer in their own domain. The top-level
   testbench holds both for eight ``pclk`` cycles and releases ``presetn`` first. Until a
   chip's synchronized ``rst_n`` has acted at a ``clk`` edge its outputs are undefined, and a
   running neighbour may take a chain word from them. The restart word that the chip sends
   when its ``RUN`` is set follows on the same link and ends whatever such a word started.
2. Poll ``CORE`` (0x028) until bit 0 reads 0. Until then a core-side access completes in its
   first access cycle with ``apb_pslverr`` and reads 0.
3. Write ``THRESH``, ``NULL_LEVEL`` and ``SWEEP_LIMIT``, then ``CTRL`` with ``RUN`` at 0 and
   the chip's ``POSITION`` and ``LEAD``. Read them back.
4. Write ``CTRL`` with ``RUN`` at 1 and the same ``POSITION`` and ``LEAD``, since a write while
   ``RUN`` is 0 also takes those fields. The chip sends restart both ways, waits out its quiet
   time of 4,096 cycles, takes part in the group agreement and then loads frames. ``STATUS``
   bit 2 shows the quiet time and bit 3 the agreement.

A chip whose ``RUN`` is 0 sends nothing and drops every word it receives. Setting ``RUN``
sends restart to both neighbours, and every chip that receives restart starts its quiet time
again, so a chain agrees after the last of its chips has set ``RUN``. ``presetn`` alone clears
the APB side and leaves the core running with its settings. ``rst_n`` alone returns the
settings to their reset values, so ``RUN`` is 0 and the chip must be brought up again from
step 2. Its ``RUN`` rise then restarts the chain. ``presetn`` must be held low across at least
two ``pclk`` rising edges. A shorter pulse leaves the held request as it was, and a core-side
access that comes before the core side has acknowledged that request completes with
``apb_pslverr``. An APB access whose setup phase is in the
first ``pclk`` cycle after ``presetn`` rises takes one wait state more than at other times
(see :doc:`registers`).

Group lead
~~~~~~~~~~

After a restart the chips of a chain agree on the first frame group ``G``. Each chip's own next
group is the last group it has seen start since its restart plus ``LEAD``. The head sends sync
with that value, each middle chip and the tail raise the received value to their own next
group (serial number comparison over 16 bits), and the tail takes the result as ``G`` and
answers start(``G``). A chip that takes start(``G``) after the frame of ``G`` has begun there
restarts, so the start must return to every chip within ``LEAD`` - 1 frames. ``LEAD`` must meet

    (LEAD - 1) x F > T + S + 2

where F is the shortest frame time in cycles (512 at full estimator rate, a 512-word frame at
one word a cycle), T the chain's round trip in cycles from the head's sync to the start's return
to the head, and S the largest skew in cycles between two chips' starts of one frame group.

The reset value 9 gives 8 x 512 = 4,096 cycles, so it covers T + S up to 4,093 cycles. That is
every round trip below the quiet time of 4,096 cycles with some skew left. At the 3,500-cycle
round trip of the requirements it leaves 593 cycles for frame skew. The cost is up to ``LEAD``
frames discarded after every restart, about 4,600 cycles at full rate with the reset value. A
smaller value is allowed, but every agreement of a chain whose T + S is too long for it ends in
a restart, as with the fixed lead of two of RTL e0d6f6a (at most 1,024 cycles at full rate,
which a four-chip chain with the 3,500-cycle round trip never meets). A single chip
takes the first frame after its quiet time as ``G`` and does not use ``LEAD``. The rest of the
agreement is described in :doc:`chain_protocol`.

The views of release 1.0 and the bank record in these notes come from RTL c262d83, which has
``LEAD``.

Restarts and the streams
~~~~~~~~~~~~~~~~~~~~~~~~

A restart drops every matrix in the node on every chip of the chain. It follows a ``RUN`` rise,
a watchdog, a group gap, an unexpected chain word, the head's start timeout, a late start or a
received restart word, and each restart event counts once in ``RESTARTS``.

=============== ==================================================================================
stream          effect of a restart
=============== ==================================================================================
estimator       The frame in progress is dropped, and frames are accepted and discarded until
                the agreed group ``G``, which is loaded as matrix 0. Group numbers of
                consecutive frames must increase by one, because a group gap restarts the
                chain.
weight memory   The word on offer is held until it is taken, and no further word of that matrix is
                sent. The next word with ``wm_first`` starts a new matrix, so the weight memory must
                discard an incomplete one. The first matrix out after the restart is that of
                group ``G``.
=============== ==================================================================================

Kit set-up
----------

``scripts/kit_setup.py`` writes the run-time memory kit. It reads every ``*.sv`` and ``*.v``
file of the RTL folder (``--rtl``, default ``rtl``), line comments removed, and lists the
``fakeram`` macros instantiated there, which are ``fakeram7_128x64`` and ``fakeram_256x64``. It stops with an
error if the RTL instantiates the withdrawn ``fakeram_256x128``, if it finds no macro, if the
platform (``--platform``, default ``$FLOW_HOME/platforms/asap7``) has no LEF or NLDM Liberty for
one, or if a copied view names the withdrawn macro.

Of the 18 memories installed with the platform, only the two instantiated macros enter the list,
so the withdrawn ``fakeram_256x128`` and every other installed memory are left out. The script
copies their LEF and Liberty into ``lef/`` and ``lib/`` of its output folder (``--out``, default
``build/flow/kit``), leaves a copy whose content is unchanged alone so that its time stamp holds,
and removes every other file from those two folders. It writes ``memories.txt`` (macro, LEF,
Liberty) and ``memories.mk`` (``KIT_MACROS``, ``KIT_LEF_<macro>``, ``KIT_LIB_<macro>``).

Each level's ``config.mk`` includes ``$(KIT_DIR)/memories.mk``, so the flow reads only those
copies. ``make flow-kit`` runs the script with ``--out $(FLOW_KIT)`` and passes ``KIT_DIR`` to the
flow, and both levels' synthesis depends on it. An integration that runs its own flow runs the
script first with ``--out`` naming its kit folder, and points ``KIT_DIR`` at that folder.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views`` from the final routed
databases of the flow folder ``VIEWS_WORK`` (default the project's own), and ``make signoff`` runs
it beside the sign-off runs. Each tool step runs in its own OpenROAD session.

=================================== ============================================================
view                                made by
=================================== ============================================================
``LEVEL.gds``                       the flow's final GDS. The top's already holds the partitions'
                                    layout merged by the flow. The kit's SRAMs have no layout, so
                                    their cells are empty in both files.
``LEVEL.lef``                       ``write_abstract_lef -bloat_occupied_layers`` on the routed
                                    database
``LEVEL_slow.lib``, typ, fast       ``write_timing_model``, one corner a session, from the func
                                    SDC without drivers (``ABSTRACT_VIEW``), with ``test_mode``
                                    held at 0, ``scan_en`` free, propagated clocks and the
                                    hand-off SPEF. The top's is written against the partition's
                                    hand-off Liberty, and keeps only hold arcs on ``scan_en``,
                                    whose setup the flow's SDC leaves untimed.
``LEVEL_slow.insertion``, typ, fast the mean clock insertion of the level's registers from its
                                    clock pin, in ps, written in the same session as the
                                    Liberty view. The view gives only the earliest and latest
                                    insertion, and the level above times the clock pin to this
                                    mean.
``LEVEL.v``, ``LEVEL.pg.v``         ``write_verilog`` without and with supply pins, physical-only
                                    cells removed
``LEVEL_slow.spef``, typ, fast      one extraction with the kit's rules, written once for each
                                    corner, since ASAP7 has a single set of extraction rules
``LEVEL_func.sdc``, shift           the mode's SDC as sign-off reads it, written by ``write_sdc`` on
                                    the routed database with the slow and fast corners and the
                                    hand-off SPEF, so that each port delay names its reference pin
``manifest.txt``                    every file with its size in bytes; the target fails if an
                                    expected view is missing or empty
=================================== ============================================================

The corners are SS (slow), TT (typ) and FF (fast). In release 1.0, ``make signoff`` wrote the 24
views in 10.4 minutes. The comparisons and slacks below were made on release-2's views (8.0
minutes) and were not repeated on release 1.0, whose supply netlist of the top leaves 896 clock
buffers' supply pins open (see the open items). The partition's Liberty and LEF are the same, byte for byte,
as the views that the top was built and signed off with. Both levels' netlists without supply
pins equal the flow's, and the top's with supply pins equals sign-off's. The SPEF equals the
flow's final extraction but for its date. Timed in ``sta`` from the hand-off netlist,
SPEF, func SDC and, for the top, the partition's hand-off Liberty, the views give these slacks.

=============== ============ ===================== =====================
level           check        hand-off views (ps)   sign-off (ps)
=============== ============ ===================== =====================
``loughor_svd`` setup, SS    -51.34                -51.339
``loughor_svd`` hold, SS     -12.35                -12.353
``loughor_svd`` setup, FF    +189.45               +189.767
``loughor_svd`` hold, FF     -5.58                 -5.347
partition       setup, SS    +6.57                 +6.573
partition       setup, FF    +208.63               +209.402
partition       hold, FF     -0.63                 +0.020
=============== ============ ===================== =====================

The written SDC has one reference pin for each port delay, the register nearest the mean at
both corners, where sign-off picks one for each corner. With the source SDC read in the same
``sta`` run at FF, the partition's worst setup path, a port path, reads +209.83 ps, 1.2 ps more
than with the written one. Its worst hold path at FF, a scan input path between two registers,
reads -0.54 ps with the source SDC, so the rest of that difference lies between ``sta`` on the
netlist and sign-off's own run. It was not traced further. The top's figures rest on the
partition's abstract and every figure on the SRAMs' typical-only views, so all of them are
estimates.

Bank record
-----------

Slot ``s`` of a partition lives in bank ``s mod 4``. Each bank has macro A (``g_macro[0]``),
which holds row pairs 0 to 3 (rows 0 to 7 of the partition's 16), and macro B (``g_macro[1]``),
which holds row pairs 4 to 7 (rows 8 to 15), for every column of the bank's four slots, at
address ``{s[3:2], column, row_pair[1:0]}``. Partition ``P`` holds rows ``16P`` to ``16P + 15``
of the chip's 64. The pending table spreads each of its 128 entries, one for each slot and pair
index (entry 8 x slot + pair), over the three ``fakeram7_128x64``. An entry holds four 40-bit
fields (alpha, beta, gamma re, gamma im), and macro ``m`` holds bits ``64m + 63`` to ``64m`` of
the line. The norm table holds the norm and null flag of every column of every slot in one
``fakeram_256x64`` at address ``{slot[3:0], column}``.

The table is generated by ``make bank-record`` from the routed databases of both levels. It
gives each macro's lower-left corner and orientation in the top's coordinates, the partitions'
macros as their placed copies in ``u_part0`` to ``u_part3``. The generator fails when a bank has
a missing or extra macro, or one of the wrong master. The table below is release 1.0's. On
release-2's databases the positions and orientations agreed with the macro instances in the
top's merged GDS, and that comparison was not repeated on release 1.0, whose top SRAMs sit
5 nm further east. ``u_part2`` and ``u_part3`` are mirrored (MY),
so their macros A are R0 and their macros B MY.

.. include:: bank_record.rst

Open items
----------

The items of sign-off that are not met stand in ``signoff/pending``. For release 1.0 they are:

==================== ===========================================================================
item                 state in release 1.0
==================== ===========================================================================
top hold             -12.7 ps at FF in both modes, 36 chain port input registers (31 of them
                     ``u_east_port/word``), which keep under 40 ps of setup; setup and hold pass
                     at SS and TT
top supply nets      896 clock buffers without supply nets in the database and in the supply
                     netlist (``loughor_svd.pg.v``), which fails sign-off's grid check; fixed
                     in the flow after the release (``flow-top-supply``)
top IR drop          not run in sign-off for the same reason; with the buffers tied, 1.77% on
                     ``VDD`` and 2.85% on ``VSS`` against 2.0%, at a row of clock buffers below
                     the pending SRAM ``g_macro[1]`` (supply-signoff-1)
flat timing          hold -34.9 ps at FF across both levels, the chain input paths above with a
                     reference register inside ``u_part0``
top floorplan        5 output port registers in the south channel beside ``u_part1``
==================== ===========================================================================

The SRAMs of the kit have no layout and typical-only timing, so their GDS cells are empty and
every slack is an estimate.
