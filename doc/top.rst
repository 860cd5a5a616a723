Top-level protocol core
=======================

The protocol core of ``loughor_svd`` turns the partitions' partial sums into the chip's local
sums, moves them along the chain, keeps them until the full sums return, and decides which
pair every partition works on next. It consists of these units:

================== ===========================================================================
unit               contents
================== ===========================================================================
``svd_reduce``     one-cycle sum of the four partitions' fields, evaluation tag FIFO
``svd_pending``    three ``fakeram7_128x64`` behind ``sram_128x64``, two write buffers, slot state
``svd_chain``      eastward and westward pipelines, port priority, restart and quiet time
``svd_chain_port`` input and output register of one chain port (``u_west_port``, ``u_east_port``)
``svd_sched``      slot table, markers, group agreement, and ``svd_sched_turn`` (walker, angle
                   jobs, commands, per-slot bookkeeping) with the pair generator ``svd_sched_pair``
================== ===========================================================================

The protocol itself, as these units carry it out, is described in :doc:`chain_protocol`.

Top level
---------

``loughor_svd`` instantiates every unit of :doc:`top_units` and :doc:`angle_unit` and the four
partitions ``u_part0`` to ``u_part3`` (generate block ``g_part``) with ``part_id`` tied to
0 to 3. The ``dn_`` buses leave the registers of ``svd_sched``, ``svd_load`` and ``svd_out``
and go to all four partitions alike. Every ``up_`` bus is registered once on entry to the top
before any unit sees it. Only partition 0's ``up_cmd_done`` drives the command credits. The
other three are compared with it by an assertion, because the partitions run in lockstep.
The partitions take the core reset through a register stage in the top (``part_rst_n``, one
flop per partition). Scan chains 0 to 15 go to the partitions (chain ``4P + k`` is chain ``k``
of ``u_partP``). Chains 16 to 19 belong to the top and are stitched at scan insertion, so their
outputs are tied to 0 in the RTL.

The chain pipeline crosses the die, so its port registers are kept apart from ``svd_chain`` in
two instances of ``svd_chain_port``, ``u_west_port`` and ``u_east_port``, which hold nothing but
flops. The floorplan fences them by instance name to the west and east ends of the die, next to
their pins. The lookup, the add and the stage registers of both pipelines stay in ``svd_chain``
in the top region next to the pending table.

Reduce
------

The four partitions return the four fields of an evaluation (alpha, beta, gamma re, gamma im)
in four consecutive cycles, and evaluations return in command order. ``svd_reduce`` adds the
partitions' 35-bit fields in one cycle (two carry-save levels and one 37-bit carry-propagate
add, sign-extended to 40 bits), so a local field leaves one cycle after the top's input
register. A two-bit field counter follows the stream of partition 0.

Each evaluation command pushes a tag ``{slot[3:0], j, round tag}`` into a four-entry FIFO in
the cycle it is issued. The tag of the oldest evaluation is attached to its four fields and
popped after the fourth. ``svd_sched`` issues an evaluation only while the FIFO has room. A
drop marks every tag in the FIFO as stale (the push of the drop cycle included), so the sums
of evaluations issued before the drop are discarded when they arrive and the FIFO stays in
step with the partitions.

Pending table
-------------

The pending table holds one 160-bit line per entry ``{slot[3:0], j[2:0]}`` (128 entries) over
three macros that share one address:

=========== ===================
line bits   field
=========== ===================
39:0        alpha
79:40       beta
119:80      gamma re
159:120     gamma im
191:160     zero
=========== ===================

A line holds the chip's local sums of the entry's evaluation until the full sums of that
evaluation replace them. The macros have no bit mask, so a line is only ever written whole.

Write buffers
~~~~~~~~~~~~~

Two buffers collect lines: one for local sums from ``svd_reduce`` and one for full sums from
the chain (received full words at the head and at a middle chip, turned-around sums at the
tail). A buffer takes fields of one entry in any order and requests a write once all four are
present. A field of another entry restarts the buffer. The write takes three words in one
cycle. Full sums collected field by field therefore never overwrite the local fields of the
same line that are still to be looked up (design review case R4). In the single position the
local buffer's line is written as a full sum.

