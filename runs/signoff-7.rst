signoff-7: make signoff of the mended RTL (2991428), the partition reused from 7d7004d
======================================================================================

``make signoff FLOW_CORES=12 SIGNOFF_PART_FROM=7d7004d`` ran at 2991428 (RTL c25103f, the
three mends of rtl-fixes-1) in a clone of 7d7004d with the specification's locked limits beside
it. In that clone the partition had been built to its views at 7d7004d (12:01 to 13:06, 65
minutes on 12 threads), since none of its inputs change between the two commits. The clone was
then moved to 2991428 with ``git pull`` and the run started at the top's synthesis, from 13:06
to 17:07 (241 minutes by its own count, exit 2, the top's build 184 of them, against
signoff-6's 257 minutes from a clean clone). Figures are sign-off's unless named, at SS for
setup and FF for hold. SRAM timing rests on typical-only views and the top's on the partition's
views, so every slack is an estimate.

The partition gave SIGNOFF PASS, the top SIGNOFF FAIL::

    SIGNOFF PASS svd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL loughor_svd (not signed off): 24 passed; failed: rtl, clocks, goals; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  slack        41 of 42 items passed, 210 s
            fail setup/func/SS: -0.004049 ns (at least 0), u_regs/chain_tail$_SDFFE_PN0P_/QN to u_west_port/out_data[42]$_DFF_P_/D; 1 of 18193 endpoints miss, by 0.004049 ns in all
    FAIL  clocks       15 of 16 items passed, 704 s
            fail port_skew/func/SS/clk: 0.052917 ns (at most 0.04521), u_east_port/word[3]$_DFF_P_/CLK at 0.6394, mean 0.6923; 69 of 483 port registers over
    FAIL  rtl          5 of 6 items passed, 2135 s
            fail registers: 48 of 8547 registers' next states differ from the RTL: u_sched.u_turn.join_wait[1][0], u_sched.u_turn.join_wait[1][1], u_sched.u_turn.join_wait[1][2], u_sched.u_turn.join_wait[1][3], u_sched.u_turn.join_wait[1][4] and 43 more
            note: 8 registers of the final netlist have no partner: u_angle.u_scale._1828_, u_sched.u_turn.join_wait[0][10], u_sched.u_turn.join_wait[0][11], u_sched.u_turn.join_wait[0][12], u_sched.u_turn.join_wait[0][13] and 3 more
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.2839e+05 (at most 1.28e+05)
    OPEN  ir           0 of 2 items passed, 1145 s
            fail drop/VDD: 3.341 % (at most 2), 23.4 mV at u_part0 (95.46, 73.377)
            fail drop/VSS: 3.4403 % (at most 2), 24.1 mV at u_part2 (589.716, 72.993)

============================== ============= ============= ============
top, sign-off                  signoff-6     signoff-7     corner
============================== ============= ============= ============
setup, func                    -2.6 ps       -4.0 ps       SS
hold, func and shift           +5.5 ps       +5.4 ps       FF
hold, func and shift           +13.9 ps      +5.1 ps       SS
slew misses                    0             0
port skew                      27.8 ps       52.9 ps       SS
IR drop, VDD / VSS             3.34, 3.26%   3.34, 3.44%
placed cells                   58,448        61,361
synthesized cells              50,857        52,305
die                            127,995 um2   128,390 um2
power                          176.4 mW      177.2 mW      TT
============================== ============= ============= ============

The partition's figures equal signoff-6's (setup +6.6 ps at SS, hold +0.02 ps at FF, IR 0.70%).

Setup
-----

The one setup miss runs from the position setting ``u_regs/chain_tail`` in the top region
through the west output multiplexer's select to ``u_west_port/out_data[42]`` at the west die
edge, across about 430 um, 13 of its 21 cells repeaters. The threshold swaps' two setup passes
took the worst setup from -63.1 to -14.7 ps (1,084 cells to SLVT) and then to -3.8 ps (19
cells), and the hold ECO left -4.0 ps. Every cell on the path is SLVT already. A third setup
pass, on a copy of the top before the hold ECO, moved 30 more cells on other paths to SLVT and
left this path at -3.8 ps, so more swaps cannot mend it. The setting changes only while ``RUN``
is 0, but no timing exception is claimed for it here, because a ``CTRL`` write can set ``RUN``
in the same cycle as the position and the restart word then leaves through the same register.
The mend is in the RTL or the floorplan: a copy of the decoded position next to each chain
port, or the path's registers placed nearer each other.

Port skew
---------

Sign-off's port skew grew from 27.8 to 52.9 ps against 45.2 ps: the east port's input registers
(``u_east_port/word[3]`` at 639.4 ps against a mean of 692.3 ps at SS), 69 of the 483 port
registers over. The tree stage tuned the east port as in signoff-6 (``CLOCK_TRUNK_SHIFT`` 33 ps
at SS, ten delay buffers, the input registers 24.7 ps before the registers' mean on placement
parasitics, with the 33 ps to come from routing), so the routed east trunk did not land where
the tuning aimed. Its shift in this build was not measured (``make flow-top-trunk-probe``).

Flow
----

The tree stage took 11 minutes, global route 39 (setup -26.6 ps at SS, signoff-6 -23.1 ps),
detailed route 42 with 0 markers. The hold ECO's rounds took 36 and 2 delay cells, 28 and 30
minutes, cells at most 7.2 um from their pins, 0 markers. The final report read setup -4.0 ps
and hold +5.1 ps at SS and +5.3 ps at FF.

Own checks
----------

14 passed and 2 failed: the top's sign-off and flat timing::

    FAIL flat_timing: SS func setup WNS -4.0 ps, TNS -4.0 ps; see build/signoff/flat/SS-func.rpt
    PASS flat_timing: SS shift setup WNS 5202.0 ps, TNS 0.0 ps
    FAIL flat_timing: FF func hold WNS -0.9 ps, TNS -0.9 ps; see build/signoff/flat/FF-func.rpt
    FAIL flat_timing: FF shift hold WNS -0.9 ps, TNS -0.9 ps; see build/signoff/flat/FF-shift.rpt

Flat setup misses on the top's own path. Flat hold misses by 0.9 ps from
``u_part1/u_scale/up_out_data[50]`` to the top's ``out_data_q[114]``, which the top's sign-off
on the partition's views passes, so ``u_part1``'s clock pin lands early against its view's
insertion once routed (signoff-6 measured -7.6 ps at FF there). The own clock report passes,
with the port registers within 34.7 ps (SS) of their own mean of 672.8 ps. Sign-off's port skew
is taken against the mean of all registers (692.3 ps), which is why the two differ. Scan shift
(chains of 2,837, 2,837, 2,835 and 78 flops), four-state reset, the SLVT share (18.5%, 11,374
of 61,361 cells), the withdrawn macro, both floorplan checks, the views and the top's IR
estimate (1.86% VDD, 1.48% VSS) pass.

The register check and the goal
-------------------------------

Sign-off's register check pairs the netlist's registers with the RTL's by name. All 48 that
differ, and most of the 8 without a partner, are bits of the per-slot join counters that
1d7ed42 added as an unpacked array of seven-bit words. Sign-off's equivalence check passes
(6 of 6 items), so the pairing is the suspected cause. It was not examined further in this
session. The die is derived from the synthesized cell count by ``flow/common/die_size.py``, and
the mended RTL has 1,448 cells more (the counters and the new bridge), so the die grew by 0.3%
past the goal of 128,000 um2.

``runs/signoff.csv`` is from this run. The routed picture stays signoff-5's.
