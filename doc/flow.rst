Implementation flow
===================

Both levels are built with OpenROAD-flow-scripts (ORFS) on the ASAP7 platform. The
partition ``svd_partition`` is built first and its views are read by the top
``loughor_svd``, which places it four times. Each level has its own folder under ``flow/``
with its ORFS configuration, constraints and hook scripts, and ``flow/common/`` holds the
hooks that both levels share. Every output goes under ``build/flow/``.

========================================= ====================================================
file                                      content
========================================= ====================================================
``flow/flow.mk``                          make targets, included by the project's Makefile
``flow/*/config.mk``                      ORFS settings of the level
``flow/*/func.sdc``                       functional mode constraints, also read by the flow
``flow/*/shift.sdc``                      scan shift constraints
``flow/*/macros.tcl``                     macro placement
``flow/*/pins.tcl``                       pin placement constraints
``flow/*/pdn.tcl``                        power grid
``flow/common/die_size.py``               die and core from the synthesized cell count
``flow/loughor_svd/outline.py``           the top's die held at its frozen outline
``flow/common/scan_swap.tcl``             scan flop swap
``flow/common/scan_stitch.tcl``           chain stitching by location
``flow/common/vt_cap.tcl``                SLVT share held under its cap
``flow/common/set_rc.tcl``                layer and clock wire parasitics for estimates
``flow/common/cts_sram_clocks.tcl``       SRAM clock pins off the net before the tree, and on
                                          the register tree after it
``flow/common/cts_outliers.tcl``          registers moved from trunk nets to leaf buffers
``flow/common/post_cts.tcl``              timing repair after the clock tree
``flow/common/post_grt.tcl``              Vt cap and report after the global-route repair
``flow/common/part_clock_eco.tcl``        clock repair of the routed partition: buffers beside
                                          far leaf registers, SRAM clock buffers off row ends
``flow/common/slew_swap.tcl``             SLVT drivers for pins over the slew limit after routing
``flow/loughor_svd/clock_leaf_eco.tcl``   clock leaves of the routed top moved to their registers
``flow/common/vt_eco.tcl``                threshold swaps on setup and hold paths of the routed top
``flow/common/hold_eco.tcl``              delay cells on the routed top's hold misses
``flow/common/supply_connect.tcl``        supply nets for the top's held clock buffers
``flow/common/final_timing.tcl``          final timing with the SPEF read for each corner
``flow/common/clock_report.tcl``          clock arrival and slack reports of the stages
``flow/common/abstract.tcl``              timing view and abstract of the partition
``flow/common/supply_pieces.tcl``         the abstract's supply straps cut at their vias
``flow/loughor_svd/abstract_refresh.tcl`` the partition's master in the routed top from its
                                          latest LEF, checked to cover the same shapes
``flow/common/placed_timing.tcl``         slow-corner timing report of a placed level
``flow/common/trunk_probe.tcl``           the top's own trunks' registers against the mean
                                          (``make flow-top-trunk-probe``)
``flow/common/picture.*``                 placement picture
``scripts/layout_picture.py``             routed picture from the GDS, M2 to M5 (``make flow-top-routed-picture``)
``flow/common/withdrawn_odb.tcl``         bad input for the withdrawn-macro check
``scripts/kit_setup.py``                  memory views and list for the flow
``scripts/check_floorplan.py``            floorplan and scan targets
``scripts/check_no_withdrawn.sh``         no ``fakeram_256x128`` in a list, netlist or database
========================================= ====================================================

Commands
--------

The targets are run from the project's root. ``FLOW_CORES`` (default 4) sets the thread
count of every OpenROAD step.

============================== ==================================================================
target                         action
============================== ==================================================================
``flow-kit``                   memory views and list in ``build/flow/kit``
``flow-part-synth``            partition synthesis
``flow-part-floorplan``        partition floorplan, macros, taps, power grid and scan swap
``flow-part-place``            partition placement, scan stitching and pins; a new die from
                               ``die_area.mk`` starts the floorplan again
``flow-part-cts``              clock tree and timing repair, from ``3_place.odb``
``flow-part-route``            global route with repair, detailed route and filler cells, from
                               ``4_cts.odb``
``flow-part-clock-eco``        clock repair on ``5_route.odb`` (``part_clock_eco.tcl``)
``flow-part-final``            clock repair, slew swap on ``5_route.odb`` (``slew_swap.tcl``),
                               final report at both corners and the GDS
``flow-part-timing``           slow-corner timing of the placed partition in both modes
``flow-part-picture``          picture of the placed partition
``flow-part-check``            floorplan and scan targets, and the withdrawn macro
``flow-part-views``            the partition's abstract and its slow, fast and typical Liberty
                               views, from ``VIEW_SOURCE`` (default ``6_final``)
