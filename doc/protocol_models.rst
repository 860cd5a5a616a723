Protocol models
===============

The chain protocol (``svd_chain`` and the pass and turn logic of ``svd_sched``) and the
pending-table pipeline (``svd_pending``) are checked with two Murphi models,
``protocol/chain.m`` and ``protocol/pending.m``. The explicit-state checker rumur
translates each model into a C program that visits every reachable state. Both models are
small on purpose: two or three chips, two slots, two pairs per round and a few bits of
data are enough to produce every ordering of events that the protocol must survive.

Running the models
------------------

``protocol/run_models.sh`` needs rumur (Debian package ``rumur``) and a C compiler. Every
run is translated, compiled with ``cc -std=c11 -O2 -mcx16 ... -lpthread`` and checked with
two threads under a limit of 300 s. Build products go to ``build/murphi/``. The script
prints one line per run and a closing ``N passed, N failed`` line, and exits non-zero on
any unexpected result, build failure or time-out. With ``--spec`` it also runs the
variants that restore the specification as written, each of which must fail.

======================== ============================================ ========== ======= ==========================================
run                      configuration                                states     check   result
======================== ============================================ ========== ======= ==========================================
``pending``              ``pending.m`` as written                     2,784,406  63 s    no error
``chain3_loss``          three chips, one lost word                   248,698    11 s    no error
``chain3_reset``         three chips, one core reset                  715,823    32 s    no error
``chain2``               two chips, delay 1 to 2 ticks, three         1,023,256  31 s    no error
                         matrices, one lost word and one core reset
``chain2_timed``         ``chain2`` with timed frames and a lead of 4 347,550    7 s     no error
                         (two matrices)
``chain3_timed``         three chips, timed frames, lead 4, one lost  1,219,068  50 s    no error
                         word and one core reset
``pending_no_bypass``    seeded bug: bypass removed                   16         0 s     lookup misses the latest local field
``chain3_join_now``      seeded bug: ``JOIN_PASS_AHEAD`` = 0          7,981      1 s     unexpected word
``chain2_short_lead``    ``chain2_timed`` with a lead of 2            772        0 s     start after its group has begun
======================== ============================================ ========== ======= ==========================================

The check times were taken on the shared 15-core machine with two threads. A run that
fails stops at its first error, so its state count changes from run to run. The translation
and compilation of a chain model take 25 to 60 s each, so the default script runs for about
six minutes and ``--spec`` for about eight. The three-chip model with both
faults (``chain.m`` exactly as written) was run once by hand, with 3,198,383 states and no
error in 160 s, and is left out of the script to keep every run well inside the limit.

Chain model
-----------

Contents
~~~~~~~~

Chip 0 is the head and the last chip is the tail. Each pair of neighbours is joined by an
east and a west link that deliver words in order. A word waits at least one tick and at
most ``DELAY_MAX`` ticks on a link, and time advances only when no word has waited its
longest delay. Every other event (a word received, a frame start, an output, a fault)
happens between ticks, in any order.

A chip holds its ``RUN`` bit, its quiet timer, the group agreement, the last frame start
that it has seen, its counts of loaded and output matrices, its pass and its position in
the pass, a watchdog, and two slots. A slot moves through free, loading, joined, active and
done, and holds one pending entry per pair (empty, local sum, full sum) with its round tag.
The scheduler runs at once after every event until a turn has to wait for full sums or the
pass order is empty, so that a turn takes no time. A turn takes the full sums of the
slot's last evaluation, and then either evaluates the next round or, after the last round,
leaves the turn order. The head sends one partial word per pair, the middle chip adds
and passes it on, and the tail turns it into the full word, which every chip writes on its
way west.

Faults are one lost word on any link and one core reset of any chip. A reset chip drops
every slot, sends nothing and ignores every received word until software sets ``RUN``
again, which can happen at any later time. At the start every chip is in reset, so the
start-up orders of ``RUN`` are part of every run.

