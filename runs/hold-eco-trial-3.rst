hold-eco-trial-3: the hold ECO of f110f77 on signoff-4's routed top
====================================================================

A scratch copy of signoff-4's top results (b0da441) was taken back to ``5_3_fillcell.odb``, the
routed top before the ECOs, and ``make flow-top-eco`` (the threshold swaps), ``make
flow-top-hold-eco`` with ``flow/common/hold_eco.tcl`` of f110f77, ``make flow-top-supply`` and
ORFS's ``do-finish do-gds`` ran on it on 4 threads with signoff-4's kit and partition views.
``signoff run signoff/loughor_svd.toml --only slack,electrical,routing`` (sign-off 1.6d) then ran
on the result in its own output folder. This is not a ``make signoff`` run and gives no verdict
for the design.

The swaps gave the same figures as in signoff-4 (worst setup +13.1 ps, worst hold -11.8 ps by
the flow). The find step now listed a delay cell for all 120 endpoints under 5 ps of hold, the
seven ``word_kind`` registers at their decoder inputs::

    hold_eco: u_east_port/word_kind\[2\]$_SDFF_PP0_ D hold -11.6 ps, setup 33.629211 ps: a delay cell at u_east_port/_223_ A, setup 56.970985 ps
    hold_eco: u_east_port/word_kind\[5\]$_SDFF_PN0_ D hold -8.9 ps, setup 35.235924 ps: a delay cell at u_east_port/_219_ C, setup 74.597328 ps
    hold_eco: u_east_port/word_kind\[4\]$_SDFF_PN0_ D hold -8.3 ps, setup 36.996628 ps: a delay cell at u_east_port/_220_ C, setup 44.639404 ps
    hold_eco: 120 endpoints under 5 ps of hold, 120 get a delay cell

The first attempt routed the 423 nets of the new cells and the 185 scan-enable nets again with
no pin-access stop: 5,587 markers after iteration 0, 0 at the end, 54 minutes of detailed route
on 4 threads with CI trial 26 beside it for a part of the time.

=============================== =================== ======================
top, sign-off 1.6d              signoff-4           hold-eco-trial-3
=============================== =================== ======================
hold ECO cells                  113                 120
attempts, wires taken up        3, every wire       1, 608 nets
hold at FF                      -10.3 ps, 3         -6.2 ps, 2
u_east_port/word_kind[2]        -10.3 ps            +1.2 ps
u_east_port/word_kind[5]        -7.7 ps             -5.2 ps
u_east_port/word_kind[4]        -7.2 ps             -6.2 ps
setup at SS                     -125.2 ps, 1        -126.6 ps, 1
slew over the limit at SS       hold_eco_97/A       hold_eco_104/A
routing check                   pass                pass, 6 of 6
=============================== =================== ======================

One delay cell at a decoder input gave 1.0 to 11.5 ps of hold at FF against signoff-4, enough for ``word_kind[2]``
and not for ``[4]`` and ``[5]``. The setup miss and the slew miss stayed on the cell before
``u_part1/scan_in[0]``, so the whole-top reroute was not their cause: the ECO starts each cell at
its load instance's location, which for the partition is its origin, 250 um from the pin
(``$iterm getAvgXY`` gives (314.9, 138.3) um, the cell stood at (188.7, 11.9) um). 701e4d5 starts
each cell at its pin.

Not run
-------

The ECO of 701e4d5, a second ECO pass for the two endpoints left, and the rest of sign-off on
this database.
