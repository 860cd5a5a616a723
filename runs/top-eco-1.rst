top-eco-1: threshold swaps on the routed top of top-route-4
===========================================================

``vt_eco.tcl`` (``make flow-top-eco``) was run on a copy of top-route-4's routed database
(``5_route.odb``, RTL of e0d6f6a), in a scratch work folder, with the partition's final
views, at commit 9049b80 of the script, on 3 threads beside the release run. Each line below
is one session; a setup or hold session extracts the layout with the platform's rules and
times both corners on that SPEF, and the apply session after it makes the swaps. Slacks are
the flow's own, from its extraction and ``5_route.sdc``.

======= =================== ============= ================================ =======
pass    worst setup (SS)    worst hold    cells listed                     to
======= =================== ============= ================================ =======
setup   -85.1 ps            -5.8 ps (FF)  912, on 150 paths within 10 ps   SLVT
setup   +5.7 ps             -5.8 ps       17, on 3 paths                   SLVT
hold    +5.7 ps             -5.8 ps       14, on 10 paths                  RVT
hold    +3.0 ps             -4.7 ps       none, 3 paths                    RVT
======= =================== ============= ================================ =======

Slacks are measured at the start of each pass, before its swaps.

The hold swaps cost 2.7 ps of setup on paths through other cells. The hold miss left,
``est_data[18]`` into ``u_load/in_data[18]``, runs through two hold buffers and the port
buffer, all RVT after the swaps, so no swap can mend it.

An earlier trial of the same script (commit f66eab0) passed its margin in seconds where
``find_timing_paths`` takes the Liberty's unit, ps, so it listed only the 97 paths that
missed: 640 swaps took setup to +3.4 ps. A trial that swapped a cell twice in one session
crashed the timer, which is why each pass is a pair of sessions.

Sign-off on the swapped database
--------------------------------

``signoff run signoff/loughor_svd.toml --only slack,electrical`` in a scratch clone whose
``[files]`` odb named the swapped ``5_route.odb`` (the committed configuration names the
flow's ``6_final.odb``) gave, in 189 s::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[19]
    OPEN  slack        39 of 42 items passed
            fail setup/func/SS: -0.001123 ns, west_in_data[62] to u_west_port/word_kind[5]$_SDFF_PN0_/D; 1 of 17921 endpoints miss
            fail hold/func/FF: -0.003028 ns, scan_in[16] to sum_data_q[4]$_DFF_P_/SI; 3 of 17919 endpoints miss
            fail hold/shift/FF: -0.003028 ns, scan_in[16] to sum_data_q[4]$_DFF_P_/SI; 3 of 17915 endpoints miss
    figures: period_ns=0.9042 setup_slack_ns=-0.001123 hold_slack_ns=-0.003028

against -85.1 ps of setup (98 endpoints) and -4.1 ps of hold before the swaps (top-route-4).
Sign-off's worst setup path is an input port path; the flow's worst setup was +3.0 ps after
the swaps, and why the two differ on this port path was not traced.
The database is top-route-4's, whose restitch left ``scan_out[19]`` without a buffer; the
flow's fix for that (f66eab0) is in the release run, not in this database.

Hold ECO trials (``hold_eco.tcl``)
----------------------------------

``make flow-top-hold-eco`` was tried on the swapped database above, on 3 threads. Its find
session listed 26 endpoints under 5 ps of hold (flow extraction, worst -4.7 ps at
``sum_data_q[4]/SI``, then ``u_load/in_data[18]``, -2.5 ps, and ``u_load/in_data[62]``,
-2.2 ps); 24 had more than 40 ps of setup and got a ``BUFx2_ASAP7_75t_R`` each, and two
(``u_sched/u_turn`` registers with 32.9 and 31.7 ps of setup) were left. The apply session
legalized the 24 cells and routed again the nets of the new cells and of every cell within
4 um of them.

============ =============================================== ==================================
trial        nets routed again                               result
============ =============================================== ==================================
1            3,761 of 2,727 cells                            DRT-1231 after 20 min, iteration 0
2            3,587: neighbours' nets of more than 16 pins    DRT-1231 after 45 min, iteration 0
             keep their wires
============ =============================================== ==================================

Both stopped on ``u_chain/east_stage[46]$_DFF_P_/SE`` ("does not have access point"), a
register 10 um from the nearest new cell whose scan-enable net (50 pins) kept its wires in the
second trial. The cause was not found, so the stage stays outside ``flow-top-final``, and the
hold misses stay open.