Every chip sees the same sequence of frames, and no chip may see a frame start more than
``SKEW`` = 1 frame ahead of the slowest chip. A frame is loaded in the step in which it
starts, and a frame whose slot is still busy waits. Group numbers are kept relative to
the oldest frame start that any chip has seen. The head's sync carries its last frame start
plus ``LEAD``, and a middle chip and the tail raise it to their own last frame start plus
``LEAD``.

Frames are untimed unless ``FRAME`` is set: a frame may then start between any two events, so
every ordering of frames and words is checked, but no margin. With ``FRAME`` set, the timed
runs, one frame clock makes a frame due at every chip every ``FRAME`` ticks, and each chip
starts it within ``SKEW_TICKS`` ticks. A chip whose frame waits for a slot stops the clock,
because the chips of a chain load the same matrices, so the skew stays within ``SKEW_TICKS``.

The model follows a batch of ``MATRICES`` matrices from each group agreement. Each matrix
takes ``TURNS`` = 2 turns (the first evaluates only, the second rotates and evaluates) and
leaves the turn order at its next visit. After its batch the head loads the next matrix,
sends its loaded marker and repeats it, but no chip follows that matrix. The marker keeps
the head as active as it would be in service, which the recovery after a late fault
depends on.

The timers keep the order of the specification's constants at the smallest sizes that
do so.

======================== ====================== ===================================
timer                    model (ticks)          meaning kept
======================== ====================== ===================================
link delay               1 (three chips),       every ordering of words on different
                         1 to 2 (two chips)     links
round trip               4                      shorter than the quiet time
``QUIET``                5                      ``QUIET_CYCLES``
``WATCHDOG``             6                      ``WATCHDOG_CYCLES``, longer than the
                                                quiet time
``LOADED_REPEAT``        6                      ``LOADED_REPEAT_CYCLES`` equal to the
                                                watchdog
``JOIN_PASS_AHEAD``      2 passes               as specified
``FRAME``                2 (timed runs)         frame time ``F``, below the round
                                                trip as at full estimator rate
``SKEW_TICKS``           1 (timed runs)         frame skew ``S``
``LEAD``                 2 (untimed), 4 (timed) ``LEAD``, the smallest value that
                                                meets the rule below
======================== ====================== ===================================

Checks
~~~~~~

=================== ===================================================================
property            how the model checks it
=================== ===================================================================
data                Every partial and full word carries the matrix and the pass of the
                    head's evaluation. The hardware does not send them, and the model
                    compares them with the chip's own entry at every add and every full
                    write. The angle unit only takes full sums of the slot's matrix and
                    last round.
order               Because of the data check, every chip must have evaluated the same
                    slot and round at the same pass. A join that arrives after its pass
                    has begun at a chip is an unexpected word.
ownership           An evaluation writes only empty entries. A full sum replaces only the
                    local sum of its own round, and a partial must find that local sum.
unexpected words    Before the first fault, every word that a chip does not expect is an
                    error. After a fault it starts a restart (fix 3 below).
watchdog            The watchdog must not fire before the first fault.
late start          In the timed runs a head or middle chip must never take a start whose
                    group has already begun there, faults included.
deadlock            A liveness property: from every reachable state, a state can be
                    reached in which every chip has output its batch since its last
                    restart. rumur also reports any state without an enabled rule.
=================== ===================================================================

Choices made for the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification leaves the following open, and the model takes one reading.

* The model treats the last frame start as always known, so a middle chip and the tail always
  raise the sync. In the chip a chip that has not seen a frame start since its restart passes
  it on unchanged.
* The head sends sync when its quiet time ends only if it has not taken a start during
  the quiet time.
* A chip drops a sync word once it has taken a start. A middle chip passes a start word
  on only when it takes it.
* A middle chip or the tail that receives the loaded marker of a matrix that it has not
  loaded yet keeps it, and passes it on or answers it once it loads that matrix. A marker
  or join for a matrix older than the slot's is dropped.
* The tail answers a repeated marker with the join that it sent first, also while the
  slot is active or done.
