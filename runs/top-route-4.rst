top-route-4: the partition rebuilt again, and the top from synthesis to GDS
=========================================================================

The machine was replaced again, so the partition was rebuilt from the committed flow
(part-rebuild-2) and the top run from synthesis through routing (RTL of e0d6f6a, flow of
38271c7 and later). Partition stages ran on 10 threads, the top's on 4 to 10. Figures rest
on the partition's abstract and the SRAMs' typical-only views, so they are estimates.

Partition (part-rebuild-2)
--------------------------

``make flow-part-place``, ``-cts``, ``-route``, ``-final`` and ``flow-part-views`` took
60 minutes on this machine (placement with synthesis 10, tree 3.5, route 23, clock and slew
repair with GDS 22, views 1.3), against 1 h 53 min on the machine of part-rebuild-1, with
the same figures: setup +6.6 ps at SS, hold +3.3 ps at FF, 0 routing markers, worst clock
pin slew 54.6 ps. ``signoff run signoff/svd_partition.toml`` then gave::

    SIGNOFF PASS svd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

in 10 minutes, with ``setup_slack_ns=0.006573`` and ``hold_slack_ns=2e-05``.

Top on the partition's tree views
---------------------------------

To start the top before the partition was routed, its views were written from the
partition's tree database (``4_cts``) and the top was synthesized, placed and given a tree
on them. The LEF of those views equals the final one line for line, but their clock
insertion did not: ``max_clock_tree_path`` was 230.7 ps at SS in the tree views and
351.4 ps in the final ones (the partition's route, clock repair and extracted wires come
after ``4_cts``). A top tree balanced to the tree views would clock the partitions' flops
about 120 ps after its own, so the tree was built again on the final views before global
routing, and only that second tree was routed. The early start therefore served placement
only.

Placement (``3_place``, tree views): 76.1% utilization of the top's rows, SLVT 17.8%, worst
setup slack -66.8 ps (TNS -1.56 ns) with ideal clocks. ``make flow-top-check`` failed one
item: the flop ``sum_data_q[4]``, the head of scan chain 16, stands outside the top region,
in the channel towards its scan input port. Every other item passed, channels 9.96 to
12.00 um.

Tree
----

======================================= ======================= =======================
item (placement parasitics)             tree on tree views      tree on final views
======================================= ======================= =======================
port registers before delay buffers     -95.9 / -98.4 ps (SS)   -258.6 / -261.0 ps (SS)
delay buffers, west / east              4 / 4                   11 / 11
setup repair: endpoints, start          472, -69.0 ps           486
hold buffers                            339                     2,027
setup WNS after repair and Vt cap       -5.0 ps                 -3.1 ps
SLVT share                              17.1%                   16.8%
======================================= ======================= =======================

The scan chains were stitched again leaf by leaf after the tree (511 leaf nets of ``clk``,
8 of ``pclk``; chains of 2,792, 2,792, 2,790 and 77 flops). Hold repair added 339 and 2,027
buffers, against 8,660 in top-route-3, whose chains crossed the leaves.

``make clock-report CLOCK_LEVEL=loughor_svd`` on the second tree (placement parasitics)::

    corner clock flops  first   mean   last macros  first   last   skew ports   mean  worst  limit
    slow   clk    8376  671.4  704.9  738.6      8  626.0  711.0  112.6   489  698.2  -33.2   45.2
    fast   clk    8376  393.1  419.8  446.3      8  384.5  450.4   65.9   489  425.5  +23.5   45.2
    PASS clock_report: port registers within 5% of the period of their mean

The partitions' clock pins count there with their views' ``max_clock_tree_path`` added
(clock_report.py of 584afae); without it they stood 257 ps early, since the tree allows
for the partitions' own insertion.

``scripts/scan_shift.py`` on the first tree's database shifted a walking one and 2,792
random bits through all four chains (313 s), once it modelled the reset synchronizers'
flops with asynchronous clear and preset (4ded0f5).