``flow-part-clean``            removes the partition's build
``flow-top-*``                 the same for the top, which reads the partition's views
``flow-top-clock-eco``         clock leaves over the slew limit moved to their registers on the
                               top's ``5_route.odb`` (``clock_leaf_eco.tcl``), run by
                               ``flow-top-final`` first
``flow-top-eco``               threshold swaps on the top's ``5_route.odb`` (``vt_eco.tcl``), run
                               by ``flow-top-final`` before the final report
``flow-top-hold-eco``          delay cells on the hold misses left after the swaps
                               (``hold_eco.tcl``), run by ``flow-top-final`` after them
``flow-top-supply``            ties the held clock buffers to VDD and VSS
                               (``supply_connect.tcl``), run by ``flow-top-final`` after the
                               hold ECO
``flow-top-abstract-refresh``  the partition's master in the top's ``5_route.odb`` from the
                               partition's latest LEF (``abstract_refresh.tcl``), run by
                               ``flow-top-final`` last before the final report
``flow-top-after-route``       the stages of ``flow-top-final`` after routing, again from
                               ``5_3_fillcell.odb``
``flow-check-scripts``         syntax of every Tcl, SDC, Python and shell file of the flow
``flow-check-selftest``        the checks refuse a wrong layer, a missing database or netlist,
                               and a database with the withdrawn macro
============================== ==================================================================

A full run is ``flow-part-place``, ``flow-part-cts``, ``flow-part-route``,
``flow-part-final``, ``flow-part-views`` and then the top's targets, in this order. The
synthesis targets also write the level's ``die_area.mk`` (see :doc:`floorplan`).

ORFS writes ``results``, ``logs``, ``reports`` and ``objects`` for each level under
``build/flow/orfs``, with a database after every stage (``1_synth.odb`` to
``6_final.odb``). Each target runs the stages before it that are out of date. ORFS does
not track the hook scripts, so a changed hook needs the level's clean target first, or the
stage target of the stage that runs it (``flow-part-cts``, ``-route`` and ``-final`` always
run their stage again).

Kit set-up
----------

``scripts/kit_setup.py`` reads the RTL for the fakeram masters that it instantiates,
copies their LEF and Liberty views from the platform into ``build/flow/kit``, and writes
``memories.mk``, which each level's configuration includes. The withdrawn
``fakeram_256x128`` stops the script if the RTL names it, so its views never reach the
flow. ``scripts/check_no_withdrawn.sh`` checks the lists, netlists and databases of a run
for it.

Settings by stage
-----------------

============== ================================== ==================================================
stage          setting                            value and reason
============== ================================== ==================================================
all            ``CORNERS``                        ``slow fast``, the SS and FF lists with the SRAM views
all            ``ASAP7_USE_VT``                   LVT, RVT and SLVT; LVT first, so flops and clock
                                                  buffers are LVT
all            ``DONT_USE_CELLS``                 the platform's list (``*x1p*``, ``*xp*``, ``SDF*``,
                                                  ``ICG*``) and ``DFFHQx4``, which has no scan twin;
                                                  given on make's command line, because the
                                                  platform sets the variable unconditionally
synthesis      ``SYNTH_HDL_FRONTEND``             ``slang``
synthesis      ``SYNTH_HIERARCHICAL``,            1 and 0: modules keep their names, small ones too
               ``SYNTH_MINIMUM_KEEP_SIZE``
synthesis      ``ADDER_MAP_FILE``, ``SYNTH_ARGS`` empty and ``-noabc``, so that ABC maps the
                                                  arithmetic for delay
synthesis      ``CORNER``                         ``WC``, ABC maps against the SS views
floorplan      ``DIE_AREA``, ``CORE_AREA``        from ``die_area.mk``, see :doc:`floorplan`
floorplan      ``REMOVE_ABC_BUFFERS``             1; the placement repair buffers the nets again
floorplan      ``MACRO_PLACEMENT_TCL``            ``macros.tcl``, macros locked before the macro placer
floorplan      ``MACRO_ROWS_HALO_X``, ``_Y``      2 um around every macro
floorplan      ``MACRO_PLACE_HALO``               2 um; the macro placer is skipped, but it checks
                                                  each locked macro with this halo against the core
floorplan      ``PDN_TCL``                        ``pdn.tcl``
floorplan      ``POST_FLOORPLAN_TCL``             ``scan_swap.tcl``
place          ``POST_GLOBAL_PLACE_SKIP_IO_TCL``  ``scan_stitch.tcl``
place          ``PRE_IO_PLACEMENT_TCL``           ``pins.tcl``
place          ``PLACE_DENSITY_LB_ADDON``         0.20
place          ``GPL_ROUTABILITY_DRIVEN``         0 at the top: the partitions leave no horizontal
                                                  layer over them, which the placer's congestion
                                                  estimate counts as overflow, and its routability
                                                  loop did not converge in 15 minutes
