hold-eco-trial-4: the hold ECO of 701e4d5, stopped during its route
====================================================================

The same scratch start as hold-eco-trial-3 (signoff-4's routed top after the threshold swaps)
ran ``make flow-top-hold-eco`` with ``flow/common/hold_eco.tcl`` of 701e4d5 on 6 threads, beside
CI trials 27 and 28. The find step listed the same 120 delay cells. Each cell now started at its
pin, and the cell before ``u_part1/scan_in[0]`` was legalized 2.5 um from it, where
hold-eco-trial-3 put it 250 um away at the partition's origin::

    hold_eco: hold_eco_104 legalized at (315.09, 140.67), 2.502 um from its pin
    hold_eco: new cells at most 2.502 um from their pins

Its first attempt routed the same 423 nets and 185 scan-enable nets again with no pin-access
stop. It was stopped at 16:09, at 90% of its detailed route's iteration 0 (2,411 markers so
far), because the route, the final stage and
a sign-off run could not end before the session's landing time.

Not run
-------

The rest of the detailed route, the final stage and any sign-off check, so this trial gives no
timing figure.
