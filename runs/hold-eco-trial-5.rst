hold-eco-trial-5: a second round of 48f352d's hold ECO, stopped
===============================================================

48f352d runs the hold ECO in two rounds. To see what the second round does, its
``make flow-top-hold-eco HOLD_ECO_ROUNDS=1`` ran on 3 threads on a copy of hold-eco-trial-3's
result (signoff-4's routed top with the 120 delay cells of f110f77), which is the state that a
first round leaves. Its find step read::

    hold_eco: worst setup -128.8 ps, worst hold -7.4 ps
    hold_eco: u_east_port/word_kind\[4\]$_SDFF_PN0_ D hold -7.4 ps, setup 19.086178 ps: left, no input on its path keeps the setup
    hold_eco: u_east_port/word_kind\[5\]$_SDFF_PN0_ D hold -6.5 ps, setup 34.665051 ps: left, no input on its path keeps the setup
    hold_eco: u_east_port/word_kind\[2\]$_SDFF_PP0_ D hold -0.0 ps, setup 31.864843 ps: left, no input on its path keeps the setup
    hold_eco: 61 endpoints under 5 ps of hold, 37 get a delay cell

So the second round would not have mended the two word_kind misses: the 37 cells were all for
endpoints whose hold already passed, under the 5 ps margin. The trial was stopped in its
detailed route (30% of iteration 0), since the reason was known.

Why the round left them
-----------------------

A timing query on the same database (one OpenROAD session, the find step's extraction, both
corners) read the three inputs of each decoder gate::

    u_east_port/word_kind[4]$_SDFF_PN0_/D              setup    19.1 hold    -7.4
    u_east_port/_220_/A                                setup    57.3 hold    -6.0
    u_east_port/_220_/B                                setup    36.6 hold    -7.4
    u_east_port/_220_/C                                setup    19.1 hold     3.2   (hold_eco_44 from the first round)
    u_east_port/word_kind[5]$_SDFF_PN0_/D              setup    34.7 hold    -6.5
    u_east_port/_219_/A                                setup    55.4 hold    -5.0
    u_east_port/_219_/B                                setup    34.7 hold    -6.5

Each word_kind register decodes three bits of the input word, ``8'b1 << in_data[63:61]``, so it
has one hold path for each bit. The first round delayed the input of the worst path only
(``_220_/C``, now +3.2 ps), and the find step looked at one path an endpoint, so the other two
bits stayed under. The input that now holds the worst path keeps 36.6 ps of setup, under the
40 ps that the ECO asked for.

The east port's registers are late at FF and early at SS against the port budgets' reference,
which is the cause behind all the east port's hold cells. The full-clock reports of this query
for ``word_kind[4]`` read:

============================== ============= =============
clock pin                        FF (ps)       SS (ps)
============================== ============= =============
budget reference (mean)          402.1         763.4
u_east_port/word_kind[4]         482.1         685.0
============================== ============= =============

The east trunk's eight stages drive long wires (25 to 36 ps each at FF, 35 to 45 ps at SS),
while the main tree's balancing buffers are cell delay (12.6 ps at FF, 23.4 ps at SS), so the
two scale differently between the corners. The east port registers are therefore 80 ps behind
the reference at FF and 78 ps ahead of it at SS. From a -min 0 input, hold at FF needs about
90 ps of data delay (six hold buffers on every east input bit), and those cost about 170 ps at
SS. That leaves these registers a window of about 40 ps of setup, and the decoder's spread
between bits narrows it further. Sign-off's own SS report on signoff-4's top gives 40.1 ps of
setup at ``word_kind[4]``, against the flow's 37.0 ps, so the flow's figures hold here.

Not run
-------

The rest of the detailed route and any sign-off check.