place          ``POST_DETAIL_PLACE_TCL``          ``vt_cap.tcl`` (see below); at the top
                                                  ``region_hold.tcl`` first moves logic that
                                                  legalization pushed into a channel to the
                                                  nearest free sites in the top region
route          ``MIN_ROUTING_LAYER``,             M2 and M6 in the partition, M2 and M7 at the top
               ``MAX_ROUTING_LAYER``
all            ``LAYER_PARASITICS_FILE``          ``set_rc.tcl``: the platform's layer values, and
                                                  clock wires estimated as M5 (19 ohm/um) in place
                                                  of the platform's 51 ohm/um, since the tree is
                                                  routed on M4 and up
clock tree     ``PRE_CTS_TCL``                    ``cts_sram_clocks.tcl``, which takes the SRAM clock
                                                  pins off the net before the tree is built (see
                                                  below)
clock tree     ``CTS_BUF_LIST``                   ``BUFx12_ASAP7_75t_L`` only: one strong LVT buffer
                                                  throughout, so that every level has the same delay
                                                  and the Vt cap never swaps a tree buffer
clock tree     ``CTS_CLUSTER_SIZE``,              20 sinks within 30 um: leaves of 30 sinks over
               ``CTS_CLUSTER_DIAMETER``           40 um reached 75 ps of slew at SS, and sign-off
                                                  allows 60 ps at TT on every clock pin
clock tree     ``SKIP_CTS_REPAIR_TIMING``,        1 and ``post_cts.tcl``, which moves registers off
               ``POST_CTS_TCL``                   trunk nets (``cts_outliers.tcl``), reads the SDC
                                                  again once the tree is built, hangs the SRAMs on
                                                  the register tree, repairs the nets of held ports,
                                                  then repairs setup and hold, legalizes and holds
                                                  the Vt cap
clock tree     ``HOLD_SLACK_MARGIN``              10 ps; flat timing at the top read hold inside a
                                                  block 4 to 6 ps worse than the block alone
route          ``POST_GLOBAL_ROUTE_TCL``          ``post_grt.tcl``: the Vt cap after the repair on
                                                  global-route parasitics, and a timing report
final          ``POST_FINAL_REPORT_TCL``          ``final_timing.tcl``: the extracted SPEF read for
                                                  each corner, since the stock report reads it for
                                                  one, and timing, clock and slew reports
============== ================================== ==================================================

``FLOW_SDC`` names the level's ``func.sdc`` for ``post_cts.tcl``, because ORFS no longer
exports ``SDC_FILE`` at that stage. ``FLOW_SCAN_FREE`` leaves the scan enable free in the
flow's reading of that file (see :doc:`constraints`). In the partition's ``func.sdc`` the
test mode is held at 0 in every reading, because with it free the flow timed the path from
``rst_n`` through the test-mode reset multiplexer into the clock-gate enables at the
functional clock (-111 ps after the tree), which no mode has.

Scan insertion
--------------

``scan_swap.tcl`` runs at the end of the floorplan step. Each ``DFFHQNx`` flop becomes the
``SDFHx`` flop of the same drive strength and Vt, and its ``SE`` pin joins the
``scan_en`` port. The instance is deleted and created again under its own name, since odb
swaps only masters with the same pins. Flops with an asynchronous reset have no scan twin
and stay as they are; the step lists them. In the partition every flop is swapped, and at
the top the four flops of the two ``reset_sync`` instances stay as they are.

``scan_stitch.tcl`` runs after the first global placement, when every flop has a place. It
finds the clock port of each scan flop by tracing back from its clock pin through
buffers, inverters and clock gates, and gives each domain the chains that
``SCAN_CHAINS`` names for it (``clk 0 1 2 3`` in the partition,
``clk 16 17 18 pclk 19`` at the top). The flops of a domain are ordered in a snake through
horizontal bands of the core, four bands a chain, and cut into chains of equal length.
Chain ``k`` runs from ``scan_in[k]`` through each flop's ``QN`` to the next ``SI`` and
ends on ``scan_out[k]``. ``SDFH`` has only ``QN``, so the shifted data inverts at every
stage. The RTL ties ``scan_out`` low, and the tie cell is removed when the port is
connected.

