Own checks
==========

Five properties of the node lie outside what the sign-off command measures: every control
output must be known after a reset from an unknown state, SLVT cells must stay within their
share, every scan chain must shift, the top must meet timing with its partitions timed flat
rather than through their Liberty views, and the clock tree must reach the registers on port
paths together. A script in ``scripts/`` measures each of them. Each script prints its findings
and then one summary line that starts with ``PASS`` or ``FAIL``. It exits non-zero on a miss,
on a missing or unreadable input and on a missing tool. The Python scripts also have a
``--selftest`` option, which runs them on inputs that they must refuse and passes only if
every one of them was refused for the expected reason.

============================== ================================================== ==============
script                         measures                                           run time
============================== ================================================== ==============
``scripts/reset_xcheck.py``    control outputs of the top known after reset       10 s
``scripts/slvt_share.py``      share of SLVT cells in a netlist or database       2 s
``scripts/scan_shift.py``      every scan chain shifts with its reported length   3 to 4 min
``scripts/flat_timing.tcl``    setup and hold of the top with its partitions flat 5 min a session
``scripts/clock_report.py``    clock arrival at port registers, skew, insertion   1 min a corner
============================== ================================================== ==============

Build output goes to ``build/scripts/``, and that of ``make flat-timing`` and ``make clock-report``
to ``build/signoff/``.

Reset from an unknown state
---------------------------

The bench ``tb/xcheck/xcheck_tb.sv`` holds one ``loughor_svd`` as ``dut``. Icarus Verilog
(``iverilog -g2012``) compiles it with ``rtl/svd_pkg.sv``, every other file in ``rtl/``, the
macro models in ``models/`` and ``tb/cells/ICGx1_ASAP7_75t_R.sv``. Icarus starts every variable
at X and the macro models have no initial value, so the whole node starts unknown.

``clk`` runs at 0.9042 ns and ``pclk`` at 10 ns, 1.2345 ns behind it. ``rst_n`` and ``presetn``
are low for the first 64 ``clk`` cycles (about six ``pclk`` cycles) and rise together 0.1 ns
after a falling edge of ``clk``. Every other input is 0, including ``test_mode`` and
``scan_en``. The bench samples the watched outputs at every falling edge of ``clk`` until 400
cycles after the release and records the last sample at which each one held an X or Z bit.
Cycle 0 is the first sample after the release.

A control output must be known from cycle 20 to the end. Control outputs are those that a
neighbour acts on without a qualifier, and ``wm_first``, because a weight memory may register
the frame marker without looking at ``wm_valid``. The other outputs are only reported.

================================== ======= ===================================================
output                             kind    note
================================== ======= ===================================================
``est_ready``                      control
``wm_valid``, ``wm_first``         control
``west_out_valid``                 control
``east_out_valid``                 control
``apb_pready``, ``apb_pslverr``    control ``pclk`` domain
``west_out_data``                  data    read only with ``west_out_valid``
``east_out_data``                  data    read only with ``east_out_valid``
``wm_data``, ``wm_group``          data    read only with ``wm_valid``
``apb_prdata``                     data    read only with ``apb_pready``
``scan_out``                       data    used only in shift
``up_cmd_done``, ``up_sum_valid``  control each ``g_part[P].u_part`` by hierarchical reference,
                                           printed as ``u_partP``
``up_load_done``, ``up_out_valid`` control as above
``up_sum_data``, ``up_out_data``   data    as above
``scan_out`` of a partition        data    as above
================================== ======= ===================================================

An assertion in the RTL that fires after the release counts as a miss. One that fires during
reset is printed as a note.

Icarus Verilog 13 does not elaborate all of the RTL, and the check then fails and lists every
line that Icarus rejected, by file. Two limits of Icarus are met today.

* It accepts a variable index only in the last dimension of a packed array. The partition
  indexes outer dimensions with variables and loop indices, for example
  ``rd_data[rd_bank][0]`` in ``part_array.sv``, ``triple[i][1]`` in ``part_booth.sv``,
  ``entry_slot[wb_p_entry][1:0]`` in ``part_ctrl.sv`` and ``tree[l][3 * g]`` in
  ``part_mul.sv``.
* It asks for a cast where an enum variable takes a conditional of two of its own constants,
  as in ``phase <= last_turn ? DRAIN : EVALUATE`` in ``svd_sched_turn.sv``.

