region-hold-1: the top's stray port registers moved back after detailed placement
=================================================================================

Release 1.0's floorplan check found five registers of the top outside its region
(``out_data_q[114]``, ``[124]``, ``[99]``, ``sum_data_q[10]``, ``[15]``). Their places in the
release's databases show where they left it:

==================== ===================== ===================== =====================
register             after global place    after detailed place  routed
==================== ===================== ===================== =====================
out_data_q[114]      364.94, 9.01          360.88, 8.64          360.88, 8.64
out_data_q[124]      364.94, 8.30          360.88, 8.10          360.88, 8.10
out_data_q[99]       364.94, 9.29          360.67, 9.18          360.67, 9.18
sum_data_q[10]       364.94, 9.39          361.26, 9.45          361.26, 9.45
sum_data_q[15]       364.94, 9.27          360.88, 8.91          360.88, 8.91
==================== ===================== ===================== =====================

``region_pull.tcl`` clamps logic that global placement drew into a channel to 3 um inside the
region's west edge (x = 361.94 um), at 364.94 um, which stacks it on one line, and detailed placement spread the
stack 4 um west into the south channel. No later stage moved them.

``region_hold.tcl`` now runs after detailed placement at the top (``POST_DETAIL_PLACE_TCL``,
before ``vt_cap.tcl``). It moves each such cell to the nearest free sites past the same margin,
in its own row or up to ten rows away, with the placement padding kept, and stops if it finds
none. On a copy of release 1.0's ``3_5_place_dp.odb`` (3 threads) it moved the five registers
9.8 to 12.0 um, to x = 369.2 to 372.9 um, and ``check_placement`` passed after the moves.

The flow then ran from release 1.0's floorplan through global route on 12 threads at 9dfacae,
with the release's partition views. Placement moved the same five registers, and
``make flow-top-check`` on its ``3_place.odb`` reports ``check_floorplan: loughor_svd, 0
failed``. After the tree the flow read -17.0 ps of setup at SS (release 1.0: -66.6 ps), and after
global route -24.6 ps (release 1.0: -20.6 ps) with 776,527 um of wire.

Not run
-------

Detailed route and the later stages were not run, so the routed timing and the floorplan check
on a routed top wait for the next ``make signoff``. The script's refusal when no
site is free was not exercised.
