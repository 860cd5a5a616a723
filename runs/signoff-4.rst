signoff-4: make signoff with the three fixes since release 1.0
===============================================================

``make signoff FLOW_CORES=12`` ran at b0da441 from a clean clone with the specification's
locked limits beside it, on a new machine with an empty build folder, from 11:00 to 14:43 (222
minutes, exit 2). It is the first complete run with the SRAM grid's smaller halo
(pdn-halo-1), the chain ports' input registers one tap buffer ahead (port-lead-1), the
partitions' clock pins timed to their registers' mean insertion (part-insertion-1), and the
release fixes region-hold-1, supply-connect and vt-eco-hold-1. The hold-ECO trial
(hold-eco-trial-3, 4 threads) and two short database queries ran beside its sign-off stage. Figures are sign-off's unless named, at SS for setup and
FF for hold; SRAM timing rests on typical-only views and the top's on the partition's views, so
every slack is an estimate.

The partition gave SIGNOFF PASS, the top SIGNOFF FAIL::

    SIGNOFF FAIL loughor_svd (not signed off): 26 passed; failed: electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.12522 ns (at least 0), scan_in[4] to u_part1/scan_in[0]; 1 of 17929 endpoints miss, by 0.1252 ns in all
    fail hold/func/FF: -0.010323 ns (at least 0), east_in_data[63] to u_east_port/word_kind[2]$_SDFF_PP0_/D; 3 of 17927 endpoints miss, by 0.0252 ns in all
    fail slew/func/SS: 1 pins over; worst hold_eco_97/A 0.4168 ns (at most 0.32)
    fail drop/VDD: 3.3413 % (at most 2), 23.4 mV at u_part0 (95.46, 73.377)
    fail drop/VSS: 3.2623 % (at most 2), 22.8 mV at u_part3 (767.268, 72.993)