With ``--translate MODULE`` (repeatable) a module is simulated from a translation instead. Yosys
reads the RTL with ``read_slang`` and writes the module and every module below it as one flat
Verilog module (``build/scripts/xcheck/MODULE.v``), which replaces the module's RTL file. The
macros and the clock gate stay black boxes and are simulated from their models. Case statements and
bit-select writes become multiplexers first, so an unknown select gives an unknown result
where an RTL ``if`` would take its ``else`` branch. For ``if`` and ``case`` the translation is
therefore more pessimistic than the RTL. It leaves out the translated modules' own assertions. The rest of
the node is simulated from its RTL. Today ``--translate svd_partition --translate
svd_sched_turn`` is needed.

The check covers one sequence, in which both resets are released together with every input at
0. It does not cover ``presetn`` or ``rst_n`` alone, nor a reset in the middle of operation.

Results
~~~~~~~

On the RTL as it stands, the check fails in under a second because Icarus cannot elaborate
``part_array.sv``, ``part_booth.sv``, ``part_ctrl.sv`` and ``part_mul.sv``. On one construct
in ``part_array.sv`` Icarus itself stops on an internal assertion (``net_assign.cc:72``). With
the partition translated, it fails on line 165 of ``svd_sched_turn.sv``.

With both modules translated it passes in 10 s. Every control output becomes known
inside reset, by cycle -58 at the latest, and stays known. Negative cycles are samples before
the release.

===================================================== =========================================
output                                                known from cycle
===================================================== =========================================
``est_ready``, ``wm_valid``, ``wm_first``             first sample
``west_out_valid``, ``east_out_valid``                first sample
``apb_pready``, ``apb_pslverr``, ``apb_prdata``       -58, after the first ``pclk`` edge in reset
partition control outputs                             -62
``west_out_data``, ``east_out_data``                  -63
``wm_data``, ``wm_group``, ``scan_out``               first sample
``up_sum_data``, ``up_out_data``                      never (datapath registers without reset)
===================================================== =========================================

The assertion at ``svd_angle.sv`` line 267 fires at the first edge of ``clk`` (452.1 ps, in
reset). It is not qualified by ``rst_n`` and reads ``stage[1]`` and ``polar_valid`` before the
reset has cleared them.

Seen to fail
~~~~~~~~~~~~

``--selftest`` copies ``rtl/`` into ``build/scripts/xcheck/selftest/`` and breaks one reset
in each copy.

=============================== ===============================================================
input                           result
=============================== ===============================================================
``wm_valid`` kept in reset      FAIL, ``wm_valid`` unknown after 20 cycles
``seq_valid`` kept in reset     FAIL, ``up_cmd_done`` and ``up_sum_valid`` of all four
                                partitions unknown, and three assertions in ``loughor_svd.sv``
                                and ``svd_reduce.sv`` fire after release
missing RTL folder              FAIL, no folder
no ``iverilog`` on ``PATH``     FAIL, not on ``PATH``
=============================== ===============================================================

In the first copy the reset branch of ``svd_out.sv`` assigns ``wm_valid <= wm_valid``, and in
the second the reset branch of ``part_ctrl.sv`` assigns ``seq_valid <= seq_valid``.

The selftest passes the ``--translate`` options on. Without the two translations the broken
copies fail for the Icarus limits above, and the selftest reports them as not refused for the
expected reason. The selftest takes 19 s.

SLVT share
----------

``scripts/slvt_share.py`` takes one gate-level Verilog netlist (``.v``) or one OpenROAD
database (``.odb``), which it reads through ``openroad``. It counts every instance whose cell
name ends in ``_ASAP7_75t_L``, ``_ASAP7_75t_R`` or ``_ASAP7_75t_SL`` and fails if the SLVT
cells are more than 32% of them (``--limit``).

Tap, fill and decap cells (``TAPCELL``, ``FILLER`` and ``DECAP`` names) are left out, and in a
database so is every master of a physical type (``CORE_SPACER``, ``CORE_WELLTAP``,
``ENDCAP``, ``CORE_ANTENNACELL``). Macros and hardened blocks (``fakeram_256x64``,
``fakeram7_128x64``, ``svd_partition``) are listed and left out. A hierarchical netlist, such
as the one that synthesis writes, is counted through its hierarchy, so a module's cells count
once for each of its instances. The top module is the one that no other module instantiates
(``--top`` names it). In a database, cells that are not yet placed are counted and their number
is printed. The share is by cells, not by area.

Results
~~~~~~~

