Verification
============

The top-level testbench ``loughor_svd_tb`` checks the node at its ports against the vectors
of the reference model. It holds one ``loughor_svd`` as ``dut`` and plays everything around
it: the channel estimator, the weight memory, the APB host and the other chips of the chain.
It is written from :doc:`specification`, :doc:`interface` and :doc:`arithmetic` and never
looks inside the design.

Testbench
---------

================================ ==============================================================
file                             content
================================ ==============================================================
``tb/loughor_svd_tb.sv``         bench top: clocks, resets, the dut and the test sequences
``tb/bench_pkg.sv``              vectors, turn model, state shared by the helpers, error count
``tb/bench_apb.sv``              APB host
``tb/bench_est.sv``              estimator
``tb/bench_wm.sv``               weight memory and output checks
``tb/bench_chain.sv``            neighbour chips
``tb/run_bench.sh``              build with Verilator and run every entry
================================ ==============================================================

Runs that are known to fail are listed with the project's other open items in
``signoff/pending``, one row a run, with the message it fails on.

The period of ``clk`` comes from ``+period_ns`` (0.9042 ns) and ``pclk`` runs at 10 ns. The
bench drives every input and samples every output on the falling edge of the port's clock.
A word therefore moves at a rising edge when valid and ready were both high at the falling
edge before it, and the values the bench reads are the ones the dut's output registers
launched. Cycle numbers in messages count rising edges of ``clk``.

Both resets are asserted at time zero. Output checks begin four ``pclk`` cycles later, once
the synchronous resets have acted, because a gate-level start fills every flop at random.
The design's own assertions are switched off at time zero (``$assertoff``) and on again at
the same point, since a reset synchronizer that starts at 1 lets them sample flops that the
reset has not yet reached.
``presetn`` is released first and ``rst_n`` 3.1 ns later, and the first APB access waits four
more ``pclk`` cycles.

A run ends with ``BENCH PASS`` when it has counted no error, and with ``BENCH FAIL``
otherwise. Each error is printed with its cycle as it is found. The run stops after 20
errors, after 4,000,000 cycles, or after 400,000 cycles without a word on any port, which is
the bench's own watchdog.

Checks
------

These checks run throughout every run.

================== ===========================================================================
port               check
================== ===========================================================================
estimator          ``est_ready`` is low from the third cycle of a core reset and while ``RUN`` is 0
weight memory      an offered word stays, unchanged, until it is taken
weight memory      every word equals ``wm_<k>.hex``, ``wm_first`` marks word 0 only, ``wm_group``
                   is the agreed first group plus the matrix number
weight memory      no output part is -32768 or 32767
weight memory      every column of U has a squared norm within 2% of 1 over the chain's 256
                   rows (the dut's words and the other chips' vectors), or is zero, and the
                   number of non-zero columns is the matrix's rank
weight memory      after a restart no word of the dropped matrix begins its offer more than 16
                   cycles later, and the next matrix starts with ``wm_first``
chain              every word the dut sends is checked by the neighbour model below
chain              no word leaves during a core reset, while ``RUN`` is 0 or in the quiet time,
                   apart from restart, sync and start
APB                every access completes within 6 wait cycles, and every core-side access
                   outside a reset waits the same number of cycles
================== ===========================================================================

Neighbour chips
---------------

The bench plays the chips on both sides of the dut. The dut is chip ``k`` of the case's ``C``
chips: chip 0 at the head, chip ``C-1`` at the tail and ``+chip`` (default 1) in the middle.
A single-chip case may run at the head, where the bench plays one more chip whose rows are
all zero, so that its full sums and its output equal those of a single chip.

At the head the bench takes each partial word from ``east_out``, checks that its value is
chip 0's local sum, adds the local sums of chips 1 to ``C-1`` and returns the full word on
``east_in`` one round trip later. The slot gives the matrix, through the dut's own loaded
markers, and the round tag gives the evaluating turn, which must advance by one at a time.
Every turn must carry every pair and field of the turn model exactly once, and a slot's next
turn must not start before all full sums of its previous turn have been delivered.