Each buffer field runs on its own gated clock, which opens only when that field arrives, so the
field registers need no enable.

Port
~~~~

The macros have one port, shared in this order of priority:

1. chain lookups, which have a fixed latency,
2. the angle unit's read,
3. the local buffer's write,
4. the full buffer's write.

Partial words arrive at most four in a row, because every chip's evaluations are at least 16
cycles apart, so a buffer always finds a free cycle before the next entry's fields arrive.
Assertions check that no complete line is overwritten before its write and that no angle read
misses its slot.

A lookup is presented in the cycle after the chain's input register takes the partial word.
The macro is read at the next edge. In the following cycle the field is selected and the
result, with the local-sum flag and the slot's round tag, goes to the chain unregistered, where
it is added in the same cycle. A lookup of an entry that is still in the local buffer takes the
buffered field (bypass), field by field, so a partial that arrives right after its local field
still finds it. The bypass flag is registered at the macro read from the buffer's next state,
so it equals a compare against the buffer in the cycle of the result, and the macro data,
which arrives late in that cycle, meets a select that has already settled. The round tag of a
full word is also read without a register, from the slot state.
Full sums are never bypassed, because an angle job starts only after its full sums are written.

An angle read is accepted whenever no read is in progress (``rd_ready = !read_busy``), served
on the first cycle without a lookup, captured in a 160-bit register on a gated clock, and
returned with ``rd_done`` exactly six edges after acceptance. Writes wait for it. The fixed
latency keeps the length of an angle job independent of the chain traffic. Without it, the middle chips' jobs
would run a few cycles later than the head's whenever a read met a lookup burst. Jobs run back
to back when the angle unit is the bottleneck, so these delays would accumulate until the head
overtook a middle chip and its partials arrived before the middle chip's local sums (see the
ordering rule in :doc:`chain_protocol`).

Slot state
~~~~~~~~~~

A slot's evaluations are issued in pair order, its local sums come back from the partitions in
pair order, and its partials and full sums travel the chain in the order the head sent them. The
pending table therefore keeps four counters per slot, on a gated clock, instead of flags per
entry:

=============== ===============================================================================
field           meaning
=============== ===============================================================================
round tag       round tag of the slot's evaluation, set by every issue
pairs           pair count of that evaluation, one more than the last issued ``j``
local count     pairs whose local line is written, counting in pair order
full count      pairs whose full line is written, counting in pair order
=============== ===============================================================================

The issue of pair 0 clears both counts. A local line written for pair ``j`` raises the local
count when it equals ``j`` (the full count in the single position), and a full line raises the
full count the same way. A drop clears every slot. A lookup of pair ``j`` finds a local sum when
``j`` is below the local count and not below the full count, or when the field is in the local
buffer. ``sums_home`` tells the scheduler, per slot, that the full count has reached the pair
count. The issue clears the counts in the same cycle as the scheduler's bookkeeping moves to the
new evaluation, so an angle job can never start on the previous round's sums.

A partial or full word that is lost or arrives out of order stops its slot's count. The slot's
next turn then waits, and the watchdog restarts the chain.

Chain
-----

``svd_chain`` takes the registered input words of both ports from ``u_west_port`` and
``u_east_port`` and returns the next output word and valid of each port. It has an eastward
pipeline for partial words and a westward pipeline for full words. A word that is passed
through is held in four registers, the two port registers included, so a word on an input
port in cycle ``c`` is on the output port in cycle ``c + 4``. The table gives the register
that each edge loads, with ``t`` the end of cycle ``c``.

===== ================================================== =============================================
edge  eastward (partial)                                 westward (full)
===== ================================================== =============================================
t     input register (west edge), lookup request         input register (east edge)
t+1   stage register, macro read                         stage register, round tag of the slot read
t+2   sum and its error flag                             word with its error flag, full sum to the
                                                         write buffer
t+3   output register (east edge, or west at the tail)   output register (west edge)
===== ================================================== =============================================

