# Loughor-SVD

Loughor-SVD is the distributed one-sided Jacobi SVD node of a daisy-chained massive-MIMO
radio chip. Each chip holds 64 rows of a 256 x 16 complex channel matrix per subcarrier
group, and up to four chips chain to 256 antennas. The node keeps 16 matrices in flight,
runs the norm-ordered, adaptive-threshold Hestenes-Jacobi method with bit-exact CORDIC
angles, and returns the normalized columns of U. It is built for ASAP7 at 1105.92 MHz as a
top level (`loughor_svd`) and four hardened row partitions (`svd_partition`), with 36 SRAM
macros.

The specification is in `doc/` (reStructuredText, start at `doc/specification.rst`).

## Status

Work in progress: see the table of targets below and `signoff/pending`. The design is not
signed off.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with numpy and pytest, and, outside CI, rumur for the
protocol models.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: model unit tests, testbench on RTL, sign-off checks of the sources and CI's flow checks |
| `make model` | the Murphi protocol models (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make signoff` | rebuilds every level to GDS and runs the sign-off and the project's own scripts |
