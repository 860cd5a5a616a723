Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 30 ps setup uncertainty, from placement parasitics and ideal clocks unless a
row says otherwise; hold is at the fast corner (FF). Overflow and DRC are blank until a level is routed. Records of
the runs are in this folder, one file each.

=================== ========== ================= =========== ========== ============ ====== ======== ===== ================
run                 level      stage reached     WNS (ps)    TNS (ps)   hold (ps)    overfl DRC      util  cells
=================== ========== ================= =========== ========== ============ ====== ======== ===== ================
part-synth-1        partition  synthesis                                                                   47,348
part-place-3        partition  detailed place    +67.2       0                                       54.6% 42,330 placed
top-place-2         top        detailed place    -413.9      -58,056                                 76.3% 52,312 placed
mutants-top-1       top        mutants baseline  failed
ci-trial-1          both       CI, 36 min        see record
ci-trial-2          both       CI, 32 min        +67.2       0                                       54.6% 42,330 placed
ci-trial-3          both       CI, 32 min        see record                                                42,330 placed
part-place-4        partition  detailed place    +64.7       0                                       55%   42,192 placed
part-cts-1          partition  clock tree        +1.2        0          +9.9 (FF)                    55%   44,202
part-route-1        partition  detailed route    +1.9 (grt)  0          +8.8 (FF)    0      4, stop  56%   44,575
top-place-3         top        detailed place    -121.1      -2,187                                        51,972 placed
top-place-4         top        detailed place    -28.6       -518                                          52,048 placed
part-route-2        partition  GDS               +6.0 (ext)  0          +3.4 (FF)    0      0        56%   45,338
top-cts-1           top        clock tree        -0.4        -0.5       +9.1 (FF)                          62,063
part-signoff-1      partition  sign-off, FAIL    +6.0        0          +0.3 (FF)    0      0        56%   45,338
top-route-1         top        global route                                          152                   62,063
ci-trial-4          both       CI, 21.4 min      see record
ci-trial-5          both       CI, 16.9 min      see record
ci-trial-6          both       CI, 16.3 min      see record
part-route-3        partition  GDS               +7.5 (ext)  0          +4.1 (FF)    0      0        56%   45,404
part-signoff-2      partition  sign-off, FAIL    +7.5        0          +1.4 (FF)    0      0        56%   45,404
top-place-5         top        clock tree        -60.9       -1,270     -1.6 (FF)                          64,363
top-route-2         top        global route      -594.7      -150,800   -7.5 (FF)    0      stopped                64,363
top-cts-2           top        clock tree        -15.8       -46        0 (FF)                             63,619
top-route-3         top        detailed rt, stop -129 (grt)  -8,973     +4.2 (FF)    0      40,218         66,421
part-eco-1          partition  GDS               +6.6 (ext)  0          +3.3 (FF)    0      0        56%   45,414
part-signoff-3      partition  sign-off, PASS    +6.6        0          +0.0 (FF)    0      0        56%   45,414
ci-trial-7          both       CI, 28.7 min      see record
ci-trial-8          both       CI, 18.6 min      see record
ci-trial-9          both       CI, 16.6 min      see record
ci-trial-10         both       CI, 16.6 min      see record
part-rebuild-1      partition  sign-off, PASS    +6.6        0          +0.0 (FF)    0      0        56%
ci-trial-11         both       CI, 22 min        see record
part-rebuild-2      partition  sign-off, PASS    +6.6        0          +0.0 (FF)    0      0        56%
top-route-4         top        sign-off, OPEN    -85.1 (ext) -1,839     -4.1 (FF)    0      0              59,087
ci-trial-12         both       CI, 15.3 min      see record
top-eco-1           top        swaps, sign-off   -1.1        -1.1       -3.0 (FF)    0      0
ci-trial-13         both       CI, 6.9 min       29 of 29
release-1           both       make signoff      -51.3 (ext) -2,281     -12.4 (SS)   0      0              58,797
ci-trial-15         both       CI, 7.2 min       29 of 29
top-route-5         top        global route      -79.0       -8,418     +9.6 (FF)    0                     58,706
top-route-5b        top        global route      -79.1       -8,015     +9.6 (FF)    0                     58,729
release-2           both       make signoff      -51.3 (ext) -2,281     -12.4 (SS)   0      0              58,797
ci-trial-16         both       CI, 7.7 min       29 of 29
ci-trial-17         both       CI, 7.0 min       29 of 29
size-check-1        top        size check        pass                                                      50,880 synthesized
ci-trial-18         both       CI, 7 min         29 of 29
top-cts-3           top        clock tree, stop  -59.8
top-route-6a        top        grt repair, stop
top-route-6         top        global route      -17.5       -420       +9.1 (FF)    0                     59,983
ci-trial-19         both       CI, 7 min         29 of 29
ir-estimate-2       top        IR estimate       see record
flat-trace-1        both       flat hold, read                          -10.7 (FF)
ir-retry-1          top        sign-off ir only  see record
hold-eco-trial-2    top        hold ECO, stop    see record
release-1.0-start-1 both       hold ECO, cut     -30.0 (ext)            -11.1 (SS)   0      0
ci-trial-20         both       CI, 8.2 min       29 of 29
release-1.0         both       make signoff      +1.1 (ext)  0          -12.7 (FF)   0      0              60,599
vt-eco-hold-1       top        hold swaps        +1.1 (ext)             -11.1 (SS)   0      0
ci-trial-21         both       CI, 8.4 min       29 of 29
supply-signoff-1    top        grid and IR only  see record
ci-trial-22         both       CI, 8.3 min       29 of 29
region-hold-1       top        detailed place    see record
ci-trial-23         both       CI, 15 min        29 of 29
pdn-halo-1          top        floorplan         see record
port-lead-1         top        clock tree        -17.0                  +17.2 (FF)                          see record
ci-trial-24         both       CI, 49 min niced  29 of 29
part-insertion-1    top        clock tree        -17.0       -45        +9.3 (FF)                           see record
signoff-3           both       hold ECO, cut     +7.6 (ext)             -16.9 (SS)   0      0
ci-trial-25         both       CI, 12.6 min       29 of 29
signoff-4           both       make signoff      -125.2      -125       -10.3 (FF)   0      0              59,020
ci-trial-26         both       CI, 8.7 min       29 of 29
hold-eco-trial-3    top        hold ECO, slack   -126.6      -127       -6.2 (FF)           0
ci-trial-27         both       CI, 11.4 min      29 of 29
hold-eco-trial-4    top        hold ECO, stop    see record
ci-trial-28         both       CI, 9.7 min       29 of 29
ir-retry-2          top        sign-off ir only  see record
hold-eco-trial-5    top        hold ECO, stop    see record
ci-trial-29         both       CI, 11.0 min      29 of 29
hold-eco-trial-6    top        hold ECO, slack   -126.5      -127       +1.9 (FF)           0
signoff-5           both       make signoff      +8.1        0          +3.5 (FF)    0      0              59,063
signoff-5b          top        sign-off, OPEN    +8.1        0          +3.5 (FF)    0      0              59,063
ci-trial-30         both       CI, 15.1 min      29 of 29
clock-trunk-probe-1 top        tree, probe       see record
ci-trial-31         both       CI, 16.0 min      29 of 29
signoff-6           both       make signoff      -2.6        -2.6       +5.5 (FF)    0      0              58,448
vt-eco-paths-1      top        setup ECO, slack  +0.8        0          +5.5 (FF)           0
ci-trial-32         both       CI, 7.5 min       29 of 29
rtl-fixes-1         top        unit tests        see record
ci-trial-33         both       CI, 15.9 min      30 of 30
signoff-7           both       make signoff      -4.0        -4.0       +5.4 (FF)    0      0              61,361
ci-trial-34         both       CI, 13.4 min      30 of 30
clock-trunk-probe-2 top        routed, probe     see record
ci-trial-35         both       CI, 11.7 min      30 of 30
signoff-8           both       make signoff      +2.4        0          +6.0 (FF)    0      0              61,663
signoff-8b          top        sign-off again    +2.4        0          +6.0 (FF)    0      0              61,663
ci-trial-36         both       CI, 7.8 min       30 of 30
ir-retry-3          top        sign-off ir       see record
clock-leaf-trial-1  top        routed, ECO       see record
mutants-9           top        mutants           27 of 30
ci-trial-37         both       CI, 18.7 min      30 of 30
signoff-9           both       make signoff      +2.5        0          +5.8 (FF)    0      0              61,671
signoff-9b          top        sign-off again    +2.5        0          +5.8 (FF)    0      0              61,671
ci-trial-38         both       CI, 8.8 min       30 of 30
ir-pieces-1         top        sign-off ir       see record
signoff-10          both       make signoff      +2.5        0          +5.8 (FF)    0      0              61,671
ci-trial-39         both       CI, 38.2 min      30 of 30
ci-trial-40         both       CI, 8.7 min       30 of 30
=================== ========== ================= =========== ========== ============ ====== ======== ===== ================

