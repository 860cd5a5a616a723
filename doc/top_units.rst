Top-level units
===============

The top ``loughor_svd`` contains the port units (``svd_load``, ``svd_out``, ``svd_regs``), the
protocol core (``svd_sched``, ``svd_chain`` with its port registers ``svd_chain_port``,
``svd_pending``, ``svd_reduce``), the arithmetic units (``svd_angle``, ``svd_recip``), the norm
table (``svd_normtab``) and the four partitions. Every unit takes ``clk`` and the synchronized
core reset ``rst_n`` (active low, synchronous inside the unit), except ``svd_regs``, which also
runs on ``pclk``. Slots are 5 bits wide, matrix and group numbers 16 bits.

Resets
------

``reset_sync`` (ports ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``) asserts its output
asynchronously and releases it after two ``clk`` edges. In test mode the output follows the
port, so that scan controls every flop. The top has one for ``clk`` (``u_core_reset``) and one
for ``pclk`` (``u_apb_reset``). The partitions take the core reset from a register stage in
the top.

``sync_2ff`` (ports ``clk``, ``rst_n``, ``d``, ``q``) is a two-stage synchronizer of one bit.

Estimator port (``svd_load``)
-----------------------------

=================== ===== ===== ================================================================
signal              width dir   meaning
=================== ===== ===== ================================================================
``est_*``                         the estimator port, registered at the edge
``load_enable``     1     in    ``RUN`` is set and the core is out of reset; otherwise ``est_ready`` is 0
``group_mode``      2     in    0 accept and discard every frame; 1 load frames from ``group_base``;
                                2 single position: the first whole frame sets the base
