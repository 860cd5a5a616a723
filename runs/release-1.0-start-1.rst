release-1.0-start-1: the first release run, cut off in the top's hold ECO
=========================================================================

``make signoff FLOW_CORES=12`` was started at 00bcd6c (RTL c262d83) from a clean clone with the
locked limits beside it, at 15:16. The machine was shut down at about 18:10, while the top's
hold ECO was in its first detailed route, so neither level reached the sign-off command and no
verdict exists. The figures below were read from the flow's logs while it ran. They are the
flow's own, at SS unless named, and rest on the partition's abstract and the SRAMs'
typical-only views, so all are estimates.

The partition was built and its views written in 56 minutes. The top's synthesis started at
16:12, the tree at 16:37, and its global route (16:43 to 17:07) reproduced top-route-6 to the
picosecond: -17.5 ps setup, TNS -419.9 ps, hold +11.0 ps at SS and +9.1 ps at FF, 790,250 um of
wire and no overflow, with 2,557 buffers from the repair and 494 hold endpoints repaired.

Detailed route of the top
-------------------------

The top's detailed route took 31 minutes 54 seconds on 12 threads, against 177 minutes in
release-2, and ended with no marker. The markers after each iteration were::

    iteration 0   23,671
    iteration 1    3,798
    iteration 2    2,851
    iteration 3      159
    iteration 4       15
    iteration 5        1
    iteration 6        0

Iteration 0 still starts with about as many markers as release-2 (24,862 in top-route-4), but
they clear in the repair iterations: with the non-default rules off the gated subtrees, the
wide clock wires no longer block the channels between the partitions, where release-2 spent
two hours.

Threshold swaps
---------------

=========================================== =========== ===========
pass (extracted, SS setup and SS hold)       setup (ps)  hold (ps)
=========================================== =========== ===========
routed, before the swaps                     -65.7       -13.0
setup pass 1, 899 cells to SLVT              -4.8
setup pass 2, 34 cells to SLVT               +1.1
hold pass 1, 91 cells on 67 paths to RVT     -30.0       -11.1
hold pass 2                                  0 swaps
=========================================== =========== ===========

The shift from global route to the routed top was -48 ps of setup, where release-2 had gained
60.6 ps, so the global-route margin stated in the flow notes does not hold in both directions.
The hold pass swapped every cell of a hold path whose own setup slack was over 30 ps, and
several swaps that fell on one setup path took 31 ps from it. The pass now swaps one cell a path,
the one that keeps the most setup slack once its SS delay grows by the RVT share (ae1da1f).

Hold ECO
--------

The hold ECO found 91 endpoints under 5 ps of hold and gave 46 of them a delay cell. The rest keep
less than 40 ps of setup (``u_east_port/word_kind[5]`` hold -5.3 ps, setup 14.1 ps;
``word_kind[4]`` hold -4.4 ps, setup -15.8 ps). Its first detailed route, on 12 threads, showed
153 markers at 60% of iteration 0 after 3 minutes when the machine went down.

Not run
-------

The hold ECO's detailed route did not finish; the final stages, the views, both sign-off runs
and every own check did not run.