In the middle and at the tail the bench also plays the head. Its model takes turns in slot
order, pass after pass, as every chip does. A slot's turn starts once all full sums of its
previous turn have reached the head and its angle job has run, and it sends the sums of the
chips west of the dut on ``west_in``, four fields of a pair in consecutive cycles and one
pair every 32 cycles. In the middle each partial that is on ``west_in`` in cycle ``c`` must be
on ``east_out`` in cycle ``c + 4``, with the dut's local sum added, and each full word on
``east_in`` in cycle ``c`` must be on ``west_out`` in cycle ``c + 4``. At the tail each full
word on ``west_out`` must equal the sum over all chips.

The timing of the model is set so that a slot's sums come back about one round trip after
they left, wherever the dut stands.

=========================================== =====================================================
quantity                                    value
=========================================== =====================================================
round trip (``+rtt``)                       3,500 cycles unless the run says otherwise
east side in the middle                     half the round trip
link between the dut and the modelled head  (round trip - 450) / 2, or half of it in the middle
head's angle job                            300 cycles
first pair's sums after the head's turn     150 cycles
answer to a loaded marker                   256 cycles
head's sync to the start's return to it     the round trip
pass named in a join                        3 beyond the latest pass the dut is known to reach
=========================================== =====================================================

Markers follow the chain protocol. The head sends loaded for a matrix when the dut has taken
half of its words, so that a middle chip must hold it and a tail must wait for its own load.
The bench checks that every loaded or join the dut sends or passes on names a matrix that the
dut has completely taken, and that a repeated join names the same pass. Once per epoch the head
repeats the loaded marker of matrix 0 1,000 cycles after its join, as a head whose repeat
crossed the join does, and the dut must answer it with the same join at the tail or pass it on
in the middle, without a restart. At the tail the pass
in the dut's join must lie ahead of the head's pass.

Before a first group is agreed the estimator streams frames with rising group numbers, which
the node discards, and pauses once sync is on its way so that no streamed frame reaches the
agreed group. Like a real estimator it always completes a frame it has begun, also across a
restart or a reset, so that no frame is replaced by one of another group. A single chip takes
its first group from its first frame, which the bench offers once ``STATUS.quiet`` has cleared.

Group agreement
---------------

The bench's chips keep to the group agreement of :doc:`specification`. Each chip's own next
group is the last group it has seen start plus ``LEAD``, which is the reset value 9 unless the
run writes another value in ``CTRL[7:4]`` (``+lead``). Sync and start take the run's round
trip from the head's sync to the start's return to the head. The dut stands at one end of it
at the head and tail, and half way along in the middle, and the chips on either side of it
share their side's trip evenly. A chip raises the sync when it reaches it, and the tail answers
at once. The head's sync must not come before the quiet time has ended. Without full rate the
bench's chips raise the value to at least the case's first group.

The bench checks every group value the dut sends.

=========================== ======================================================================
word                        expected group
=========================== ======================================================================
sync at the head            the last group the dut has seen start since its restart, plus ``LEAD``
sync passed on (middle)     the received group raised to the dut's own next group
start at the tail           the received group raised to the dut's own next group
start passed on (middle)    the group of the start the bench sent, within 64 cycles
=========================== ======================================================================

The dut's last group is taken from any frame start between 2 cycles before the word reached
it (16 cycles before the head's sync) and the cycle in which its answer is seen.

With ``+stall=0`` in the ``agreement`` and ``late_start`` runs the estimator runs at full rate:
frames follow one another without a gap, one word a cycle, and before the agreement and after
a restart their groups keep rising. Once the case's matrices have been offered it falls silent,
and its next frame carries the group that the elapsed time gives, after a restart has reached
the dut. The bench's chips then start their frames in the same cycles as the dut (a skew of
0), and a chip that receives start(``G``) in or after the cycle in which frame ``G`` began
restarts the chain, which reaches the dut where the start would have. The dut must restart
within 24 cycles of a start whose frame began at least 4 cycles before it, and must not
restart on one whose frame begins more than 8 cycles after it.

