hold-eco-trial-6: 2ccb682's hold ECO as a second round, through sign-off's timing checks
========================================================================================

The find step of 2ccb682 takes up to eight hold paths for each endpoint and accepts a cell
input that keeps 32 ps of setup where hold is missed. Its ``make flow-top-hold-eco
HOLD_ECO_ROUNDS=1`` ran on 3 threads on a copy of hold-eco-trial-3's result (signoff-4's routed
top with the 120 delay cells of f110f77), which is the state that a first round leaves. It was
run from the working tree at 2ccb682, beside ``make signoff`` (signoff-5) on 12 threads.
``flow-top-supply``, the final stage, the GDS and
``signoff run signoff/loughor_svd.toml --only slack,electrical,routing`` (3 jobs) followed.

The find step::

    hold_eco: worst setup -128.8 ps, worst hold -7.4 ps
    hold_eco: u_east_port/word_kind\[4\]$_SDFF_PN0_ D hold -7.4 ps, setup 19.086178 ps: a delay cell at u_east_port/_220_ B, setup 36.610603 ps
    hold_eco: u_east_port/word_kind\[4\]$_SDFF_PN0_ D hold -6.0 ps, setup 19.086178 ps: a delay cell at u_east_port/_220_ A, setup 57.318485 ps
    hold_eco: u_east_port/word_kind\[5\]$_SDFF_PN0_ D hold -6.5 ps, setup 34.665051 ps: a delay cell
    hold_eco: u_east_port/word_kind\[2\]$_SDFF_PP0_ D hold -0.0 ps, setup 31.864843 ps: left, no input on this path keeps 32 ps of setup
    hold_eco: 68 paths to 61 endpoints under 5 ps of hold, 41 delay cells

The apply step placed the 41 cells (``hold_eco_120`` on) at most 1.3 um from their pins and
routed 266 nets (81 of the new cells, 185 scan-enable nets) in one attempt: no pin-access stop,
0 markers after the detailed route's iterations, 58 minutes on 3 threads.

Sign-off 1.6d (``--only slack,electrical,routing``), hold:

======== ================== ================== ======================================
corner   hold-eco-trial-3   hold-eco-trial-6   worst endpoint
======== ================== ================== ======================================
FF       -6.2 ps            +1.9 ps            u_east_port/word_kind[2]
SS       passes             +10.9 ps           u_out/g_entry[25].word_q[27]
TT       passes             +10.3 ps           u_pending/g_field[1].local_held[23]
======== ================== ================== ======================================

Every hold item passes at every corner and in both modes. Routing passes 6 of 6. Setup misses
at one endpoint at SS, -126.5 ps, ``scan_in[4]`` to ``u_part1/scan_in[0]``, and slew at
``hold_eco_104/A`` is 417.5 ps at SS and 339.6 ps at TT. Both come from the first round's cell
before that partition pin, which f110f77 placed at the partition's origin, 250 um from the pin.
701e4d5 starts each cell at its pin, but this trial kept that first-round cell as it was, so
these two misses say nothing about 2ccb682.