At the top the chains are stitched a second time after the clock tree, leaf net by leaf
net, so that a hop between two flops does not take the skew between two far leaves as a
hold miss (``post_cts.tcl`` sets ``::scan_order`` to ``leaf``). The port buffers are in by
then. Up to f66eab0 the second stitch joined ``scan_out[k]`` to the new last flop's net
and ``scan_in[k]`` to the first flop's ``SI`` directly, and removed the port buffers of the
first stitch as unloaded: in top-route-4, ``scan_out[19]`` reached sign-off with no buffer
(the electrical check's ``port_buffers`` item). The second stitch now moves the old output
buffer to the new last flop, and feeds the first flop from the output of the buffer that
``scan_in[k]`` drives, and places a new ``BUFx2`` at the port where there is none.

At the top, ``SCAN_SYNC_FIRST`` names the first stages of the synchronizers
(``*_sync/stage1*``, the first flop of each ``sync_2ff``). The second stage is the one scan
flop whose ``D`` the first stage reaches through at most three gates, which covers the
inverter and the synchronous reset. It is stitched right after its first stage, so that
the first stage feeds nothing but its second stage, and no chain ends on either stage.

The clock gates are ``ICGx1_ASAP7_75t_R`` instances of the RTL, whose ``SE`` pin is
``test_mode``.

Checks
------

``scripts/check_floorplan.py`` opens a placed database in OpenROAD, reads the level's
settings through ORFS, and exits with 1 on any miss. It checks the die height and the
core area or die width against the rule of :doc:`floorplan` for the synthesized cell
count, the utilization (45 to 60% for the partition), the SLVT share (at most 32%), that
every instance is placed, the macro count, orientation and channels, that no standard
cell lies in a macro's halo, the edge, half and layer of every pin, the supply ports and
their layers, the routing layers, and that every scan flop is on exactly one chain of its
own clock domain, each chain running from its ``scan_in`` to its ``scan_out`` port, with
chains of a domain within 2% of each other. A missing database, configuration or
synthesis report also fails it. ``flow-check-selftest`` gives it a configuration with
``MAX_ROUTING_LAYER = M7`` and a missing database, and ``check_no_withdrawn.sh`` a
database with a ``fakeram_256x128`` and a missing netlist, and passes only if each is
refused for that reason.

The Tcl scripts and SDC files are checked for syntax by ``tclint`` (from PyPI), with the
line length rule left out.

Vt mix
------

ABC maps against all three Vt flavors and takes SLVT wherever it is fastest, so a netlist
comes out with more SLVT than the 32% that is allowed. ``vt_cap.tcl`` runs after detailed
placement (``POST_DETAIL_PLACE_TCL``), at the end of ``post_cts.tcl`` and after the repair
at global route (``post_grt.tcl``). It swaps
the SLVT cells with the most setup slack for their LVT twins, which have the same
footprint, in rounds of 500, until SLVT is at most ``SLVT_CAP`` (31%) of the standard
cells, and never swaps a cell with less than ``SLVT_SWAP_SLACK`` (40 ps) of slack. It takes
the worst slack from a path search, since the session's running figure goes stale after
``replace_cell``.

Clock tree
----------

TritonCTS builds the tree from ``BUFx12_ASAP7_75t_L`` with clusters of at most 20 sinks
within 30 um. It balances the branches behind the clock gates against the ungated registers
by delay buffers on the ungated trunk. Each clock gate drives a subtree of its own, so its
clock pin sits about 150 ps (SS) ahead of the registers. A path into a gate's enable has
that much less time, and the timing repair after the tree works on those paths first.

At the top, every buffer and inverter on a clock net is set dont-touch before the repair
after the tree and again before global route (``clock_dont_touch.tcl``). The repair's
threshold swaps otherwise reach the tree: at global route they had moved the root and the
19 delay buffers in front of ``u_pending/u_state_gate`` to SLVT, which brought that gate's
branch 79 ps ahead of the tree at SS and its enable path from -79.0 to -143.8 ps
(top-route-5).

The tree builder hangs a register that lies far from every cluster straight on a trunk
net. One such register in the bank channels saw 190 ps of clock slew, so
``cts_outliers.tcl`` moves every register found on a net that also drives buffers to the
nearest leaf buffer below that net, which keeps its clock gating.

``repair_design`` leaves the net of a port under case analysis alone, and the test mode
port, held at 0, drove its twelve loads across the core at up to 509 ps of slew.
``post_cts.tcl`` lifts the case analysis of each held input for one ``repair_design``
before the timing repair.

The tree builder would put the eight SRAM clock pins on a macro tree of their own, whose
latency nothing ties to the registers'. ``cts_sram_clocks.tcl`` takes them off the clock
net before the tree is built. Once it is built, ``post_cts.tcl`` gives each SRAM a
``BUFx12`` of its own, placed beside a buffer of the ungated register tree (the tap) and
fed from the tap's output. Taps are searched only below the SRAMs' own clock net and never
behind a clock gate, since a gated branch would stop the SRAM's clock. The tap is the one
whose arrival, plus an estimate of the new buffer and its wire, comes nearest to the
registers' mean less 50 ps at FF. Taps more than 170 ps ahead of the mean at SS are left
out. Four rounds of measurement correct the estimate of each SRAM.

The SRAMs are clocked early on purpose. The macro asks for 50 ps of hold on every input,
and its 74 inputs are driven straight from registers behind the bank's access gate. With
the SRAMs hung on the nearest leaf buffer of the tree, they were clocked 90 ps after the
registers' mean at SS, and hold repair inserted 5,683 buffers. Clocked about 60 ps (FF) to
90 ps (SS) ahead of the mean, they leave 93 input pins short of the 10 ps margin by 7 ps on
average, and hold repair inserted 1,556 buffers in all. The lead is bounded at SS by the
read data: the macro's clock-to-output is 196 ps at the early derate, and the read
register is clocked behind the bank's read gate.

At the top, the pending table's three SRAMs are clocked at the registers' mean instead
(``SRAM_CLOCK_LATE`` in the top's ``config.mk`` names them and the 50 ps). Their address
comes from the west port's word register at the far die edge, and it missed setup by 61 ps
with the 50 ps lead (top-place-5), while their read data had 104 to 142 ps to spare into the
chain's add. Their target is taken at SS, where that path binds. Taps high in the tree scale
differently between the corners, and with the target at FF the three SRAMs came 75 ps ahead of
the mean at SS and missed setup by 59.8 ps after the tree (top-cts-3).

The four partition clock pins leave the tree builder's nets once the tree is built, and each
gets a trunk of its own from the clock pin along the north channel, built and tuned like the
chain ports' trunks. The target of a trunk is the registers' mean less the partition registers'
mean insertion from their clock pin (281.3 ps at SS and 177.4 ps at FF in signoff-3), which
``abstract.tcl`` writes beside each timing view, so that the partition's flops meet the mean.
The view itself gives only the earliest and latest insertion, and with the latest (351.4 ps at
SS and 212.9 ps at FF) the partitions' registers stood 70 ps (SS) and 35 ps (FF) ahead of the
top's. Flat timing, whose mean takes in all four partitions, then took its port budgets from a
reference that much earlier (part-insertion-1). The tree builder had left the four pins 60 ps apart at SS, and
``u_part0/clk`` 46.3 ps from the port registers' mean against the 45.2 ps allowed (release-2).
In top-route-6 the trunks took 4 to 9 delay buffers and left every pin within 10.1 ps of its target
at both corners. Tree buffers that drove only a partition pin are removed.

Routing and final report
------------------------

Global routing keeps the platform's settings: a 0.25 adjustment on M2 to M6 and clock
nets on M4 to M6. At the top, hold fell by 22.4 ps at SS and 14.4 ps at FF from global route
(+10.0 and +9.1 ps) to sign-off (-12.4 and -5.3 ps) in release-2, which asks for a margin of
about 25 ps there. With 25 ps (``GRT_HOLD_SLACK_MARGIN``) the repair found 9,178 endpoints and
had placed 1,415 buffers after 30 minutes, at under one endpoint a second, and was stopped
(top-route-6a). The margin stays at 10 ps, and the routed top's hold ECO takes the shift.
Setup moved the other way in release-2, from -143.8 ps at global route to -83.2 ps routed
before the threshold swaps. Release 1.0 moved the opposite way, from -17.5 ps at global route to
-65.7 ps routed, so the shift is not a margin that global route can be judged by in either
direction. The threshold swaps carried both to setup met: +1.1 ps at SS in release 1.0, from 933
cells to SLVT in two passes. ``gated_ndr.tcl`` takes
the tree builder's double-spacing rule off every net at or below a clock gate before the top's
global route. Release-2's first detailed-route iteration left 24,724 markers, 13,377 on M2, almost
all in the top region and 5,400 of them in the 50 um square of the output buffer, whose 32 entry
gates had 64 nets under the rule. Every marker left after the fifth iteration sat there, and
iterations 6 to 11 took 79 of the 177 minutes with under 50 markers, on one or two threads.
With the rule off, release 1.0's top routed in 32 minutes on 12 threads (23,671 markers after
the first iteration, none after the seventh). ORFS then repairs slew, setup and hold on
global-route parasitics, and
``post_grt.tcl`` holds the Vt cap once more and writes ``5_grt_timing.rpt``. ASAP7 has no
antenna rules, so the antenna repair finds nothing. Detailed routing stops after 20
iterations (``DETAILED_ROUTE_END_ITERATION``), and filler cells close the rows. The
estimates of the repair at global route can leave a long net just over the slew limit
once it is routed (1.7 ps in part-route-3), so ``flow-part-final`` first runs
``slew_swap.tcl``, which extracts the routed nets and moves the driver of every pin over
its limit to the SLVT twin of the same footprint. That changes no wire. At the top, whose
long nets lose more, the repair at global route aims 20% under the limit instead
(``grt_layers.tcl``): a 97-pin reset net read 294 ps there and 375 ps routed (release-1).

At the top, the clock tree's buffers for the pending table's read clock stand in the channel
between ``u_normtab`` and the pending SRAMs, and some leaves drive registers on the far side
of an SRAM. In signoff-8 one leaf stood 28 um from its 16 ``read_fields`` registers, and
sign-off read 65.95 ps of clock slew at TT against 60 ps. ``flow-top-final`` therefore first
runs ``clock_leaf_eco.tcl`` (``flow-top-clock-eco``). Its find step extracts the routed top at
the typical corner (66.0 ps at the same pin) and lists every leaf net with a register clock
pin over 55 ps. The apply step moves each such leaf buffer to the middle of its sinks, so
that the long wire lies on the net above, which drives only buffer inputs, and the registers'
arrival moves by a few ps. It routes again the nets of the moved buffer and of every cell
within 4 um of it, and a pin that stops the router (DRT-1231) has its net routed again in
the next attempt, up to five. The check step fails on any pin still over 55 ps. The
partition's ``part_clock_eco.tcl`` is not used at the top, because its hold repair runs on
placement parasitics. On signoff-8's routed top these read -17.4 ps of hold at FF, where
sign-off read +6.0 ps, and 87 buffers were inserted.

At the top, setup read -85.1 ps on the routed and extracted top-route-4 where global route
had estimated -17.4 ps: the far-edge output registers and the pending table's SRAM inputs
lie at the end of wires across half the die. ``flow-top-final`` therefore runs
``vt_eco.tcl`` (``flow-top-eco``) on ``5_route.odb`` first. Each pass is two sessions: one
extracts the layout, times both corners on the SPEF and lists the swaps, and a fresh one
makes them and writes the database back (a timing update after swaps in the extracting
session crashed the timer, and extraction drops the router's patches from the session's
database). A setup pass moves every combinational cell on a path within 10 ps of a miss to
its SLVT twin, on up to eight paths through different pins for each endpoint (in signoff-6 one
path an endpoint left ``u_pending/bypass`` at -3.1 ps after two passes, on the next bit of the
west port's word from the one swapped), and the launching register too where its output keeps 30 ps of hold. A hold
pass moves one combinational cell of each hold miss to its RVT twin, the one that keeps the
most setup slack once its SS delay grows by the twin's share, and only where that slack stays
above 30 ps. In release 1.0's first start, a pass that moved every such cell lost 31 ps of
setup on paths that several swaps fell on. Clock tree cells, clock gates and other
registers stay. ASAP7's twins share footprint and pins, so no wire changes. The target runs
two setup and two hold passes. On top-route-4's routed database (run top-eco-1, flow
extraction), the first setup pass swapped 912 cells and took setup from -85.1 to +5.7 ps,
and the hold passes took hold from -5.8 to -4.7 ps and setup to +3.0 ps; the one hold miss
left is an input port path (``est_data[18]``) whose cells are RVT already, and it needs a
delay cell, which is a routing change.

``hold_eco.tcl`` (``flow-top-hold-eco``) is that change. Its find step extracts the routed top,
times both corners, and takes up to eight hold paths through different pins for each endpoint
under 8 ps of hold. The margin covers the difference between the top's timing on the
partition's views and flat timing, which read a path from ``u_part1`` 6.3 ps worse in
signoff-7. A ``BUFx2_ASAP7_75t_R`` goes in front of the endpoint where the endpoint
keeps 40 ps of setup, or 32 ps where hold is missed. Otherwise each path gets one in front of
the cell input on it that keeps the most setup over the same bound, which slows only the paths
through that input. The bounds come from the cell's cost: up to 30 ps of setup at SS on these
nets (26.5 to 29.9 ps in signoff-4 and hold-eco-trial-3) for about 11 ps of hold at FF, and
the flow reads setup 1 to 3 ps under sign-off there (``word_kind[4]``: 37.0 ps against 40.1 ps
in signoff-4). The apply step starts each cell at its pin (on a partition, the pin lies far
from the instance's origin: signoff-4's cell before ``u_part1/scan_in[0]`` stood 250 um away
and cost 125 ps of setup), legalizes only the new cells, and routes again only their nets and
the 185 scan-enable nets. Both pin-access stops (DRT-1231) of signoff-4 were scan-enable pins
far from any new cell. A pin that still stops the router has its net's wires taken up in the
next attempt, up to five; no attempt routes the whole top again. Release-2's trial took up the
nets of every cell within 4 um of a new one, 11,621 nets for 143 cells, and stopped on an
untouched pin. A second round times the result again: each word_kind register decodes three
bits of the input word and so has three hold paths, and in hold-eco-trial-3 a delay on the worst
one left the other two at -7.4 and -6.0 ps (hold-eco-trial-5).

The east port's input registers have little room between setup and hold. Their clock path
shares only the clock port with the port budgets' reference, so the 5% derates on both sides
of a hold check at FF and a setup check at SS cost about 43 ps and 72 ps there, which no trunk
removes. On top of that, the trunks' tuning reads placement parasitics, and a routed trunk lands
elsewhere against the registers' mean than it was tuned. ``make flow-top-trunk-probe`` measures
each trunk's register groups against the mean on a database and its parasitics, with sign-off's
SPEF read under that file's hierarchy divider. Read under the default divider, the nets inside
modules stay unannotated, and on signoff-7's top the mean came out 12.8 ps early. The shifts
taken from signoff-5 (clock-trunk-probe-1) were read that way, and signoff-7's east input
registers landed 52.9 ps before sign-off's mean (clock-trunk-probe-2). Each trunk's target comes earlier by its measured
shift (``CLOCK_TRUNK_SHIFT`` in the top's ``config.mk``). Taken from signoff-7's routed top
against its ``4_cts.odb``, the shift is 8 ps at SS and 9 ps at FF for the east port, -9 and -3
ps for the west port, and -13 to 17 ps for the partitions. The tuning also balances the two
corners, so the east port's groups stood on average 12 ps early at SS and 11 ps late at FF
against their target in signoff-7. The shift is a measurement of one build and holds while the trunks'
placement and routing stay as they were; a trunk whose delay is mostly cell delay over short
wires, or tuning on extracted parasitics after routing, would need no such figure, and neither
has been built.

The clock tree's buffers are held dont_touch through the repairs, and ``global_connect`` skips
a dont_touch cell, so ``supply_connect.tcl`` lifts the hold while it ties the supplies and
stops on any supply pin left on no net. Release 1.0 ran without it and left 896 buffers
without supply nets in the database and the hand-off netlist, which failed sign-off's grid
check.

Two clock problems of the partition show only in the routed layout, so ``flow-part-final``
repairs them on ``5_route.odb`` with ``part_clock_eco.tcl`` before the slew swap. The pin
channels between the SRAMs are full of bank registers and hold buffers, and the leaf buffers
of the banks' gated trees were legalized outside them, up to 85 um from their registers. In
part-signoff-2, 69 register clock pins had up to 75.6 ps of slew at TT, where sign-off
allows 60 ps. The SRAM clock buffers each drive a long wire to their SRAM and draw more
current than any other cell. Five of them stood together at the west end of rows that
begin at a macro halo, where the rails reach a strap of the core grid on one side only,
and they dropped VDD by 1.06%.

The repair runs in three sessions. The first extracts the routed layout and lists the
register clock pins over 55 ps at TT. The second inserts a ``BUFx12`` at the centre of the
listed registers of each leaf net, and moves every SRAM clock buffer that is not between
two VDD straps of its row (or on the only one) to the nearest free spot that is, four rows
or 2.7 um away from every other clock buffer. The new stage delays those registers, and
the moves delay some SRAMs by a few ps, so hold repair follows at a 5 ps margin on placement
estimates. Only the new and moved cells are legalized. The nets on them lose their wires,
together with every net of a cell within 4 um of them and of each register that changed
clock net. The router works on the old wires around the changes too, and it stopped on a
pin whose access old wires blocked (DRT-1231) when only the changed nets had lost theirs.
Global and detailed routing then run again on the routed database, and the detailed route
walks the whole layout, so it takes about as long as the first one. The third session
measures again and fails if a pin is still over 55 ps.

The final report extracts the layout with the platform's rules, of which ASAP7 has one
set. ``final_timing.tcl`` reads that SPEF once for each corner and writes
``6_final_timing.rpt`` with the worst setup and hold slack of each corner, the clock
arrival at the registers and the macros, and any slew, capacitance or fanout miss. The
GDS is merged from the standard cells' GDS, and the SRAMs, which have none, stay empty
cells (``GDS_ALLOW_EMPTY``).

Views
-----

``abstract.tcl`` writes the abstract and one Liberty view for each corner in a session of
its own, because with several corners loaded the fast view got the slow clock-to-output.
It reads ``func.sdc`` with ``ABSTRACT_VIEW`` set, which leaves out every driving cell,
since ``write_timing_model`` adds a driver's delay to every arc and the top gives the
ports its own drivers. Test mode is held at 0, and the scan enable stays free, so that the
views keep the scan arcs. From a stage after the tree it reads that stage's SPEF where one
exists and propagates the clock. The source latency is set to 0, because
``write_timing_model`` counts it into the model.

The abstract draws each supply strap in pieces (``supply_pieces.tcl``): each M6 strap of
``VDD`` and ``VSS`` is cut midway between the vias that feed it from M5, 856 pieces a rail,
5.4 um long over logic and 2.7 um over the SRAMs' grid. The pieces abut and cover the strap.
Sign-off's drop solver takes a hardened block's current at the middle of each of its supply
pin shapes, so with whole straps it took each partition's whole current at 46 points in the
partition's middle and read 3.34% at the top (signoff-4 to signoff-9). With the pieces, it
takes the current along the straps, near where the partition's own grid draws it
(runs ``ir-pieces-1`` and signoff-10).

The top's database keeps the master that its floorplan read, so a partition LEF written after
the top was routed reaches it only through ``flow-top-abstract-refresh``. That stage loads the
LEF beside the database's copy and compares the two: size, site, pins with their types, and
each pin's and the obstructions' boxes merged where they touch must be the same on every layer.
If they differ it fails and writes nothing, since the top then needs a new layout; if the boxes
are already the LEF's it writes nothing either. Otherwise it swaps each partition to the LEF's
master, checks that each keeps its place, orientation, status and the net of every pin, and
drops the old library. The flow marks the partition's clock pin ``CLOCK`` where the LEF says
``SIGNAL``, and that mark carries over. The stage runs after the hold ECO, so no router works
with the new boxes. A LEF whose shapes differ was seen to fail it (an M6 strap 0.776 um short).

With ``SIGNOFF_PART_FROM``, ``make signoff`` writes the partition's views again from its
routed database, and stops if the Liberty views or the insertion files come out other than
before, since the top was built against them; the view scripts are therefore not among the
inputs that must equal that commit's.

Partition record
----------------

The partition was run from synthesis to its first GDS on 6 threads (``FLOW_CORES=6``),
and its clock repair and final stage on 4 (``FLOW_CORES=4``). Its run records are
``runs/part-place-4.rst`` (placement at 460 rows), ``runs/part-cts-1.rst`` (the tree and
the SRAM clocks), ``runs/part-route-1.rst`` to ``part-route-3.rst``, ``runs/part-eco-1.rst``
(the clock repair) and ``runs/part-signoff-1.rst`` to ``part-signoff-3.rst``. Slack is the flow's reading:
placement estimates with ideal clocks at placement, propagated clocks after it, and the
extracted SPEF read for each corner at the end.

=========================== ============================================================
item                        value
=========================== ============================================================
synthesis                   43,975 cells, 37.1% SLVT
die                         170.856 x 126.36 um by the rule of :doc:`floorplan`
placement                   42,114 standard cells, 31.0% SLVT after the cap, 54%
                            utilization; func WNS +63.9 ps, shift WNS +5,456.6 ps
tree                        registers 320 to 386 ps at SS, SRAMs 249 to 308 ps;
                            2,420 hold buffers
global route                no overflow (M2 35.5%, M3 34.7%); 337 hold buffers
detailed route              0 markers after 7 iterations, 277,799 um, 444,132 vias
clock repair                6 leaf buffers for 79 registers, 8 SRAM clock buffers moved, 4
                            hold buffers; clock pin slew at TT 75.6 to 54.6 ps
final                       45,414 standard cells, 28.9% SLVT, 56% utilization; setup
                            +6.6 ps at SS, hold +3.3 ps at FF
run time                    floorplan 2.2 min, placement 12.0 min, tree 8.3 min, global
                            route 13.1 min, detailed route 62.9 min, clock repair 66 min,
                            final 12 min
=========================== ============================================================

Top placement record
--------------------

The top was placed with the views of the partition recorded above, written from its
placed database (``VIEW_SOURCE = 3_place``), on the RTL of the time.

=========================== ============================================================
item                        value
=========================== ============================================================
synthesis                   50,638 cells of the top's own, besides the four partitions
die                         1,010.12 x 126.92 um, with a top region of 141.4 um
after placement             52,312 standard cells; 17.4% SLVT, so no swap was needed
flops                       8,551 swapped to ``SDFHx1``; the four of the two
                            ``reset_sync`` instances stay plain; chains 16 to 18 of
                            2,825, 2,825 and 2,824 flops on ``clk``, chain 19 of 77 on
                            ``pclk``
func, setup                 worst slack -413.9 ps, total negative slack -58,056 ps,
                            386 endpoints
shift, setup                worst slack +5,181.9 ps, total negative slack 0
slew                        27 pins over the 320 ps limit, by up to 145 ps
run time                    synthesis 4.0 min, floorplan 3.0 min, placement 15.7 min
                            (global placement 6.8 min)
=========================== ============================================================

Of the 386 failing endpoints, 259 are the chain ports: 129 input registers of
``svd_chain`` and its 130 outputs. ``svd_chain`` sits in the top region, 430 to 500 um from
the west and east edges where the chain ports are, and the 500 ps port budget leaves
374 ps for the register and the route. The worst, ``west_out_data[17]``, arrives after
788.1 ps, 703 ps of it in the buffered route. The other 127 lie inside ``svd_angle`` (126) and
``svd_sched`` (1). Placement repairs only slew and capacitance; timing repair comes after
the clock tree.

``check_floorplan.py`` passed all 1,194 items on this database (channels of 10.0 um, and
10.03 um at the west edge after snapping to tracks; ``clk`` in the middle of the north
edge; supply pins on M9), and ``check_no_withdrawn.sh`` found no ``fakeram_256x128``.
Pdngen left 13 vias between M5 and M6 out at the edges of the SRAM grids of the top
region (PDN-0110), which the grid check after routing must judge.