The bench applies the rule for ``LEAD`` with ``F`` = 512, ``T`` = ``+rtt`` and ``S`` = 0. Where
``(LEAD - 1) x F > T + S + 2`` holds, a late start anywhere on the chain is an error. Where it
does not, each late start is reported and the run decides what it expects.

Every restart, whether the dut sends it or a neighbour does, starts the model again: slots,
passes and matrix numbers are cleared and the estimator offers the case again from matrix 0.
Sums still on the links are delivered during the quiet time and must be dropped. A restart
that the dut starts must leave on every side that has a neighbour.

Turn model
----------

The bench derives the turn structure of each matrix from the vectors. It follows the circle
order with ``n`` = 16, takes the null flags of each pair from the full sums as the angle unit
does, and at the end of each sweep either stops (when the evaluating turns in ``result.hex``
are used up), makes the final pass (at the sweep limit) or starts a sweep with the new ``n``.
A vector line outside this structure, or a final pass that does not match bit 18 of
``result.hex``, fails the run at load time. The rotate decision is not needed, because the
turn count in ``result.hex`` tells where the matrix ends.

Runs
----

At most twelve runs make up the bench. Each is named by its plusargs, and ``+period_ns`` is
added last.

====================================================================================================================== ===================================================
plusargs                                                                                                               checks
====================================================================================================================== ===================================================
``+test=workload +case=single_sustained``                                                                              sixteen slots at the head with a 3,500-cycle round
                                                                                                                       trip, exact partial sums, the figures, then ``RUN``
                                                                                                                       cleared in traffic and the pass-through phase in
                                                                                                                       the middle position
``+test=chain +position=1 +case=chain4 +turns=12``                                                                     head of four chips, 12 turns of three matrices
``+test=chain +position=2 +chip=1 +case=chain4 +turns=12``                                                             middle chip, pass-through latency and add
``+test=chain +position=3 +case=full_scale``                                                                           tail, a partial of each slot's first turn on
                                                                                                                       ``west_in`` 84 cycles after the dut's join must
                                                                                                                       restart the chain (the slot alone joins, one
                                                                                                                       agreement a slot), then full-scale columns to the
                                                                                                                       end of output
``+test=apb_reset +position=3 +case=chain3 +turns=14``                                                                 ``presetn`` alone in traffic, an access in the
                                                                                                                       first ``pclk`` cycle after it, settings kept
``+test=core_reset +position=2 +chip=2 +case=full_scale +rtt=1500``                                                    ``rst_n`` alone in traffic in the middle
``+test=restart +position=1 +case=full_scale +rtt=600``                                                                lost full sum, watchdog restart, a neighbour's
                                                                                                                       restart while a matrix leaves
``+test=single +case=rank_deficient,sweep_limit,zero +stall=30 +seed=3``                                               ranks 2 to 5, sweep limit with odd ``n``, zero
                                                                                                                       matrix, with estimator pauses and back-pressure
``+test=single +case=single_random,swap_no_rotation +matrices=1 +stall=50 +seed=7``                                    full-scale random matrix and a sweep with swaps
                                                                                                                       only, heavy back-pressure
``+test=registers +case=zero``                                                                                         register map, ``RUN`` gating, ``LEAD``, group gap
``+test=agreement +position=1,2,3,0 +case=chain4,chain4,chain4,single_random +rtt=3500 +stall=0 +turns=6 +matrices=3`` head, middle, tail and single chip, each from
                                                                                                                       reset: agreement at the round trip with the
                                                                                                                       estimator at full rate, traffic, a restart in
                                                                                                                       traffic and the agreement again