Global route
------------

Three global routes of the first tree's database, without repair, compared layer reserves
(``grt_layers.tcl`` moves the channel cells first in each):

============================ =========== =========== =========== ============
reserve                      M2 demand   M3 demand   M4 demand   overflow
============================ =========== =========== =========== ============
0.10 on M2 to M7             427,011     287,507     284,740     0
M2 0.25, M3 0.15             386,224     281,136     314,971     0
M2 0.35, M3 0.25             346,383     273,453     343,649     0
============================ =========== =========== =========== ============

The last took 0.4% more wire and still had no overflow, in the channels too, so it went
into ``grt_layers.tcl`` (38271c7): top-route-3's first detailed iteration had left most of
its 40,218 markers on M2 and M3.

The routed run (second tree, final views): no overflow, 776,382 um of wire. Repair split
1,497 long nets with 2,522 buffers, then repaired setup from -192.2 ps to -12.7 ps (3
endpoints, at the pending table's SRAM address) and hold with 11 buffers, 33 minutes in
all:

===================================== ==================== ====================
item (global-route parasitics)        top-route-3          top-route-4
===================================== ==================== ====================
setup WNS at SS                       -129.0 ps            -17.4 ps
setup TNS at SS                       -8.97 ns             -0.103 ns
hold WNS at FF                        +4.2 ps              -4.7 ps
cells                                 66,421               59,087
SLVT share                            not read             17.5%
===================================== ==================== ====================

Detailed route
--------------

Detailed routing ran on 10 threads beside other runs. Its first iteration took 19 minutes,
peaked at 18.2 GB and left 24,862 markers (top-route-3: 40,218 after 55 minutes), still
mostly M2 end-of-line keep-out (6,108) and M2 and M3 shorts and rechecks:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    294      0    171      0     75      0      9      0
    EOL                  0   1073      0    250      0    196      0     28      0     16      0      1
    Metal Spacing      150    496      0   1423      0    709      0    130      0     68      0      1
    Recheck             22   3858      0   2444      0    616      0    199      0     33      0      1
    Short                0   1918     94    942     32    834     32    175     15    173      3      2
    eolKeepOut           0   6108      0    919      0   1037      0    240      0     72      0      3

The following iterations left 4,243, 3,519, 490, 203, 91, 21, 15, 15 and 0: the top's first
detailed route without a marker, in 1 h 59 min (peak 20.5 GB). Fill, the final report and
the GDS merge with the partitions' GDS took 6 minutes more. The flow's final report, with
extracted parasitics at each corner::

    worst setup slack at slow: -85.1 ps
    worst hold slack at fast: -5.8 ps
    tns max -1825.5
    tns min -27.9

Sign-off
--------

``signoff run signoff/loughor_svd.toml`` on this database and GDS took 26 minutes::

    SIGNOFF FAIL loughor_svd (not signed off): 14 passed; failed: rtl, placement, grid, routing, power, drc, lvs, corners, parasitics, clocks, levels; open: size, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Each of the eleven failed checks failed on one item only: a pending row under which nothing
failed any more (the rows written before the top was routed, and the ``rtl`` row of the
three flops that e0d6f6a removed). So rtl, placement, grid, routing, power, drc (the
partitions merged), lvs, corners, parasitics, clocks and levels passed on their figures,
and the rows went. What stays open:

* slack: setup -85.1 ps at SS, 98 of 17,921 endpoints, TNS -1.84 ns, worst from
  ``u_regs/chain_head`` to ``u_east_port/out_data[13]``: the chain position flop drives both
  far-edge output multiplexers (-17.4 ps at global route, so routing added about 68 ps on
  these long nets); hold -4.1 ps at FF (8 endpoints, -13.0 ps in all) and -0.6 ps at TT, from
  the input port ``est_data[18]`` into ``u_load/in_data[18]``;
* ir: 3.38% VDD at ``u_part0`` and 3.30% VSS at ``u_part3`` against 2%, with the solver's
  reading of a block's pins ('tool:' row, tried again as asked);
* electrical: ``scan_out[19]`` meets logic with no buffer between;
* size: 45,845 cells of the top's own logic against at most 42,000;
* record: no row yet in ``runs/signoff.csv``.

With those rows removed, ``signoff run signoff/loughor_svd.toml --record`` (23 minutes)
wrote the top's 18 figures to ``runs/signoff.csv`` and gave::

    SIGNOFF OPEN loughor_svd (not signed off): 25 passed; open: size, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures: 50,880 cells synthesized, die 127,990 um2, cell area 8,565.9 um2, wire
678,560 um, power 177.49 mW, 36,382 timed endpoints.

Own scripts
-----------

Run by hand on the databases above, not through ``make signoff``:

============================= ============================================================
script                        result
============================= ============================================================
``make flat-timing``          SS func setup -85.1 ps (TNS -1.98 ns); SS shift +5,259.9 ps;
                              FF func and FF shift hold -6.3 ps (TNS -73.7 ps), worst from
                              ``est_data[18]``; FAIL
``make clock-report``, top    port registers +28.1 ps from their mean at SS, +45.0 ps at
                              FF, within 45.2 ps; PASS (extracted)
``make clock-report``,        +16.0 ps at SS, -11.8 ps at FF; PASS (extracted)
partition
``scan_shift.py``             top: 4 chains (2,792, 2,792, 2,790, 77 flops) shift on
                              ``6_final.odb`` (279 s); partition: 4 chains of 1,193 to
                              1,194 flops (180 s); PASS
``slvt_share.py``             top 17.5% (10,337 of 59,087), partition 28.9%; PASS
``check_no_withdrawn.sh``     no ``fakeram_256x128`` in either level's netlist, routed
                              database or GDS; PASS
``reset_xcheck.py``           23 control outputs known 20 cycles after release; PASS
``check_floorplan.py``        partition 0 failed; top 1 failed (``sum_data_q[4]`` outside
                              the top region, on the placement)
``make top-ir-estimate``      1.79% VDD, 1.61% VSS against 2.0%; PASS (estimate)
============================= ============================================================

The first flat-timing try stopped at SS in functional mode with a SPEF syntax error: the
functional and shift sessions of one corner, run side by side, wrote the same scratch copy
of the top's SPEF. Each session now has its own scratch folder, and the second try read
every file. Hold in flat timing is 2.2 ps worse than in the top's sign-off run, on the same
input port path.

Release run (``make signoff``), stopped
--------------------------------------

``make signoff FLOW_CORES=6`` started from a clean clone at 4ded0f5 at 17:33, beside the
runs above, at lower priority; at 18:09 the clone was fast-forwarded to 584afae, whose only
change was ``clock_report.py`` and its recipe, which the flow does not read. It built the
partition to GDS and views (about 85 minutes), and synthesized, placed, built the tree of
and globally routed the top on the final views (place 10, tree 11.5, global route 33
minutes). It was stopped at 19:44 as its detailed route began, because that would have run
beside the top's own detailed route on a 48 GB machine and could not end before the
session's runs had to stop. ``make signoff`` has therefore still not run end to end.

Its top, placed on the final views from the start, came out of global-route repair at
-97.9 ps at SS (TNS -9.09 ns, 163 endpoints), against -17.4 ps for the run above, whose
placement was made on the tree views. The worst endpoint there was the enable of the
pending table's clock gate (``u_pending/u_state_gate/u_icg/ENA``), whose clock arrives
early in a tree of about 700 ps insertion; that path was not read further. Hold was +8.3 ps
at FF.

CI trial 12
-----------

``.ci/run`` from a clean clone at 584afae, with an empty HOME, beside the top's detailed
route and a release run: 29 passed, 0 failed, 15.3 minutes.
