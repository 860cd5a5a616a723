vt-eco-hold-1: the threshold ECO's hold pass on release 1.0's routed top
========================================================================

In release 1.0 (580cf56) the hold pass of ``flow/common/vt_eco.tcl`` weighed no cell and
swapped none, twice::

    vt_eco: hold pass, worst setup 1.1 ps, worst hold -13.0 ps
    vt_eco: hold pass, 67 paths, 0 cells weighed, 0 cells to swap

The pass pairs each cell's output pin on a hold path with the input pin before it. A path's pins
come from the timer endpoint first, so the pin before an output was the next cell's input, and no
pair was ever found. The pass now takes the input pin of the same cell from either side.

The fixed pass ran on a copy of release 1.0's routed database after its setup swaps (before its
hold ECO), on 2 threads, with the flow's own steps (``make flow-top-eco VT_ECO_STEPS=...``).
Figures are the flow's extracted ones at SS, and rest on the partition's abstract and the SRAMs'
typical-only views, so they are estimates. Setup and hold are the worst after the step's swaps.

======================================== ============ =========== ========== ==========
step                                      paths        cells        setup      hold
                                          read         swapped      after      after
======================================== ============ =========== ========== ==========
after the setup swaps (release 1.0)       67           0            +1.1       -13.0
hold pass 1, 122 cells weighed            67           48           +1.1       -11.1
hold pass 2, 65 cells weighed             62           3            +1.1       -11.1
======================================== ============ =========== ========== ==========

The setup slack is kept, where release-1.0-start-1's pass that swapped every cell over the
margin lost 31 ps of it. The worst hold path gains 1.9 ps and stays at -11.1 ps, since its cells
have no setup margin for a slower twin, so the hold ECO's delay cells remain the repair for it.
The fix is not in release 1.0, which ran with the pass that swapped nothing.