``+test=late_start +position=1 +case=chain2 +rtt=3500 +stall=0 +lead=2``                                               ``LEAD`` 2 at the head of two chips: every
                                                                                                                       agreement ends in the dut's restart
====================================================================================================================== ===================================================

With ``+turns=N`` a chain run ends once every matrix has finished ``N`` evaluating turns and
their full sums are back, without waiting for the output. A random matrix takes about 100
turns, so a complete chain run at a 3,500-cycle round trip would cost about 400,000 cycles,
which the time budget of the runs does not allow.

The workload does not wait for output either. It ends four passes after the window that
gives the figures, and its outputs are covered by the single-chip runs of the same kind of
matrix.

The directed parts of the runs are these.

``workload``
  After the figures ``RUN`` is cleared in traffic, the node is moved to the middle position
  and ``RUN`` is set again, which must send restart both ways. After the quiet time a start
  sent before any sync must be dropped and leave ``STATUS.agreed`` at 0. Sync and start are
  then passed through, and a full word must leave unchanged on the far port 4 cycles after the
  cycle in which it was on the near port. A partial that finds no local sum follows. It must
  not leave, the node must send restart both ways, and ``ERROR[0]`` must be set and must clear
  when written with 1. The partial's latency is checked on every word of the middle chain run.

``apb_reset``
  ``presetn`` is pulsed for five ``pclk`` cycles once the chain runs. A read of ``CTRL`` is
  set up in the first ``pclk`` cycle after the release and must complete with the position and
  ``RUN`` as written, and the settings must read back unchanged. No restart may follow and
  the sums must stay exact.

``core_reset``
  ``rst_n`` is asserted between clock edges 20,000 cycles after the first matrix is loaded.
  An access right after the assertion must complete. Four ``pclk`` cycles later core-side reads
  and writes must complete in their first access cycle with ``pslverr`` and read 0, ``CORE``
  must read 1 and ``ID`` its value. In the first cycle after the release an estimator word with
  ``est_first`` is offered for 64 cycles and must not be taken, and a read of ``THRESH`` must
  either be refused with 0 or return the reset value. The settings must read their reset
  values, the chain ports must stay silent for 3,000 cycles while stale words arrive, and after
  the settings are written again and ``RUN`` is set the dut must restart the chain both ways
  and produce every matrix exactly.

``restart``
  The full sum of field 2 of pair 1 of slot 0's turn 3 is never returned. The dut must send
  restart between ``WATCHDOG_CYCLES`` and ``WATCHDOG_CYCLES`` + round trip + 8,192 cycles after
  the lost word, set ``ERROR[2]``, count at least two restarts, and clear the bit when it is
  written with 1. Once 200 words of the next first matrix have left, the weight memory stops
  taking words and the east neighbour sends restart. The word on offer must stay until it is
  taken 300 cycles later, and the output must then start again from matrix 0 with
  ``wm_first``.

``registers``
  Reset values of every register, ``pslverr`` for four unmapped addresses, four back-to-back
  pairs in which a core-side access starts its setup phase in the ``pclk`` cycle after an ``ID``
  or ``CORE`` access and must take exactly 3 wait states with no ``pslverr``, settings that take
  writes with ``RUN`` 0 and ignore them with ``RUN`` 1, ``LEAD`` written with 15, 1, 10, 5 and 12
  and read back, kept through a ``presetn`` pulse and back at 9 after a ``rst_n`` pulse, a ``CTRL``
  write with ``RUN`` 1 that changes ``RUN`` alone, ``est_ready`` low for 200 cycles of
  offered words with ``RUN`` 0, ``LAST``, ``MATRICES`` and ``STATUS`` after the case. A frame whose
  group skips one must set ``ERROR[1]`` and raise ``RESTARTS`` by one, after which the case runs
  again, ``RUN`` is cleared 6,000 cycles into it and set again, and the case must complete.