* A pass whose turn order is empty advances while some slot holds a join for a later
  pass. A pass in which the only slot leaves counts as empty.
* The four fields of a pair travel as one word, and the round tag is the exact turn count
  rather than the count modulo 16.

Left out
~~~~~~~~

The single position, writes of ``RUN`` = 0, turn and load durations, the arithmetic and
the sweep and convergence rules (every matrix takes two turns), more than one lost word
or core reset per run, and the three-chip chain with a delay of one to two ticks (about
5.9 million states without the liveness check) are not modelled. Time is counted in ticks of
the link delay, so the timed runs check the lead against link delays, frame time and skew of
a few ticks, not against cycles, and the two cycles that a chip needs between taking start
and loading are not modelled. The timed three-chip chain with a delay of one to two ticks
has a round trip of 8 ticks, longer than the model's quiet time and watchdog, and would need
every timer scaled; it was tried once with a lead of 6 and stopped at a watchdog without a
fault for that reason, so it is not run.

Findings
~~~~~~~~

No run found a data, order or ownership error, and the watchdog never fires before a
fault. With ``JOIN_PASS_AHEAD`` = 1 the three-chip model with both faults still shows no
safety error (run by hand without the liveness check), and with 0 it fails at once, so
the specified 2 leaves a margin of one pass in the model's timing.

The protocol as first specified did not pass. Each of the four fixes below is needed, and
the model passes with all four. The specification and the RTL now have them. The constants
``START_ONLY_WHILE_SYNCING``, ``START_TIMEOUT``, ``RESTART_ON_UNEXPECTED`` and
``RESTART_ON_PASSED_GROUP`` in ``chain.m`` select them, and setting one to 0 restores the
earlier behaviour and reproduces its counterexample (``run_models.sh --spec``). The
counterexamples below are written as testbench cases for two chips, head H and tail T.
Neither chip loses a word or is reset unless the case says so.

**Fix 1: a chip takes start only while it waits for one.** Run ``chain2_any_start``,
watchdog fires without a fault.

#. Set ``RUN`` on H. H sends restart and starts its quiet time.
#. Set ``RUN`` on T shortly before H's quiet time ends. T sends restart west.
#. H's quiet time ends and H sends sync east. Then T's restart reaches H, and H starts a
   new quiet time.
#. The sync reaches T inside T's quiet time. T takes it and answers start.
#. The start reaches H inside H's new quiet time. H takes it, loads the next frame and
   sends its loaded marker.
#. T loads the same matrix, answers with a join and evaluates the matrix at the named
   pass.
#. The join reaches H while H is still quiet and is discarded. H never joins, T's turn
   waits for partial sums, and T's watchdog restarts the chain although no word was lost.

The fix: a chip takes a start word only if it has sent (head) or passed on (middle chip)
a sync word since its last restart and has not taken a start since. Every other start
word is dropped.

**Fix 2: the head restarts when start does not return.** Run
``chain2_no_start_timeout``, liveness violated.

#. Set ``RUN`` on H and later on T, so that T's restart crosses H's sync as in case 1.
#. T takes the sync inside its quiet time and answers start.
#. H has restarted since it sent that sync, so it drops the start (fix 1).
#. H's quiet time ends and H sends a new sync. T has already taken a start and drops it.
#. T loads the next frames and waits for loaded markers. H waits for start. No turn is
   waiting, so no watchdog runs, and the chain stays in this state.

A lost sync or start word ends in the same state. The fix: the head sends restart when
its start has not returned ``WATCHDOG_CYCLES`` after its sync.

**Fix 3: an unexpected word starts a restart.** Run ``chain2_drop_unexpected``, liveness
violated. This case needs both faults.

#. Run H and T through the group agreement until T has sent the last full sums of the
   matrices that it holds.
#. Reset T and set its ``RUN`` bit again. T sends restart west, and that word is lost.
#. H keeps its agreement and finishes its matrices. T finishes its quiet time and waits
   for sync.
