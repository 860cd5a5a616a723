release-1: make signoff from a clean clone, end to end
======================================================

``make signoff FLOW_CORES=12`` ran in a clean clone of main with nothing else of the
project's but three-thread trials beside it (top-eco-1, ci-trial-13), started at 21:45:44.
RTL of e0d6f6a, the frozen RTL. Figures rest on the partition's abstract and the SRAMs'
typical-only views, so every slack is an estimate.

Commits
-------

The clone started at adb2aff and was fast-forwarded twice while the partition was built,
to take the top's two flow fixes of this session:

* to f66eab0 at about 22:21, during the partition's slew swap and before the top had
  started: the threshold-swap ECO (``vt_eco.tcl``, ``flow-top-eco`` in ``flow/top.mk``)
  and the scan port buffers of the leaf-order restitch (``scan_stitch.tcl``);
* to 9049b80 at 22:35, after the top's synthesis had started (22:34:15): ``vt_eco.tcl``
  only, which the top first read at 02:18.

The partition's stages up to its slew swap therefore ran on adb2aff's files. Of the files
that they read, only ``scan_stitch.tcl`` differs from 9049b80, and only in branches that
the leaf-order restitch takes, which the partition does not run. The top ran entirely on
9049b80's flow (its sub-make read ``flow/top.mk`` at f66eab0, which 9049b80 left as it
was). The summary line below names the clone's head at the end.

Times
-----

============================== ========== ============================================
stage                          minutes    note
============================== ========== ============================================
partition, synthesis to views  48         21:45 to 22:33; route 14.9, clock repair 10
top synthesis and placement    10
top tree                       9          hold repair left -22.8 ps on one scan input
top global route and repair    36         setup -143.8 ps at SS, hold +9.1 ps at FF
top detailed route             170        12 iterations, 0 markers (0: 24,724; 3: 521;
                                          5: 67; 10: 8; 11: 0)
top threshold-swap ECO         6          1,373 cells to SLVT, 17 to RVT
top final report and GDS       6
sign-off, partition            8.3
sign-off, top                  19.4
own checks                     11
============================== ========== ============================================

Detailed routing took 2 h 50 min on 12 threads against 1 h 59 min on 10 for top-route-4;
iterations 6 and 9 to 11 ran on a few workers each for 10 to 21 minutes.

Timing through the top's stages
-------------------------------

