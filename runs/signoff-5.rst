signoff-5: make signoff with the hold ECO of 2ccb682
====================================================

``make signoff FLOW_CORES=12`` ran at 2ccb682 from a clean clone with the specification's
locked limits beside it, from 16:59 to 21:23 (264 minutes, exit 2). It is the first complete
run with the hold ECO's cells started at their pins (701e4d5), its scan-enable nets taken up in
every attempt (f110f77), two rounds (48f352d), and up to eight paths an endpoint with a 32 ps
setup bound where hold is missed (2ccb682). The same make signoff had been started at 48f352d at
16:30 and was stopped at 16:59, in the partition's placement, when hold-eco-trial-5 showed that
its second round would leave the word_kind misses. The trials hold-eco-trial-6 (3 threads) and
ir-retry-2 ran beside it, and CI trial 29 in its first half hour. Figures are sign-off's unless
named, at SS for setup and FF for hold; SRAM timing rests on typical-only views and the top's
on the partition's views, so every slack is an estimate.

The clone was brought to f870cb8 (``git pull``) at 21:23, after the top's sign-off and while
flat timing ran, so the summary line names f870cb8. That commit changes only
``signoff/pending``; the build and both sign-off runs are 2ccb682's.

The partition gave SIGNOFF PASS, the top SIGNOFF FAIL::

    SIGNOFF PASS svd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL loughor_svd (not signed off): 26 passed; failed: slack, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   13 of 14 items passed, 154 s
            fail pending/*: nothing fails under the pending row loughor_svd:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 157 s
            fail pending/*: nothing fails under the pending row loughor_svd:slack: remove the row
    OPEN  ir           0 of 2 items passed, 831 s
            fail drop/VDD: 3.3413 % (at most 2), 23.4 mV at u_part0 (95.46, 73.377)
            fail drop/VSS: 3.2623 % (at most 2), 22.8 mV at u_part3 (767.268, 72.993)

Every timing and electrical item of the top passes. The two checks failed only on their own
pending rows, which still named signoff-4's misses; f870cb8 removes them. The top's only open
item is the IR 'tool:' row, whose figures are signoff-4's and ir-retry-2's to the last digit.

============================== ============ ============ ============
top, sign-off                   signoff-4    signoff-5    corner
============================== ============ ============ ============
setup, func                     -125.2 ps    +8.1 ps      SS
setup, func                                  +135.3 ps    TT
hold, func and shift            -10.3 ps     +3.5 ps      FF
hold, func and shift            +9.6 ps     +10.8 ps     SS
hold, func and shift            +9.0 ps      +10.3 ps     TT
setup, shift                                 +5,300.4 ps  SS
slew misses                     1 pin        0
port skew                       43.1 ps      43.1 ps      SS
clock slew, typical                          48.7 ps      TT
power                           176.5 mW     176.5 mW     TT
============================== ============ ============ ============

The partition's figures equal signoff-4's: setup +6.6 ps at SS, hold +0.02 ps at FF, IR 0.70%.

The hold ECO
------------

The routed top before the ECO was signoff-4's, figure for figure (the flow read setup +13.1 ps
and hold -11.8 ps after the threshold swaps). Round 1 listed 128 paths to 120 endpoints and put
120 cells in, the worst word_kind registers at their D pins (``word_kind[2]``: hold -11.6 ps,
setup 33.6 ps), at most 2.5 um from their pins; it routed 424 nets with the scan-enable nets
in one attempt, 25 minutes. Round 2 read setup +5.8 ps and hold -0.2 ps, listed 59 paths to
58 endpoints and put 36 cells in (``word_kind[2]``'s other input ``_223_/A``, 32.4 ps of setup,
and ``word_kind[5]``'s ``_219_/C``), in one attempt, 26 minutes, 0 markers. The top's detailed
route took 33 minutes and the whole build 223 minutes.

Sign-off again with the rows removed
------------------------------------

In the same clone at f870cb8, with the build untouched, ``signoff run signoff/loughor_svd.toml
--out`` to a folder of its own (8 jobs, beside CI trial 30) ran every check of the top again
from 21:23 to 22:06::

    PASS  electrical   13 of 13 items passed, 189 s
    PASS  slack        42 of 42 items passed, 192 s
    OPEN  ir           0 of 2 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 2609 s
    SIGNOFF OPEN loughor_svd (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

This is not one ``make signoff`` from a clean clone, which the closure asks for. It shows that
the top's only open item on this build is the IR 'tool:' row.

Own checks
----------

14 passed and 2 failed: the top's sign-off (the two stale rows above) and flat timing::

    FAIL flat_timing: SS func setup WNS -2.3 ps, TNS -4.4 ps; see build/signoff/flat/SS-func.rpt
    PASS flat_timing: SS shift setup WNS 5300.4 ps, TNS 0.0 ps
    PASS flat_timing: FF func hold WNS 4.0 ps, TNS 0.0 ps
    PASS flat_timing: FF shift hold WNS 4.0 ps, TNS 0.0 ps

Flat hold at FF passes (+4.0 ps, from -1.1 ps). Flat setup misses by 2.3 ps at
``u_east_port/word_kind[5]`` from ``east_in_data[62]``. Flat timing takes its port budgets from
the mean over all registers, the partitions' included, and its reference
(``u_part0/u_scale/word_one[7]``) arrives at 771.5 ps at SS, against 760.1 ps for the top's
reference in sign-off. The inputs therefore start 11 ps later, and the word_kind registers keep
only about 8 ps of setup in sign-off after the hold ECO's cells. The clock report passes (port
registers +33.5 ps at SS and +26.5 ps at FF from their mean, against 45.2 ps). So do scan
shift (chains of 2,793, 2,793, 2,792 and 77 flops), four-state reset, the SLVT share (17.8%,
10,489 of 59,063 cells), the withdrawn macro, both floorplan checks, the views and the top's IR
estimate (1.80% VDD, 1.46% VSS).

``runs/signoff.csv`` is from this run. ``runs/loughor_svd_routed.png`` is drawn from this run's
GDS.