================================================ =============== ======= =======
input                                            SLVT cells      share   result
================================================ =============== ======= =======
``svd_partition/base/1_2_yosys.v``               15,912 / 44,529 35.7%   FAIL
``svd_partition/base/3_5_place_dp.odb``          13,243 / 42,721 31.0%   PASS
``svd_partition/base/3_place.odb``               13,243 / 42,721 31.0%   PASS
``loughor_svd/base/1_2_yosys.v``                 12,525 / 50,919 24.6%   PASS
================================================ =============== ======= =======

The synthesized partition is expected to fail, because the flow caps SLVT only after
placement. Each run takes under 2 s.

Seen to fail
~~~~~~~~~~~~

Besides the synthesized partition above, ``--selftest`` writes a netlist in which a leaf of
one SLVT and one RVT cell is instantiated four times under four other cells, with a macro, a
tap cell and an SLVT fill cell beside them. Counted through the hierarchy that is 4 SLVT cells
of 12 (33.3%), counted once per module it would be 1 of 6.

============================================ =================================================
input                                        result
============================================ =================================================
the hierarchy netlist, limit 32%             FAIL, SLVT 4 of 12 cells (33.3%)
the hierarchy netlist, limit 34%             PASS, SLVT 4 of 12 cells
missing netlist                              FAIL, missing or unreadable (exit 2)
a text file named ``.v``                     FAIL, no module found (exit 2)
a netlist named ``.odb``                     FAIL, openroad could not read it (exit 2)
============================================ =================================================

Scan shift
----------

``scripts/scan_shift.py`` checks the chains of a placed database against the flow's chain
report. By default these are the partition's ``3_5_place_dp.odb`` (or ``3_place.odb``) and
``scan_chains.rpt``.

The script has ``openroad`` write the database's netlist and the pins of its macros to
``build/scripts/scan/``. It reads the cells that the netlist uses from the ASAP7 Liberty files
of the slow corner (the functions are the same in every corner) and writes a model of each to
``build/scripts/scan/cells.v``. Outputs come from ``function``, flops from ``ff``
(``clocked_on`` and ``next_state``) and latches from ``latch``. The clock gate, which the
Liberty file describes by a state table, is modelled as a latch that follows ``ENA | SE``
while ``CLK`` is low. Macros become stubs whose outputs are X, and tap cells are empty.

A generated bench holds ``test_mode`` and ``scan_en`` at 1 and drives the clock of every domain
in the report with one 1 ns clock. Every other input is left open, so a chain that depends on a
functional input or a macro shows X. Every flop starts at X. Each ``scan_in`` receives a single
one, zeros for the length of the longest chain, as many random bits (seed 1, ``--random``)
and zeros again. The netlist is simulated with Icarus Verilog, without delays.

The bit taken at clock edge ``k`` must leave ``scan_out`` after edge ``k + L - 1``, where ``L``
is the chain's length in the report, and every sample from edge ``L`` on must match. A chain
is inverted when it has an odd number of inverting stages. ASAP7's ``SDFH`` flops have only
``QN``, which is the inverse of ``SI`` in shift (the script derives this from ``next_state``),
and the flow connects each ``SI`` straight to the previous ``QN``. Every flop therefore
inverts, and so does any inverter that repair places on the path. The script traces each chain
in the netlist from ``scan_in[c]`` through buffers and inverters to count these stages. The
trace must end at ``scan_out[c]`` after exactly ``L`` flops, without a fork.

The check does not cover shift timing, which the shift mode of the timing sign-off covers, nor
capture. At the top level the partitions are blocks in the database, so the script can check
only the chains whose flops are in the top (16 to 19). The top has not been placed yet, and
the script has not been run on it.

Results
~~~~~~~

``3_5_place_dp.odb`` passes. The run has 45,705 instances of 147 cell types and 3,583 clock
edges. Writing the netlist and the models takes 15 to 20 s and the simulation 178 to 222 s,
depending on the load of the machine.

===== ======= ======== ========================
chain flops   polarity walking one out at edge
===== ======= ======== ========================
0     1,194   true     1,194
1     1,194   true     1,194
2     1,194   true     1,194
3     1,193   inverted 1,193
===== ======= ======== ========================

Verilator compiled the same netlist, models and bench in 137 s with two jobs and ran it in
0.15 s, with the same samples wherever Icarus had a known value. It has two states, so it
cannot show a chain that delivers X, and Icarus is used.

Seen to fail
~~~~~~~~~~~~

``--selftest`` first runs the check on the database with 64 random bits and takes each chain's
flops in shift order from it. It then breaks copies of the database with ``openroad`` in
``build/scripts/scan/selftest/`` and runs the check on each bad input, two at a time. It takes
about 3.5 minutes.

