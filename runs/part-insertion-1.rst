part-insertion-1: the partitions' clock pins timed to their registers' mean insertion
======================================================================================

The top's trunk to each partition's clock pin was tuned so that the pin's arrival plus the
view's latest insertion (``max_clock_tree_path``) met the mean of the top's registers. The
partition's own registers, though, sit well before that latest point. On the routed partition
of signoff-3 (make signoff at 4c202db), with only one corner's libraries loaded and its
extracted SPEF, their insertion from the clock pin reads::

    abstract: registers' mean insertion 281.3 ps at slow
    abstract: registers' mean insertion 177.4 ps at fast

against 351.4 ps and 212.9 ps in the view, so the partitions' registers stood 70 ps (SS) and
35 ps (FF) ahead of the top's. Interface paths into the partitions lost that much setup, paths
out of them gained it, and flat timing, whose mean arrival takes in 19,100 partition registers
beside the top's 8,380, took every port budget from a reference that much earlier, which is
where its input hold miss exceeds the top's own (release 1.0: -34.9 ps flat, -12.7 ps at the
top).

Fix
---

``abstract.tcl`` writes the registers' mean insertion beside each timing view
(``svd_partition_slow.insertion`` and so on, in ps), ``post_cts.tcl`` takes it off the target of
each partition's trunk, and ``scripts/clock_report.py`` adds it to the partitions' clock pins.
The tree stage of the top then ran again in a scratch folder from signoff-3's placed top, with
the port-lead-1 change, on 3 threads. Timing is read with one corner's libraries loaded, from
``func.sdc``, on placement parasitics, and rests on the partition's abstract and the SRAMs'
typical-only views, so it is an estimate.

::

    post_cts.tcl: u_part0_clock registers slow +4.1, fast +11.6 ps from the mean with 7 delay buffers
    post_cts.tcl: u_part1_clock registers slow -1.5, fast +3.4 ps from the mean with 12 delay buffers
    post_cts.tcl: u_part2_clock registers slow -0.4, fast +3.9 ps from the mean with 12 delay buffers
    post_cts.tcl: u_part3_clock registers slow +7.3, fast +13.0 ps from the mean with 7 delay buffers

=============================================== ============== ==============
after the tree (placement parasitics)           port-lead-1    with the mean
=============================================== ============== ==============
delay buffers on the partition trunks           4, 9, 9, 4     7, 12, 12, 7
setup into the partitions, SS                   -3.5 ps        +59.5 ps
setup out of the partitions, SS                 +136.6 ps      +66.1 ps
hold into the partitions, FF                    +54.8 ps       +20.6 ps
hold out of the partitions, FF                  +10.0 ps       +9.9 ps
hold endpoints found by the repair              2,962          2,779
hold buffers inserted by the repair             861            701
worst setup of the top, SS (flow)               -17.0 ps       -17.0 ps
=============================================== ============== ==============

The interface now splits the period as the partition's budgets assume, with about the same
setup margin in both directions. ``clock_report.py`` on the new tree::

    slow   clk    8380  703.5  746.8  792.9      8  655.8  812.6  156.7   489  744.9  -17.9   45.2
    fast   clk    8380  421.6  446.4  469.8      8  412.3  549.3  137.0   489  451.3  -14.2   45.2
    PASS clock_report: port registers within 5% of the period of their mean (4_cts_ins.odb) (114 s)

Its self-test, with the views copied without the insertion file as one of the bad inputs::

    refused  block view without its insertion file: FAIL clock_report: no mean insertion for block
             svd_partition at the slow corner (.../no_insertion/svd_partition_slow.insertion is missing) (0 s)
    PASS clock_report selftest: 5 of 5 bad inputs refused

Not run
-------

Nothing after the tree ran with this change, and flat timing was not run on it, so the flat
figure with the change comes from the next make signoff.
