signoff-9: make signoff from signoff-8's routed top with the clock leaf repair
==============================================================================

``make signoff FLOW_CORES=12 SIGNOFF_PART_FROM=7d7004d SIGNOFF_ROUTE_FROM=6a7e39f`` ran at
013a662 in a clone that holds a copy of signoff-8's build. git shows that nothing the partition
reads changed since 7d7004d, and nothing the top reads up to routing since 6a7e39f (top.mk
compared up to ``flow-top-route``), so the build started after routing, from signoff-8's
``5_3_fillcell.odb``. The run took 202 minutes by its own count, from 00:10 to 03:33 (exit 2),
the top's stages after routing 135 of them. The one change to the layout is the new first stage
after routing, ``flow-top-clock-eco`` (``clock_leaf_eco.tcl``).

Figures are sign-off's unless named, at SS for setup and FF for hold. SRAM timing rests on
typical-only views, and the top's on the partition's views, so every slack is an estimate.

The partition gave SIGNOFF PASS (28 passed). The top gave SIGNOFF FAIL only on the pending row
for the clock slew, which now passes, with the IR 'tool:' row open::

    SIGNOFF FAIL loughor_svd (not signed off): 27 passed; failed: clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  clocks       16 of 17 items passed, 678 s
            fail pending/*: nothing fails under the pending row loughor_svd:clocks: remove the row
    OPEN  ir           0 of 2 items passed, 1462 s
            fail drop/VDD: 3.3411 % (at most 2), 23.4 mV at u_part0 (95.46, 73.377)
            fail drop/VSS: 3.2626 % (at most 2), 22.8 mV at u_part3 (767.268, 72.993)

============================== ============= ============= ============
top, sign-off                  signoff-8     signoff-9     corner
============================== ============= ============= ============
setup, func                    +2.4 ps       +2.5 ps       SS
hold, func and shift           +6.0 ps       +5.8 ps       FF
hold, func and shift           +14.2 ps      +13.5 ps      SS
clock slew                     65.95 ps      45.35 ps      TT
port skew                      35.3 ps       35.0 ps       SS
registers' mean arrival        737.4 ps      737.9 ps      SS
IR drop, VDD / VSS             3.34, 3.26%   3.34, 3.26%
placed cells                   61,663        61,671
power                          177.4 mW      177.4 mW      TT
============================== ============= ============= ============

Clock leaf repair
-----------------

The find step read 66.0 ps of clock slew at TT at ``u_pending/read_fields[2][2]`` and listed
the one leaf net ``clknet_4_15__leaf_u_pending/read_clk``, all 16 of whose registers were over
55 ps. The apply step moved its buffer from (422.8, 100.7) um in the channel beside the SRAMs
to (448.7, 97.5) um among its registers. The first attempt stopped at
``u_sched/u_turn/nulls[4][2]/D`` without an access point (DRT-1231), and the second, with that
pin's net taken up too, routed 672 nets of 485 cells in 19 minutes. The check step read 45.4 ps
as the worst clock pin slew at TT (``u_out/wm_group[15]``), and sign-off reads 45.35 ps. The
flow's typical setup and hold moved from +129.7 and -2.7 ps to +129.4 and -2.9 ps.

After the repair the threshold swaps took setup from -35.9 to +2.4 ps in the flow's timing
(1,068 cells to SLVT, then 5 to RVT on hold paths). The hold ECO's first round put 126 delay
cells before 133 endpoints under 8 ps and routed in its second attempt, after one pin-access
stop. The second round put 8 more. It left five west input registers (``u_west_port/word[1]``,
``[2]``, ``[47]``, ``[50]``, ``[54]``) at 6.7 to 7.1 ps of hold, under its margin, because no
input on their paths keeps 40 ps of setup.

Own checks
----------

15 passed and 1 failed, the top's sign-off. Flat timing passes (setup +2.5 ps at SS, hold
+4.0 ps at FF in both modes). Scan shift (chains of 2,837, 2,837, 2,835 and 78 flops),
four-state reset, the SLVT share (18.4%, 11,327 of 61,671 cells), the withdrawn macro, both
floorplan checks, the views and the top's IR estimate (1.83% VDD, 1.48% VSS) pass. The own
clock report puts the port registers' mean 1.3 ps after the registers' mean at SS (739.2
against 737.9 ps).

The bench at 013a662 probes only slot 0 at the tail, so the mutant check lists mutant 90 among
six survivors. ``runs/signoff.csv`` and the routed picture ``loughor_svd_routed.png`` are from
this run.

signoff-9b: the top's sign-off again with the row removed
----------------------------------------------------------

With the clocks row removed (ba88bd7, whose bench probes every slot at the tail),
``signoff run signoff/loughor_svd.toml`` ran again on signoff-9's build, with its own output
folder, from 02:40 to 03:31::

    SIGNOFF OPEN loughor_svd (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    PASS  mutants      2 of 2 items passed, 2555 s
    PASS  rtl          7 of 7 items passed, 2795 s
    PASS  drc          3 of 3 items passed, 3005 s

Every check passes except the IR 'tool:' row. The mutant check catches 93.3% of the 30 mutants
and 85% of the 20 control mutants and lists the five survivors that ``doc/verification.rst``
explains. The register check still proves two compare points (``u_sched.slots_used[1]`` and
``[2]``) only by 20,000 random cycles, as its note says. The top is not signed off.