============================== =================================================================
input                          result
============================== =================================================================
two flops skipped on chain 1   FAIL, chain 1 forks after 595 flops, 31 of 1,260 bits wrong
chain 3 open                   FAIL, chain 3 open after 597 flops, every bit unknown
chain 1 one longer in report   FAIL, netlist chain has 1,194 flops, 33 of 1,261 bits wrong
missing database               FAIL, missing or unreadable
no ``iverilog`` on ``PATH``    FAIL, not on ``PATH``
============================== =================================================================

For the skip, the ``SI`` of the middle flop of chain 1 is moved to the ``QN`` three flops
back, and the walking one leaves two edges early. For the open chain, the ``SI`` of the middle
flop of chain 3 is disconnected. Past a break the trace cannot count inversions, so the script
takes the stages that the report still counts as inverting flops.

Flat timing
-----------

The top is signed off with each partition timed by its Liberty view, which leaves out the
paths inside the partition and the partition's own clock latency. ``scripts/flat_timing.tcl``
times the whole node in ``sta`` instead, one corner and one mode a session. It reads the
netlist that sign-off writes for each level (``OUT/layout/final.v``), links ``loughor_svd``
with no black box, and reads the top's parasitics and then the partition's four times, with
``read_spef -path u_partN``. Each file sets the path divider that its ``*DIVIDER`` line names
while it is read, as sign-off does, because a flat layout can carry slashes in its names.

The Liberty files are the ones sign-off reads at the corner, the platform's NLDM files of the
RVT, LVT and SLVT cells and the typical views of ``fakeram_256x64`` and ``fakeram7_128x64``,
whose arcs are estimates at every corner. OpenSTA passes no rising edge through a clock gate
whose test enable is held at 1, which would leave the gated registers untimed in shift mode, so
the script reads copies of the ``SEQ`` files without the condition on the gate's falling arc.
The constraints are the top's ``flow/loughor_svd/func.sdc`` or ``shift.sdc``, read with
``clock_tree_built`` set, after which every clock is propagated and the analysis is on-chip
variation.

========================= ============================================================
variable                  meaning
========================= ============================================================
``FLAT_TOP``              the top's sign-off run folder (``build/signoff/loughor_svd``)
``FLAT_PART``             the partition's run folder (``build/signoff/svd_partition``)
``FLAT_CORNER``           ``SS`` (setup is reported) or ``FF`` (hold is reported)
``FLAT_MODE``             ``func`` or ``shift``, which names the SDC (``FLAT_SDC``)
``FLAT_REPORT``           the report
``FLAT_UNANNOTATED_MAX``  loaded nets that may lack parasitics, 10 by default
``FLAT_NO_SPEF``          1 times with ideal wires, for a smoke test only
========================= ============================================================

``make flat-timing`` runs the four sessions, two at a time, and writes
``build/signoff/flat/CORNER-MODE.rpt``. Each report gives the inputs, the parasitic
annotation, the worst slack, the total negative slack and the worst path of each path group.
The script fails on a missing or empty input, an instance whose cell is not linked, more than
``FLAT_UNANNOTATED_MAX`` loaded nets without parasitics, a report section that is empty or
unreadable, and a negative worst slack. A driver whose net has no load (an unused SRAM output,
an input port that drives nothing) has nothing to annotate and is not counted.

Results
~~~~~~~

No level has been routed, so no sign-off run has written its netlist or parasitics yet. The
script was run on two stand-ins, each laid out as a sign-off run folder. Neither has a clock
tree, so the propagated clocks reach thousands of sinks through unbuffered nets and the slack
shows only that every path is timed across the levels. ``make flat-timing`` ran the two ``SS``
sessions side by side in 5 minutes, and failed the ``FF`` ones for the missing ``FF.spef``.

================================================== ======== ============ ================= ========
input                                              corner   WNS (ps)     TNS (ps)          time
================================================== ======== ============ ================= ========
synthesized netlists (``1_2_yosys.v``), no SPEF    SS func  -11,936.7    -69,006,864       2.4 min
placed netlists (``3_place.odb``), estimated SPEF  SS func  -46,944.3    -249,361,072      4.7 min
the same                                           SS shift -37,715.4    -65,512,208       5 min
the same, its SPEF read as ``FF.spef``             FF func  -17,562.8    -140,575,808      4.9 min
================================================== ======== ============ ================= ========

