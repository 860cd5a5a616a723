Interface
=========

Ports
-----

Every port is registered at its die edge. Inputs are sampled and outputs launched on the
rising edge of the clock named in the table.

===================== ===== ===== ====== ===== ==============================================
port                  width dir   clock  edge  meaning
===================== ===== ===== ====== ===== ==============================================
``clk``               1     in           north core clock, 1105.92 MHz
``pclk``              1     in           north APB clock, 100 MHz, asynchronous to ``clk``
``rst_n``             1     in           north core reset, active low, asynchronous assertion
``presetn``           1     in           north APB reset, active low, asynchronous assertion
``west_in_valid``     1     in    clk    west  chain word from the west neighbour
``west_in_data``      64    in    clk    west
``west_out_valid``    1     out   clk    west  chain word to the west neighbour
``west_out_data``     64    out   clk    west
``east_in_valid``     1     in    clk    east  chain word from the east neighbour
``east_in_data``      64    in    clk    east
``east_out_valid``    1     out   clk    east  chain word to the east neighbour
``east_out_data``     64    out   clk    east
``est_valid``         1     in    clk    north estimator word offered
``est_ready``         1     out   clk    north word accepted when both are high
``est_data``          64    in    clk    north two elements, see the data formats
``est_first``         1     in    clk    north the word is word 0 of a matrix
``est_group``         16    in    clk    north subcarrier group of the matrix, read with ``est_first``
``wm_valid``          1     out   clk    south output word offered
``wm_ready``          1     in    clk    south word taken when both are high
``wm_data``           64    out   clk    south two elements of U
``wm_first``          1     out   clk    south the word is word 0 of a matrix
``wm_group``          16    out   clk    south subcarrier group of the matrix
``apb_psel``          1     in    pclk   north APB select
``apb_penable``       1     in    pclk   north APB enable
``apb_pwrite``        1     in    pclk   north APB write
``apb_paddr``         12    in    pclk   north byte address
``apb_pwdata``        32    in    pclk   north write data
``apb_prdata``        32    out   pclk   north read data
``apb_pready``        1     out   pclk   north transfer complete
``apb_pslverr``       1     out   pclk   north transfer error
``scan_en``           1     in           north scan shift enable
``test_mode``         1     in           north test mode
``scan_in``           20    in           north scan chain inputs
``scan_out``          20    out          north scan chain outputs
===================== ===== ===== ====== ===== ==============================================

Scan chains 0 to 15 run through the partitions (chain ``4*P + k`` is chain ``k`` of
``u_partP``). Chains 16 to 18 are the top's ``clk`` domain and chain 19 its ``pclk`` domain.

Chain ports
-----------

A chain word moves at every rising edge of ``clk`` at which its valid is high. The links have no
back-pressure. A word that a chip passes through leaves a fixed four cycles after it arrives,
port registers included: a partial word on ``west_in_data`` in cycle ``c`` is on
``east_out_data`` in cycle ``c + 4``, and a full word on ``east_in_data`` in cycle ``c`` is on
``west_out_data`` in cycle ``c + 4``. At the tail a partial word returns as a full word on
``west_out_data`` after the same four cycles. The input and output registers of each side sit
at that side's die edge.

Estimator port
--------------

A word moves when ``est_valid`` and ``est_ready`` are both high at a rising edge of ``clk``.
A matrix is 512 words in the order of the data formats, the first one marked by
``est_first`` together with its ``est_group``. Group numbers of consecutive matrices
increase by one, modulo 2**16. ``est_ready`` depends only on the node's state, never on
``est_valid``. The estimator may withdraw or change a word that has not been taken. A frame
that starts with ``est_first`` while the previous frame is incomplete replaces it: the
incomplete frame is discarded. The replacing frame carries the same group. No group gap is
flagged until the chip has agreed on its first group ``G`` (a single chip, until its first
frame after the quiet time). From the agreement until its first load, the chip discards
frames before ``G`` without a gap, and any other frame start whose group is not ``G`` is a
group gap. After the first load, a frame start whose group is not the one after the last
loaded frame is a group gap.

Weight memory port
------------------