Records:

* ``part-synth-1.rst``: first synthesis of the partition and the sizing parameter
* ``part-place-3.rst``: partition placement
* ``top-place-2.rst``: top placement and its timing misses
* ``mutants-top-1.rst``: the Yosys reading of the RTL did not simulate like the RTL
* ``ci-trial-1.rst``: the runs of the CI script from a clean clone (three trials)
* ``part-place-4.rst``: partition placement at 460 rows, for a die near 6:1
* ``part-cts-1.rst``: partition clock tree, with the SRAM clocks on the register tree
* ``part-route-1.rst``: partition routing, stopped at four spacing markers where the macro rows abut
* ``top-place-3.rst``: top floorplan by the data flow, port registers fenced at the edges
* ``top-place-4.rst``: top placement of the final RTL, within the placement target
* ``part-route-2.rst``: partition from macro placement to GDS, no routing marker
* ``top-cts-1.rst``: top clock tree with trunks to the end channels
* ``part-signoff-1.rst``: the first whole sign-off run of the routed partition
* ``top-route-1.rst``: top global route, overflow at the partition pin end
* ``ci-trial-4.rst``: CI through global placement in parallel steps (three trials)
* ``part-route-3.rst``: partition from the tree to GDS with the fixes of part-signoff-1, and the slew swap
* ``part-signoff-2.rst``: second whole sign-off run of the partition: clock slew, VDD drop and gate-level runs open
* ``top-place-5.rst``: top placement and tree against the routed partition views, a 12 um south channel
* ``top-route-2.rst``: top route without repair: repeaters halfway up the channels between partitions
* ``top-route-3.rst``: top tree with later pending SRAMs and route with repeaters in the channels; detailed route stopped
* ``part-eco-1.rst``: clock repair on the routed partition
* ``part-signoff-3.rst``: the partition signs off
* ``ci-trial-7.rst``: CI from clean clones while the flows ran (four trials)
* ``part-rebuild-1.rst``: the partition rebuilt from the committed flow on a new machine
* ``top-route-4.rst``: the partition rebuilt again (part-rebuild-2), the top from synthesis through
  detailed route with the tree on the partition's final views, and CI trial 12
