Implementation flow
===================

Both levels are built with OpenROAD-flow-scripts (ORFS) on the ASAP7 platform. The
partition ``svd_partition`` is built first and its views are read by the top
``loughor_svd``, which places it four times. Each level has its own folder under ``flow/``
with its ORFS configuration, constraints and hook scripts, and ``flow/common/`` holds the
hooks that both levels share. Every output goes under ``build/flow/``.

========================== ===========================================================
file                       content
========================== ===========================================================
``flow/flow.mk``           make targets, included by the project's Makefile
``flow/*/config.mk``       ORFS settings of the level
``flow/*/func.sdc``        functional mode constraints, also read by the flow
``flow/*/shift.sdc``       scan shift constraints
``flow/*/macros.tcl``      macro placement
``flow/*/pins.tcl``        pin placement constraints
``flow/*/pdn.tcl``         power grid
``flow/common/scan_*.tcl`` scan flop swap and chain stitching
``flow/common/post_cts.tcl`` timing repair after the clock tree
``scripts/kit_setup.py``   memory views and list for the flow
========================== ===========================================================

Commands
--------

The targets are run from the project's root. ``FLOW_CORES`` (default 4) sets the thread
count of every OpenROAD step.

============================ ==================================================================
target                       action
============================ ==================================================================
``flow-kit``                 memory views and list in ``build/flow/kit``
``flow-part-synth``          partition synthesis
``flow-part-floorplan``      partition floorplan, macros, taps, power grid and scan swap
``flow-part-place``          partition placement, scan stitching and pins
``flow-part-timing``         slow-corner timing of the placed partition in both modes
``flow-part-picture``        picture of the placed partition
``flow-part-check``          floorplan and scan targets, and the withdrawn macro
``flow-part-clean``          removes the partition's build
``flow-top-*``               the same for the top
============================ ==================================================================

ORFS writes ``results``, ``logs``, ``reports`` and ``objects`` for each level under
``build/flow/orfs``, with a database after every stage (``1_synth.odb`` to
``3_place.odb``). Each target runs the stages before it that are out of date. ORFS does
not track the hook scripts, so a changed hook needs the level's clean target first.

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
all            ``DONT_USE_CELLS``                 the platform's list and ``DFFHQx4``, which has no
                                                  scan twin; given on make's command line, because
                                                  the platform sets the variable unconditionally
synthesis      ``SYNTH_HDL_FRONTEND``             ``slang``
synthesis      ``SYNTH_HIERARCHICAL``,            1 and 0: modules keep their names, small ones too
               ``SYNTH_MINIMUM_KEEP_SIZE``
synthesis      ``ADDER_MAP_FILE``, ``SYNTH_ARGS`` empty and ``-noabc``, so that ABC maps the
                                                  arithmetic for delay
synthesis      ``CORNER``                         ``WC``, ABC maps against the SS views
floorplan      ``DIE_AREA``, ``CORE_AREA``        see :doc:`floorplan`
floorplan      ``REMOVE_ABC_BUFFERS``             1; the placement repair buffers the nets again
floorplan      ``MACRO_PLACEMENT_TCL``            ``macros.tcl``, macros locked before the macro placer
floorplan      ``MACRO_ROWS_HALO_X``, ``_Y``      2 um around every macro
floorplan      ``PDN_TCL``                        ``pdn.tcl``
floorplan      ``POST_FLOORPLAN_TCL``             ``scan_swap.tcl``
place          ``POST_GLOBAL_PLACE_SKIP_IO_TCL``  ``scan_stitch.tcl``
place          ``PRE_IO_PLACEMENT_TCL``           ``pins.tcl``
place          ``PLACE_DENSITY_LB_ADDON``         0.20
route          ``MIN_ROUTING_LAYER``,             M2 and M6 in the partition, M2 and M7 at the top
               ``MAX_ROUTING_LAYER``
clock tree     ``SKIP_CTS_REPAIR_TIMING``,        1 and ``post_cts.tcl``, which reads the SDC again
               ``POST_CTS_TCL``                   once the tree is built and then repairs timing
clock tree     ``HOLD_SLACK_MARGIN``              10 ps
============== ================================== ==================================================

``FLOW_SDC`` names the level's ``func.sdc`` for ``post_cts.tcl``, because ORFS no longer
exports ``SDC_FILE`` at that stage. ``FLOW_SCAN_FREE`` leaves the scan enable and test
mode free in the flow's reading of that file (see :doc:`constraints`).

Scan insertion
--------------

``scan_swap.tcl`` runs at the end of the floorplan step. Each ``DFFHQNx`` flop becomes the
``SDFHx`` flop of the same drive strength and Vt, and its ``SE`` pin joins the
``scan_en`` port. The instance is deleted and created again under its own name, since odb
swaps only masters with the same pins. Flops with an asynchronous reset have no scan twin
and stay as they are; the step lists them. In the partition every flop is swapped.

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

At the top, ``SCAN_SYNC_FIRST`` names the first stages of the synchronizers. Each second
stage is stitched right after its first stage, so that the first stage feeds nothing but
its second stage, and no chain ends on either stage.

The clock gates are ``ICGx1_ASAP7_75t_R`` instances of the RTL, whose ``SE`` pin is
``test_mode``.

Checks
------

``scripts/check_floorplan.py`` opens a placed database in OpenROAD, reads the level's
settings through ORFS, and exits with 1 on any miss. It checks the die size, the
utilization (45 to 60% for the partition), that every instance is placed, the macro
count, orientation and channels, that no standard cell lies in a macro's halo, the
edge, half and layer of every pin, the supply pin layers, the routing layers, and that
every scan flop is on exactly one chain of its own clock domain, each chain running from
its ``scan_in`` to its ``scan_out`` port, with chains of a domain within 2% of each other.
A missing database or configuration also fails it.

The Tcl scripts and SDC files are checked for syntax by ``tclint``, with the line length
rule left out.