Of the own checks 14 passed and 2 failed (the top's sign-off and flat timing)::

    FAIL flat_timing: SS func setup WNS -196.9 ps, TNS -197.6 ps; see build/signoff/flat/SS-func.rpt
    PASS flat_timing: SS shift setup WNS 5260.6 ps, TNS 0.0 ps
    FAIL flat_timing: FF func hold WNS -1.1 ps, TNS -1.1 ps; see build/signoff/flat/FF-func.rpt
    PASS top_ir_estimate: loughor_svd VDD 1.80% (12.61 mV) at most 2.0%, worst at u_pending/g_macro\[0\].u_sram/u_macro M1 (435.3650, 127.3920), 194194 nodes, blocks drawn by their profile
    PASS top_ir_estimate: loughor_svd VSS 1.46% (10.21 mV) at most 2.0%, worst at u_pending/g_macro\[2\].u_sram/u_macro M1 (452.0850, 127.0080), 194258 nodes, blocks drawn by their profile

The clock reports, scan shift, four-state reset, SLVT share, withdrawn macro, both floorplan
checks and the views passed.

========================================= ================ ================
top                                       release 1.0      signoff-4
========================================= ================ ================
build, both levels to GDS                 177 min          186 min
port registers in the south channel       5 (FAIL)         0, five moved back by region_hold
top detailed route                        32 min, 0        30 min, 0
routed setup before the swaps (flow)      -65.7 ps         -46.9 ps
after the swaps (flow)                    +1.1 ps          +13.1 ps
worst hold after the swaps (flow)         -13.0 ps         -11.8 ps
hold ECO endpoints under 5 ps, cells      97, 62           120, 113
hold ECO route                            first attempt    third, every wire
delay cell before u_part1/scan_in[0]      none             at the corner
setup, sign-off                           +1.1 ps          -125.2 ps, 1 endpoint
hold at FF, sign-off                      -12.7 ps, 36     -10.3 ps, 3
slew over the limit                       0                1 (hold_eco_97/A)
port-register skew at SS (own report)     31.3 ps          33.7 ps
IR VDD, VSS (sign-off)                    not run          3.34%, 3.26%
IR VDD, VSS (estimate, profile)           1.73%, 1.51%     1.80%, 1.46%
flat hold at FF                           -34.9 ps         -1.1 ps
flat setup at SS                          +1.1 ps          -196.9 ps
========================================= ================ ================

Hold ECO
--------

The ECO listed 120 endpoints under 5 ps of hold and gave 113 a delay cell. Its first two
attempts stopped on pins without an access point, both SE pins of SDFHx1 scan flops in
``u_out`` on the scan-enable tree, with no new cell within 20 um of either::

    [ERROR DRT-1231] Pin u_out/g_entry\[11\].word_q\[22\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_out/g_entry\[27\].word_q\[21\]$_DFF_P_/SE does not have access point

The third attempt took up every signal wire (59,773 nets) and routed the top again from its
guides in 30 minutes with 0 markers. Before the ECO the flow read +13.1 ps of setup; after it
one path missed by 125 ps at SS: ``scan_in[4]`` through ``input419`` (47.3 fF, slew 316 ps)
into ``hold_eco_97``, the delay cell before ``u_part1/scan_in[0]``, which drove 26.0 fF and
reached the pin with a slew of 444 ps and 138 ps of wire delay. That endpoint had +3.1 ps of
hold and 278.9 ps of setup at the ECO's start. The ECO had placed the cell at the partition's
origin (188.7, 11.9 um), since it starts each cell at its load instance's location, and the pin
lies at (314.9, 138.3 um), so the net ran 250 um to the corner and back. The same path gives
flat timing's -196.9 ps and the electrical check's slew miss. hold-eco-trial-3, which routed
only the touched nets, repeated the miss (-128.8 ps, 417.5 ps at the cell's input), so the
whole-top reroute was not its cause. The ECO now starts each cell at its pin (701e4d5), not
yet run.
The seven endpoints that the ECO left are the chain ports' ``word_kind`` registers, whose D
pins keep 26.4 to 39.0 ps of setup, under the 40 ps that the ECO keeps. Sign-off reads three
of them at FF, ``u_east_port/word_kind[2]``, ``[5]`` and ``[4]`` at -10.3, -7.7 and -7.2 ps,
the worst from ``east_in_data[63]``. The 16 east ``word`` registers that missed in signoff-3
pass (the worst, ``word[25]``, at +0.9 ps), which is what port-lead-1 was for. Sign-off's
port-register skew passes at 43.1 ps at SS against 45.2 ps.

Flat timing
-----------

Flat hold at FF is -1.1 ps on the same ``word_kind[2]`` path, against -34.9 ps in release 1.0,
so the partitions' trunks now meet their registers' mean insertion as part-insertion-1 meant:
the flat miss is no longer larger than the top's own. Flat setup at SS fails only on the
``scan_in[4]`` path above, into ``u_part1/out_recip[2]``.

IR drop
-------

The VSS hotspot of supply-signoff-1 is gone: ``clkbuf_leaf_2_clk`` reads 5.1 mV (0.73%), where
it read 20 mV (2.85%), so pdn-halo-1 removed its cause. The four worst nodes of each rail are now
the four partitions, each one node at its middle (x 95.46, 276.52, 586.45 and 767.27 um, y
73.38 um for VDD), where the solver takes the partition's whole 37.0 mW. The next node reads
12.56 mV (1.80%) on VDD, at ``u_pending/g_macro[0]``, and 12.59 mV (1.80%) on VSS, near the
south edge at x = 585.1 um. The project's estimate was then run on the same inputs with the
partitions' pins whole (``make top-ir-estimate IR_PINS=whole``, 3 threads, its own output
folder) and on the partition, where sign-off passes::

    FAIL top_ir_estimate: loughor_svd VDD 3.34% (23.39 mV) at most 2.0%, worst at u_part0 M1 (95.4600, 73.3770), 190806 nodes, pins whole
    FAIL top_ir_estimate: loughor_svd VSS 3.26% (22.84 mV) at most 2.0%, worst at u_part3 M1 (767.2680, 72.9930), 190806 nodes, pins whole
    PASS top_ir_estimate: svd_partition VDD 0.70% (4.87 mV) at most 1.0%, worst at g_bank\[2\].u_bank/u_read_gate/delaybuf_3_clk M1 (43.7400, 19.7100), 115513 nodes, pins whole
    PASS top_ir_estimate: svd_partition VSS 0.41% (2.90 mV) at most 1.0%, worst at clkbuf_1_0__f_clk M1 (63.8280, 30.7800), 115513 nodes, pins whole

========================= ============ ==================== ====================
rail                      sign-off     estimate, pins whole estimate, profile
========================= ============ ==================== ====================
top VDD                   23.389 mV    23.39 mV             12.61 mV
top VSS                   22.836 mV    22.84 mV             10.21 mV
partition VDD             4.87 mV      4.87 mV              (not run)
partition VSS             2.89 mV      2.90 mV              (not run)
========================= ============ ==================== ====================

With the pins whole the estimate gives sign-off's figure within 0.01 mV at the same node, at
both levels. The one difference between its two top figures is where each partition's current
enters the top's grid: at the middle of each supply pin shape (sign-off, pins whole), or at the
vias under the pins in the shares of the partition's own drop run (profile). The partition's
current is drawn by its cells across its area and reaches the top through those vias, so the
pins-whole figure stands for a current that the layout does not draw; the top's IR row is a
'tool:' row again, with the profile estimate (1.80% VDD, 1.46% VSS) standing in.

Not run
-------

Nothing in ``make signoff`` was skipped. The sign-off verdicts above are for b0da441; the
hold-ECO changes f110f77 and 701e4d5 have not been through ``make signoff``.
