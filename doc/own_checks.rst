Own checks
==========

Three properties of the node lie outside what the sign-off command measures: every control
output must be known after a reset from an unknown state, SLVT cells must stay within their
share, and every scan chain must shift. A script in ``scripts/`` measures each of them. Each
script prints its findings and then one summary line that starts with ``PASS`` or ``FAIL``.
It exits non-zero on a miss, on a missing or unreadable input and on a missing tool. Each
script also has a ``--selftest`` option, which runs it on inputs that it must refuse and
passes only if every one of them was refused for the expected reason.

=========================== ================================================ ==============
script                      measures                                         run time
=========================== ================================================ ==============
``scripts/reset_xcheck.py`` control outputs of the top known after reset     10 s
``scripts/slvt_share.py``   share of SLVT cells in a netlist or database     2 s
``scripts/scan_shift.py``   every scan chain shifts with its reported length 3 to 4 min
=========================== ================================================ ==============

Build output goes to ``build/scripts/``.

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

Running the checks
------------------

::

    python3 scripts/reset_xcheck.py
    python3 scripts/reset_xcheck.py --translate svd_partition --translate svd_sched_turn
    python3 scripts/slvt_share.py build/flow/orfs/results/asap7/svd_partition/base/3_place.odb
    python3 scripts/scan_shift.py
    python3 scripts/scan_shift.py --odb FILE.odb --chains scan_chains.rpt

Every script accepts ``--selftest`` and ``--help``.
