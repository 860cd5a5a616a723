ci-trial-1 to ci-trial-3: the CI script from a clean clone
===========================================================

``.ci/run`` was run as CI runs it: a fresh clone of main beside a copy of the locked
limits, an empty ``HOME``, ``CI=true``. It runs the source track (model, vectors, unit
tests, lint, Yosys reading, sign-off lock, design, bench and mutants at both levels) and,
beside it, the flow track (partition synthesis and placement with its checks, the own
checks, ``--early`` at both levels, with the partition's views and the top's synthesis).

ci-trial-1 (commit 905e876) took 36 minutes and failed four items::

    FAIL lint             rtl/svd_regs.sv:7: Signal is not used: 'apb_penable'
    FAIL signoff-mutants  loughor_svd: the bench fails on the RTL as Yosys reads it
    FAIL own              tb/xcheck/xcheck_tb.sv:120: Unable to bind dut.g_part[p].u_part
    FAIL early            svd_partition: no [[timing.port]] gives input_ns for dn_*, up_*

The lint miss came from the APB fix, the mutants miss is recorded in ``mutants-top-1``,
the reset check still named the partitions by their old generate names, and the
partition's port budgets were missing from its configuration. Each was fixed.

ci-trial-2 (commit d5814e3) passed every item, ``13 passed, 0 failed``, in 32 minutes
(the flow track is the longer one: partition placement alone took 12 to 20 minutes).
Its placed partition gave exactly the figures of ``part-place-3``: 42,330 cells, 31.0%
SLVT, func WNS +67.20 ps, shift WNS +5,611 ps, TNS 0.

ci-trial-3 (commit 960516a, with sign-off coverage added to CI and the bench's new checks)
passed every item, ``15 passed, 0 failed``, in 32 minutes; the placed partition again gave
42,330 cells and 31.0% SLVT.

Not covered by CI: routing, the top's placement and timing, and the scan check's own
self-test (``make check-own-selftest``, about four minutes), which was run by hand.