#. H loads the next matrix and sends its loaded marker, and repeats it. T is outside an
   agreement and drops every marker. No turn waits on either chip, so no watchdog runs,
   and the chain stays in this state.

The fix: a loaded, join, partial or full word that arrives at a chip outside a group
agreement, a partial or full word that finds no local sum of its round, and a join whose
pass has already begun set the chain error bit and start a restart. The word is not
passed on.

**Fix 4: a start for a frame that has already begun starts a restart.** Run
``chain2_late_start``, liveness violated.

#. Set ``RUN`` on both chips. Their restarts cross, and both quiet times end together.
#. H sends sync with G = its last frame start plus 2.
#. T takes the sync, keeps G and answers start.
#. While the start travels, frames G, G + 1 and G + 2 begin at H, which discards them.
#. T loads frames G and G + 1 into both slots and waits for loaded markers. Its estimator
   port now waits for a free slot.
#. The start reaches H, which takes G although it has already seen frame G begin. H would
   notice the gap only at its next frame start, but no chip sees a frame more than one
   frame ahead of another, so no further frame reaches H. The chain stays in this state.

The fix: a chip that receives start(G) after it has seen frame G or a later frame begin
starts a restart instead of taking G. The case also shows that a lead of two frames is
small. During one sync and start round trip several frames can begin at full estimator
rate, and then every agreement ends in a restart. The timed runs below check the margin.

**Group lead: the start must return before its group begins.** Run ``chain2_short_lead``,
a start after its group has begun, before any fault.

#. Set ``RUN`` on H and T. Their restarts cross, and both quiet times end in the same tick.
#. H's quiet time ends one tick after H's frame h began, and H sends sync(h + 2).
#. Frame h + 1 is due a tick later and begins at H. The sync reaches T before T's frame
   h + 1 begins (T trails by the skew), so T's own next group is also h + 2. T takes
   G = h + 2 and answers start.
#. The start takes the longest link delay of two ticks, and frame h + 2 is due in the tick
   in which it arrives. It begins at H first.
#. H takes start(h + 2) after it has seen frame h + 2 begin and restarts (fix 4). The next
   agreement can meet the same timing.

With ``FRAME`` = 2 and ``SKEW_TICKS`` = 1 the timed runs pass from a lead of 4, which meets the
specification's rule (:doc:`specification`, group lead) with the model's round trip of 4 ticks
(3 x 2 > 4 + 1), both faults included. A lead of 3 misses the rule (2 x 2 against 5), and it
also passes, with two chips (346,782 states, 8 s) and with three (1,210,921 states, 46 s),
run by hand with both faults. The reason is the raise: a middle chip and the tail raise ``G``
to their own last frame start plus the lead, so in the model the start must beat only its
trip back from the tail, 2 ticks, and the rule's full round trip leaves a margin. The rule
keeps the full round trip because a chip that has not seen a frame start since its restart
does not raise.

The case is a unit test at full estimator rate. ``link_short_lead`` runs three chips with
868-cycle links, a round trip of 3,500 cycles, frames every 512 cycles and ``LEAD`` = 2, and
``link_ref.py --late`` requires at least three late starts, no agreement that holds and no
matrix out. In 200,000 cycles 25 agreements ended that way, 21 at the middle chip and 4 at the
head. ``link_full_rate`` is the same chain with the reset value 9, which agrees at its first
sync (round trip 3,500 cycles, skew 73, 8 x 512 > 3,575) and outputs its matrices. In every
link test ``link_ref.py`` checks the own next group in each sync and start against the lead,
and that a chip restarts on a start exactly when its frame has begun (a frame start within
three cycles of the check may fall either way). ``agree_tb`` checks the sync, the raise and
the tail's first group for every lead from 0 to 15 around the wrap of the group numbers. Each
has a corrupted run that must fail: chip 1 given a lead one above the others', or a wrong seen
group in the log. The mutant ``fixed_lead``, which adds 2 in place of ``LEAD``, is rejected by
``agree_tb``.