``agreement``
  Each position of ``+position`` in turn, with the case of the same place in ``+case``, starts
  from both resets and reads ``LEAD`` back with the position. The chain positions take half of
  ``+turns`` on every matrix, restart in traffic and take ``+turns`` after the second
  agreement. The restart comes from the east neighbour at the head, from the west neighbour in
  the middle, where it must leave on ``east_out`` within 64 cycles, and from ``RUN`` cleared and
  set at the tail. The bench's tail must answer exactly two syncs with no late start, and the
  dut must send one restart (two at the tail). The single chip takes all of its matrices, has
  ``RUN`` cleared and set 2,000 cycles after the last is loaded, and must output every matrix of
  the case with the group of the first frame after its second quiet time. Each position ends
  with ``ERROR`` 0 and ``RESTARTS`` 2.

``late_start``
  The rule rejects ``LEAD`` 2 at a 3,500-cycle round trip (512 against 3,502). The head's sync
  raised at the tail 1,750 cycles later names a group that begins 512 to 1,024 cycles after
  that, so the start returns after its frame began whatever the frame phase. Three agreements
  must each end in the dut's restart, with no group agreed, ``ERROR`` 0, ``RESTARTS`` one more
  than the late starts and ``MATRICES`` 0.

At the end of each complete case the bench reads ``LAST`` (rank, sweeps and group of the last
matrix) and expects ``ERROR`` and ``STATUS[1]`` to be 0. ``MATRICES`` is compared with the
case's count where only the initial restart has happened.

Review findings
---------------

===== ======================================================================================
id    covered by
===== ======================================================================================
R1    ``full_scale`` at the tail (largest full sums, exact) and every run's check that no
      output part saturates and that columns have unit norm
R2    exact partial, full and output words of complex random matrices (workload, chain runs,
      ``single_random``)
R3    ``rank_deficient`` (ranks 2, 3, 4 and 5, down to ``n`` = 2) and ``sweep_limit``, exact
R4    tail runs (``full_scale`` and ``apb_reset``), where the four fields of a partial arrive in
      consecutive cycles, so that the full sum of one field is written while the local sum of
      the next is looked up, and the head runs, where full sums arrive the same way
R5    ``core_reset`` in the middle position and ``restart``
R6    ``apb_reset`` and the reset phase of ``core_reset``
R7    ``sweep_limit`` (final passes over 5 and 15 columns), exact output and unit-norm columns
R10   ``workload``, 3,500-cycle round trip with sixteen slots, figure ``pair_step_cycles``
===== ======================================================================================

Figures
-------

The workload prints the figures that the limits hold goals for, and two times that bound its
steady state for a power window.

========================== ====================================================================
figure                     meaning
========================== ====================================================================
``sweep_cycles``           cycles for 120 consecutive pair steps, measured at the head from the
                           first partial word of each pair, one pass after every slot has
                           started its first turn
``pair_step_cycles``       ``sweep_cycles`` / 120
``chain_latency_cycles``   the larger pass-through latency of the middle phase, port to port: the
                           cycle in which the word is on the output port less the cycle in which
                           it was on the input port, so both port registers are counted
``workload_from_ns``       time at which every slot has started
``workload_to_ns``         time at which the workload ends
========================== ====================================================================

Vectors
-------

Each case is a folder ``tests/cases/<name>/`` written by the model's generator. Every file is
read with ``$readmemh``, one hex value per line.

================= ================================ ==============================================
file              lines                            content
================= ================================ ==============================================
``params.hex``    16 of 8 digits                   0 chips ``C`` (1 to 4), 1 matrices ``M``,
                                                   2 ``THRESH``, 3 ``NULL_LEVEL``, 4 ``SWEEP_LIMIT``,
                                                   5 group of matrix 0, 6 turn stride ``T``
                                                   (largest number of evaluating turns, rounded up
                                                   to a multiple of 16), 7 to 15 zero