* ``top-eco-1.rst``: threshold swaps and delay-cell trials on top-route-4's routed top
* ``release-1.rst``: ``make signoff`` from a clean clone, end to end; CI trial 13 (9049b80,
  29 of 29 in 6.9 minutes from a clean clone with an empty HOME) ran beside its global route
* ``release-2.rst``: ``make signoff`` with ``--record`` on a new machine, the same layout as
  release-1; CI trials 15 and 16; a hold ECO trial stopped with DRT-1231
* ``top-route-5.rst``: clock buffers held dont-touch through the repair at global route, and
  a slew margin there (top-route-5b)
* ``top-route-6.rst``: the top of RTL c262d83 to global route with partition clock trunks,
  the pending SRAMs' clock target at SS and the gated subtrees' rules off (-17.5 ps at global
  route, from -79.0); the 25 ps hold margin that was stopped (top-route-6a)
* ``ir-estimate-2.rst``: the top's IR estimate on sign-off's own inputs, the partitions drawn
  by their own current profile, and a wider M8
* ``flat-trace-1.rst``: the worst flat hold path of release-2, an estimator input whose
  reference register moves when the partitions' registers count in the mean
* ``ir-retry-1.rst``: sign-off 1.6d's drop check on release-2's top with the bump map of c33ee4a
* ``hold-eco-trial-2.rst``: the incremental hold ECO on release-2's top, stopped by DRT-1231 on
  untouched pins in two attempts
