signoff-3: make signoff with the post-release fixes, cut off before sign-off
=============================================================================

``make signoff FLOW_CORES=12`` started at 03:16 from a clean clone of 94ead9f with the
specification's locked limits beside it, on a new machine with an empty build folder. At 03:38,
while the partition was being placed, the clone moved to 4c202db, whose only change to the
flow is the SRAM grid's halo in the top's ``pdn.tcl`` (pdn-halo-1), so the top's floorplan
onward ran with it and the partition ran from the same files either way. CI trial 23 and
the scratch runs of port-lead-1 and part-insertion-1 ran beside it, and its detailed route took
71 minutes against 32 in release 1.0. The run was stopped at 08:47, while the top's hold ECO
was routing its first attempt (237 markers after iteration 0), because the final stage and both
sign-off runs could not finish within the session, so no sign-off check, own check or view ran. Figures are the flow's own, at SS unless named,
and rest on the partition's abstract and the SRAMs' typical-only views, so all are estimates.

======================================= ============== ==============
top                                     release 1.0    signoff-3
======================================= ============== ==============
port registers moved by region_hold     (no step)      5, 9.8 to 12.0 um
global route, setup                     -17.5 ps       -28.1 ps
global route, wire                      790,250 um     776,450 um
detailed route, markers                 0              0
routed before the swaps, setup          -65.7 ps       -45.8 ps
after the setup swaps, setup            +1.1 ps        +7.6 ps
threshold hold pass, cells swapped      0              89 and 5
worst hold after the swaps (flow)       -13.0 ps       -16.9 ps
hold ECO, endpoints under 5 ps          97             113
hold ECO, delay cells                   62             93
hold ECO, endpoints left                35             20
======================================= ============== ==============

The floorplan had the SRAM grid with its smaller halo, and the placed top had the five port
registers moved back into the top region::

    region_hold.tcl: 5 cells moved back into the top region
    vt_eco: setup pass, worst setup -45.8 ps, worst hold -18.9 ps
    vt_eco: hold pass, 96 paths, 144 cells weighed, 89 cells to swap
    vt_eco: hold pass, worst setup 7.6 ps, worst hold -16.9 ps
    hold_eco: 113 endpoints under 5 ps of hold, 93 get a delay cell

Every endpoint that the hold ECO left is an east chain port input, as in release 1.0: 16
``u_east_port/word`` and 4 ``u_east_port/word_kind`` registers, with hold from -2.8 to -14.9 ps
and setup from 31.3 to 39.7 ps, under the 40 ps that the ECO keeps::

    hold_eco: u_east_port/word_kind\[2\]$_SDFF_PP0_ D hold -14.9 ps, setup 31.915581 ps: left

This run's tree put the east port registers 12.3 ps after the mean at FF by the trunk's own
tuning. The changes that landed after it start (port-lead-1, part-insertion-1) move the east
inputs 14 ps earlier at FF and were not in it.

Not run
-------

The rest of the hold ECO's route, the final stage, both sign-off runs, the own checks (but the
four-state reset, which passed) and the views did not run, so this run gives no verdict,
no IR figure for the new grid and no flat timing.