``est_<k>.hex``   ``M`` x 512 of 16 digits         words offered on ``est_data`` by chip ``k``
                                                   (unscaled), matrix after matrix, in port order
``wm_<k>.hex``    ``M`` x 512 of 16 digits         words expected on ``wm_data`` of chip ``k``
``local_<k>.hex`` ``M`` x ``T`` x 8 x 4 of 10      chip ``k``'s local sum, 40-bit two's complement,
                  digits                           at line ((m x ``T`` + t) x 8 + j) x 4 + f for
                                                   matrix m, evaluating turn t (0 is the first turn
                                                   after joining), pair j and field f (alpha, beta,
                                                   gamma re, gamma im); unused lines are 0
``result.hex``    ``M`` of 8 digits                4:0 rank, 9:5 sweeps started, 17:10 evaluating
                                                   turns, 18 stopped by the sweep limit
================= ================================ ==============================================

The round tag of turn t is t mod 16.

Running
-------

``tb/run_bench.sh`` builds the bench with the options of the sign-off build (two make jobs,
one thread, unknown bits at random, C++ at ``-O1``) into ``build/bench/obj`` and runs every
entry from the repository root. It prints each run's verdict, its simulation time and its
figures, and the total time. A text argument selects the entries that contain it, and
``NO_BUILD=1`` reuses the last build.

=============== ===================================================================
plusarg         meaning
=============== ===================================================================
``+test``       workload, chain, apb_reset, core_reset, restart, single, registers, agreement,
                late_start
``+case``       one case, or several separated by commas for ``single`` and ``agreement``
``+position``   1 head, 2 middle, 3 tail, or for ``agreement`` a list with 0 for the single chip
``+chip``       the dut's chip in the middle position
``+rtt``        round trip of the chain in cycles
``+turns``      end a chain run after this many evaluating turns
``+matrices``   take only the first matrices of each case
``+lead``       ``LEAD`` written with the position, 9 unless given
``+stall``      percentage of cycles without an estimator word or weight-memory ready,
                with occasional long pauses
``+seed``       seed of the bench's own random generator
``+case_dir``   folder of the cases, ``tests/cases`` unless given
=============== ===================================================================

Surviving mutants
-----------------

The mutants below survived the bench before the checks in this section were added. Four
additions come from them. ``registers`` makes core-side accesses in the ``pclk`` cycle after an
``ID`` or ``CORE`` access (mutant 11). In ``chain`` at the tail each slot in turn is the only
one to join in an agreement of its own, and a partial of its first turn on ``west_in`` 84
cycles after the dut's join must restart the chain (mutant 90). The offset rests on the
tail's first-turn timing read from the RTL: the turn starts 65 cycles after the join is made
and its first local sum is ready 32 or 33 cycles later, while without the wait every slot's
is ready by cycle 81. In ``chain`` at the head the bench holds back the join of the
case's last matrix until the dut has repeated its loaded marker twice. The first repeat must
come between ``LOADED_REPEAT_CYCLES`` and twice that after the marker, and the second exactly
``2 x LOADED_REPEAT_CYCLES`` after the first, within 48 cycles for the east port. In
``workload`` matrices 4 to 7 are offered only as a turn starts on the bank of an earlier
slot, so that their words queue behind the pair commands and ``est_ready`` falls for want of
load credits, which no run reached before. The other mutants change no port in any cycle
that the runs can reach, for the reason given. Ids with a P are drawn from the partition
netlist, which is tested in place in all four partitions.

===== ========================================== ==================================================
id    mutant                                     result
===== ========================================== ==================================================
15    ``svd_load``: ``avail_one[1]`` at 1        not caught. ``start_ok`` stops the port in every
                                                 cycle of a frame while partition 0 has fewer
                                                 than two free credits. The four partitions run
                                                 the same commands, so partition 1's queue, which
                                                 holds older words, never has fewer free credits
                                                 than partition 0's at the moment it is needed