* ``release-1.0-start-1.rst``: the first release run, cut off in the top's hold ECO; the top's
  detailed route in 32 minutes, and the hold pass of the swaps that cost 31 ps of setup
* ``release-1.0.rst``: ``make signoff`` at the release commit from a clean clone: the partition
  passes, the top fails on hold at FF, on held clock buffers without supply nets and on five
  stray port registers
* ``vt-eco-hold-1.rst``: the threshold ECO's hold pass, which found no cell in release 1.0,
  fixed and run on a copy of release 1.0's routed top
* ``supply-signoff-1.rst``: sign-off's grid and IR checks on release 1.0's top with the held
  clock buffers tied: VDD passes, VSS misses at a row of clock buffers below a pending SRAM
* ``region-hold-1.rst``: the five port registers that detailed placement pushed out of the
  top region, and the step that moves them back
* ``pdn-halo-1.rst``: a VSS rail under a pending SRAM without vias to the straps, and the SRAM
  grid's smaller halo that gives it them
* ``port-lead-1.rst``: the chain ports' input registers clocked one tap buffer ahead of the
  output registers, for their hold at FF
* ``part-insertion-1.rst``: the partitions' clock pins timed to their registers' mean
  insertion rather than the view's latest
* ``signoff-3.rst``: ``make signoff`` with the fixes made after release 1.0, stopped during the
  top's hold ECO, which the session had no time left to finish
* ``signoff-4.rst``: ``make signoff`` with those fixes, complete: the partition passes, the top
  fails on three hold endpoints and on one setup path through a hold ECO cell placed far from
  its pin, and sign-off's IR figure is reproduced by the estimate with the partitions' pins whole
* ``hold-eco-trial-3.rst``: the hold ECO of f110f77 on a copy of signoff-4's routed top: delays
  at the decoder inputs, one attempt with the scan-enable nets, and the setup miss repeated by
  the cell that stood at the partition's origin
* ``hold-eco-trial-4.rst``: the hold ECO of 701e4d5, each cell started at its pin, stopped in its
  detailed route for lack of session time
* ``ir-retry-2.rst``: sign-off's drop check again on signoff-4's top, which gives the same figures
* ``hold-eco-trial-5.rst``: a second round of 48f352d's hold ECO, which leaves the word_kind
  misses, and why the east port's registers have so little room between setup and hold
* ``hold-eco-trial-6.rst``: 2ccb682's hold ECO as a second round: every hold item passes in
  sign-off (+1.9 ps at FF)
* ``signoff-5.rst``: make signoff at 2ccb682: the partition passes, and every timing and
  electrical item of the top passes; the top failed only on two stale pending rows, with the IR
  'tool:' row open, and flat setup misses by 2.3 ps; signoff-5b, the top's sign-off again on that
  build with the rows removed, gives SIGNOFF OPEN with only the IR row open
* ``clock-trunk-probe-1.rst``: every own clock trunk lands later against the mean once routed
  than its tuning saw (the east port by 32.5 ps at SS), and c3b5c07's tuning to the measured shift
* ``signoff-6.rst``: make signoff at c3b5c07: the partition passes; the trunks land within
  2 ps of their aim at the chain ports, port skew falls to 27.8 ps and the east port's flat miss
  is gone, and the top misses setup by 2.6 ps at one endpoint that the threshold swaps' second
  setup pass left, with the IR 'tool:' row open
* ``vt-eco-paths-1.rst``: ba55d75's setup pass (eight paths an endpoint) on a copy of
  signoff-6's routed top: 16 cells to SLVT, sign-off's slack check passes at +0.8 ps, and so
  does flat setup
