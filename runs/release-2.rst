release-2: make signoff from a clean clone, with the figures recorded
====================================================================

``make signoff FLOW_CORES=12`` ran in a clean clone of main at aa469f8 on a new machine,
started at 03:13. It used the RTL of e0d6f6a, the frozen RTL, and release-1's flow. The one
change against 9049b80 is that both sign-off runs take ``--record``, so that the clone's
``runs/signoff.csv`` holds this run's figures; that file is committed from it. The clone had no
``../shared`` beside it, so ``lock`` was not applicable in both runs (``signoff lock`` passed
in CI trials 15 and 16). CI trials 15 (aa469f8), 16 (b85bda9) and 17 (7f36ac0, the commit of this
record) passed 29 of 29 in 7.2, 7.7 and 7.0 minutes from clean clones with an empty HOME. The global-route trials of top-route-5 and
the hold ECO trial below ran beside it on 3 threads. Figures rest on the partition's abstract
and the SRAMs' typical-only views, so every slack is an estimate.

Times
-----

============================== ========== ============================================
stage                          minutes    note
============================== ========== ============================================
partition, synthesis to views  50         03:13 to 04:03; route 15, clock repair 13
top synthesis and placement    11
top tree                       10
top global route and repair    32         setup -143.8 ps at SS, hold +9.1 ps at FF
top detailed route             177        0 markers
top threshold-swap ECO         6          1,373 cells to SLVT, 17 to RVT
top final report and GDS       5
sign-off, partition            8.6        SIGNOFF PASS
sign-off, top                  22.9       SIGNOFF OPEN
own checks                     12         beside and after the sign-off runs
============================== ========== ============================================

The build step (both levels to GDS) took 294.0 minutes and the whole run 330 minutes. The
summary (``build/signoff/own/summary.log``) ends::

    FAIL clock-loughor_svd
    FAIL flat-timing
    13 passed, 2 failed
    make signoff: aa469f8, 330 min, exit 2

Release-1's third failed step, the top's sign-off, now passes with SIGNOFF OPEN. The layout repeated release-1's at the
same thread count: the same worst slack after the tree (-0.8 ps), at global route
(-143.8 ps), routed (-83.2 ps) and after the swaps (-51.3 ps), with the same 1,330, 43 and 17
swaps, and the same sign-off figures.

Results
-------

Partition, ``signoff run signoff/svd_partition.toml --record``::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS svd_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top, ``signoff run signoff/loughor_svd.toml --record``::

    OPEN  size         fail cells: 45845 cells (at most 42000), buffers and ties aside; 28000 planned
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 56 pins over; worst u_pending/_6102_/B 0.3749 ns (at most 0.32)
            fail slew/func/FF: 59 pins over; worst u_pending/_6102_/B 0.4014 ns (at most 0.32)
    OPEN  slack        35 of 42 items passed
            fail setup/func/SS: -0.051339 ns, u_west_port/word_valid$_SDFF_PN0_/QN to u_pending/u_state_gate/u_icg/ENA; 102 of 17921 endpoints miss, by 2.281 ns in all
            fail hold/func/SS: -0.012353 ns, u_pending/read_fields[0][5]$_DFF_P_/QN to u_angle/sum_alpha[5]$_DFFE_PP_/D; 55 of 17919 endpoints miss
            fail hold/func/FF: -0.005347 ns, u_chain/add_word[12]$_DFF_P_/QN to u_pending/g_field[2].full_held[12]$_DFF_P_/D; 41 of 17919 endpoints miss
    OPEN  ir           fail drop/VDD: 3.3753 % (at most 2), 23.6 mV at u_part0
                       fail drop/VSS: 3.3011 % (at most 2), 23.1 mV at u_part3
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN loughor_svd (not signed off): 24 passed; open: size, ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

LVS, DRC, routing, grid, power, gate-level simulation, clocks, crossings, equivalence, RTL,
mutants, levels and goals pass. The ``ir`` row is a 'tool:' row and was tried again here, with
the same figures as in release-1.

Own checks, the same as in release-1: scan shift (top chains of 2,792, 2,792, 2,790 and 77
flops, partition 4 chains of 1,193 to 1,194), SLVT share (top 19.6%, partition 28.9%),
floorplan, withdrawn macro, four-state reset, the partition's clock report and the top's IR
estimate (1.79% VDD, 1.61% VSS) pass. The top's clock report fails on ``u_part0/clk``, 46.3 ps
from the mean at SS against 45.2 ps (+39.7 ps at FF), and flat timing fails: setup -51.3 ps at SS in func mode (TNS -2.34 ns) and hold -10.7 ps at FF
in both modes (TNS -506.2 ps), with shift setup at +5,237.2 ps.

Causes found after the run
--------------------------

The global-route miss comes from the repair there swapping 21 clock buffers to SLVT, among
them the 19 delay buffers in front of ``u_pending/u_state_gate``; holding the tree's buffers
took the same tree database from -143.8 to -79.0 ps at global route, and a 20% slew margin in
that repair took the pins over 256 ps from 100 to 11 (top-route-5). Both fixes are committed
after this run and were not routed in it.

Hold ECO trial
--------------

``make flow-top-hold-eco FLOW_CORES=3`` ran on a copy of this run's swapped ``5_route.odb``.
The find session listed 143 endpoints under 5 ps of hold (flow extraction), each with over
40 ps of setup, and the apply session legalized 143 ``BUFx2_ASAP7_75t_R`` and took up the
wires of 11,621 nets of 10,554 cells. Its detailed route stopped after about 30 minutes::

    [ERROR DRT-1231] Pin u_out/g_entry\[2\].word_q\[21\]$_DFF_P_/SE does not have access point

The retry that ``flow-top-hold-eco`` then makes did not start: ``blocked_pins.py`` counted
the Tcl error line that repeats the message code as an unread DRT-1231 line and stopped, as it
must on a line that it can't read. It now reads only the router's own messages (it was seen to
pass on this log and to fail on a log with no DRT-1231 and on one with a message of another
form). The retry with that pin's net taken up was not run in this session, so the hold misses
stay open with release-2's figures.
