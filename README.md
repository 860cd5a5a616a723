# Loughor-SVD

Loughor-SVD is the distributed one-sided Jacobi SVD node of a daisy-chained massive-MIMO
radio chip. Each chip holds 64 rows of a 256 x 16 complex channel matrix per subcarrier
group, and up to four chips chain to 256 antennas. The node keeps 16 matrices in flight,
runs the norm-ordered, adaptive-threshold Hestenes-Jacobi method with bit-exact CORDIC
angles, and returns the normalized columns of U. It is built for ASAP7 at 1105.92 MHz as a
top level (`loughor_svd`) and four hardened row partitions (`svd_partition`), with 36 SRAM
macros.

![routed top level from release 1.0's GDS (580cf56): the four partitions with their SRAMs, the top region with its four SRAMs in the middle, M2 blue, M3 green, M4 red, M5 orange](runs/loughor_svd_routed.png)

The specification is in `doc/` (reStructuredText, start at `doc/specification.rst`).

## Status

The design is **not signed off**.

**RTL freeze.** The freeze moved from e0d6f6a to c262d83, the last commit that changed `rtl/`,
for three changes that the closure runs called for: the pending table's slot-state clock gate
opens on a complete write buffer, which removes the top's worst setup path from the far chain
port (fb93d39); `CTRL.LEAD` sets the lead of the group agreement, whose fixed two frames made
every agreement of a four-chip chain at the requirements' 3,500-cycle round trip end in a
restart (659eab5, 898636d); and a start taken beside a second sync ends the syncing (c262d83).
The partition's RTL is unchanged. The layout figures below come from e0d6f6a's layout unless a
row names run top-route-6, which is the first layout of c262d83. The final outlines are the top's die of
862.72 x 148.36 um (127,993 um2) and the partition's of 170.86 x 126.36 um (21,589 um2), as
`flow/common/die_size.py` derives them from the synthesized cell counts; from this freeze
they stand as the goal on `die_area_um2` at each level.

The partition (`svd_partition`) signs off at its own level: `signoff run
signoff/svd_partition.toml` gave SIGNOFF PASS on its routed database after the clock repair
stage in every rebuild from the committed flow (part-rebuild-2 in `runs/top-route-4.rst`,
release-1, release-2). The top (`loughor_svd`) is routed with no marker and has a GDS with
the partitions merged. Its IR drop misses the top's 2.0% share in sign-off (3.38% VDD, 3.30% VSS), which takes each
partition's current at one node a pin; with the bump map now reaching the die's ends, the project's
estimate, which draws each partition by its own current profile, gives 1.77% and 1.55% on release-2's
layout (ir-estimate-2). On an earlier routed top (top-route-4), the threshold-swap ECO that
`flow-top-final` runs (`flow/common/vt_eco.tcl`) reached -1.1 ps of setup and -3.0 ps of hold
in sign-off (top-eco-1); on release-2's it reaches -51.3 ps.

`make signoff` has run end to end twice from clean clones, both levels to GDS and every
sign-off and own check, on 12 threads: release-1 (`runs/release-1.rst`, 9049b80, 5 h 17 min)
and release-2 (`runs/release-2.rst`, aa469f8, which records the figures, 5 h 30 min on a
new machine), with equal layouts and figures. In release-2 the partition gave SIGNOFF PASS and
the top SIGNOFF OPEN (24 passed; open: size, ir, slack, electrical), and `runs/signoff.csv`
holds its figures. The top misses setup by 51.3 ps at SS (a clock-gate enable at the end of a
wire across half the die), hold by 12.4 ps at SS and 5.3 ps at FF (leaf skew on paths whose
cells are RVT already), and has 56 pins over the slew limit; LVS, DRC, routing, gate-level
simulation, clocks and power pass. Of the own checks, the top's clock report (one port register
46.3 ps from the mean against 45.2) and flat timing fail. Fixes found since are committed and not yet routed: the tree's buffers are held through the
repairs and the repair at global route aims 20% under the slew limit (top-route-5); the RTL of
c262d83 drops the clock-gate enable path, the partitions' clock pins have trunks of their own,
the pending SRAMs are clocked for their address path at SS, and the gated subtrees lose their
non-default rules. With all of them the top reaches global route at -17.5 ps of setup at SS
(TNS -0.42 ns), +11.0 ps of hold at SS and +9.1 ps at FF, with no overflow (top-route-6, against
-143.8 ps in release-2). It has not been routed or signed off here. Release 1.0 is made by `make signoff` from a clean
clone with the specification's locked limits beside it, at the latest commit whose message starts
with "Release 1.0" (the first start, at 00bcd6c, was cut off in the top's hold ECO when its machine
was shut down; `runs/release-1.0-start-1.rst`). Its record is `runs/release-1.0.rst`, which names
the commit, and until that record lands the figures above stand. Every known
miss is listed in `signoff/pending`.

## Targets and measured results

