clock-leaf-trial-1: clock repair on signoff-8's routed top
===========================================================

On a copy of signoff-8's build, from ``5_3_fillcell.odb``, on 8 threads.

The partition's ``part_clock_eco.tcl`` was run first at the top. Its find step read 66.0 ps of
clock slew at TT at ``u_pending/read_fields[2][2]`` (sign-off 65.95 ps) and listed the 16
registers of ``clknet_4_15__leaf_u_pending/read_clk``. Its apply step moved the four SRAM clock
buffers and ``u_part1_clock_leaf_0``, and its hold repair on placement parasitics read -17.4 ps
at FF, where sign-off had read +6.0 ps on the routed top, and inserted 87 buffers. The run was
stopped there.

``clock_leaf_eco.tcl`` (013a662) moves only the leaf buffer, from (422.8, 100.7) um in the
channel beside the SRAMs to (448.7, 97.5) um among its registers. Its first route attempt
stopped after 25 minutes at ``u_sched/u_turn/nulls[4][2]/D`` without an access point
(DRT-1231), a pin beside the buffer's new place whose net was not taken up. The retry taking
up that net too was added then, and in signoff-9 the second attempt routed, after which the
check step read 45.4 ps as the worst clock pin slew at TT (``u_out/wm_group[15]``).