**The fixes in the RTL.** Each fix is a flag and a comparison in ``svd_sched`` or
``svd_chain``, and each has a protocol unit test built from its counterexample and a mutant
that removes the fix (``tb/core/run.sh``).

==== ============================================= ========================= =====================
fix  RTL                                           unit test                 mutant
==== ============================================= ========================= =====================
1    ``syncing`` in ``svd_sched``, set by the      ``link_crossed_sync``,    ``any_start``
     head's sync or a passed sync, cleared by the  bench ``workload``
     start taken; sync is dropped once agreed
2    ``start_aged`` on the repeat timer, restart   ``link_lost_start``       ``no_start_timeout``
     at its second wrap after the sync
3    ``word_error`` in ``svd_sched`` for markers,  ``link_lost_restart``,    ``drop_unexpected``
     partial and full errors in ``svd_chain``;     ``chain``, bench
     every error restarts                          ``workload``
4    ``late_start``, a cycle after the start       ``link_late_start``       ``late_start``
==== ============================================= ========================= =====================

The tests differ from the model's traces where the hardware's timing does. In case 1 the
links have fixed delays, so the tail's join never reaches the head within the head's second
quiet time, and the stale start that the head took does not stop the chain. The test
therefore checks the rule itself: a head or middle chip must agree only after a sync of its
own since its last restart. Without the fix the head agrees on the crossed start. With it
the head drops that start, the tail drops the head's second sync, and the start timeout
restarts the chain, which then completes. Cases 2 and 3 fail on the RTL without their fix
because the chain stops. Case 4 runs with ``LEAD`` = 2, because at the reset value the start
returns in time. In it the head takes a group whose frame it has already discarded, and the
test's estimator reports its next frame as a matrix ahead of its loads.
In the chip the group check of ``svd_load``, which the unit test leaves out, would restart
at that next frame, a frame later than the fix, and only if another frame comes. In case 3
the chip's own state is coarser than the model's (see :doc:`chain_protocol`), so "expected"
follows the state that the chip keeps.

**Seeded bugs.** The model was seen to fail on bad input. With ``JOIN_PASS_AHEAD`` = 0
(run ``chain3_join_now``), the tail names its own pass, the join reaches the head after
that pass has begun, and the checker reports an unexpected word before any fault. The
obvious seed of letting a received non-restart word through during the quiet time is not
found by the two-chip run or the three-chip runs with one fault. Every such word reaches a
chip outside a group agreement, where fix 3 turns it into a restart. With both faults on
three chips the resulting restarts overflow the model's six-word links.

Pending-table model
-------------------

Contents
~~~~~~~~

The model steps one clock cycle per rule. It holds three table entries of four fields
(alpha, beta, gamma re, gamma im), each stored as three macro words at one address. Because
the fields are 40 bits wide and the words 64, two fields straddle a word boundary.

=========== ====================================================
macro word  fields
=========== ====================================================
0           alpha, low part of beta
1           high part of beta, gamma re, low part of gamma im
2           high part of gamma im
=========== ====================================================

A field value is reduced to what the checks need: local or full sum, and the parity of
the round. A field read from two words of different writes is torn, and a word that was
never written holds garbage.

The three single-port macros are used together, so the model has one port with one read
or one write per cycle. The port goes to a lookup first, then to a write of the buffer,
then to an angle-unit read. A read takes the macro words in its cycle, and in the next
cycle each field is taken from the write buffer instead when the buffer holds that field of
that entry (bypass, field by field). The lookup result and the angle-unit data are
checked in that cycle.

The traffic follows the chain and the reduce unit.

=================== ===================================================================
source              rule
=================== ===================================================================
local sums          four fields in consecutive cycles, one entry at a time, starting only
                    after the angle unit has read the entry's last round
lookups             the entry's fields in order, each only after its local field was
                    written in an earlier cycle
full sums           the entry's fields in order, each only after the lookup of the same
                    field (from the next cycle on, as at the tail)