``wm_valid`` stays high with stable ``wm_data``, ``wm_first`` and ``wm_group`` until the word is
taken. Matrices leave in the order in which they were loaded, each as 512 words in the
order of the data formats, the first one marked by ``wm_first``. When a restart drops a matrix
whose output has started, the word on offer is held until taken, and no further word of
that matrix is sent. The next word with ``wm_first`` starts a new matrix, so the weight
memory must discard an incomplete one.

Registers
---------

Byte addresses, 32-bit registers. Core-side registers live in the ``clk`` domain. An access to
an unmapped address completes with ``apb_pslverr``. Bits outside the listed fields read 0 and
ignore writes.

======= =============== ==== ====== ====================================================================
address name            side access fields
======= =============== ==== ====== ====================================================================
0x000   ``ID``          APB  RO     0x4C535644
0x004   ``CTRL``        core RW     0 ``RUN``; 2:1 ``POSITION`` (0 single, 1 head, 2 middle, 3 tail);
                                    7:4 ``LEAD``, group lead in frames, reset 9, written only while
                                    ``RUN`` is 0
0x008   ``THRESH``      core RW     4:0 rotate threshold shift t, reset 10
0x00C   ``NULL_LEVEL``  core RW     31:0 null level L, reset 16
0x010   ``SWEEP_LIMIT`` core RW     4:0 sweep limit, 1 to 31, reset 10 (0 is taken as 1)
0x014   ``STATUS``      core RO     0 ``RUN``; 1 chain error (``ERROR`` bit 0); 2 quiet; 3 group agreed;
                                    8:4 slots in use, each counted from the end of its matrix's load
                                    (when ``MATRICES[15:0]`` counts it) until the last output word of
                                    that matrix is taken or the slot is dropped; 31:16 next expected
                                    group
0x018   ``ERROR``       core W1C    0 chain error (an unexpected chain word, see :doc:`chain_protocol`);
                                    1 group gap; 2 watchdog restart
0x01C   ``RESTARTS``    core RO     15:0 restarts seen since ``rst_n``
0x020   ``MATRICES``    core RO     15:0 matrices loaded; 31:16 matrices output
0x024   ``LAST``        core RO     4:0 rank of the last output matrix; 9:5 its sweeps;
                                    31:16 its group. Reads 0 until the first matrix after ``rst_n``
                                    has been output, and a restart does not clear it.
0x028   ``CORE``        APB  RO     0 core in reset (synchronized ``rst_n`` flag)
======= =============== ==== ====== ====================================================================

``CTRL.POSITION``, ``THRESH``, ``NULL_LEVEL`` and ``SWEEP_LIMIT`` take a write only while ``RUN``
is 0. A write at other times completes without error and changes nothing. Writing
``CTRL`` with ``RUN`` = 1 while ``RUN`` is 0 starts a restart. Writing ``RUN`` = 0 drops
every slot as a restart does and stops the estimator and chain ports. A weight-memory word on
offer stays until it is taken, and no further word of its matrix is sent.

A core-side access takes the bridge to the ``clk`` domain and back, so ``apb_pready`` is low
for a fixed number of ``pclk`` cycles (at most 6). While the core is in reset, a core-side
access completes in its access phase with ``apb_pslverr`` and reads 0. ``presetn`` clears
the bridge and the APB-side flops only. An access whose setup phase is in the first ``pclk``
cycle after ``presetn`` rises is taken in its access phase and takes one wait state more than
at other times (see :doc:`registers`).

Requests that meet
------------------

The table gives the outcome wherever two requests reach one register, port or table in the
same cycle. Cycles are ``clk`` cycles, and a restart is the restart event of
:doc:`chain_protocol`, whatever its cause. The two chain ports are independent, so a word on
one port is handled in the same cycle as a word on the other except where a row says
otherwise. The chain's internal arbitration between lookups, write buffers, markers and own
words is given in :doc:`chain_protocol` under Where requests meet. An APB access meets the
core in one cycle only, the cycle in which the core side of the bridge performs it.

=================================================================== ==================================================================
case                                                                outcome
=================================================================== ==================================================================
``ERROR`` written with 1 in the cycle of a pulse of that bit        The pulsed bit stays set. Other bits written with 1 are cleared.
``ERROR`` read in the cycle of a pulse                              The read returns the bits before the pulse, and the next read
                                                                    shows the new bit.
``STATUS``, ``RESTARTS`` or ``MATRICES`` read in its update cycle   The read returns the value before the update.
a read-only register written in its update cycle                    The write completes without ``apb_pslverr`` and changes nothing.
                                                                    The next read returns the updated value.
