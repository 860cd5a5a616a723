ir-retry-1: sign-off 1.6d's drop check again on release-2's top
===============================================================

The tool's note for this session asked for every 'tool:' row to be tried again. Sign-off 1.6d
ran its ``ir`` check alone (``signoff run signoff/loughor_svd.toml --only ir`` with its own
``--out``), in release-2's clone (aa469f8, the routed top and its power run), with the
configuration of cbb9512, whose ``[power.sources]`` is the bump map that reaches both ends of
the die (c33ee4a). It took 414 s::

    fail drop/VDD: 3.3734 % (at most 2), 23.6 mV at u_part0 (95.46, 73.377)
    fail drop/VSS: 3.2946 % (at most 2), 23.1 mV at u_part3 (767.268, 72.993)
    note: static, with ideal supplies: VDD at the 315 points of power.sources; VSS at the 315 points of power.sources

================================== ============== ============== ==================
run                                  VDD            VSS            bump map
================================== ============== ============== ==================
release-2, sign-off 1.2              3.38%          3.30%          before c33ee4a
ir-retry-1, sign-off 1.6d            3.37%          3.29%          c33ee4a
own estimate, pins whole             3.37%          3.29%          c33ee4a
own estimate, partition profile      1.77%          1.55%          c33ee4a
================================== ============== ============== ==================

The worst nodes are still the middle of ``u_part0``'s and ``u_part3``'s supply pins, where the
solver puts each partition's whole current, and the figures equal the project's estimate with
the pins left whole (ir-estimate-2). The row ``loughor_svd:ir`` stays a 'tool:' row.