angle-unit reads    one entry at a time, asked for once all four full fields have arrived
spacing             a stream of another entry starts at least ``STREAM_GAP`` = 5 cycles
                    after the last stream of the same kind ended
=================== ===================================================================

Checks
~~~~~~

Every lookup must return the local field of the current round, so a full write that
destroys a local field still to be looked up (finding R4) fails the check. Every
angle-unit read must return the four full fields of the current round. A field that finds
no free buffer slot is an overflow. At most one buffer slot may hold a given entry. For the
deadlock check, traffic can stop at any cycle. Streams in progress then finish at full
speed, and the buffer must be empty, with no read pending, within ``DRAIN_LIMIT`` = 6
cycles (5 fails).

Findings
~~~~~~~~

The specification describes a single write buffer that collects all four fields of an
entry and writes the three words together. The model needs three more rules, and it
passes with them.

#. The buffer holds two entries. A field merges into the buffer slot of its entry, or
   takes a free slot.
#. A slot is written only when it holds all four fields and neither a local burst nor a
   full stream on its entry is still open (each stream ends with gamma im).
#. A field that arrives in the cycle in which its slot is written starts a new slot.
   Under rule 2 this is always the alpha field of a new stream.

``WRITE_RULE`` in ``pending.m`` selects the write condition (0 as specified, 1 after the
slot's last field was gamma im, 2 as above), and ``BUFFER_SLOTS`` the number of slots. The
counterexamples below are all tail cases, where the partial of an entry arrives right
after the tail's own local sum and the full sum follows the lookup by one cycle. Cycle 1
is the first local field.

**One buffer slot overflows.** Run ``pending_one_slot``.

#. Cycles 1 to 4: local sums of entry 0. Cycles 2 to 5: lookups of entry 0. Cycles 3 to
   5: full alpha, beta and gamma re of entry 0.
#. The slot now holds a full stream that is still open and cannot be written.
#. Cycle 10: the full gamma im of entry 0 and the local alpha of entry 1 arrive together,
   and entry 1 finds no slot.

**Writing a slot once it holds all four fields strands the rest of a stream.** Run
``pending_write_when_complete``.

#. Cycles 1 to 4: local sums of entry 0. Cycles 2 to 5: lookups. Cycles 3 to 5: full
   alpha, beta and gamma re, which merge into the slot.
#. Cycle 6 is the first cycle without a lookup. The slot holds full alpha, beta and gamma
   re and local gamma im, and is written.
#. The full gamma im arrives in cycle 6 and starts a new slot. That slot never receives
   the other three fields, is never written, and the buffer never drains. Writing it
   incomplete instead would destroy the other fields, which is finding R4.

**Writing after the last gamma im is not enough.** Run ``pending_write_after_gamma_im``.

#. Cycles 1 to 4: local sums of entry 0. Cycles 2 to 5: lookups. Cycle 3: full alpha
   merges into the slot.
#. Cycle 4: the local gamma im closes the slot, although the full stream is open.
#. Cycle 6, the first free cycle: the slot is written and the full beta starts a new slot.
   Gamma re and gamma im follow in cycles 7 and 8, and alpha never comes again.

**Streams four cycles apart overflow two slots.** Run ``pending_gap4`` (three entries).
After local sums of entry 1 and full sums of entry 0 fill both slots in the same cycle,
the four lookups of entry 1 hold the port. In the next free cycle one slot is written,
and the local alpha of entry 2 and the full alpha of entry 1 arrive together for the one
free slot. At five cycles the model passes. The pair step of 32 cycles spaces the streams
of one kind by 28 cycles, which is well clear of the limit.

**Seeded bug.** Without the bypass (run ``pending_no_bypass``) the lookup of alpha
issued in cycle 2 returns the macro's old word, because the local alpha of cycle 1 is
still in the buffer.

Left out
~~~~~~~~

The clearing of the table on restart, lost chain words, the head's position (which has no
lookups and sees its full sums long after its local sums), the per-entry state flops, and
values beyond local or full sum and round parity are not modelled. The model assumes one
read or write per cycle for all three macros together.
