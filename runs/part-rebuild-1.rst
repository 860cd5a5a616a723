part-rebuild-1: the partition rebuilt from the committed flow on a new machine
==============================================================================

The machine that held every earlier database was replaced, so the partition was built again
from a clean ``build/`` with the committed flow (``make flow-part-place``, ``flow-part-cts``,
``flow-part-route``, ``flow-part-final``, ``flow-part-views``, 10 threads). Placement to
views took 1 h 53 min, of which global and detailed route took 49 min and the clock and slew
repair stages with GDS 38 min. The figures rest on the SRAMs' typical-only views, so they
are estimates.

::

    worst setup slack at slow: 6.6 ps
    worst hold slack at fast: 3.3 ps
    tns max 0.0
    tns min 0.0
    clock_eco: worst clock pin slew 54.6 ps at g_bank[2].u_bank/wdata_q[32]$_DFF_P_/CLK, 0 of 4775 over 55.0 ps

=============================== ================ ================
item                            part-eco-1       part-rebuild-1
=============================== ================ ================
setup WNS at SS, extracted      +6.6 ps          +6.6 ps
hold WNS at FF, extracted       +3.3 ps          +3.3 ps
routing markers                 0                0
=============================== ================ ================

The rebuild gave the figures of part-eco-1, so the committed flow reproduces the signed-off
partition. A whole sign-off run on it (``signoff run signoff/svd_partition.toml``) gave the verdict
of part-signoff-3::

    SIGNOFF PASS svd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup slack +6.6 ps and hold slack +0.02 ps (``setup_slack_ns=0.006573``,
``hold_slack_ns=2e-05``). A CI trial from a clean clone ran beside it (ci-trial-11: 29
passed, 0 failed, 22 minutes, two over the aim because the sign-off run shared the cores).

The top's placement on early views of the floorplanned partition stopped in the timing-driven
global placement, in repair_design on a port input buffer::

    [CRITICAL RSZ-2008] buffering pin input404/Y: wire step options empty

It was not run again on the views of this rebuild, so the top has no new placement.
