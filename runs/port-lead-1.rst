port-lead-1: the chain ports' input registers one tap buffer ahead
==================================================================

Release 1.0 missed hold at FF by 12.7 ps on 36 chain port inputs, 31 of them into
``u_east_port/word``, which kept under 40 ps of setup, so the hold ECO left them. The tree
stage of the top ran again in a scratch folder from this session's release run's placed top
(``3_place.odb`` of make signoff at 4c202db), with its partition views and kit, on 3 threads.
Timing below is read with only one corner's libraries loaded, as sign-off does, from the
committed ``func.sdc``, on placement parasitics, and rests on the partition's abstract and the
SRAMs' typical-only views, so it is an estimate.

Cause
-----

The input's minimum delay counts from the register nearest the mean arrival, which shares no
clock buffer with the port trunk, so the 5% derates apply to both latencies in full::

    425.1 ^ u_out/g_entry[13].word_q[16]$_DFF_P_/CLK      reference, early (FF)
    485.6 ^ u_east_port/word_kind[5]$_SDFF_PN0_/CLK       capture, late (FF)
    -8.0 clock uncertainty, -5.5 library hold time

That is about 45 ps at FF, and the repair meets it with hold buffers, seven on
``east_in_data[62]``. Each ``BUFx2_ASAP7_75t_R`` there costs 11 ps at FF and 28 to 41 ps at SS,
so the same input kept 1.4 ps of setup at SS. The east registers also stood 11.6 ps after the
mean at FF (12 ps in the trunk's own tuning), where the west ones stood at 1.9 ps.

Fix
---

``post_cts.tcl`` hangs the input registers (``word``, ``word_kind``, ``word_valid``) one tap
buffer ahead of the output registers and picks the number of delay buffers that brings both
groups nearest the mean (``PORT_EARLY_CELLS`` and ``PORT_EARLY_LEAD`` in the top's
``config.mk``). A tap buffer costs 22.5 ps at SS for 13.6 ps at FF. A larger lead would break
the 45.2 ps limit on port register skew at SS. The same edit first started the trunks at the
tree's root buffer, to share it with the reference register, but the tree has two branches at
the clock port (4,394 and 3,932 sinks), so that start was dropped.

::

    post_cts.tcl: east_port registers slow +8.9, fast +13.0 ps from the mean with 13 delay buffers
    post_cts.tcl: east_port early registers slow -17.6, fast -2.4 ps from the mean with 13 delay buffers
    post_cts.tcl: west_port registers slow +11.8, fast +15.4 ps from the mean with 13 delay buffers
    post_cts.tcl: west_port early registers slow -14.7, fast +0.0 ps from the mean with 13 delay buffers

=============================================== ============== ==============
after the tree (placement parasitics)           release run    port-lead-1
=============================================== ============== ==============
east input registers from the mean, FF          +11.6 ps       -2.4 ps
hold buffers inserted by the repair             1,037          861
worst setup, chain port inputs, SS              -11.7 ps       -9.1 ps
worst hold, chain port inputs, FF               +16.9 ps       +17.2 ps
worst setup, output registers' D pins, SS       +0.7 ps        -1.2 ps
worst setup of the top, SS (flow)               -17.0 ps       -17.0 ps
=============================================== ============== ==============

The repair brings hold to the same margin either way, so the gain shows as fewer hold buffers
and more setup on the inputs. It is small on the west side, whose registers were at the mean
already. The derates over the unshared latency remain the larger part of the input's hold
requirement.

Not run
-------

Nothing after the tree ran on this database here, so the routed hold at FF with the change
comes from the next make signoff.