Figures name their run (records in `runs/`) and the commit of the RTL they were made from.
Timing is at SS with 5% OCV and 30 ps uncertainty, hold at FF, from placement parasitics,
or from extracted parasitics where a row says routed. SRAM timing rests on the macros' typical-only views, and the top's
on the partition's abstract, so every slack below is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 904.2 ps, WNS >= 0 | routed +6.6 ps at SS, extracted, every corner and mode passing in sign-off | part-signoff-3, part-eco-1 (partition RTL of 4318290) |
| hold, partition | WNS >= 0 at FF | +0.0 ps in sign-off (port path from `scan_in[1]`), +3.3 ps in the flow; top: -5.3 ps at FF and -12.4 ps at SS in sign-off, -10.7 ps at FF in flat timing | release-1, release-2 |
| core clock, top | 904.2 ps, WNS >= 0 | routed -51.3 ps at SS after the threshold swaps, 102 endpoints, TNS -2.28 ns (sign-off; -83.2 ps routed before the swaps, -143.8 ps at global route), flat timing -51.3 ps; top-route-4 with the same swaps: -1.1 ps in sign-off | release-2 (aa469f8) as release-1 (9049b80), top-eco-1; RTL e0d6f6a |
| scan shift, 100 MHz | WNS >= 0 | partition +5,140.8 ps routed (sign-off); top +5,237.2 ps routed (flat timing, SS); every chain of both levels shifts in a gate-level simulation of the routed netlists (`scripts/scan_shift.py`) | part-signoff-3, release-1, release-2 |
| pair step | at most 32 cycles | 32 | part-signoff-3 bench, c193997 |
| sweep | at most 3,840 cycles | 3,840 | part-signoff-3 bench, c193997 |
| chain pass-through | at most 4 cycles port to port | 4 | part-signoff-3 bench, c193997 |
| RTL coverage | 90% of lines and branches | top 98.8% / 97.4% (e0d6f6a), partition 97.8% / 93.3% | signoff coverage, part-signoff-3 |
| mutants | every survivor explained | 5 survivors at the top (e0d6f6a), 4 in the partition, listed in `doc/verification.rst` | signoff mutants, part-signoff-3 |
| SLVT share | at most 32% of cells | partition 28.9% routed; top 19.6% routed, after the threshold swaps | release-1, release-2 |
| partition starting utilization | 52% | 52% by the sizing rule, 55% placed | part-place-4 |
| outline | about 6:1 | die 862.72 x 148.36 um (5.8:1, 127,993 um2), partition 170.86 x 126.36 um (21,589 um2), frozen with the RTL | release-1, release-2 |
| top channels | at most 12 um | 10.00 to 12.00 um; the 280 chain port registers in their end channels (`check_floorplan.py`, 0 failed) | release-1, release-2 |
| withdrawn macro | no `fakeram_256x128` | none in the memory list, or in either level's netlist, routed database and GDS | release-1, release-2 |
| macros | 36 | 32 in the partitions, 4 in the top | top-place-4 |
| cells, partition | 44,000 planned (26,000 before the first synthesis) | 43,967 synthesized, 42,114 placed, 45,414 routed | part-signoff-3, part-route-2, part-eco-1 |
| cells, top's own | 46,000 planned (14,000 before the first synthesis) | 50,884 synthesized (6,576 um2), 50,880 counted by sign-off's size check, which passes; 59,087 after the global-route repair | top-route-4, size-check-1 |
| clock skew at port registers | within 45.2 ps of the mean arrival | partition pass; top -46.3 ps at SS (`u_part0/clk`, FAIL), +39.7 ps at FF, extracted, partitions counted with their views' insertion (`make clock-report`) | release-1, release-2 |
| layers | partition M1-M6, top to M7, M8-M9 power | partition routed on M2-M6 with 0 markers; top routed on M2-M7 with 0 markers in 12 iterations; LVS and DRC pass in sign-off | release-1, release-2 |
| static IR drop | at most 3% per rail (1.0% partition, 2.0% top) | partition 0.70% VDD, 0.41% VSS, each SRAM at its Liberty 3.11 mW; top 3.38% VDD, 3.30% VSS in sign-off (FAIL, a 'tool:' row in `signoff/pending`), reproduced node for node by `make top-ir-estimate IR_PINS=whole`; with the bump map reaching the die's ends (c33ee4a) and each partition drawn by its own current profile, `make top-ir-estimate` gives 1.77% VDD, 1.55% VSS (estimate, on release-2's layout; the new map not yet signed off) | part-signoff-3, release-2, ir-estimate-2 |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with numpy, pytest and tclint (installed by `.ci/run`),
and, outside CI, rumur for the protocol models (installed by `make model`).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, run by CI: reference model tests, vector check, unit tests, lint, the Yosys-reading check, `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage` at both levels, and beside them the partition flow through global placement with its checks (floorplan, withdrawn macro, SLVT share on a legalized and capped copy, scan shift), the four-state reset check, and `signoff run --early` at both levels, the top's on views of the floorplanned partition |
| `make bench` | the top-level testbench's twelve runs, locally |
| `make model` | the Murphi protocol models (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make flow-part-final flow-part-views` | the partition to GDS and its views, one corner a session |
| `make flow-top-place` | the top through placement (`flow-top-cts`, `flow-top-route`, `flow-top-final` follow; `flow-top-final` runs the threshold-swap ECO `flow-top-eco` before the final report) |
| `make flow-top-hold-eco` | delay cells on the routed top's hold misses, routing only the new cells' nets; `flow-top-final` runs it after the threshold swaps |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` at both levels (its `runs/signoff.csv` is committed from the clone) and the own scripts, the top's IR estimate among them (5 h 17 min on 12 threads in release-1, 5 h 30 min in release-2) |
| `make views`, `make bank-record` | the hand-off views of both levels from the routed databases into `build/views`, with a manifest (also run by `make signoff`), and the bank-to-macro record `doc/bank_record.rst` from the routed databases |
| `make top-ir-estimate` | the top's static IR drop by the project's estimate on sign-off's inputs, each partition drawn by its own current profile (`IR_PINS=whole` solves sign-off's own problem); `make ir-estimate-svd_partition` for the partition |
| `make flat-timing`, `make clock-report` | flat timing across the hierarchy from sign-off's netlists and parasitics, and clock skew and insertion delay of a level |

CI took 6.9 minutes on this machine from a clean clone beside a global route (ci-trial-13 at
9049b80, 29 passed, 0 failed), and 16.6 minutes beside a detailed route at low priority
(ci-trial-10).
