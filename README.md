# Loughor-SVD

Loughor-SVD is the distributed one-sided Jacobi SVD node of a daisy-chained massive-MIMO
radio chip. Each chip holds 64 rows of a 256 x 16 complex channel matrix per subcarrier
group, and up to four chips chain to 256 antennas. The node keeps 16 matrices in flight,
runs the norm-ordered, adaptive-threshold Hestenes-Jacobi method with bit-exact CORDIC
angles, and returns the normalized columns of U. It is built for ASAP7 at 1105.92 MHz as a
top level (`loughor_svd`) and four hardened row partitions (`svd_partition`), with 36 SRAM
macros.

![routed top level from signoff-10's GDS (fd02efa): the four partitions with their SRAMs, the top region with its four SRAMs in the middle, M2 blue, M3 green, M4 red, M5 orange](runs/loughor_svd_routed.png)

The specification is in `doc/` (reStructuredText, start at `doc/specification.rst`).

## Status

Both levels give **SIGNOFF PASS** in signoff-10 (`make signoff` at fd02efa from signoff-9's
layout, RTL 75416d4, `runs/signoff-10.rst`): the partition with 27 checks passed and the top
with 28, nothing open and no row in `signoff/pending`. The lock check was not applicable in the
release clone, which has no specification folder beside it; `signoff lock` at the same limits
passes in the checkout and in CI. The one change from signoff-9 is the partition's abstract,
which draws each supply strap in pieces cut at its vias (`flow/common/supply_pieces.tcl`), put
into the routed top by the new stage `flow-top-abstract-refresh`; the top's DEF is signoff-9's
byte for byte. Sign-off's drop check now reads 1.84% VDD and 1.49% VSS at the top's SRAMs
against 2%, where the whole straps read 3.34% and 3.26% at the partitions' middles from
signoff-4 to signoff-9. Every own check passes. SRAM timing and power rest on the macros'
typical-only views, so slack, power and drop are estimates.

**RTL freeze.** The freeze moved from e0d6f6a to c262d83, the last commit that changed `rtl/`,
for three changes that the closure runs called for: the pending table's slot-state clock gate
opens on a complete write buffer, which removes the top's worst setup path from the far chain
port (fb93d39); `CTRL.LEAD` sets the lead of the group agreement, whose fixed two frames made
every agreement of a four-chip chain at the requirements' 3,500-cycle round trip end in a
restart (659eab5, 898636d); and a start taken beside a second sync ends the syncing (c262d83).
It then moved to c25103f, the last commit that changed `rtl/`, for three defects of the top's
RTL (`runs/rtl-fixes-1.rst`): a frame start in the first cycle of an agreement was judged
against the old expected group and taken as a group gap (4d1c08b); a slot's first turn followed
the walker's phase from the last restart, so on links under four cycles the head or middle
could evaluate before the chip east of it, which now waits 64 cycles after each join (1d7ed42);
and an APB reset split over two `pclk` edges could make the core carry out a stale or
half-cleared register write (71e6ffd). The join counters of that mend were then written as one
vector (75416d4), which changes no logic. The partition's RTL is unchanged. Layout figures below
come from signoff-10 (`make signoff` at fd02efa from signoff-9's layout, RTL 75416d4,
`runs/signoff-10.rst`), signoff-9 (`make signoff` at 013a662 from signoff-8's routed top, RTL 75416d4,
`runs/signoff-9.rst`), signoff-8 (`make signoff` at 6a7e39f, RTL 75416d4, `runs/signoff-8.rst`), signoff-7
(`make signoff` at 2991428, RTL c25103f, `runs/signoff-7.rst`), signoff-6 (`make signoff` at
c3b5c07 from a clean clone, RTL c262d83, 257 minutes on 12 threads, `runs/signoff-6.rst`),
signoff-5 (2ccb682, `runs/signoff-5.rst`), signoff-4 (b0da441, `runs/signoff-4.rst`) or release 1.0 (580cf56, `runs/release-1.0.rst`), as
each row names. The final outlines are the top's die of 862.72 x 148.36 um
(127,993 um2) and the partition's of 170.86 x 126.36 um (21,589 um2), as
`flow/common/die_size.py` derived them from the synthesized cell counts at the freeze; they
stand as the goal on `die_area_um2` at each level. Since 2b444e2 the top's die is held at its
outline (`flow/loughor_svd/outline.py`), and the top region takes the width that is left.

**Release 1.0.** The partition (`svd_partition`) gave SIGNOFF PASS, as in every rebuild since
part-signoff-3. The top (`loughor_svd`) gave SIGNOFF FAIL with 25 checks passed, and
`runs/signoff.csv` holds its figures. Setup passes at every corner and mode (+1.1 ps at SS
after the threshold swaps, from -51.3 ps in release-2), and so do slew, capacitance, fanout,
the port-register skew, LVS, DRC, routing, gate-level simulation, clocks and power. The top
misses hold at FF by 12.7 ps (36 endpoints, mostly the east chain port's inputs, which keep
under 40 ps of setup and so got no delay cell). The grid check fails, and the IR check could not
run, because 896 clock buffers held dont_touch through the repairs were skipped by
`global_connect` and have no supply net in the database. Of the own checks, flat timing
(hold -34.9 ps at FF) and the top's floorplan check (5 port registers in the south channel)
fail; the clock reports, scan shift, four-state reset, SLVT share, withdrawn macro, views and
the top's IR estimate (1.73% VDD, 1.51% VSS) pass. The top's detailed route takes 32 minutes on
12 threads (177 minutes in release-2).

**After release 1.0.** Three faults found in its run are fixed and not yet through `make signoff`:
`flow/loughor_svd/region_hold.tcl` moves logic that detailed placement pushed into a channel
back into the top region (the five port registers moved 9.8 to 12.0 um on a copy of its placed
top, region-hold-1),
`flow/common/supply_connect.tcl` ties the held buffers to the supplies before the final stage (0
pins left on a copy of release 1.0's routed top), and the threshold ECO's hold pass, which
swapped no cell in the run, swaps 48 and then 3 cells on the same copy (hold at SS -13.0 to
-11.1 ps, setup kept at +1.1 ps, vt-eco-hold-1). With the buffers tied on a copy of release
1.0's routed top, sign-off's grid check passes and its IR check reads 1.77% on VDD (pass) and
2.85% on VSS against 2.0%, the worst at a row of clock buffers directly below a pending-table
SRAM (supply-signoff-1). That VSS miss is the design's own and is not yet repaired; the earlier
'tool:' reason for the top's IR row no longer names the worst node and is withdrawn. Every
known miss is listed in `signoff/pending`.

**Since then.** The SRAM grid's halo is now 1 um above and below each macro, which gives the
VSS rail of that row a via stack to the straps every 5.4 um, where 27 um of it had none
(pdn-halo-1). The chain ports' input registers are clocked one tap buffer ahead of their output
registers, because the 5% derates over the port trunk's unshared latency make their hold at FF
cost seven hold buffers and nearly all of the setup at SS (port-lead-1). The partitions' clock
pins are timed to their registers' mean insertion, which `abstract.tcl` writes beside each view,
instead of the view's latest, which left their registers 70 ps (SS) ahead of the top's and
moved flat timing's reference (part-insertion-1). signoff-3 was stopped during the top's hold
ECO for lack of session time.

**signoff-4.** `make signoff` at b0da441 from a clean clone (222 minutes on 12 threads,
`runs/signoff-4.rst`) is the first complete run with those three changes and the release
fixes. The partition gave SIGNOFF PASS; the top SIGNOFF FAIL with 26 checks passed, failed:
electrical, open: ir and slack. The fixes did what they
were for: the VSS hotspot below the pending SRAM reads 0.73% (2.85% before), the 16 east chain
input registers pass hold, flat hold at FF is -1.1 ps (-34.9 ps in release 1.0), and the
floorplan check passes (0 registers outside the top region). What misses: hold at FF by 10.3 ps
on three east `word_kind` registers, which keep under 40 ps of setup at their D pins, so the
hold ECO gave them no cell; and one setup path at SS (-125.2 ps, `scan_in[4]` into `u_part1`),
with its slew miss, made by the hold ECO's delay cell before that partition pin, which the ECO
started at the partition's origin, 250 um from the pin. f110f77 and 701e4d5 fix both in the ECO
(each cell starts at its pin; a delay at the decoder input on the hold path; the scan-enable
nets' wires taken up in every attempt, so that no attempt stops on a pin without an access
point) and have not been through `make signoff`. Sign-off's IR
check reads 3.34% VDD and 3.26% VSS at the partitions' middles, where its solver takes each
partition's whole current; the project's estimate gives the same figures within 0.01 mV with
the partitions' pins whole, at both levels, and 1.80% VDD and 1.46% VSS with each partition's
current drawn at the vias under its pins, so the top's IR row is a 'tool:' row with that
estimate standing in. Every other own check passes: clock reports, scan shift, four-state
reset, SLVT share, withdrawn macro, both floorplan checks, the views and the IR estimate.
Every known miss is listed in `signoff/pending`.

**signoff-5.** `make signoff` at 2ccb682 from a clean clone (264 minutes on 12 threads,
`runs/signoff-5.rst`) is the first complete run with the hold ECO as it now stands: each delay
cell starts at its pin, the scan-enable nets are routed again in every attempt, and two rounds
take up to eight hold paths an endpoint, with 32 ps of setup enough where hold is missed
(hold-eco-trial-5 and -6 show why). The partition gave SIGNOFF PASS. Every timing and
electrical item of the top passes: setup +8.1 ps at SS (-125.2 ps in signoff-4), hold +3.5 ps
at FF (-10.3 ps), and no slew miss. Both hold rounds routed in one attempt with 0 markers. The
top's verdict was SIGNOFF FAIL with 26 checks passed, because its `slack` and `electrical`
checks found their pending rows stale ("nothing fails under the pending row ... remove the
row"); f870cb8 removes them. The top's sign-off run again on the same build at f870cb8 gave
SIGNOFF OPEN with 29 checks passed and only the IR 'tool:' row open, with signoff-4's figures
to the last digit (signoff-5b, not a make signoff from a clean clone). `runs/signoff.csv` was from this run until signoff-6. Of the own checks, flat timing fails by 2.3 ps of
setup at SS on `u_east_port/word_kind[5]`: flat timing's budget reference, the mean over all
registers with the partitions', arrives 11.4 ps later than the top's, and the hold ECO leaves
those registers about 8 ps of setup. Flat hold passes (+4.0 ps). The cause is in the own
clock trunks, which are tuned on placement parasitics: once routed, the east port's registers
stood 32.5 ps (SS) and 27.7 ps (FF) later against the registers' mean than tuned, and the
partitions' 1 to 27 ps (`runs/clock-trunk-probe-1.rst`), so hold at FF asked for six delay
cells on each east input and flat timing's reference came late. c3b5c07 tunes each trunk to
that measured shift. Every other own check passes.
Every known miss is listed in `signoff/pending`.

**signoff-6.** `make signoff` at c3b5c07 from a clean clone (257 minutes on 12 threads,
`runs/signoff-6.rst`) tunes each own clock trunk to its routed shift. The design is not signed
off. The partition gave SIGNOFF PASS. The top gave SIGNOFF FAIL with 27 checks passed: setup
misses by 2.6 ps at SS at one endpoint (`u_west_port/word[52]` into `u_pending/bypass`), and
the IR 'tool:' row is open (3.34% VDD, 3.26% VSS, as in signoff-4 and signoff-5). Hold passes at
every corner (+5.5 ps at FF), and so do slew and every other check. The trunks landed within
2.1 ps of their aim at both chain ports and `u_part0`, and 7 to 14 ps early at the other three
partitions. Sign-off's port skew fell from 43.1 to 27.8 ps. The east port's word registers now
keep 67 to 103 ps of setup where the hold ECO delays them, against about 40 ps before. Flat
timing no longer misses at the east port; it misses only on the top's own path, by 2.6 ps. That
path is left by the threshold swaps, whose setup passes took one path for each endpoint: the
second pass mended the `word[51]` path into the same register and left the `word[52]` path. Since
ba55d75 each pass takes up to eight paths an endpoint. On a copy of signoff-6's routed top, one
such pass moved 16 cells to SLVT. Sign-off's slack check then passed at +0.8 ps, and so did
flat setup (vt-eco-paths-1). A `make signoff` with it has not run. `runs/signoff.csv` is from
signoff-6; the routed picture is signoff-5's.

**signoff-7.** `make signoff` of the mended RTL (c25103f) ran at 2991428, its build starting at
the top with the partition that the same clone had built at 7d7004d, whose inputs are the same
(`SIGNOFF_PART_FROM`, 241 minutes on 12 threads after the partition's 65, `runs/signoff-7.rst`).
The design is not signed off. The partition gave SIGNOFF PASS with signoff-6's figures. The top
gave SIGNOFF FAIL with 24 checks passed. It misses setup by 4.0 ps at SS at one endpoint, the
position setting `u_regs/chain_tail` through the west output multiplexer's select to
`u_west_port/out_data[42]`, on which every cell is SLVT already, and sign-off's port skew by
7.7 ps (52.9 ps against 45.2 ps, the east port's input registers early). Its register check
finds 48 registers that differ from the RTL, all bits of the new join counters, while
equivalence passes, and the die, derived from the 1,448 cells that the mends added, is 0.3%
over its goal of 128,000 um2. The IR 'tool:' row stays open (3.34% VDD, 3.44% VSS, at
partition middles).
Hold passes at every corner (+5.1 ps at SS, +5.4 ps at FF), and so do slew, LVS, routing,
gate-level simulation, equivalence, the bench, mutants and coverage.

**signoff-8.** `make signoff` ran at 6a7e39f in the same clone with the partition of 7d7004d
(273 minutes on 12 threads, `runs/signoff-8.rst`). It retunes the own clock trunks to shifts
measured with sign-off's SPEF divider (clock-trunk-probe-2: the probe had read the registers'
mean 12.8 ps early), holds the top's die at its frozen outline, raises the hold ECO's margin to
8 ps and writes the join counters as one vector. The design is not signed off. The partition
gave SIGNOFF PASS. Every miss of signoff-7 passes: setup +2.4 ps at SS, port skew 35.3 ps
against 45.2 ps (the port registers' mean 1.6 ps from the registers' mean at SS), the register
check, and the die at 127,993 um2; flat timing passes too (setup +2.4 ps, hold +4.0 ps at FF).
The top gave SIGNOFF FAIL on the three pending rows that these passes left stale, and two items
stay open: the IR 'tool:' row (3.34% VDD, 3.26% VSS) and a new clock slew miss at TT, 65.95 ps
against 60 ps on 14 registers of one leaf of the pending table's gated read clock, whose routed
wire gives most of it. With the stale rows removed, the top's sign-off on the same build gives
SIGNOFF OPEN with 28 checks passed and only those two open (signoff-8b).

**signoff-9.** `make signoff` ran at 013a662 with the partition of 7d7004d and, since nothing
that the top reads up to routing changed, from signoff-8's routed top (`SIGNOFF_ROUTE_FROM=6a7e39f`,
202 minutes on 12 threads, `runs/signoff-9.rst`). Its one layout change is the new clock leaf
repair (`flow-top-clock-eco`), which moved the pending table's read-clock leaf from the channel
beside the SRAMs to its 16 registers. The design is not signed off. The partition gave SIGNOFF
PASS. At the top the clock slew at TT is 45.35 ps (signoff-8: 65.95 ps), setup +2.5 ps at SS,
hold +5.8 ps at FF, port skew 35.0 ps, and flat timing and every own check pass. With the stale
clocks row removed, the top's sign-off on the same build gives SIGNOFF OPEN with 29 checks passed
and only the IR 'tool:' row open (3.34% VDD, 3.26% VSS, as since signoff-4; signoff-9b at ba88bd7).
The bench's new `registers` and tail `chain` checks catch signoff-8's two new mutant survivors
(mutants-9).

**signoff-10.** `make signoff` ran at fd02efa with the partition of 7d7004d and the top from
signoff-8's routed database (`SIGNOFF_ROUTE_FROM=6a7e39f`, 220 minutes on 12 threads,
`runs/signoff-10.rst`). The partition's views were written again, now with the supply straps in
pieces, and their Liberty came out unchanged; the top's stages after routing repeated
signoff-9's, and `flow-top-abstract-refresh` then gave the routed top the new abstract. Both
levels gave SIGNOFF PASS with signoff-9's timing, clock, power and cell figures, and the drop at
1.84% VDD and 1.49% VSS (ir-pieces-1 had read the same on a copy of signoff-9's top).
`runs/signoff.csv` (whose values equal signoff-9's) and the routed picture (the same image as
signoff-9's) are from signoff-10.

## Targets and measured results

Figures name their run (records in `runs/`) and the commit of the RTL they were made from.
Timing is at SS with 5% OCV and 30 ps uncertainty, hold at FF, from placement parasitics,
or from extracted parasitics where a row says routed. SRAM timing rests on the macros' typical-only views, and the top's
on the partition's abstract, so every slack below is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 904.2 ps, WNS >= 0 | routed +6.6 ps at SS, extracted, every corner and mode passing in sign-off | release-1.0 (580cf56) as part-signoff-3; partition RTL of 4318290 |
| hold, partition | WNS >= 0 at FF | +0.0 ps in sign-off (+0.02 ps); top: +5.8 ps at FF, +13.5 ps at SS, +11.4 ps at TT in sign-off; flat across the hierarchy +4.0 ps at FF (signoff-7: -0.9 ps) | signoff-10 (fd02efa), RTL 75416d4 |
| core clock, top | 904.2 ps, WNS >= 0 | +2.5 ps at SS in sign-off and in flat timing (signoff-7: -4.0 ps on `u_regs/chain_tail` to `u_west_port/out_data[42]`, which the retuned west trunk mends) | signoff-10 (fd02efa), RTL 75416d4 |
| scan shift, 100 MHz | WNS >= 0 | partition passes in sign-off; top +5,184.9 ps routed in sign-off (SS, shift mode); every chain of both levels shifts in a gate-level simulation of the routed netlists (`scripts/scan_shift.py`, top chains of 2,837, 2,837, 2,835 and 78 flops) | signoff-10 (fd02efa) |
| pair step | at most 32 cycles | 32 | part-signoff-3 bench, c193997 |
| sweep | at most 3,840 cycles | 3,840 | part-signoff-3 bench, c193997 |
| chain pass-through | at most 4 cycles port to port | 4 | part-signoff-3 bench, c193997 |
| RTL coverage | 90% of lines and branches | top 98.8% / 97.4% (e0d6f6a), partition 97.8% / 93.3% | signoff coverage, part-signoff-3 |
| mutants | every survivor explained | 5 survivors at the top (e0d6f6a), 4 in the partition, explained in `doc/verification.rst`; signoff-8's draw at the top had 7, two of them new (`svd_regs` bridge, `svd_sched` join); the `registers` and tail `chain` runs now catch both, and the same draw at 96952e3 leaves the 5 explained ones (mutants-9) | signoff mutants, part-signoff-3, signoff-8, mutants-9 |
| SLVT share | at most 32% of cells | partition 28.9% routed; top 18.4% routed (11,327 of 61,671 cells), after the threshold swaps | signoff-10 (fd02efa) |
| partition starting utilization | 52% | 52% by the sizing rule, 55% placed | part-place-4 |
| outline | about 6:1 | die 862.72 x 148.36 um (5.8:1, 127,993 um2, held by `outline.py`; the cell count would now derive 865.56 um), partition 170.86 x 126.36 um (21,589 um2), frozen with the RTL | signoff-8 (6a7e39f) |
| top channels | at most 12 um | 9.96 to 12.00 um, the 280 chain port registers in their end channels, no register outside the top region (`check_floorplan.py`, pass; release 1.0 had 5 in the south channel) | signoff-6 (c3b5c07) |
| withdrawn macro | no `fakeram_256x128` | none in the memory list, or in either level's netlist, routed database and GDS | signoff-10 (fd02efa) |
| macros | 36 | 32 in the partitions, 4 in the top | top-place-4 |
| cells, partition | 44,000 planned (26,000 before the first synthesis) | 43,967 synthesized, 42,114 placed, 45,414 routed | part-signoff-3, part-route-2, part-eco-1 |
| cells, top's own | 46,000 planned (14,000 before the first synthesis) | 52,407 synthesized (50,857 before the mends of c25103f), counted by sign-off's size check, which passes; 61,671 routed | signoff-10 (fd02efa) |
| clock skew at port registers | within 45.2 ps of the mean arrival | partition pass; top: sign-off's port skew 35.0 ps at SS (pass; signoff-7: 52.9 ps); the own clock report +31.1 ps (SS) and +25.6 ps (FF) from the port registers' mean | signoff-10 (fd02efa) |
| clock-pin slew | at most 60 ps at TT (sign-off's ASAP7 limit) | partition pass; top 45.35 ps in sign-off (pass), after the clock leaf repair moved the one leaf that read 65.95 ps in signoff-8 | signoff-10 (fd02efa) |
| layers | partition M1-M6, top to M7, M8-M9 power | partition routed on M2-M6 with 0 markers; top routed on M2-M7 with 0 markers (35 minutes on 12 threads, and the two hold ECO rounds 26 and 22 minutes, each with 0 markers); LVS, DRC and the grid check pass in sign-off at both levels | signoff-6 (c3b5c07) |
| static IR drop | at most 3% per rail (1.0% partition, 2.0% top) | partition 0.70% VDD, 0.41% VSS in sign-off (pass); top 1.84% VDD and 1.49% VSS in sign-off (pass), at two of the top's SRAMs, with the partition's supply straps in pieces (signoff-4 to signoff-9 read 3.34% and 3.26% at the partitions' middles with the straps whole); `make top-ir-estimate` gives 1.83% VDD, 1.48% VSS with the partitions' current at their own vias (estimate, pass) | signoff-10 (fd02efa); ir-pieces-1 |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with numpy, pytest and tclint (installed by `.ci/run`),
and, outside CI, rumur for the protocol models (installed by `make model`).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, run by CI: reference model tests, vector check, unit tests (`tb/shell`, `tb/part` and the protocol core's `tb/core`, each also on its corrupted inputs), lint, the Yosys-reading check, `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage` at both levels, and beside them the partition flow through global placement with its checks (floorplan, withdrawn macro, SLVT share on a legalized and capped copy, scan shift), the four-state reset check, and `signoff run --early` at both levels, the top's on views of the floorplanned partition |
| `make bench` | the top-level testbench's twelve runs, locally |
| `make model` | the Murphi protocol models (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make flow-part-final flow-part-views` | the partition to GDS and its views, one corner a session |
| `make flow-top-place` | the top through placement (`flow-top-cts`, `flow-top-route`, `flow-top-final` follow; `flow-top-final` runs the clock leaf repair `flow-top-clock-eco`, the threshold-swap ECO `flow-top-eco`, the hold ECO, `flow-top-supply`, which ties the held clock buffers to the supplies, and `flow-top-abstract-refresh`, which gives the routed top the partition's latest abstract, before the final report) |
| `make flow-top-hold-eco` | delay cells on the routed top's hold misses, routing only the new cells' nets; `flow-top-final` runs it after the threshold swaps |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` at both levels (its `runs/signoff.csv` is committed from the clone) and the own scripts, the top's IR estimate among them (3 h 42 min on 12 threads in signoff-4, 3 h 39 min in release 1.0); with `SIGNOFF_PART_FROM=<commit>` the build starts at the top and reuses the partition that this checkout built at that commit, once `git diff` shows none of the partition's inputs changed since, writing its views again and stopping if their Liberty changed, and with `SIGNOFF_ROUTE_FROM=<commit>` as well the top starts after routing (`flow-top-after-route`, from `5_3_fillcell.odb`) once nothing that the top reads up to routing changed since that commit |
| `make views`, `make bank-record` | the hand-off views of both levels from the routed databases into `build/views`, with a manifest (also run by `make signoff`), and the bank-to-macro record `doc/bank_record.rst` from the routed databases |
| `make top-ir-estimate` | the top's static IR drop by the project's estimate on sign-off's inputs, each partition drawn by its own current profile (`IR_PINS=whole` solves sign-off's own problem); `make ir-estimate-svd_partition` for the partition |
| `make flat-timing`, `make clock-report` | flat timing across the hierarchy from sign-off's netlists and parasitics, and clock skew and insertion delay of a level |

CI took 8.7 minutes from a clean clone with an empty HOME on an idle machine at e8292a8, which
records signoff-10 (ci-trial-40, 30 passed, 0 failed), and 38.2 minutes beside signoff-10's
sign-off steps (ci-trial-39). With the protocol core's unit tests (`ci-core`, about 6 minutes), CI took 11.7 minutes from a
clean clone with an empty HOME beside signoff-8's build (ci-trial-35 at 09c9e5a, 30 passed, 0
failed), 13.4 minutes beside a sign-off run (ci-trial-34 at 2e54c36, 30 passed) and 15.9 minutes beside the partition's flow on 12 threads (ci-trial-33). Before them,
CI took 8.7 minutes on this machine from a clean clone with an empty HOME beside a hold-ECO
trial on 4 threads (ci-trial-26 at f110f77, 29 passed, 0 failed), 11.4 minutes beside a
hold-ECO trial and a sign-off run (ci-trial-27 at 701e4d5, 29 passed), and 16.6 minutes beside a
detailed route at low priority (ci-trial-10).
