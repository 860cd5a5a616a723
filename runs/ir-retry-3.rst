ir-retry-3: sign-off's top run again on signoff-8's build
==========================================================

``signoff run signoff/loughor_svd.toml`` (sign-off 1.6d) ran at 56cd25a on signoff-8's build,
with its own output folder, from 23:21 to 23:48. The drop check reads the same figures as in
signoff-4 to signoff-8, 3.3411% VDD at ``u_part0`` (95.46, 73.377) and 3.2626% VSS at
``u_part3`` (767.268, 72.993) against 2%, so the IR 'tool:' row stays open. The verdict is
signoff-8b's::

    SIGNOFF OPEN loughor_svd (not signed off): 28 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, faults

The drop check alone (``--only ir``, 627 s) was also run with the configuration's partition
LEF replaced by a copy whose VDD and VSS straps (23 full-width M6 shapes each) were drawn in
eight pieces each. It read the same figures to the last digit: the check takes the partition's
master from the top's database, not from the LEF that the configuration names.