The placed run read the partition's parasitics into all four copies with 64 drivers left
unannotated, every one without a load. They are 9 input ports of the top and the unused read
data of two SRAMs (``u_normtab`` bits 41 to 63, ``u_pending`` macro 2 bits 32 to 63). It needed
3.3 GB. Its worst path of ``clk`` starts in ``u_part3/u_eval`` and ends in the top's ``sum_data_q``.

Seen to fail
~~~~~~~~~~~~

=============================================== ===================================================
input                                           result
=============================================== ===================================================
``FF`` with only ``SS.spef`` in the run folder  FAIL, ``.../parasitics/FF.spef is missing or empty``
no partition run folder                         FAIL, ``.../layout/final.v is missing or empty``
a partition netlist without ``svd_partition``   FAIL, unlinked cells: module svd_partition not found
                                                for instance u_part0 (and the three others)
the top's SPEF given as the partition's         FAIL, 180749 loaded nets have no parasitics
an SDC that creates no clock                    FAIL, worst path, setup: no report (No paths found.)
=============================================== ===================================================

Clock tree at the ports
-----------------------

``scripts/clock_report.py`` reads a level's database after clock tree synthesis in
``openroad``, one corner a session (``slow`` and ``fast``), with the level's functional SDC
read after ``clock_tree_built`` is set and every clock propagated. Parasitics come from the
placement with the wire RC of ``--rc`` (the make target gives ``flow/common/set_rc.tcl`` where
it exists, else the platform's ``setRC.tcl``), or from a SPEF file (``--spef``, in which
``{corner}`` stands for ``SS`` or ``FF``). The Liberty files are the platform's NLDM files of
the corner and those given by ``--lib``, in which ``{corner}`` stands for ``slow`` or ``fast``.

The clock arrival at a sink is the midpoint of the early and late arrival of the rising edge at
its clock pin, as the port budgets count it. The sinks are every flop and every clock pin of a
macro or block (SRAMs, and the partitions at the top). The port registers are the flops and
macros at the far end of a timed path from an input port that is not a clock source, and at
the start of a timed path to an output port, with the functional case analysis in force.

The report gives, for each corner and clock, the first, mean and last arrival at the flops and
at the macros, the skew over both, the number of port registers and their mean, and the
distance of the farthest one from it. Every port register and its distance is written to
``port_registers.txt``. The check fails if a port register lies more than 5% of its clock's
period from the mean of the port registers (45.2 ps for ``clk``, 500 ps for ``pclk``), if a
clock has no sink or no port register, if a sink has no clock arrival, and if one net carries
more than 100 sinks, which means the database has no clock tree.

Results
~~~~~~~

The partition's ``4_cts.odb`` passes, in 76 s with ``flow/common/set_rc.tcl``:

====== ====== ===================== ==================== ======= ======== =========== ======
corner flops  first, mean, last     macros first, last   skew    port     port mean   worst
                                                                 regs.
====== ====== ===================== ==================== ======= ======== =========== ======
slow   4,775  302.6, 321.2, 366.7   8: 215.5, 257.5      151.2   291      323.2       -20.2
fast   4,775  182.3, 195.4, 234.3   8: 142.9, 183.8      91.4    291      195.5       +13.1
====== ====== ===================== ==================== ======= ======== =========== ======

All times are in ps. With the platform's clock wire RC the slow corner's arrivals are about
25 to 55 ps later (flops 324.7 to 421.6 ps), and the worst port register is again 20.2 ps from
the mean.

Seen to fail
~~~~~~~~~~~~

``--selftest`` runs the report at the slow corner on four inputs that it must refuse. The
database before the tree is ``3_place.odb`` beside the given one (``--pre-tree``).

================================== ====================================================================
input                              result
================================== ====================================================================
missing database                   FAIL, missing or unreadable database
missing parasitics                 FAIL, missing parasitics
``3_place.odb``, before the tree   FAIL, 2053 sinks on the net array_clk, so there is no clock tree;
                                   291 of 291 port registers more than 45.2 ps from their mean
a port limit of 0.1% of the period FAIL, 232 of 291 port registers more than 0.9 ps from their mean
================================== ====================================================================

Where the checks run
--------------------

CI (``make test``) stops the partition's flow at global placement (``3_3_place_gp.odb``).
Because the Vt cap runs after detailed placement, the global placement still has the
synthesized Vt mix (14,195 SLVT cells of 42,180, 33.7%, in ci-trial-5), so CI writes a copy
that is legalized with ``detailed_placement`` and capped by ``flow/common/vt_cap.tcl``
(``flow/common/legal_copy.tcl``).
The SLVT share that CI reports is that of the copy. It shows that enough SLVT cells have
40 ps of slack at placement to reach 31%, not the share of the finished layout. The floorplan
check reads the same copy, so that halos are judged on legal cell positions. The scan shift
reads ``3_3_place_gp.odb`` itself, with 256 random bits after the walking one, because it is the
last step of the flow track. The four-state reset check needs only the RTL and starts at
once.

