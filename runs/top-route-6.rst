top-route-6: the top of RTL c262d83 through global route, with the closure's flow fixes
========================================================================================

The top was synthesized from RTL c262d83 (the pending table's slot-state gate, ``CTRL.LEAD``,
the sync-and-start fix) and built from its floorplan through global route on 10 threads (12 for
the global route), with the partition's release-2 views and layout. The flow was that of the
commits of this record: partition clock trunks, the pending SRAMs' clock target at SS, the
non-default rules off the gated subtrees, and the bump map to the die's ends (which the flow
does not read). A first tree run (top-cts-3, on the netlist before ``LEAD``, 6 threads) found
two faults that were fixed before this one, and a first global route with a 25 ps hold margin
(top-route-6a) was stopped. Every figure is the flow's, at SS unless named, and rests on the
partition's abstract and the SRAMs' typical-only views, so all are estimates.

Synthesis gave 50,865 cells (50,884 at e0d6f6a), and ``die_size.py`` a die 0.011 um wider,
862.730 x 148.360 um (127,995 um2, within the 128,000 um2 goal).

Partition clock trunks
----------------------

The first version of the trunks read the view's insertion with a Tcl expression whose leading
greedy quantifier made the whole expression greedy, so it took the last ``values`` of the
Liberty file, a negative hold figure, and asked for 31 delay buffers on ``u_part1``. Setup
repair after the tree then read -336.8 ps on ``scan_out[0]``, and the run was stopped. The
expression now starts lazily and refuses a value that is not positive::

    post_cts.tcl: partition insertion 351.43381 ps at slow
    post_cts.tcl: partition insertion 212.93445 ps at fast
    post_cts.tcl: u_part0_clock registers slow +6.3, fast +6.1 ps from the mean with 4 delay buffers
    post_cts.tcl: u_part1_clock registers slow +1.1, fast -2.0 ps from the mean with 9 delay buffers
    post_cts.tcl: u_part2_clock registers slow +2.2, fast -1.4 ps from the mean with 9 delay buffers
    post_cts.tcl: u_part3_clock registers slow +10.1, fast +7.9 ps from the mean with 4 delay buffers

With the views' insertion, the four partitions' flops now sit within 10.1 ps of the registers'
mean at both corners, where the tree builder had left the pins 60 ps apart at SS (release-2).
The clock report on a routed and extracted layout has not been run.

Pending-table SRAM clocks
-------------------------

In top-cts-3 the SRAMs, placed at the registers' mean at FF, hung on ``clkbuf_0_clk_regs`` and
arrived at 637 ps at SS against a mean of 712 ps, and their address path from the west port
register missed by 59.8 ps after the tree. With the target at SS they arrived at 750 to 799 ps
against 747 ps. The address path left the worst list, but the write data, driven from the
write buffers beside the SRAMs, then needs the macro's 50 ps hold at FF against a later clock,
and the hold buffers on it cost setup at SS::

    u_pending/g_macro[0].u_sram/u_macro/wd_in[21]   -66.6 ps   (local_mask[3] to the data select, 11 hold buffers)

So the SRAMs' clock sets the address path against the write data path, and neither target
meets both; a target between them, or write data launched later, is the next step.

======================================== ============= ============= =============
flow's figures                            release-2     top-cts-3     top-route-6
======================================== ============= ============= =============
setup after the tree (SS)                 -0.8 ps       -59.8 ps      -66.6 ps
worst path after the tree                 gate enable   SRAM address  SRAM data
hold after the tree (FF)                  -23.1 ps                    -38.8 ps
registers' spread after the tree (SS)     51.6 ps       92.8 ps       90.0 ps
======================================== ============= ============= =============

Global route
------------

The global route itself had no overflow (790,250 um of wire). Its repair fixed slew with a
20% margin (2,557 buffers, 759 s), setup, and hold at a 10 ps margin (494 endpoints, 253
buffers), and took 38 minutes on 12 threads::

    worst setup slack at slow: -17.5 ps
    worst hold slack at slow: 11.0 ps
    worst hold slack at fast: 9.1 ps
    tns max -419.9

====================================== ============= ============= =============
flow's figures at global route          release-2     top-route-5   top-route-6
====================================== ============= ============= =============
worst setup, SS                         -143.8 ps     -79.0 ps      -17.5 ps
setup TNS                               -17.33 ns     -8.42 ns      -0.42 ns
worst hold, SS / FF                     +10.0 / +9.1  n/a / +9.6    +11.0 / +9.1
hold buffers                            514           423           253
overflow                                0             0             0
SLVT share after the cap                17.3%         17.3%         16.4%
cells                                   58,797        58,706        59,983
====================================== ============= ============= =============

Release-2's global-route to routed shift was +60.6 ps of setup (-143.8 to -83.2 ps) before
the threshold swaps, so -17.5 ps here should route at about +40 ps if the shift repeats; that
margin is stated in ``doc/flow.rst``. The routed figures are not yet measured. With a 25 ps hold margin
(top-route-6a) the same repair found 9,178 hold endpoints and had placed 1,415 buffers after
30 minutes, and was stopped.

Detailed routing was not started in this session, so the marker count with the non-default
rules taken off the gated subtrees (90 nets) is not measured.
