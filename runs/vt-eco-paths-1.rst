vt-eco-paths-1: ba55d75's setup pass on a copy of signoff-6's routed top
========================================================================

signoff-6 missed setup at SS by 2.6 ps at one endpoint, ``u_pending/bypass``, on the path from
``u_west_port/word[52]``. Its threshold swaps' second setup pass had swapped the path from
``word[51]`` into the same register, since each pass took one path an endpoint. ba55d75 takes
up to eight paths through different pins an endpoint (``VT_ECO_PATHS``). This trial ran its
setup passes on a copy of signoff-6's ``5_route.odb`` as the hold ECO and the supply step left
it, from the working tree at ba55d75 on 3 threads::

    make flow-top-eco VT_ECO_STEPS="setup apply setup apply"
    make flow-top-supply
    ORFS do-finish do-gds

then ``signoff run signoff/loughor_svd.toml --only slack,electrical,routing`` (3 jobs) in a
clone whose results point at the copy and at signoff-6's partition, and ``make flat-timing``
on that run's netlist and parasitics with signoff-6's partition run.

The passes::

    vt_eco: setup pass, worst setup -2.6 ps, worst hold 5.0 ps
    vt_eco: setup pass, 22 paths, 16 cells to swap
    vt_eco: 16 swaps applied
    vt_eco: setup pass, worst setup 0.8 ps, worst hold 5.0 ps
    vt_eco: setup pass, 19 paths, 0 cells to swap

The trial's list of cells was overwritten by its second, empty pass. A listing run of the same
pass on the database that the threshold swaps left (before the hold ECO) named 16 cells too:
the word[52] path's seven repeaters (RVT and LVT), its inverter, and eight gates in
``u_pending``, each to its SLVT twin. No wire changed.

Sign-off (1.6d), and flat timing:

================================ ============ ================
figure                           signoff-6    vt-eco-paths-1
================================ ============ ================
setup, func, SS                  -2.6 ps      +0.8 ps
setup, func, TT                  +135.0 ps    +135.0 ps
hold, FF                         +5.5 ps      +5.5 ps
hold, SS                         +13.9 ps     +13.9 ps
slack check                      41 of 42     42 of 42
electrical check                 13 of 13     13 of 13
routing check                    6 of 6       6 of 6
flat setup, func, SS             -2.6 ps      +0.8 ps
flat setup, shift, SS            +5,292.1 ps  +5,292.1 ps
flat hold, FF, func and shift    +4.0 ps      +4.0 ps
================================ ============ ================

Not run
-------

Sign-off's other checks on this copy. A ``make signoff`` with ba55d75 from a clean clone has not run; until it
does, the top's slack row stays in ``signoff/pending`` with signoff-6's figure.
