# Loughor-SVD

Loughor-SVD is the distributed one-sided Jacobi SVD node of a daisy-chained massive-MIMO
radio chip. Each chip holds 64 rows of a 256 x 16 complex channel matrix per subcarrier
group, and up to four chips chain to 256 antennas. The node keeps 16 matrices in flight,
runs the norm-ordered, adaptive-threshold Hestenes-Jacobi method with bit-exact CORDIC
angles, and returns the normalized columns of U. It is built for ASAP7 at 1105.92 MHz as a
top level (`loughor_svd`) and four hardened row partitions (`svd_partition`), with 36 SRAM
macros.

![placed top level, partitions in blue at both ends and in the middle, top region in between](runs/loughor_svd_placed.png)

The specification is in `doc/` (reStructuredText, start at `doc/specification.rst`).

## Status

The design is **not signed off**. The RTL is complete at full size and passes its
testbench at both levels; both levels are synthesized and placed with scan. The top misses
its setup target by 414 ps after placement, and nothing is routed yet. Every known miss is
listed in `signoff/pending`.

## Targets and measured results

Figures name their run (records in `runs/`) and the commit of the RTL and flow they were
made from. Timing is at SS with 5% OCV and 30 ps uncertainty, from placement parasitics.
SRAM timing rests on the macros' typical-only views, so every slack below is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 904.2 ps, WNS >= 0 | WNS +67.2 ps, TNS 0 (placed, estimate) | part-place-3, reproduced by ci-trial-2 at d5814e3 |
| core clock, top | 904.2 ps, WNS >= 0 | WNS -413.9 ps, TNS -58,056 ps (placed, estimate) | top-place-2, 1874820 |
| scan shift, 100 MHz | WNS >= 0 | +5,611 ps partition, +5,182 ps top | part-place-3, top-place-2 |
| pair step | at most 32 cycles | 32 | bench workload, 4318290 |
| sweep | at most 3,840 cycles | 3,840 | bench workload, 4318290 |
| chain pass-through | at most 4 cycles | 4 | bench workload, 4318290 |
| RTL coverage | 90% of lines and branches | top 98.4% / 96.7%, partition 97.8% / 93.3% | signoff coverage, 4318290 |
| SLVT share | at most 32% of cells | 31.0% partition, 17.4% top | part-place-3, top-place-2 |
| partition starting utilization | 52% | 52.0% by the sizing rule, 54.6% placed | part-place-3 |
| top channels | at most 12 um | 10 um between blocks and at the edges | top-place-2 |
| withdrawn macro | no `fakeram_256x128` | none in memory list, netlists or databases | part-place-3, top-place-2 |
| macros | 36 | 32 in the partitions, 4 in the top | top-place-2 |
| cells, partition | 26,000 planned | 43,975 synthesized, 42,330 placed | part-place-3 |
| cells, top's own | 14,000 planned | 50,638 synthesized, 52,312 placed | top-place-2 |
| layers | partition M1-M6, top to M7, M8-M9 power | set in the flow; not routed yet | |
| static IR drop | at most 3% per rail | not run yet | |
| hold at FF | WNS >= 0 | not run yet (no clock tree) | |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with numpy, pytest and tclint (installed by `.ci/run`),
and, outside CI, rumur for the protocol models (installed by `make model`).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, run by CI: reference model tests, vector check, unit tests, lint, the Yosys-reading check, `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage` at both levels, and beside them the partition flow through placement with its checks, the own checks (four-state reset, SLVT share, scan shift) and `signoff run --early` at both levels |
| `make bench` | the top-level testbench's ten runs, locally |
| `make model` | the Murphi protocol models (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make flow-part-place flow-part-views flow-top-place` | both levels through placement |

CI took 32 minutes on this machine (ci-trial-3, 15 passed, 0 failed), over its 20-minute aim, because placing
the partition's 43,000 cells takes 12 to 20 minutes on its own.