21    ``svd_recip``: ``in_ready`` at 1 in        not caught. ``svd_out`` raises ``in_valid`` only
      ``accept``                                 when no reciprocal is in flight, so the
                                                 reciprocal is never busy when offered a column
91    ``part_ctrl``: ``array_busy`` at 1 in      not caught. It only enables the multiplier
      partition 1                                array's clock gate, whose registers are read
                                                 only in the stages that ``array_busy`` covers
92    ``svd_sched_turn``: no reset of ``nulls``  not caught. A slot's null flags are read for its
                                                 rank only after a job on it has ended, which
                                                 writes them, and a fresh job starts from zero
98    ``svd_load``: credit term of ``words_ok``  not caught. The term repeats the check of
      at 1                                       ``start_ok`` for partition 0, and for partitions 1
                                                 to 3 it is masked as for mutant 15. The new
                                                 workload stimulus exhausts the credits of
                                                 partition 0 once per matrix and the mutant
                                                 still loses no word
105   ``svd_sched``: ``repeat_count[6]`` at 1    caught by ``chain`` at the head, where the
      in the increment                           repeats of the loaded marker no longer follow
                                                 the timer period
11    ``svd_regs``: ``apb_side`` at 0 in         caught by ``registers``. An access to ``ID`` or
      ``take``                                   ``CORE`` also sends a request to the core side,
                                                 so a core-side access whose setup phase comes
                                                 in the next ``pclk`` cycle finds the bridge busy
                                                 and ends at once with ``apb_pslverr``, and a
                                                 write is lost
90    ``svd_sched``: ``loaded_take`` at 0 in     caught by ``chain`` at the tail. The netlist
      the tail's ``join_arrived``                mutant cuts the term of one slot (7), so each
                                                 slot in turn is the only one to join in an
                                                 agreement, and a partial of its first turn on
                                                 ``west_in`` 84 cycles after the join must
                                                 restart the chain. With the mutant the tail has
                                                 started the turn and returns a full word
P3    ``part_bank``: ``ce_q`` reset to 1         not caught. The extra read during reset only
                                                 loads ``rd_data``, which every real read
                                                 replaces before it is used
P13   ``part_ctrl``: ``out_fifo_older_loads``    not caught. It only changes which of a load and
      taken every cycle                          an output read on the same macro goes first.
                                                 They never share an address, because a slot is
                                                 reloaded only after its output has left, so only
                                                 the cycle of later words moves, and the bench
                                                 has no cycle-exact reference for that
P14   ``part_rotate``: ``res_elem[0]`` at 0 in   not caught. Every run that rotates compares the
      the load of ``a_y_odd``                    odd rows of column q exactly, so the mutated
                                                 enable must leave ``a_y_odd`` unchanged where it
                                                 is used. The netlist was not inspected
P106  ``part_ctrl``: ``out_first`` at 1          not caught, as for mutant P13
===== ========================================== ==================================================

What is not checked
-------------------

The bench does not check that ``est_ready`` is independent of ``est_valid``, the value of
``RESTARTS`` beyond the counts above, or the scan ports, which are held at 0. The chain runs
other than ``full_scale`` and the workload end before their matrices leave, and so do the chain
positions of ``agreement``. A lost loaded marker and the head's start timeout are not exercised.
The tail's first-turn probes meet each slot at one walker phase only, the one the run gives it,
so the worst case (slot 15 with the walker at slot 15) rests on the probe's 8-cycle margin and
was not simulated.

The bench's chips start their frames with the dut's, so no run has a skew between the chips'
frame starts. Without full rate the estimator jumps to the agreed group once the dut has
agreed, and the bench's chips then do not judge the start's timing. No run uses a ``LEAD``
between 2 and the smallest value the rule accepts at its round trip (8 at 3,500 cycles).
At full rate the tail, which the sync reaches last, raises it furthest, so the start only has
to cover the trip from the tail back to the farthest chip, and such a value can agree on some
frame phases and restart on others.
