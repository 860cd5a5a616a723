rtl-fixes-1: a false group gap, the first turn on short links and the APB reset crossing
=========================================================================================

Three defects of the top's RTL were mended together, each with a test that fails on the RTL
before its mend (RTL c262d83) and passes after it. The mended RTL is laid out in signoff-7.

============================== ============================================ ==========================
test                           before the mend                              after the mend
============================== ============================================ ==========================
``load_tb``, agreement edge    FAIL, 3 errors: no load of the agreed        PASS, seeds 1 to 9
                               group, 2 and 1 group gaps
``link_tb``, one-cycle links   5 of 30 seeds with a chain error             0 of 40 seeds
``link_tb``, two-cycle links   2 of 30 seeds                                0 of 40 seeds
``link_tb``, three-cycle links 0 of 30 seeds                                0 of 40 seeds
``regs_split_tb``              apb_reset_ctrl 7 of 16 splits wrong,         every split and trial
                               apb_reset_error 7 of 16, apb_reset_setup     passes (32, 32, 64 and
                               18 of 32, core_reset_read 24 of 1,152 trials 9,216)
============================== ============================================ ==========================

Group gap at the agreement
--------------------------

``svd_load`` compared a frame start's group with its ``expected`` register, which took
``group_base`` one cycle after ``svd_sched`` entered mode 1. A frame whose first word was
taken at the edge of the agreement was judged against the old value::

    load_tb FAIL (3 errors)
      timeout waiting for loaded_valid
      gaps after a frame of the agreed group at the agreement edge: 2, expected 0
      gaps after an earlier group at the agreement edge: 1, expected 0

While no frame has loaded since the agreement, the comparison now takes ``group_base``
itself (4d1c08b). The new cases time word 0 of a frame one edge before, at and one edge after
the agreement, for the agreed group, an earlier one and a later one. A mutant that restores
the old comparison is caught (``tb/shell/mutants.py``).

First turn on short links
-------------------------

``link_tb`` gained links of one cycle (``+link_wire``) and a malformed word sent into a random
chip after each of 14 agreements (``+inject``), so that agreements follow one another from
restarts that start at different chips. On the old RTL a partial from the head reached the
middle before the middle's own local sum (seed 6, one-cycle links)::

    partial_error 1 115856 word 20000000006f55ab
    FAIL chip 1: 8 chain errors for 6 malformed words

A slot's first turn followed the walker's phase, which each chip takes from the cycle in which
the last restart released it. The first mend held every first turn until 64 cycles after the
latest join of any slot. It failed on two-cycle links (seed 2): a join of slot 5 at the tail
restarted the count there and held the tail's first turn of slot 3, which the head had
already started 38 cycles earlier. The mend kept (1d7ed42) counts for each slot from its own
join, so that every chip starts the first turn 64 cycles after its join arrives, in the join's
arrival order. ``tb/core/run.sh --mutants`` passed 70 of 70, the seven seeds that failed
before now pass, and the mutant that removes the wait fails on seed 6.

APB reset crossing
------------------

``regs_split_tb`` runs ``svd_regs`` beside a copy that sees each reset 40 ps later and lets
every subset of the request flops (toggle, index, write, write data) take the reset one edge
late. On the old RTL the report's own split (toggle and write data at E, index and write at
E+1) made the core write ``CTRL`` with 0, and a core reset between the two edges of a read
returned half-cleared words such as ``000096e1`` without ``apb_pslverr``. The request flops
now clear from a registered copy of the APB reset, one edge after the port registers, and the
core side's answer changes only as a whole (71e6ffd). ``sh tb/shell/run.sh`` passes, with
every corrupted input failing, and the 11 ``regs_tb`` mutants are caught.

Not checked
-----------

The middle and tail cases of the group gap are covered by the unit bench's timing, which is
the same at every position, and not by a chain run. The top-level bench offers the first frame
of the agreed group later than the agreement edge, so it does not reach that timing either.

Weaknesses of the new bridge, found by reasoning while it was written and not simulated: a
``presetn`` pulse that the synchronized reset holds across one ``pclk`` edge only leaves the
held request uncleared, so a core-side access before its acknowledge completes with
``apb_pslverr`` (the integration notes now ask for two edges); a core reset that comes four or
more ``clk`` cycles after an acknowledge lets that answer complete, where the old bridge ended
it with an error; and the three-cycle window rests on ``pclk`` being slower than a quarter of
``clk``.
