part-place-3: partition placement
=================================

Synthesis, floorplan with scan swap, placement with chains stitched by location, on
4 threads. The partition RTL is that of commit 4b8f7d3 and unchanged since; the flow is
that of commit 905e876.

=========================== ====================================
item                        value
=========================== ====================================
synthesized cells           43,975 (37.1% SLVT)
placed cells                42,330 and 2,976 taps (31.0% SLVT after the cap)
die                         202.176 x 106.92 um
utilization                 54.6% (cells and macros over the core)
scan                        4,775 flops in chains of 1,194, 1,194, 1,194 and 1,193
func WNS / TNS              +67.2 ps / 0
shift WNS / TNS             +5,611 ps / 0
run time                    18.6 min (synthesis 3.5, floorplan 2.4, placement 12.3)
=========================== ====================================

``check_floorplan.py`` passed all 695 items (layers, die height, core by the sizing rule,
utilization, SLVT share, macro count and orientation, halos, pin sides, chains).
The scan shift simulation (``scripts/scan_shift.py``) shifted a walking one and 1,194
random bits through every chain of the placed netlist. ``signoff run --early`` on the
placed database passed lock, placement (taps), exceptions and constrained; its sdc check
then lacked the partition's port budgets in the configuration, which were added after.

Not run: clock tree, routing, hold, IR and the full sign-off.
