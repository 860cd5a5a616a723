signoff-6: make signoff with the clock trunks tuned to their routed shift (c3b5c07)
===================================================================================

``make signoff FLOW_CORES=12`` ran at c3b5c07 from a clean clone with the specification's
locked limits beside it, from 22:44 to 03:01 (257 minutes, exit 2; the build 214 minutes). Its
one change against signoff-5 is ``CLOCK_TRUNK_SHIFT``: each own clock trunk (the two chain
ports' and the four partition clock pins') is tuned to a target earlier by the shift that
clock-trunk-probe-1 measured between its placement-parasitics tuning and signoff-5's extracted
top. The trunk trial of clock-trunk-probe-1 (3 threads), CI trial 31 and the probes below ran
beside it. Figures are sign-off's unless named, at SS for setup and FF for hold; SRAM timing
rests on typical-only views and the top's on the partition's views, so every slack is an
estimate.

The partition gave SIGNOFF PASS, the top SIGNOFF FAIL::

    SIGNOFF PASS svd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL loughor_svd (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  slack        41 of 42 items passed, 144 s
            fail setup/func/SS: -0.002582 ns (at least 0), u_west_port/word[52]$_DFF_P_/QN to u_pending/bypass$_SDFF_PN0_/D; 1 of 17929 endpoints miss, by 0.002582 ns in all
    OPEN  ir           0 of 2 items passed, 750 s
            fail drop/VDD: 3.3411 % (at most 2), 23.4 mV at u_part0 (95.46, 73.377)
            fail drop/VSS: 3.262 % (at most 2), 22.8 mV at u_part3 (767.268, 72.993)

============================== ============ ============ ============
top, sign-off                   signoff-5    signoff-6    corner
============================== ============ ============ ============
setup, func                     +8.1 ps      -2.6 ps      SS
setup, func                     +135.3 ps    +135.0 ps    TT
hold, func and shift            +3.5 ps      +5.5 ps      FF
hold, func and shift            +10.8 ps     +13.9 ps     SS
hold, func and shift            +10.3 ps     +11.1 ps     TT
setup, shift                    +5,300.4 ps  +5,292.1 ps  SS
slew misses                     0            0
port skew                       43.1 ps      27.8 ps      SS
clock slew                      48.7 ps      52.9 ps
power                           176.5 mW     176.4 mW     TT
placed cells                    59,063       58,448
============================== ============ ============ ============

The partition's figures equal signoff-5's (setup +6.6 ps at SS, hold +0.02 ps at FF, IR 0.70%).
The IR figures are signoff-4's and signoff-5's within 0.001%, so the 'tool:' row stands, tried
again as the issue's note asked.

The trunks
----------

``make flow-top-trunk-probe`` on the routed top with sign-off's parasitics, against the
registers' mean (715.8 ps at SS, 430.7 ps at FF), and what the tuning aimed at once the shift
is added back (clock-trunk-probe-1's trial lines):

====================== ================= ================= =================
group                  signoff-5 (SS/FF) aimed (SS/FF)     signoff-6 (SS/FF)
====================== ================= ================= =================
east port, input regs  +14.2 / +24.6     -7.7 / +11.6      -6.8 / +11.9
east port, others      +41.1 / +40.2     +18.8 / +27.1     +19.7 / +27.2
west port, input regs  +3.6 / +17.2      -21.8 / +2.1      -23.4 / +0.3
west port, others      +29.7 / +32.1     +4.7 / +17.4      +2.6 / +15.0
u_part0                +2.2 / +13.7      +5.1 / +15.6      +5.8 / +15.8
u_part1                +6.6 / +10.5      -10.6 / +0.0      -21.7 / -7.6
u_part2                +4.6 / +8.7       -10.5 / -0.4      -20.3 / -6.9
u_part3                +25.8 / +29.9     -9.9 / +8.4       -23.5 / -0.7
====================== ================= ================= =================

Both chain ports and ``u_part0`` landed within 2.1 ps of their aim. Partitions 1 to 3 landed
7 to 14 ps earlier than aimed: their trunks took one or two delay buffers fewer, and their
routed shift was smaller than signoff-5's. The east port's input registers stand 12.7 ps earlier
at FF than in signoff-5, and the hold ECO's listing shows the window that this opened: the east
``word`` registers kept 67 to 103 ps of setup at their hold misses (about 40 ps in signoff-5),
and ``word_kind[5]`` 41.6 ps. The own clock report passes, the port registers -22.7 ps (SS) and
+19.0 ps (FF) from their mean, against +33.5 and +26.5 ps in signoff-5.

Flow
----

The tree stage took 14 minutes, global route 34 (setup -23.1 ps at SS, against -41.1 ps in
signoff-5, as in the trial), detailed route 35 with 0 markers. The threshold swaps' first setup
pass swapped 506 cells (-53.2 ps), the second 12 (-32.7 ps, the path from
``u_west_port/word[51]`` into ``u_pending/bypass``), and the hold passes read -3.1 ps of setup
left. A timing query on an extraction of that database placed the -3.1 ps on
``u_west_port/word[52]`` into the same register, through RVT repeaters that no pass had reached:
each setup pass takes one path an endpoint. The hold ECO's rounds took 127 and 34 delay cells,
26 and 22 minutes, one attempt each, 0 markers, cells at most 2.0 um from their pins.

Own checks
----------

14 passed and 2 failed: the top's sign-off (the setup miss above) and flat timing::

    FAIL flat_timing: SS func setup WNS -2.6 ps, TNS -2.6 ps; see build/signoff/flat/SS-func.rpt
    PASS flat_timing: SS shift setup WNS 5292.1 ps, TNS 0.0 ps
    PASS flat_timing: FF func hold WNS 4.0 ps, TNS 0.0 ps
    PASS flat_timing: FF shift hold WNS 4.0 ps, TNS 0.0 ps

Flat setup now misses only on the top's own miss, ``u_pending/bypass``; the east port's
``word_kind`` registers, which missed by 2.3 ps in signoff-5, pass. Scan shift (chains of
2,793, 2,793, 2,792 and 77 flops), four-state reset, the SLVT share (17.6%, 10,300 of 58,448
cells), the withdrawn macro, both floorplan checks, the views and the top's IR estimate
(1.80% VDD, 1.46% VSS) pass.

``runs/signoff.csv`` is from this run. ``runs/loughor_svd_routed.png`` stays signoff-5's.