``make signoff`` builds both levels to GDS, runs ``signoff run`` at the partition and then at
the top (``build/signoff/svd_partition``, ``build/signoff/loughor_svd``), and then the own
checks on the finished layouts: flat timing, the clock report of each level on sign-off's
layout and parasitics, scan shift, the four-state reset, the SLVT share and the withdrawn macro
on ``6_final.odb``, the floorplan check on ``3_place.odb``, and the top's IR estimate on
sign-off's database and runs. It runs every check whatever
the others give, writes its result lines, times and commit to
``build/signoff/own/summary.log``, and exits non-zero if any check failed.

Top IR drop estimate
--------------------

Sign-off's ir check solves each rail with OpenROAD's static solver. The solver takes a hardened
block's current at one node, joined to the middle of each of the block's supply pin shapes. The
partition's abstract therefore draws each of its M6 supply straps in pieces, cut midway between
the vias that feed the strap from M5 (``flow/common/supply_pieces.tcl``), so that the current
enters along the strap. ``scripts/top_ir_estimate.tcl`` solves the same problem, or one with the
partitions' current drawn where their own grid draws it. ``scripts/ir_inputs.py`` takes its
inputs from sign-off's own configuration and runs: the feed points of ``[power.sources]``, each
instance's power from the level's power run (``power/instances.tsv``), each partition at its own
run's ``power_mw``, and the drop limit of the level's limits file. The estimate solves
sign-off's database (``layout/final.odb``) with the kit's layer resistances, as sign-off does.

``IR_PINS`` sets how the partitions' current enters the top's grid.

=========== ===================================================================================
IR_PINS     the partitions' current
=========== ===================================================================================
``whole``   at the middle of each pin shape of the database, as in sign-off
``profile`` at every M5-M6 via under the partition's pins, in the shares of the partition's own
            ir run (``ir/NET.current.csv``), with the pins as plain wires of the top
=========== ===================================================================================

``profile`` is the default. ``whole`` reproduces sign-off's figure, and the partition, which
holds no hardened block, is always solved that way. The drop of each rail must stay within the
level's ``ir_drop_pct`` (2.0% of 0.7 V at the top). ``IR_GRID`` names a Tcl file that changes
the grid on the database before the solve, to try a grid change before it is built
(``scripts/ir_trial_m8.tcl``).

``make top-ir-estimate`` (``make ir-estimate-loughor_svd``) runs both rails on the runs under
``build/signoff``, or on those under ``IR_SIGNOFF``, and ``make ir-estimate-svd_partition``
runs the partition. Each rail prints one line that starts with ``PASS`` or ``FAIL``, with the
worst node. Any missing input, an unknown net, a powered instance that is not in the database,
a total power that differs from the power run's, a feed point with no wire of its net under it,
a missing profile or an unread line of the solver's output fails the rail. On release-2's
routed top the ``profile`` estimate gave (run ir-estimate-2):

::

    FAIL top_ir_estimate: loughor_svd VDD 2.77% (19.36 mV) at most 2.0%, worst at east_port_tap_0 M1 (856.7640, 74.2500), 194378 nodes, blocks drawn by their profile
    FAIL top_ir_estimate: loughor_svd VSS 2.29% (16.05 mV) at most 2.0%, worst at east_port_tap_4 M1 (855.9000, 74.5200), 194442 nodes, blocks drawn by their profile

Running the checks
------------------

::

    python3 scripts/reset_xcheck.py
    python3 scripts/reset_xcheck.py --translate svd_partition --translate svd_sched_turn
    python3 scripts/slvt_share.py build/flow/orfs/results/asap7/svd_partition/base/3_place.odb
    python3 scripts/scan_shift.py
    python3 scripts/scan_shift.py --odb FILE.odb --chains scan_chains.rpt
    make flat-timing
    make clock-report CLOCK_LEVEL=svd_partition CLOCK_ODB=FILE.odb
    make top-ir-estimate IR_SIGNOFF=DIR
    make top-ir-estimate IR_PINS=whole IR_OUT=build/ir/whole

Every Python script accepts ``--selftest`` and ``--help``.
