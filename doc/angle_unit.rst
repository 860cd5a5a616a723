Angle unit and reciprocal
=========================

The angle unit (``svd_angle``) turns the full sums of one slot's evaluated round into
decisions and angle sets, one turn ahead of the turn that applies them. The scheduler
gives it a job for a slot as soon as all full sums of that slot's round are present. The
unit reads the entries from the pending table, decides every pair as in
:doc:`arithmetic`, writes the norms to the norm table, and keeps the angle sets in one half
of a double-buffered store of eight entries. The scheduler reads the other half while it
issues the rotations of the current turn. The unit accepts a new pair at least every 32
cycles, so a job of eight pairs ends within 256 cycles plus its pipeline latency.

``svd_angle`` ports
-------------------

==================== ===== ===== ==================================================================
port                 width dir   meaning
==================== ===== ===== ==================================================================
``clk``, ``rst_n``   1     in    core clock, synchronous reset
``thresh``           5     in    ``THRESH``
``null_level``       32    in    ``NULL_LEVEL``
``job_valid``        1     in    start a job, held until ``job_ready``
``job_ready``        1     out   idle and able to take a job
``job_slot``         5     in    slot
``job_count``        4     in    pairs in the round, 1 to 8
``job_final``        1     in    final pass: norms only, no swap, every angle set is the identity
``job_buffer``       1     in    store half that the job fills
``job_p``            32    in    column p of pair j in bits ``4j+3:4j``
``job_q``            32    in    column q of pair j in bits ``4j+3:4j``
``pend_rd_valid``    1     out   read the full sums of pending entry ``pend_rd_index``
``pend_rd_index``    7     out   ``{slot[3:0], j[2:0]}``
``pend_rd_ready``    1     in    read accepted
``pend_rd_done``     1     in    read data valid (any fixed or variable latency, in order)
``pend_rd_alpha``    40    in    full alpha
``pend_rd_beta``     40    in    full beta
``pend_rd_gamma_re`` 40    in    full gamma re
``pend_rd_gamma_im`` 40    in    full gamma im. The four fields hold from ``pend_rd_done`` until the next read is accepted
``dec_valid``        1     out   one pair decided (in pair order)
``dec_pair``         3     out   pair index j
``dec_swap``         1     out   swap decision
``dec_rotate``       1     out   rotate decision (0 in a final pass)
``dec_p_null``       1     out   null flag of the column now at p (``a_null``)
``dec_q_null``       1     out   null flag of the column now at q (``b_null``)
``job_done``         1     out   pulse after the last pair of the job is decided and stored
``nt_write``         1     out   norm table write
``nt_slot``          5     out   slot
``nt_col``           4     out   column
``nt_norm``          40    out   norm after the swap
``nt_null``          1     out   null flag
``store_buffer``     1     in    store half read by the scheduler
``store_pair``       3     in    pair index read by the scheduler
``store_swap``       1     out   swap of that pair, in the same cycle
``store_c``          18    out   c, in the same cycle
``store_sre``        18    out   sigma re, in the same cycle
``store_sim``        18    out   sigma im, in the same cycle
==================== ===== ===== ==================================================================

A decided pair writes two norm table entries, p then q, and a final-pass pair with p = q
writes one. ``nt_write`` may be high in consecutive cycles.

``svd_recip`` ports
-------------------

==================== ===== ===== ===================================================
port                 width dir   meaning
==================== ===== ===== ===================================================
``clk``, ``rst_n`` 1       in    core clock, synchronous reset
``in_valid``         1     in    one column, held until ``in_ready``
``in_ready``         1     out   idle
``in_norm``          40    in    full-chain alpha of the column
``in_null``          1     in    null flag
``out_valid``        1     out   result pulse, at most 64 cycles after the input
``out_recip``        18    out   R
``out_shift``        5     out   S
==================== ===== ===== ===================================================