``group_base``      16    in    agreed first group ``G`` (mode 1)
``restart``         1     in    pulse: drop the frame in progress, next matrix is 0
``slot_free``       16    in    slot can take a new matrix
``loaded_valid``    1     out   pulse: all 512 words of a matrix are written in the partitions
``loaded_slot``     5     out
``loaded_matrix``   16    out   matrix number (group minus base)
``loaded_group``    16    out
``seen_valid``      1     out   a frame start has been seen since the last restart
``seen_group``      16    out   group of the last frame start seen, loaded or not
``base_taken``      1     out   pulse: mode 2 took ``base_group`` as the base
``base_group``      16    out
``group_gap``       1     out   pulse: a frame start whose group is not the next expected one
``dn_load_*``                   to all partitions, registered
``up_load_done``    4     in    credit returns, one bit per partition (from the top's input registers)
=================== ===== ===== ================================================================

A matrix is accepted only while its slot (``matrix mod 16``) is free and the addressed
partition has a credit. ``est_ready`` is a register output.

Weight memory port (``svd_out``)
--------------------------------

=================== ===== ===== ================================================================
signal              width dir   meaning
=================== ===== ===== ================================================================
``wm_*``                        the weight memory port, registered at the edge
``restart``         1     in    pulse: finish the word on offer, drop the matrix, next matrix is 0
``slot_done``       16    in    slot holds a finished matrix
``out_slot``        5     out   slot of the next matrix to leave (matrix counter mod 16)
``out_group``       16    in    that slot's group
``out_rank``        5     in    that slot's rank
``out_sweeps``      5     in    that slot's sweeps
``release_valid``   1     out   pulse: the last word of the matrix has been taken
``release_slot``    5     out
``nt_rd_valid``     1     out   norm table read request
``nt_rd_ready``     1     in
``nt_rd_slot``      5     out
``nt_rd_col``       4     out
``nt_rd_done``      1     in    read data valid
``nt_rd_norm``      40    in
``nt_rd_null``      1     in
``recip_*``                     ``recip_in_valid``, ``recip_in_ready``, ``recip_in_norm``, ``recip_in_null``,
                                ``recip_out_valid``, ``recip_out_recip``, ``recip_out_shift``: the ports of
                                ``svd_recip`` (see :doc:`angle_unit`) with the prefix ``recip_``
``test_mode``       1     in    scan test mode, for the clock gates of the column buffer and the port register
``dn_out_*``                    to all partitions, registered
``up_out_valid``    4     in    from the top's input registers, one per partition
``up_out_data``     256   in    partition ``P`` in bits ``64P+63:64P``
``matrices_out``    16    out   count since ``rst_n``
``last_rank``       5     out
``last_sweeps``     5     out
``last_group``      16    out
=================== ===== ===== ================================================================

Norm table (``svd_normtab``)
----------------------------

One ``fakeram_256x64`` behind ``sram_256x64``, address ``{slot[3:0], column}``, word
``{23'b0, null, norm[39:0]}``. Writes come from the angle unit and always take the cycle,
and a read waits (``rd_ready`` low) while a write is presented.

=============== ===== ===== ========================================
signal          width dir   meaning
=============== ===== ===== ========================================
``wr_valid``    1     in    from ``svd_angle.nt_write``
``wr_slot``     5     in
``wr_col``      4     in
``wr_norm``     40    in
``wr_null``     1     in
``rd_valid``    1     in
``rd_ready``    1     out
``rd_slot``     5     in
``rd_col``      4     in
``rd_done``     1     out   read data valid, a fixed latency after the accepted request
``rd_norm``     40    out
``rd_null``     1     out
=============== ===== ===== ========================================

Registers (``svd_regs``)
------------------------

``svd_regs`` holds the APB port, the APB-side registers and the bridge, and the core-side
register flops. Settings leave it as ``clk``-domain flops.

=================== ===== ===== ==================================================
signal              width dir   meaning
=================== ===== ===== ==================================================
``pclk``            1     in
``apb_rst_n``       1     in    synchronized ``presetn``
``apb_*``                       the APB port
``clk``, ``rst_n``  1     in    core clock and synchronized core reset
``run``             1     out   ``CTRL.RUN``
``position``        2     out   ``CTRL.POSITION``
``thresh``          5     out
``null_level``      32    out
``sweep_limit``     5     out   0 is given as 1
``quiet``           1     in    status
``group_agreed``    1     in
``slots_used``      5     in
``next_group``      16    in
``restarts``        16    in
``matrices_in``     16    in
``matrices_out``    16    in
``last_rank``       5     in
``last_sweeps``     5     in
``last_group``      16    in
``chain_error``     1     in    pulse, sets ``ERROR[0]``
``group_gap``       1     in    pulse, sets ``ERROR[1]``
``watchdog``        1     in    pulse, sets ``ERROR[2]``
=================== ===== ===== ==================================================

The core-in-reset flag for the APB side is taken from the core reset through a
``sync_2ff`` in the ``pclk`` domain.

Chain ports (``svd_chain_port``)
--------------------------------

``u_west_port`` and ``u_east_port`` hold the input and output registers of the west and east
chain ports. They contain nothing but flops, so that the floorplan can place them at their die
edges, and ``svd_chain`` works between them.

=============== ===== ===== ======================================================================
signal          width dir   meaning
=============== ===== ===== ======================================================================
``in_valid``    1     in    from the port pin (``west_in_valid``, ``east_in_valid``)
``in_data``     64    in    from the port pin
``word_valid``  1     out   registered ``in_valid`` to ``svd_chain`` (``west_valid``, ``east_valid``),
                            reset to 0
``word``        64    out   registered ``in_data`` (``west_word``, ``east_word``), not reset
``send``        1     in    from ``svd_chain`` (``west_send``, ``east_send``)
``next_word``   64    in    from ``svd_chain`` (``west_next``, ``east_next``)
``out_valid``   1     out   registered ``send`` to the port pin, reset to 0
``out_data``    64    out   registered ``next_word`` to the port pin, not reset
=============== ===== ===== ======================================================================

Scheduler (``svd_sched``)
-------------------------

``svd_sched`` drives ``dn_cmd_*`` and takes ``up_cmd_done`` (from partition 0's input
register), gives ``svd_angle`` its jobs and reads its store, keeps every slot's state
(free, loading, waiting for its join, active, done, output), the pass count, turn order
and watchdog, and talks to ``svd_load`` and ``svd_out`` through the signals above
(``load_enable``, ``group_mode``, ``group_base``, ``restart``, ``slot_free``, ``loaded_*``,
``seen_*``, ``base_*``, ``group_gap``, ``slot_done``, ``out_slot``, ``out_group``, ``out_rank``,
``out_sweeps``, ``release_*``) and to ``svd_regs`` through the settings and status signals.
