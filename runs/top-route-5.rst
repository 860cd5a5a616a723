top-route-5: clock buffers held through the repair at global route
==================================================================

The top's global route of release-2 (``make signoff`` at aa469f8, RTL of e0d6f6a) met the same
worst path as release-1, the enable of the clock gate ``u_pending/u_state_gate/u_icg`` from
``u_west_port/word_valid``, at -143.8 ps (SS, the flow's global-route parasitics). Its tree
database (``4_cts.odb``) and the global-route database were read in a scratch session, one
thread, beside the release run.

Cause
-----

After the tree, the gate's clock pin arrived at 571 ps at SS and its 257 registers at a mean
of 694 ps, 14 ps ahead of the tree's mean (708 ps). After the repair at global route the gate
arrived at 508 ps and its registers at 637 ps, 79 ps ahead of the mean (716 ps). The repair's
threshold swaps had moved 21 clock buffers from LVT to SLVT: the root (``clkbuf_0_clk``,
``clkbuf_1_0_0_clk``) and the whole chain of 19 delay buffers that the tree builder had put in
front of the gate to balance its branch. Every other clock buffer stayed LVT::

    4_cts.odb    ICGx1_ASAP7_75t_R 45  BUFx12_ASAP7_75t_L 789  BUFx16f_ASAP7_75t_SL 6
    5_1_grt.odb  ICGx1_ASAP7_75t_R 45  BUFx12_ASAP7_75t_L 768  BUFx12_ASAP7_75t_SL 21  BUFx16f_ASAP7_75t_SL 6

An early gate takes the time from its own enable path, and an early branch from every path
into its registers, so the swaps made the miss they were meant to mend worse.

Fix
---

``flow/common/clock_dont_touch.tcl`` sets every buffer and inverter that drives a clock net
dont-touch before the repair after the tree, once the SRAM clock buffers have joined it
(``flow/common/post_cts.tcl``, where ``CLOCK_DONT_TOUCH`` is set), and again before the global
route (``flow/loughor_svd/grt_layers.tcl``). After the repair that follows the tree, release-2's
clock buffers were still the tree builder's 789 ``BUFx12_ASAP7_75t_L`` and the 6
``BUFx16f_ASAP7_75t_SL`` of its wire repair, so the repair there had swapped none; the first
hold was not run on its own. The trial ran ``do-5_1_grt`` on a copy
of release-2's ``4_cts.odb`` with the fix, on 3 threads (42.5 minutes); the hook held 795
clock buffers, and every one kept its master.

======================================== ============= ============
flow's figures at global route            release-2     top-route-5
======================================== ============= ============
worst setup, SS                           -143.8 ps     -79.0 ps
setup TNS                                 -17.33 ns     -8.42 ns
worst hold                                +9.1 ps       +9.6 ps
cells moved to another threshold          853           832
hold buffers                              514           423
overflow                                  0             0
SLVT share after the cap                  17.3%         17.3%
======================================== ============= ============

Slew at global route
--------------------

Release-1's routed top had 56 pins over the 0.32 ns slew limit in sign-off, the worst the far
pins of a 97-pin reset net in ``u_pending`` (driver ``place11261``, ``BUFx10``), at 0.375 ns.
On release-2's global-route database the same pins read 294 ps, under the limit, so repair had
left the net alone, and 102 pins were over 256 ps. A second trial, again from release-2's
``4_cts.odb`` with the clock hold, gave the global-route repair ``-slew_margin 20``
(``grt_layers.tcl``) and took 40.4 minutes:

======================================== ============= ============= ============
flow's figures at global route            release-2     clock hold    and margin
======================================== ============= ============= ============
worst setup, SS                           -143.8 ps     -79.0 ps      -79.1 ps
setup TNS                                 -17.33 ns     -8.42 ns      -8.01 ns
worst hold                                +9.1 ps       +9.6 ps       +9.6 ps
pins over 320 ps / over 256 ps            0 / 102       0 / 100       0 / 11
slew repairs found, buffers inserted      460, 2,507    460, 2,507    643, 2,527
cells                                     58,797        58,706        58,729
overflow                                  0             0             0
======================================== ============= ============= ============

The gate's clock pin now arrives at 543 ps. The three worst paths all start at
``u_west_port/word_valid``: the gate's enable (-79.0 ps) and the address pins of two pending
SRAMs (-76.2 and -75.6 ps), each through six repeaters across half the die. Neither trial was
routed, so whether the margin keeps the routed slew under 0.32 ns is not yet known; the next
``make signoff`` takes both fixes.
