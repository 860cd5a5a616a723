flat-trace-1: the worst flat hold path of release-2, traced
==========================================================

Read from release-2's own outputs (``make signoff`` at aa469f8): the FF report of
``make flat-timing`` (func mode) and the top's sign-off timing at FF (func mode, ``sta.tsv`` and
``effective.sdc``). Nothing was run again. The SRAMs' arcs in both rest on their typical-only
views, so the figures are estimates.

The worst flat hold path at FF is an estimator input::

    Startpoint: est_data[41] (input port clocked by clk)
    Endpoint:   u_load/in_data[41]$_DFF_P_
    reference register u_chain/east_stage[24]$_DFF_P_/CLK at 377.2 ps
    est_data[41] -> hold15652 (BUFx2 R) -> input357 -> hold15653 (BUFx2 R) -> D at 445.5 ps
    capture clock at u_load/in_data[41]$_DFF_P_/CLK 441.3 ps, + 8.0 uncertainty + 6.8 hold
    slack -10.7 ps

================================== ======================== ========================
                                    flat (own script)         top's sign-off run
================================== ======================== ========================
reference register of the budget    u_chain/east_stage[24]    u_angle/u_angle/x[14]
reference arrival at FF             377.2 ps                  384.2 ps
capture arrival at FF               441.3 ps                  441.3 ps
hold slack, est_data[41]            -10.7 ps                  -3.7 ps
================================== ======================== ========================

The input's minimum delay is 0 at the register that ``at_mean_arrival`` picks, the one nearest
the mean arrival of the registers it sees. Flat, that mean includes the partitions' registers, so
the reference is a different register, 7 ps earlier at FF. The cause in both runs is the same:
the capturing register's leaf is 57 ps (top) to 64 ps (flat) after the reference, and the two
hold buffers that the repair at global route placed for it were short once routed. The hold
ECO on the routed top, which ``flow-top-final`` runs since cbb9512, and the partitions' trunks
to the registers' mean (top-route-6) act on this path; neither has reached a routed top yet.
