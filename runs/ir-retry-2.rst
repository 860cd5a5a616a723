ir-retry-2: sign-off's drop check again on signoff-4's top
==========================================================

The tool's note for this session again asked for every 'tool:' row to be tried again. In
signoff-4's clone (b0da441, its routed top and partitions), sign-off 1.6d ran
``signoff run signoff/loughor_svd.toml --only power,ir`` with its own ``--out`` and three jobs,
beside the first minutes of a ``make signoff`` at 48f352d that was stopped later (signoff-5). Power took 291 s and the drop check 500 s::

    PASS  power        4 of 4 items passed, 291 s
            note: each svd_partition counts with the 37.01 mW of its own run
    OPEN  ir           0 of 2 items passed, 500 s
            fail drop/VDD: 3.3413 % (at most 2), 23.4 mV at u_part0 (95.46, 73.377)
            fail drop/VSS: 3.2623 % (at most 2), 22.8 mV at u_part3 (767.268, 72.993)
            note: static, with ideal supplies: VDD at the 315 points of power.sources; VSS at the 315 points of power.sources
    figures: power_mw=176.5

These are signoff-4's figures to the last digit, from the same version of the command
(signoff-4 also ran 1.6d), so the retry confirms the row and shows no change in the tool. The
worst node of each rail is still the middle of a partition's supply pin, where the solver
takes the partition's whole 37.0 mW (signoff-4 and ir-estimate-2 give the comparison with the
project's estimate). ``loughor_svd:ir`` stays a 'tool:' row.

The OPEN verdict reads the clone's own pending list, which is b0da441's; the text of the row
there is older than the one in signoff/pending now.
