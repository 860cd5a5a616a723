Loughor-SVD specification
=========================

Loughor-SVD is one node of a daisy chain of up to four radio chips that together run a
one-sided (Hestenes) Jacobi singular value decomposition of a 256 x 16 complex channel
matrix for every subcarrier group. Each chip holds its own 64 rows. The node keeps
``SLOTS`` = 16 matrices in flight, so that the partial sums of one slot travel the chain
while the node works on the others. The method is the norm-ordered, adaptive-threshold
variant (AARH) of "Scalable Parallel Architecture for Singular Value Decomposition of
Large Matrices", Section II. Its fixed-point form is given in :doc:`arithmetic`.

The node has two design levels.

============= ================= ================================================== ============================
level         module            instances                                          constraints
============= ================= ================================================== ============================
top           ``loughor_svd``   1                                                  ``flow/loughor_svd/*.sdc``
partition     ``svd_partition`` 4 (``u_part0`` to ``u_part3``, rows 0-15 to 48-63) ``flow/svd_partition/*.sdc``
============= ================= ================================================== ============================

The partition is hardened once and placed four times. It learns its row range from the
tie-off input ``part_id[1:0]``. The sizing parameter ``SLOTS`` lives in ``svd_pkg`` and is
read by both levels. It is 16, the value at which each partition bank of two
``fakeram_256x64`` macros holds exactly four slots and the pending table holds eight pairs
of every slot. The first synthesis gave about 44,000 cells for a partition and 45,800 for
the top's own logic (50,900 with buffers and tie cells), against the planned 26,000 and
14,000, with no padding and nothing cut. The corrected planned sizes are therefore 44,000
and 46,000 cells, which are the specification's cell limits, and the floorplan is sized
from those counts (see :doc:`floorplan`). The difference comes from the fourteen
16 x 18 multipliers and 4,700 flops of a partition, and from the four CORDIC engines, the
angle store and the per-slot bookkeeping of the top. No other value of ``SLOTS`` in 12 to 24
comes nearer the planned 36 macros, which only 16 gives.

Data formats
------------

An element is a complex number with 16-bit two's complement real and imaginary parts. A
64-bit word holds two elements of one column and two consecutive rows.

=========== ==================================
bits        content
=========== ==================================
15:0        real part, even row
31:16       imaginary part, even row
47:32       real part, odd row
63:48       imaginary part, odd row
=========== ==================================

A matrix crosses the estimator port and the weight memory port as 512 words in column
order: word ``w`` holds column ``w[8:5]`` and rows ``2*w[4:0]`` and ``2*w[4:0]+1``. Rows
0-15 belong to partition 0, rows 16-31 to partition 1 and so on, so the partition of word
``w`` is ``w[4:3]`` and its row pair inside the partition is ``w[2:0]``.

Output elements are the columns of U in Q2.14 (16384 is 1.0). A null column is output as
zeros.

Memory map of a partition
-------------------------

Slot ``s`` lives in bank ``s mod 4``. Each bank has two macros. Macro A holds the row pairs
0-3 (rows 0-7) and macro B the row pairs 4-7 (rows 8-15) of every column of the bank's four
slots. The macro address is ``{s[3:2], column[3:0], row_pair[1:0]}``.

Pair step and turn
------------------

A pair (p, q) costs 32 cycles in each partition: 16 cycles of evaluation and 16 cycles of
rotation, one element pair (one row of both columns) per cycle. The four partitions work
in lockstep on the same command stream.

Pairs follow the circle order. For ``n`` active columns, ``N`` is ``n`` rounded up to even.
Round ``r`` (0 to ``N-2``) has the pairs ``j`` = 0 to ``N/2-1``::

    j = 0:  (r, N-1)
    j > 0:  ((r + j) mod (N-1), (r - j) mod (N-1))

and each pair is written with its lower index first as (p, q). When ``n`` is odd, column
``N-1`` does not exist and the pair that names it is idle and skipped, so a round has
``(n-1)/2`` pairs and a sweep has ``N-1 = n`` rounds. When ``n`` is even a sweep has ``n-1``
rounds of ``n/2`` pairs. The pair index ``j`` used in tags, chain words and the pending
table is the position of the pair among the pairs actually evaluated in that round
(0 upwards).

A slot advances one round in each turn. A turn of slot ``s``:

1. rotates the pairs of round ``k`` with the angle sets computed from their full sums
   (nothing on the first turn after joining),
2. evaluates the pairs of round ``k+1`` and sends their sums to the chain.

Rotation and evaluation commands are issued back to back. A command may use the columns
of the rotation just before it: the partition writes back each row pair 13 cycles after
its first read, and a following command reads that row pair no earlier than 16 cycles
after it, so no command is held. The column scoreboard in ``part_ctrl`` asserts that no
read overtakes a pending write-back.

The node visits the slots in fixed order 0 to 15. One visit of every slot is a pass. Only
slots in the turn order take a turn. A turn waits until all full sums of the slot's
previous evaluation have returned and the angle unit has processed them.

Sweep, convergence and rank
---------------------------

A slot starts with ``n`` = 16 active columns. At the end of a sweep:

* if no pair of the sweep was rotated and none was swapped, the slot has converged;
* else if the sweep count has reached ``SWEEP_LIMIT``, the slot makes a final pass;
* else a new sweep starts with ``n`` = 1 + the highest position whose column is not
  null. A slot whose new ``n`` is below 2 has converged; it applies the swaps of its last
  round before it leaves the turn order.

The sweep limit is tested before the new ``n`` is computed, and the final pass uses the
``n`` of the sweep that reached the limit.

A sweep without rotation but with swaps does not converge, because columns that the swaps
moved have not all met (see :doc:`design_review`, case S2).

The final pass is one evaluation-only round that measures every active column: the pairs
of round 0, and for odd ``n`` the idle column ``c`` of round 0 evaluated as the pair (c, c),
as the last pair of that turn. The angle
unit writes the norms of the final pass and makes no rotation.

A converged slot, or one whose final pass has returned, leaves the turn order and waits
for output. Its rank is the number of columns that are not null. Matrices leave in the
order in which they arrived.

Partition interface
-------------------

Every functional signal is registered at both ends (``scan_en``, ``test_mode`` and
``scan_in`` are not). The top drives the ``dn_`` buses to all four
partitions alike, and each partition returns its own ``up_`` bus.

=================== ===== ===== ======================================================
port                width dir   meaning
=================== ===== ===== ======================================================
``clk``             1     in    core clock
``rst_n``           1     in    synchronous reset, active low, from the top's synchronizer
``part_id``         2     in    tie-off, partition index
``dn_cmd_valid``    1     in    one pair command
``dn_cmd_rotate``   1     in    1 rotate, 0 evaluate
``dn_cmd_slot``     5     in    slot
``dn_cmd_p``        4     in    first column
``dn_cmd_q``        4     in    second column (may equal ``p`` for an evaluation)
``dn_cmd_swap``     1     in    rotate only: exchange the columns' roles (x from q, y from p)
``dn_cmd_c``        18    in    rotate only: c, signed Q2.16
``dn_cmd_sre``      18    in    rotate only: real part of sigma, signed Q2.16, never -131072
``dn_cmd_sim``      18    in    rotate only: imaginary part of sigma, signed Q2.16, never -131072
``dn_load_valid``   1     in    one load word
``dn_load_part``    2     in    partition that takes the word
``dn_load_slot``    5     in    slot
``dn_load_col``     4     in    column
``dn_load_row``     3     in    row pair inside the partition
``dn_load_data``    64    in    word, already scaled by 1/8
``dn_out_valid``    1     in    one output column
``dn_out_slot``     5     in    slot
``dn_out_col``      4     in    column
``dn_out_recip``    18    in    unsigned reciprocal mantissa R
``dn_out_shift``    5     in    shift S
``up_cmd_done``     1     out   a pair command has finished reading the array (credit)
``up_sum_valid``    1     out   one field of an evaluation
``up_sum_data``     35    out   alpha, beta, gamma re, gamma im in consecutive cycles
``up_load_done``    1     out   a load word has been written (credit)
``up_out_valid``    1     out   one scaled output word
``up_out_data``     64    out   row pairs 0 to 7 of the column, in order
``scan_en``         1     in    scan shift enable
``test_mode``       1     in    test mode (clock gates open, resets from the port)
``scan_in``         4     in    scan chain inputs
``scan_out``        4     out   scan chain outputs
=================== ===== ===== ======================================================

Flow control is by credits. The top keeps at most ``CMD_CREDITS`` = 2 pair commands
outstanding (issued and not yet returned by ``up_cmd_done``), at most ``LOAD_CREDITS`` = 8
load words per partition and at most ``OUT_CREDITS`` = 2 output columns per partition
(a column is returned when its eighth word has arrived). The partition gives turn
commands priority on the active bank; load writes and output reads use the free cycles
of any bank that has no pair command of its slots queued or in flight (until its last
write-back), and between them the older request goes first. Slot fields carry the slot in
bits 3:0, and bit 4 is zero. The
fields of one evaluation leave in four consecutive cycles, and evaluations leave in
command order.

Top units
---------

=================== ============================================================================
unit                job
=================== ============================================================================
``svd_load``        estimator port, frame and group check, scaling by 1/8, load words to partitions
``svd_reduce``      adds the four partitions' fields into the chip's local sums, tags them
``svd_chain``       pass-through, 40-bit add, turn-around at the tail, markers
``svd_chain_port``  input and output registers of one chain port, at its die edge (``u_west_port``, ``u_east_port``)
``svd_pending``     pending table over three ``fakeram7_128x64``, write buffer and bypass
``svd_angle``       CORDIC angle sets and the rotate, swap and null decisions
``svd_sched``       slot states, turn order, pass count, pair order, convergence, rank, watchdog
``svd_normtab``     column norms and null flags, one ``fakeram_256x64``
``svd_recip``       R and S of each output column
``svd_out``         weight memory port, in arrival order
``svd_regs``        APB registers (pclk) and the bridge to the core domain
=================== ============================================================================

Wrappers: ``sram_256x64`` and ``sram_128x64`` (ports ``clk``, ``ce``, ``we``, ``addr``,
``wdata``, ``rdata``; ``rdata`` is the word addressed at the last edge with ``ce`` high, held
while ``ce`` is low), ``clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``),
``sync_2ff`` and ``reset_sync``. The withdrawn ``fakeram_256x128`` is never instantiated.

Chain word
----------

=========== ======================================================================
bits        field
=========== ======================================================================
63:61       kind: 1 partial, 2 full, 3 loaded, 4 join, 5 restart, 6 sync, 7 start
60:56       slot
55:53       pair index ``j``
52:51       field: 0 alpha, 1 beta, 2 gamma re, 3 gamma im
50:47       round tag: the slot's turn count modulo 16 at the evaluation
46:40       zero
39:0        value
=========== ======================================================================

The value is the 40-bit sum for partial and full words, the matrix number in bits 15:0 for
loaded, the matrix number in 15:0 and the join pass in 39:16 for join, and a group number
in 15:0 for sync and start. A restart carries zero.

Chain protocol
--------------

Partial sums travel east and full sums west. Every chip runs the same sequence of turns,
and that sequence depends only on information that every chip shares: the decisions of
the angle unit, which are bit-exact, and the marker words.

======= ========= ===================================================================
kind    direction action
======= ========= ===================================================================
partial east      add the chip's local field from the pending table and pass on; the tail
                  keeps the result as the full sum and sends it west
full    west      write into the pending table and pass on
loaded  east      the head sends it after its own load, and repeats it on a timer of
                  ``LOADED_REPEAT_CYCLES`` until the matching join returns; a middle chip
                  passes it on once it has loaded that matrix too
join    west      the tail answers a loaded marker for a matrix that it has also loaded,
                  naming the pass at which the slot joins (its own pass +
                  ``JOIN_PASS_AHEAD``); the tail repeats the same join for a repeated marker
restart both      drop every slot, clear counts and the pending table, pass it on
sync    east      the head starts it after the quiet time; each chip raises the group
                  number to its own next group and passes it on
start   west      the tail answers sync with the agreed first group ``G``; each chip
                  passes it on
======= ========= ===================================================================

Pass-through words (partial and full) have a fixed latency of four cycles from port to port,
both port registers included: a word on the input port in cycle c is on the output port in
cycle c + 4. A chip's own words wait for a free cycle.

Restart. A chip sends restart both ways when its ``RUN`` bit is set, when one of its turns
has waited ``WATCHDOG_CYCLES``, on a group gap, on an error (see below), when the head's
start does not return, and when a start names a group whose frame has already begun at the
chip. A chip that sends or receives restart drops every slot, clears its matrix and pass
counts and its pending table, and for ``QUIET_CYCLES`` discards every received word except
restart, sync and start. Received restarts are passed on in their direction and start the
quiet time again.

Group agreement. After its quiet time, and once it has seen a frame start since the restart,
the head sends sync carrying its own next group: the group of the last frame start it has seen
since the restart plus ``LEAD`` (``CTRL[7:4]``). Each middle chip raises the value to its own
next group (serial number comparison over 16 bits) and passes it on. The tail raises it the
same way and sends start(G) west. A chip takes sync until it has agreed and drops it
afterwards. A head or middle chip takes start only while it
is syncing, that is after it has sent or passed on a sync since its last restart and before
it has agreed, and drops every other start. A middle chip passes on only the start that it
takes. The head restarts when no start has returned 8,192 to 16,383 cycles after its sync
(see :doc:`chain_protocol` for the timer). A head or middle chip that takes start(G) after
it has seen the frame of group ``G`` or a later one begin restarts instead of loading. From
then on each chip accepts only frames whose group is ``G`` or later, and numbers matrices as
``group - G``; matrix ``m`` goes to slot ``m mod SLOTS``. A group gap (see the estimator port
in :doc:`interface`) sets the error bit and causes a restart. A head or middle chip accepts
frames of the agreed group from the second cycle after the start word has entered it, and
the tail from the second cycle after the sync that it answers has entered it; a frame that
starts earlier is discarded. ``LEAD`` must be chosen by the rule in the group lead section
below. A single chip takes the group of the first frame start after its quiet time as ``G``.

Joining. A slot enters the turn order at the pass that its join names, at every chip, and
its first turn only evaluates. A slot that converges leaves the turn order at the same pass
on every chip. A pass advances when every slot in its turn order has taken its turn; a pass
whose turn order is empty advances only while a join names a later pass.

The chips of a chain run from one frequency reference. Angle-unit reads of the pending
table return a fixed six cycles after acceptance, so every chip's turns take the same time
whatever the chain traffic, and the head stays the last chip to reach every item.

Errors. A chip restarts on every chain word that it does not expect. These are a partial
that finds no local sum of its round, a full word whose round tag differs from its entry's or
that arrives before the chip has agreed, and a loaded or join word outside an agreement or for
a matrix or pass that the chip cannot be waiting for (the cases are listed in
:doc:`chain_protocol`). Each sets the sticky chain error bit, is not passed on, and starts a
restart. The single position uses its local sums as full sums.

Group lead
----------

A head or middle chip that takes start(``G``) after frame ``G`` has begun there restarts, so the
start must reach every chip before ``G`` begins. Every chip of a chain must hold the same
``LEAD``, and it must meet::

    (LEAD - 1) x F > T + S + 2

where ``F`` is the shortest frame time in cycles (512 at full estimator rate), ``T`` the chain's
round trip in cycles from the head's sync to the start's return to the head, and ``S`` the
largest skew in cycles between two chips' starts of one frame group. The head's last frame
start is at most one frame old when it sends sync, so frame ``G`` begins at least
(``LEAD`` - 1) x ``F`` cycles after the sync at the head and at most ``S`` cycles earlier at
another chip. The start reaches every chip within ``T`` cycles of the sync and must be in two
cycles before ``G`` begins, which gives the rule. A downstream chip's raise can only move ``G``
later, and the rule does not count on it, because a chip that has not seen a frame start since
its restart passes the value on unchanged.

The reset value 9 gives 4,096 cycles at full rate and so covers ``T`` + ``S`` up to 4,093
cycles, nearly the quiet time of 4,096 cycles that bounds every round trip. At the
requirements' round trip of 3,500 cycles it leaves 593 cycles for skew. The cost is up to
``LEAD`` frames discarded after every restart, about 4,600 cycles at full rate with the reset
value. A smaller ``LEAD`` is allowed. Where it does not meet the rule an agreement can end in
a restart, and where ``LEAD`` frames are shorter than the start's trip from the tail back to a
chip plus ``S``, every agreement does. A lead of two at the requirements' round trip is such a
case.

Resets and registers
--------------------

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted asynchronously and released
through a two-stage synchronizer in their own domain. Every other flop that is reset is
reset synchronously; datapath registers qualified by a valid need no reset. Settings that a decision depends on (chain position, group lead, thresholds, sweep limit)
are core-domain flops that only ``rst_n`` clears, and they can be written only while ``RUN`` is 0.
``RUN`` is cleared by ``rst_n``. While it is 0, ``est_ready`` is low, the chain ports send
nothing and every received chain word is dropped. Setting it starts a restart.

``presetn`` alone clears the APB side and leaves the core running. While the core is in
reset, an APB access to a core-side register completes in its first access cycle with
``apb_pslverr``, and ``est_ready``, ``wm_valid`` and the chain valids are low. Clock gates are
held open while the synchronized ``rst_n`` is asserted.

The registers are listed in :doc:`interface`.
