Constraints
===========

Each level has one SDC file for each mode, ``func.sdc`` and ``shift.sdc`` in
``flow/loughor_svd/`` and ``flow/svd_partition/``. Times are in ps and capacitances in fF.
Sign-off reads the file of each mode on its own. The flow reads ``func.sdc`` with the
variable ``FLOW_SCAN_FREE`` set, which leaves ``scan_en`` and ``test_mode`` free, so that
placement and timing repair also see the shift paths and give them hold buffers, and
buffer both nets, which repair skips under case analysis. The partition's timing views
for the top are written from ``func.sdc`` with ``scan_en`` free, ``test_mode`` held at 0
and no driving cell on ``clk`` (``ABSTRACT_VIEW``), since ``write_timing_model`` would add
that driver's delay to every arc.

Modes and clocks
----------------

In functional mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis. In shift
mode both are held at 1, and every clock runs at 10 ns.

===== ===== ======== ============= ========= ======== ============================
level mode  clock    period (ps)   setup     hold     source
===== ===== ======== ============= ========= ======== ============================
both  func  ``clk``  904.2         30        8        port ``clk``, 1105.92 MHz
top   func  ``pclk`` 10000         300       8        port ``pclk``, 100 MHz
both  shift ``clk``  10000         30        8        port ``clk``
top   shift ``pclk`` 10000         300       8        port ``pclk``
===== ===== ======== ============= ========= ======== ============================

The setup and hold columns are the clock uncertainties. ``clk`` and ``pclk`` are
asynchronous. No clock groups are declared, so every path between the two domains is
timed unless an exception below bounds it.

Environment and derates
-----------------------

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``, and every output
drives 10 fF. Cell and net delays are derated by 5% early and late. The SRAM macros
(``fakeram_256x64`` and ``fakeram7_128x64``) have a single typical Liberty view, which the
flow and sign-off use at every corner, so their cell delays are derated by 10% instead.
Setup is judged at the SS corner (0.63 V, 100 C) and hold at the FF corner.

Top-level port budgets
----------------------

Port delays are given against the mean clock arrival at the registers of the level
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). Before the clock tree is built this is
the ideal clock. The flow reads the SDC again after the tree, with ``clock_tree_built``
set, as sign-off does. Every ``-min`` delay is 0.

=================================================== ======== ============ =============
ports                                               clock    input (ps)   output (ps)
=================================================== ======== ============ =============
``west_*``, ``east_*`` (chain)                      ``clk``  500          500
``est_*`` (estimator)                               ``clk``  320          320
``wm_*`` (weight memory)                            ``clk``  360          360
``apb_*``                                           ``pclk`` 4000         4000
``scan_in`` and ``scan_out`` 0 to 18, ``scan_en``,  ``clk``  361.7        361.7
``test_mode``
``scan_in[19]``, ``scan_out[19]``                   ``pclk`` 4000         4000
every port, shift mode (APB and chain 19 on pclk)   either   4000         4000
=================================================== ======== ============ =============

The mean arrival is only a fair reference if the port registers meet it. The chain port
registers stand in the end channels, about 430 um from the clock pin, where the clock tree
builder reached them 115 to 160 ps after the rest of the registers. They are therefore left
off the clock net for the tree and given a trunk of their own afterwards
(``flow/loughor_svd/pre_cts.tcl`` and ``post_cts.tcl``). The trunk has a pickup buffer on the
clock port's net, repeaters every 60 um along the north channel, delay buffers and a tap in
the middle of the end channel, and a leaf buffer for every 24 registers. The input registers
(``word``, ``word_kind``, ``word_valid``) hang one delay buffer further up the trunk than the
output registers (``out_data``, ``out_valid``), and the number of delay buffers is the one that
brings both groups' mean arrivals nearest the mean of the other registers at both corners.
Every port register must arrive within 5% of the period (45.2 ps) of the mean.

The input registers are clocked early because of their hold check at FF. The input's minimum
delay counts from the register nearest the mean, which shares no clock buffer with the port
trunk, so the 5% derates apply to both whole latencies (about 45 ps at FF and 75 ps at SS).
With both groups at the mean, an east input needed seven hold buffers (about 11 ps each at FF
and 30 ps at SS) and kept 1.4 ps of setup (release 1.0's tree, port-lead-1). A tap buffer
costs about 22.5 ps at SS for 13.6 ps at FF, so the same hold margin is bought for less setup
by moving the clock than by delaying the data.

The scan ports are budgeted at 40% of the period of the clock of their chain in both modes.
In functional mode this is 361.7 ps for the ``clk`` chains, since the scan paths stay
timed there against the functional clock.

Partition port budgets
----------------------

Every partition port is registered at both ends, in the top and in the partition, and both
ends run on ``clk``. The budget splits one period between the two levels. With
T = 904.2 ps and a setup uncertainty of 30 ps, the partition's input and output delays are
60% of the period, 542.5 ps, which leaves the partition 904.2 - 30 - 542.5 = 331.7 ps for
its own side.

The top's side is the longer one. The ``dn_`` buses run from the top region to all four
partitions, and the interface pins of ``u_part0`` sit within 70 um of its east end, 190 to
260 um west of the top region, with up to 120 um more inside the top region. With
repeaters on M4 and M6 at the SS corner a route costs about 0.35 ps/um, so the farthest
route takes about 135 ps.
The launching register (about 60 ps from clock to output at SS) and the fan-out to four
partitions (about 30 ps) bring the top's side to about 210 ps, against 542.5 ps. The rest
covers detours around the top region's SRAMs and the part of the skew between the trees of
the two levels that the mean arrival does not remove.

The partition's side is a pin, an input buffer and a register, or a register, a buffer
and a pin, about 100 ps against 331.7 ps. The margin leaves room for the hold buffers
that a 0 ps minimum delay can call for.

================================================ ============ =============
partition ports                                  input (ps)   output (ps)
================================================ ============ =============
``dn_*``, ``rst_n``, ``part_id``                 542.5
``up_*``                                                      542.5
``scan_in``, ``scan_en``, ``test_mode``          361.7
``scan_out``                                                  361.7
every port, shift mode                           4000         4000
================================================ ============ =============

``part_id`` is tied off in the top and ``rst_n`` comes from a register stage of the top,
so both take the budget of the ``dn_`` buses.

Exceptions
----------

Each exception has its reason in a comment directly above it in the SDC. Both modes of
the top hold the same ones.

================================================ ============================================
exception                                        reason
================================================ ============================================
case analysis on ``scan_en`` and ``test_mode``   mode selection (0 in func, 1 in shift)
``set_max_delay -ignore_clock_latency 904.2``    ``clk`` and ``pclk`` meet only in the bridge
between ``clk`` and ``pclk``, both ways          of ``svd_regs``, through ``sync_2ff`` or behind
                                                 a synchronized handshake
``set_false_path -hold`` between ``clk`` and     no hold relation across the asynchronous
``pclk``, both ways                              bridge
``set_max_delay -ignore_clock_latency 904.2``    asserted asynchronously, released through
from ``rst_n`` and ``presetn``                   ``reset_sync``
``set_false_path -hold`` from ``rst_n`` and      as above
``presetn``
================================================ ============================================

The maximum delays are one ``clk`` period, the shorter of the two clocks, so that a
value crossing the bridge settles within one cycle of the receiving side. The partition
has no exception besides the case analysis.
