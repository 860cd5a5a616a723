hold-eco-trial-2: the incremental hold ECO on release-2's routed top
====================================================================

``make flow-top-hold-eco`` ran on a copy of release-2's routed top (aa469f8) on 3 threads, with
the ECO that gives each endpoint under 5 ps of hold a delay cell and routes again only the nets
whose pins changed. It was stopped in its third attempt.

The find step listed 143 endpoints, all of which got a delay cell, legalized 0.27 to 0.8 um from
their loads. The attempts went as follows.

========= ============================ ======================================================
attempt   nets routed again            outcome
========= ============================ ======================================================
1         the new cells' nets          iteration 0 stopped at 30% with DRT-1231 on
                                       ``u_out/g_entry[2].word_q[21]/SE``
2         287, with that pin's net     iteration 0 794 markers (40 min, 2 h CPU, 16 GB),
                                       iteration 1 530, stopped in iteration 2 with DRT-1231
                                       on ``u_chain/east_stage[2]/SI``
3         stopped by hand
========= ============================ ======================================================

Neither pin that stopped the router is near a new cell. Each attempt finds a new pin without an
access point among the untouched wires, so taking up one net a round does not converge within
three attempts. The third attempt now takes up every signal wire and routes the whole top again
from the guides (ae1da1f), which the top's full detailed route did in 32 minutes on 12 threads in
release-1.0-start-1.

Not run
-------

No attempt finished, so the hold after the ECO was not measured.