No cycle holds both the macro read and a long wire. Cycle t to t+1 carries the word from the
west end to the top region and the lookup address to the macros, and cycle t+2 to t+3 carries
the result to the far end. Cycle t+1 to t+2 holds the macro's clock-to-output time, the field
select, the bypass multiplexer and the single 40-bit add. The period
less the 30 ps uncertainty leaves 874.2 ps, of which the macro takes 218 ps (240 ps with the 10%
derate of the constraints), so about 610 ps remain for the logic after the setup time. At the
tail the sum of the eastward pipeline becomes a full word, goes to the write buffer from the t+2
register and leaves on the west port at t+3.

A partial word is checked in the cycle of its add. It is an error when the looked-up field has
no local sum (see the slot state above) or when the word's round tag differs from the slot's. A
full word is checked against the slot's round tag in the cycle before t+2. Slot numbers 16 and
above are errors as well. An erroneous word is neither passed on nor written. It pulses
``chain_error``, which starts a restart unless the quiet time has begun. A full word is also an
error before the chip has agreed, and ``svd_sched`` reports an unexpected loaded or join word
through ``word_error`` with the same effect.

Each output port gives the pass-through word priority. Its other senders follow in this order:

====== =====================================================================================
port   order
====== =====================================================================================
east   pass-through partial (middle), restart, the head's own partial, scheduler word
       (sync, then loaded markers)
west   turned-around full sum (tail) or pass-through full sum (middle), restart, scheduler
       word (start, then joins)
====== =====================================================================================

The head's partials come straight from ``svd_reduce``. The head has no pass-through traffic,
so a partial always leaves in the cycle after its local sum. The only exception is the cycle
of a drop, in which the restart word goes first and the partial belongs to a dropped slot. The
scheduler picks its next word for each port into a register (sync or start first, then the
lowest slot with a pending marker or join) and builds it in the next cycle into a one-word
register per port (``tx_*``), which waits until the port takes it. The full 24-bit pass of a
join is rebuilt from the stored low eight bits and the walker's pass. Only the high bits can
differ, by one at most, so an 8-bit compare chooses between the walker's high bits, those plus
one, and those minus one.

The chain also owns the restart. A restart event is RUN rising, a request from the scheduler
(watchdog or group gap), or a restart word received while RUN is set. An event pulses
``drop`` (which also follows RUN falling), counts ``RESTARTS``, flushes both pipelines, starts
the quiet time and queues restart words as described in :doc:`chain_protocol`. The
pipeline registers run on a clock gate that opens only while a word is in flight.

Scheduler
---------

Slot table
~~~~~~~~~~

``svd_sched`` keeps one of five states per slot in one-hot flops (an assertion checks this):

========= ==================================================================================
state     meaning
========= ==================================================================================
free      no matrix (``slot_free`` to ``svd_load``)
joining   loaded, waiting for its join
joined    join pass known and still ahead of the walker's pass
active    in the turn order
done      left the turn order (``slot_done`` to ``svd_out``)
========= ==================================================================================

``svd_load`` reports a matrix only when all of it is written and ``svd_out`` only when the last
word is taken, so a slot being loaded is still free and a slot being output is still done. The
slot table also holds each slot's join pass and the marker flags of :doc:`chain_protocol`. A join
pass is kept as its low eight bits, because it is never more than a few passes away from the
walker's pass. The full 24-bit value of a join word is rebuilt from the walker's pass.

No matrix number is stored. Matrices load in order, and matrix ``m`` goes to slot ``m mod 16``,
so a slot holds the latest loaded matrix whose low four bits are its slot number, and a free slot
takes the next such matrix. The scheduler keeps the last loaded matrix number and its group,
together with the matrix's high twelve bits minus one and plus one. A slot ``s`` then holds the
matrix with the last matrix's high bits when ``s`` is not above its low bits, and with the high
bits minus one otherwise. A free slot takes the matrix with the same high bits when ``s`` is
above them, and with the high bits plus one otherwise. Matching a marker's or join's matrix
number is a 12-bit compare, and no adder sits in that path. An assertion checks that
``svd_load`` numbers matrices and groups in the same order.