====================================== ================ ==============
stage (flow's figures)                 setup, SS        hold
====================================== ================ ==============
tree, after repair                     -0.8 ps          -23.1 ps (FF)
global route, after repair             -143.8 ps        +9.1 ps (FF)
routed, extracted                      -83.2 ps         -12.4 ps
after the swaps (1,373 SLVT, 17 RVT)   -51.3 ps         -12.4 ps (SS), -5.3 ps (FF)
====================================== ================ ==============

The worst setup path after the swaps runs from ``u_west_port/word_valid`` across half the
die (six repeaters, 335 ps) to the enable of the clock gate ``u_pending/u_state_gate/u_icg``,
whose clock arrives at 453 ps against 712 ps at the launching register: the gate stands at
the root of its gated branch, which the tree balances against the other registers. Every
cell on it is SLVT after the first pass. The worst hold path, ``u_pending/read_fields[0][5]``
into ``u_angle/sum_alpha[5]``, has 120 ps of clock skew between the two leaves and only RVT
cells, so it needs a delay cell. At global route the stopped release run of the last
session had met the same clock-gate enable at -97.9 ps, and top-route-4, whose tree was
built on another placement, did not.

Results
-------

The build step (both levels to GDS) took 284.8 minutes, and the whole run 316.7 minutes
(5 h 17 min). The scan, SLVT, withdrawn-macro and floorplan checks ran beside the
partition's sign-off; flat timing (4.2 min), the clock report (1.2) and the IR estimate
(1.4) after the top's. The summary (``build/signoff/own/summary.log``) ends::

    PASS reset
    PASS build
    PASS slvt-svd_partition
    PASS slvt-loughor_svd
    PASS withdrawn
    PASS floorplan-svd_partition
    PASS floorplan-loughor_svd
    PASS scan-svd_partition
    PASS scan-loughor_svd
    PASS signoff-svd_partition
    PASS clock-svd_partition
    FAIL signoff-loughor_svd
    FAIL clock-loughor_svd
    PASS ir-estimate
    FAIL flat-timing
    12 passed, 3 failed
    make signoff: 9049b80, 316 min, exit 2

Partition, ``signoff run signoff/svd_partition.toml``, with the same figures as
part-rebuild-2 (setup +6.6 ps at SS, hold +3.3 ps at FF in the flow)::

    SIGNOFF PASS svd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, ``signoff run signoff/loughor_svd.toml``::

    OPEN  size         fail cells: 45845 cells (at most 42000), buffers and ties aside; 28000 planned
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 56 pins over; worst u_pending/_6102_/B 0.3749 ns (at most 0.32)
            fail slew/func/FF: 59 pins over; worst u_pending/_6102_/B 0.4014 ns (at most 0.32)
            (and the same in shift mode and at TT)
    OPEN  slack        35 of 42 items passed
            fail setup/func/SS: -0.051339 ns, u_west_port/word_valid$_SDFF_PN0_/QN to u_pending/u_state_gate/u_icg/ENA; 102 of 17921 endpoints miss, by 2.281 ns in all
            fail hold/func/SS: -0.012353 ns, u_pending/read_fields[0][5]$_DFF_P_/QN to u_angle/sum_alpha[5]$_DFFE_PP_/D; 55 of 17919 endpoints miss
            fail hold/func/TT: -0.007028 ns; 36 endpoints miss
            fail hold/func/FF: -0.005347 ns, u_chain/add_word[12]$_DFF_P_/QN to u_pending/g_field[2].full_held[12]$_DFF_P_/D; 41 endpoints miss
            (and the same in shift mode)
    OPEN  ir           fail drop/VDD: 3.3753 % (at most 2), 23.6 mV at u_part0
                       fail drop/VSS: 3.3011 % (at most 2), 23.1 mV at u_part3
    PASS  drc, lvs, routing, grid, power, gatesim, clocks, crossings, equiv, rtl, mutants, levels, goals, ...
    FAIL  record       fail setup_slack_ns: -0.051339, recorded as -0.085094 (within 0.0181)
    figures: ... synth_cells=50880 die_area_um2=1.2799e+05 power_mw=177.75 period_ns=0.9042
             setup_slack_ns=-0.051339 hold_slack_ns=-0.012353 timed_endpoints=36382
    SIGNOFF FAIL loughor_svd (not signed off): 25 passed; failed: record; open: size, ir, slack, electrical

The one failed check, ``record``, compares the run's figures with ``runs/signoff.csv``,
which holds top-route-4's (-85.1 ps); a run with ``--record`` writes the new ones and then
reads SIGNOFF OPEN. That run was not made in this session, so ``runs/signoff.csv`` still
holds top-route-4's figures. ``port_buffers`` passes: the restitch fix of f66eab0 gave every
scan port its buffer. The slew misses are new against top-route-4 and were not traced.

Own checks:

* scan shift: every chain of both levels shifts (top 2,792, 2,792, 2,790 and 77 flops;
  partition 4 chains of 1,193 to 1,194), on the routed netlists: pass.
* SLVT share: top 19.6% (11,524 of 58,797 cells, after the 1,373 swaps), partition 28.9%:
  pass.
* floorplan: 0 failed at both levels; top channels 10.00 to 12.00 um, the 280 chain port
  registers inside their end channels: pass.
* withdrawn macro: none in either level's netlist, database or GDS: pass.
* four-state reset: pass.
* clock report: partition pass; top FAIL, one of 489 port registers 46.3 ps from the mean at
  SS (``u_part0/clk``, against 45.2 ps), and +39.7 ps at FF.
* top IR estimate: 1.79% VDD and 1.61% VSS, at most 2.0%: pass.
* flat timing: FAIL; SS func setup -51.3 ps (TNS -2.34 ns), FF hold -10.7 ps in both modes
  (TNS -506.2 ps); SS shift setup +5,237.2 ps.