``CTRL`` written with ``RUN`` = 1 while ``RUN`` is 1                ``RUN`` stays high in every cycle and ``POSITION`` is kept, so a
                                                                    quiet time or an agreement in progress goes on and no restart is
                                                                    started.
``CTRL`` written with ``RUN`` = 1 and a new position, ``RUN`` 0     Both change at the same ``clk`` edge, so the restart that ``RUN``
                                                                    starts uses the new position.
``RUN`` cleared in a quiet time                                     Every slot is dropped again, the quiet time ends at once and
                                                                    ``RESTARTS`` does not count. No word is sent or taken while
                                                                    ``RUN`` is 0, restart included. Setting ``RUN`` again starts one
                                                                    restart, sent both ways and counted once.
``RUN`` cleared while the chip is syncing                           The sync is forgotten. Once ``RUN`` is set again and its quiet
                                                                    time has passed, a start is dropped until the chip has sent or
                                                                    passed on a new sync.
``RUN`` set, or a restart request, as a restart word is taken       One restart, counted once and sent once on each port that faces a
                                                                    neighbour. The request may be the watchdog, a group gap, the start
                                                                    timeout or a late start.
restart while a frame is being taken                                The frame is discarded and none of its load words is sent after
                                                                    the restart. ``est_ready`` is low for one cycle, and the rest of
                                                                    the frame is taken and discarded. The next frame start begins a
                                                                    frame, numbered from matrix 0.
restart in the cycle after a frame's first word is taken            The frame start is not seen, so it neither counts for the head's
                                                                    sync nor raises a group gap, whatever its group.
restart after a frame's last word, before its loads are written     The matrix is not loaded and not counted, and the next frame is
                                                                    matrix 0.
a load that completes in the cycle of a restart                     The matrix is counted in ``MATRICES[15:0]`` and dropped with every
                                                                    other slot.
restart while ``wm_valid`` is high and ``wm_ready`` low             The word stays on offer, unchanged, until it is taken. No further
                                                                    word of its matrix is sent, and the next matrix begins with
                                                                    ``wm_first``.
a word taken in the cycle of a restart                              It is the last word of its matrix. The word behind it is not
                                                                    offered.
restart while the last word of a matrix is on offer                 The word stays until it is taken, so the weight memory receives
                                                                    the whole matrix. The matrix counts as dropped, and
                                                                    ``MATRICES[31:16]`` and ``LAST`` do not change.
restart words from both neighbours in one cycle                     One restart, counted once. Each word is passed on once, in its own
                                                                    direction.
a partial from the west and a full word from the east in one cycle  Both are handled. The partial leaves east four cycles later with
                                                                    the local field added. The full word leaves west four cycles later
                                                                    and is written into the pending table after the lookup.
a restart word on one port, partial or full words on the other      A word that is on the other input port in the same cycle as the
                                                                    restart word, or one cycle earlier, is dropped without an error.
                                                                    Words two or more cycles earlier leave as usual.
a repeated loaded marker and the join of its slot in one cycle      At a middle chip the join is taken and passed on west. The marker
                                                                    is dropped without an error, because the join that it asks for is
                                                                    already on its way to the head.
own load and the loaded marker of that matrix in one cycle          At a middle chip the marker is lost without an error, and the
                                                                    head's repeat is passed on.
a second sync and the start in one cycle                            At a middle chip that is syncing, the start is taken, the chip
                                                                    agrees on its group and passes the start west and the sync east.
                                                                    Every later start is dropped.
angle read of a pending entry as its last full field arrives        The read is served first and returns the line as it was before,
                                                                    six edges after acceptance. The full line is written in the next
                                                                    free cycle. The angle unit reads a slot only when all of its full
                                                                    lines are written, so no decision is made from such a read.
norm-table read and write of one slot and column in one cycle       The write takes the cycle and ``rd_ready`` is low. The read is
                                                                    accepted in the next cycle and returns the written value two
                                                                    cycles after acceptance.
norm-table read accepted in the cycle before a write of its address The read returns the value before the write.
=================================================================== ==================================================================

Every row is checked by a case of the unit benches ``meet_tb`` of the port units and of the
protocol core, and each case must also fail once on a corrupted input.