* ``rtl-fixes-1.rst``: a false group gap at the agreement edge, first turns out of order on
  links under four cycles, and the APB reset crossing, each with a test that failed before its
  mend; CI trial 33 (0001d06, 30 of 30 in 15.9 minutes from a clean clone with an empty HOME,
  beside the partition's flow on 12 threads) ran with the protocol core's tests as ``ci-core``
* ``signoff-7.rst``: make signoff of the mended RTL at 2991428, the partition reused from the
  same clone's build at 7d7004d: the partition passes; the top misses setup by 4.0 ps on the
  position setting's path to the west output register, port skew by 7.7 ps at the east input
  registers, the register check on the new join counters and the die goal by 0.3%, with the IR
  'tool:' row open; CI trial 34 (2e54c36, 30 of 30 in 13.4 minutes from a clean clone with an
  empty HOME) ran beside its sign-off
* ``clock-trunk-probe-2.rst``: signoff-7's trunks measured with sign-off's SPEF divider, which
  the probe had not set (the mean read 12.8 ps early); the east port landed 38.8 ps before the
  mean at SS, and 6a7e39f takes the trunks' shifts again from this build
* ``signoff-8.rst``: make signoff at 6a7e39f with the retuned trunks, the die at its frozen
  outline, an 8 ps hold ECO margin and the join counters as one vector: the partition passes;
  setup (+2.4 ps), port skew (35.3 ps), the register check, the die goal and flat timing pass,
  the top fails only on the three pending rows that this left stale, with the IR 'tool:' row and
  a new clock slew miss at TT (65.95 ps) open; signoff-8b ran the top's sign-off again on the
  same build with the rows corrected; CI trial 35 (09c9e5a, 30 of 30 in 11.7 minutes from a
  clean clone with an empty HOME) ran beside its build
* ``ci-trial-36``: CI at c3e4827, which records signoff-8, from a clean clone with an empty HOME
  on an idle machine: 30 of 30 in 7.8 minutes
* ``ir-retry-3.rst``: sign-off's top run again on signoff-8's build, which reads the same drop
  (3.34% VDD, 3.26% VSS) and gives signoff-8b's verdict
* ``clock-leaf-trial-1.rst``: the partition's clock repair tried on signoff-8's routed top, whose
  hold repair on placement parasitics inserted 87 buffers for misses that sign-off did not
  read, and the top's own leaf move that replaced it
* ``mutants-9.rst``: sign-off's mutant check at 96952e3, where the new ``registers`` and tail
  ``chain`` checks catch mutants 11 and 90 and the five explained survivors remain
* ``signoff-9.rst``: make signoff at 013a662 from signoff-8's routed top with the clock leaf
  repair: the partition passes; the clock slew at TT falls from 65.95 to 45.35 ps, setup is
  +2.5 ps and hold +5.8 ps, and the top fails only on the stale clocks row; signoff-9b ran the
  top's sign-off again at ba88bd7 with the row removed: SIGNOFF OPEN, 29 passed, only the IR
  'tool:' row open; CI trial 37 (c6e0c82, 30 of 30 in 18.7 minutes from a clean clone with an
  empty HOME) ran beside its build
* ``ci-trial-38``: CI at 56e2c15, which records signoff-9, from a clean clone with an empty HOME
  on an idle machine: 30 of 30 in 8.8 minutes, the top's mutant check 6.6 of them
* ``ir-pieces-1.rst``: sign-off's drop check on a copy of signoff-9's routed top whose partition
  master has its supply straps in pieces: 1.839% VDD and 1.487% VSS against 2% (pass), worst at
  the top's SRAMs, where the whole straps read 3.34% and 3.26% at the partitions' middles
* ``signoff-10.rst``: make signoff at fd02efa from signoff-8's routed top with the partition's
  supply straps in pieces and the new abstract refresh: SIGNOFF PASS at both levels, the drop at
  1.84% VDD and 1.49% VSS, every other figure signoff-9's and every own check passing; CI trial
  39 (f268ccd, 30 of 30 in 38.2 minutes from a clean clone with an empty HOME) ran beside its
  sign-off steps
* ``ci-trial-40``: CI at e8292a8, which records signoff-10, from a clean clone with an empty HOME
  on an idle machine: 30 of 30 in 8.7 minutes, the top's mutant check 6.7 of them

The pictures ``svd_partition_placed.png`` and ``loughor_svd_placed.png`` are generated by
``flow/common/picture.py`` from the outlines that ``make flow-part-picture`` and
``make flow-top-picture`` write (runs part-place-3 and release-2), at widths of 700 and
1,400 pixels. ``loughor_svd_routed.png`` is drawn by ``scripts/layout_picture.py``
(``make flow-top-routed-picture``) from the top's GDS of signoff-10 (fd02efa), the same image
as signoff-9's.