Walker and passes
~~~~~~~~~~~~~~~~~

``svd_sched_turn`` visits slot positions in order, one position per cycle while it skips. A
position is a member of the pass when its slot is active, or when it is joined and its join
pass equals the walker's pass (the slot becomes active there). At a member the walker either
starts the slot's first turn, which only evaluates, or waits until the slot's angle job has
been decided, and then either takes a turn or lets the slot leave (done). After position 15 the
pass count advances if a turn was taken in the pass or a joined slot still waits for a later
pass. Otherwise the walker goes round the same pass again. A join that names the walker's
pass or an earlier one makes the slot active at once, so it takes its first turn at the next
visit. The pass count is 24 bits and starts at 0 after every drop.

Turns
~~~~~

Each slot keeps the descriptor of its outstanding evaluation (round, active columns ``n``,
final flag), its turn count (the round tag is its low four bits), its sweep count, the rotate
and swap flags of the current sweep and one null flag per column. A turn rotates the pairs of
the outstanding evaluation with the angle sets from the store half of the slot's job, then
evaluates the pairs of the next descriptor (held with the store half, see below), and finally
makes the next descriptor the outstanding one. The first turn of a matrix evaluates round 0 of
all 16 columns. Its slot's sweep count, flags and null flags are taken as zero by the first job
that follows, so a load needs no port into the bookkeeping. ``svd_sched_pair`` gives pair ``j``
of a descriptor in the circle order of the specification, with the idle pair of odd ``n``
skipped and ``(0, 0)`` appended for a final pass of odd ``n``. Column 0 is the idle column of
round 0.

A job works on copies of its slot's null flags, sweep count and sweep flags, applies the
decisions to them pair by pair, and writes them back when it ends. Its end also gives the next
step of the slot, which is kept with the job's store half:

================================================ ==========================================
case                                             next step
================================================ ==========================================
the job was a final pass                         leave (done)
round ``r`` below ``N - 2``                      rotate ``r``, evaluate ``r + 1``
sweep end, no rotation and no swap in the sweep  leave (converged)
sweep end, sweep count reached ``SWEEP_LIMIT``   rotate ``r``, final pass with the same ``n``
sweep end, new ``n`` below 2, a swap in ``r``    rotate ``r``, then leave (converged)
sweep end, new ``n`` below 2, no swap in ``r``   leave (converged)
sweep end otherwise                              rotate ``r``, evaluate round 0 of the new ``n``
================================================ ==========================================

``N`` is ``n`` rounded up to even. The sweep count is raised at every sweep end and the sweep
flags are cleared. The new ``n`` is one more than the highest column whose null flag is clear.
A converged slot needs no last turn, because its last round has only identity angle sets and no
swaps. A new ``n`` below 2 means that no pair of the last round rotated, since a rotated pair
has two non-null columns. Any swaps of that round must still reach the array, so the slot
takes one more turn that only rotates. The walker then waits until every command has read the
array (all credits home) before the slot leaves, so the output reads of the slot follow its
last write-back.

The rank of the slot that ``svd_out`` names is the count of clear null flags, its sweeps are the
sweep count, and its group is its matrix number plus the agreed first group. All three are
combinational from ``out_slot``.

Angle jobs
~~~~~~~~~~

A job reads the full sums of a slot's outstanding evaluation and fills one half of the angle
store. A job may start for a slot when all of the following hold:

* the slot is active, has an outstanding evaluation, and has no job running or decided,
* its sums are home (``sums_home`` from the pending table),
* the slot is one of the first two slots, in turn order from the walker, that still have a
  rotation to issue (the walker's own slot counts only until its rotations are issued),
* a store half is free, and no job is being built, waiting for ``job_ready`` or in flight.

Its pair lists are then built into ``job_p`` and ``job_q``, one pair per cycle, by the same pair
generator that the commands use, in cycles without a command. After that ``job_valid`` rises. A
half is held from the job's start until the slot's rotations are issued or the slot leaves, and
it also holds the slot's next descriptor and depart flag. Only the first two slots of the turn
order can hold halves, so the walker's slot always finds one and the scheme cannot deadlock.
With two halves a job can start while the previous turn is still evaluating, which gives the job
about one and a half turns before its slot is reached. With 16 slots of 16 columns and a
full-sum round trip of 3,500 cycles, the scheduler's unit test keeps the partitions busy in
every cycle.

The candidate window is computed over two register stages, so it may be two cycles old. A slot
that has just left the window has either a decided job or no sums home, so it is never picked.
A job accepted before a drop runs to its end with its results ignored.

Commands and credits
~~~~~~~~~~~~~~~~~~~~

The walker issues one pair command per cycle while a credit is left (``CMD_CREDITS`` = 2,
returned by partition 0's ``up_cmd_done``) and, for an evaluation, while the tag FIFO has room.
The pair of the next command is computed into a register in the cycle after each step, so two
commands are at least two cycles apart. The two credits hide this, because each command keeps
the partitions busy for 16 cycles. In the other cycles the same pair generator builds the job
lists. Rotations take ``swap``, ``c``, ``sre`` and ``sim`` from the store half in the cycle of
issue. Evaluations carry zero angle sets. The issue of an evaluation also pushes its tag and
sets the slot's round tag in the pending table. Rotations and evaluations of a turn follow each
other without a gap, and the partitions hold an evaluation whose columns are still being written
back.

Watchdog and marker repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~

A 13-bit counter runs while the walker waits at a member slot for its job. When it reaches
``WATCHDOG_CYCLES`` it pulses ``watchdog`` (``ERROR[2]``) and asks the chain for a restart. The
head repeats loaded markers from one 13-bit timer shared by all slots. A joining slot whose
marker has gone out is marked at one timer wrap and sent again at the next. The resulting
spacing is given under Timers in :doc:`chain_protocol`.

Assertions
~~~~~~~~~~

=========================== ========================================================================
assertion                   checks
=========================== ========================================================================
``credit_not_negative``     no command is issued without a credit
``credit_not_over``         no credit returns while all credits are home
``evaluate_after_rotate``   no evaluation names a column whose rotation of this turn is not yet issued
``rotation_covers_round``   the rotations of a turn cover every column of the round once
``state_onehot``            each slot is in exactly one state
``half_held``               a turn starts only with its store half filled
``job_done_expected``       ``job_done`` comes only for a job in flight
``head_partial_sent``       a head partial gives way only to the restart word of a drop
``loads_in_order``          ``svd_load`` numbers matrices in the order they load
``local_buffer_kept``,      a complete write buffer is never overwritten before its write
``full_buffer_kept``
``read_on_time``            an angle read is served within its fixed latency
``sums_in_step``,           the four partitions' sums and credits arrive together, and every sum
``sums_have_tag``,          has a tag
``credits_in_step``
=========================== ========================================================================

Clock gates
-----------

Every gate is a ``clock_gate`` with ``test_enable`` tied to ``test_mode``, and every enable
also holds the gate open while ``rst_n`` is asserted.

======================================== ========================================== =====================
gate                                     flops                                      open while
======================================== ========================================== =====================
``u_pending.g_field[f].u_local_gate``    field ``f`` of the local write buffer      that field arrives
``u_pending.g_field[f].u_full_gate``     field ``f`` of the full write buffer       that field arrives
``u_pending.u_read_gate``                angle read register                        a read is captured
``u_pending.u_state_gate``               slot round tags, pair counts and counts    issue, write or drop
``u_chain.u_pipe_gate``                  chain pipeline stages                      a word is in flight
``u_sched.u_turn.u_record_gate``         per-slot bookkeeping records               a turn ends, a job
                                                                                    starts or ends
======================================== ========================================== =====================

Interpretations
---------------

The specification leaves the following points open. The design reads them as stated here.

* The head's sync carries the last frame start it has seen plus ``LEAD``. Middle chips and the
  tail raise the value to their own such group. The head sends sync once per restart, after
  its quiet time and once it has seen a frame start.
* The single position asks ``svd_load`` for mode 2 once its quiet time has ended, and after
  ``base_taken`` it uses mode 1 with ``base_group`` as the first group.
* A head or middle chip asks ``svd_load`` for mode 1 from the second cycle after the start word
  has entered its port register, and the tail from the second cycle after the sync it answers
  has entered. The top-level testbench offers the first frame of the agreed group only after
  that.
* A middle chip or the tail that gets a loaded marker for a free slot records it and acts on
  it when its own load of that matrix completes. A marker in the cycle of the load is lost, and
  the head's repeat covers it.
* A final pass measures the ``n`` of the sweep that ended.
* In a final pass the angle unit keeps every column in place, so its swap decisions are not
  used. Its null flags set the columns' flags as in any other round.
* A slot that converges leaves the turn order without its last turn, because every angle set
  of its last round is the identity and nothing was swapped.
* ``STATUS`` slots in use counts every slot that is not free. ``MATRICES`` counts loads since
  ``rst_n``. The next expected group is the agreed first group, then the group after the last
  loaded matrix.
* ``RUN`` = 0 drops every slot and holds the scheduler in its dropped state. RUN rising is a
  restart event. A restart event counts once in ``RESTARTS`` even when two causes meet.

Writes at a variable offset
---------------------------

A field of a packed vector must not be written through a part-select at a variable offset
(``v[i*W +: W] <= d``). Each field is written under its own decode in a loop with constant
offsets instead, as for ``join_pass`` in ``svd_sched`` and ``job_p`` and ``job_q`` in
``svd_sched_turn``. Yosys turns the variable form into a shift of ``d`` that ``write_verilog``
prints as a part-select partly out of range, and Verilator reads such a select as all zeros.
The Yosys reading that the mutation run simulates would then differ from the RTL, although the
synthesized gates are correct. Reads at a variable offset are not affected.
``scripts/yosys_sim_check.py`` fails on any such write in the top and also compares the two
readings of ``svd_sched`` on random inputs.

Unit tests
----------

The tests live in ``tb/core`` and run with ``tb/core/run.sh`` (``--mutants`` adds thirteen altered
copies of the RTL that must each be rejected). Every test also runs once on a corrupted input
and must fail there.

=============================== =====================================================================
test                            what it checks
=============================== =====================================================================
``pending_tb``                  lookup result in the cycle after the macro read, bypass during
                                collection, a lone full alpha leaving the local beta intact, port
                                priority, fixed read latency, slot state, single position, drop
``chain_tb``                    ``svd_chain`` between two ``svd_chain_port``: port-to-port latency
                                of exactly four edges, the add, head, middle, tail and single
                                behaviour, error words dropped with a restart, own words behind
                                pass-through words,
                                restart directions, quiet time, RUN low
``sched_tb`` + ``sched_ref.py`` command stream of 40 matrices against the circle order and the sweep
                                rules in Python, at n = 2 to 16, odd and even, final passes, sweep
                                limits 4 and 10, drop, watchdog, round trips of 5 to 3,500 cycles
``agree_tb`` + ``sched_ref.py`` the head's sync, a middle chip's sync and the tail's start and first
                                group for every ``LEAD`` from 0 to 15, with and without a frame
                                seen, around the wrap of the group numbers
``link_tb`` + ``link_ref.py``   one to three chips with the top's protocol core and models of the
                                partitions and angle unit: full sums checked in every job, identical
                                command streams on every chip, group agreement, joins, RUN in any
                                order, RUN cleared in traffic, a lost word, 1,500-cycle links, a
                                crossed sync, a lost start, a lost restart word, a late start; the
                                own next group in every sync and start, and restart on a start
                                exactly when its frame has begun; a 3,500-cycle round trip at full
                                estimator rate, which agrees with ``LEAD`` = 9 and restarts on every
                                agreement with ``LEAD`` = 2; links of one and two cycles with a
                                malformed word after each of 14 agreements, where every chip must
                                take exactly one error for each such word and none other
``meet_tb``                     the protocol core's cases of requests that meet in one cycle, one
                                run a case (:doc:`interface`)
=============================== =====================================================================
