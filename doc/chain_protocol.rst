Chain protocol as built
=======================

Up to four chips form a chain: the head at the west end, the tail at the east end, and middle
chips between them. Partial sums travel east and full sums travel west. Every chip runs the
same sequence of turns for every slot, because that sequence depends only on the angle unit's
bit-exact decisions and on the marker words below. A single chip (``POSITION`` 0) has no
neighbours, uses its local sums as full sums, and sends no chain word.

This page describes what ``svd_chain`` and ``svd_sched`` do with each word, as built. The word
format is in :doc:`specification`. The pipelines and units are in :doc:`top`.

Ports and positions
-------------------

A chip takes words only on the ports that face a neighbour and sends only on those ports.
Words on the other ports are dropped without an error.

========= ================= =================
position  west port         east port
========= ================= =================
single    unused            unused
head      unused            in use
middle    in use            in use
tail      in use            unused
========= ================= =================

While ``RUN`` is 0, a chip sends nothing and drops every received word, restart included.

Timers
------

================================ ============ =========================================================
timer                            cycles       runs
================================ ============ =========================================================
quiet time                       4,096        from every restart event
turn watchdog                    8,192        while the walker waits at a slot for its angle sets
loaded marker repeat             8,192-16,384 at the head, for a slot that is loaded and has no join
start timeout                    8,192-16,383 at the head, from its sync until start returns
================================ ============ =========================================================

The marker repeat uses one timer for all slots. A marker is sent again at the second timer wrap
after it left. The first repeat therefore follows the marker by one to two periods, and because
each repeat is sent at a wrap, later repeats are two periods (16,384 cycles) apart.

The start timeout must be longer than any sync and start round trip, or the head restarts a
chain that is about to agree. The quiet time already bounds the round trip, because a word
sent before a restart must not arrive after the quiet time that the restart starts, so every
round trip is below 4,096 cycles. The head therefore reuses the repeat timer, which restarts
with the chip, and restarts the chain at the second wrap after its sync. The timeout is at
least 8,192 cycles, twice the quiet time, and it takes one flop.

Words received
--------------

A chip in its quiet time drops every received word except restart, sync and start. Partial and
full words pass through in a fixed four cycles, port registers included: a word on an input port
in cycle ``c`` is on the output port in cycle ``c + 4``. Every other word a chip sends is its own
word and waits for a free cycle of its port.

======= ======================= ===================================================================
kind    received by             action
======= ======================= ===================================================================
partial middle                  Looks up its local field, adds it and passes the sum east.
partial tail                    Looks up and adds its local field, writes the result as the full
                                sum and sends it west as a full word.
full    middle                  Writes the sum into the pending table and passes the word west.
full    head                    Writes the sum.
loaded  middle                  Passes the marker on (as its own word) when it holds that matrix.
                                It records the marker when the slot is free and the marker names
                                the matrix that the slot takes next, and drops it otherwise.
loaded  tail                    Answers with a join when it holds that matrix, and repeats the same
                                join for a repeated marker. It records an early marker as a middle
                                chip does.
join    middle                  Takes the join pass for a slot that holds that matrix and waits for
                                its join, and passes the join on. It also passes a repeated join on.
join    head                    Takes the join pass for a slot that holds that matrix and waits for
                                its join, and stops repeating the loaded marker.
restart middle                  Restart event. The word is passed on in its direction.
restart head, tail              Restart event.
sync    middle                  Until the chip has agreed, raises the group to its own next group
                                and sends sync east. The chip is then syncing.
sync    tail                    Until the chip has agreed, raises the group the same way, takes it
                                as the first group ``G`` and sends start(``G``) west.
start   middle                  While syncing, takes ``G`` and passes start west.
start   head                    While syncing, takes ``G``.
======= ======================= ===================================================================

A sync after the agreement and a start while the chip is not syncing are dropped without an
error. So are words of a kind that travels the other way (partial, loaded and sync words on the
east port and full, join and start words on the west port) and words of kind 0. Every other
partial, full, loaded or join word that the chip does not expect is an error. The word is not
passed on or written, it pulses the sticky chain error bit (``ERROR[0]``), and the chip
restarts. The restart event comes four cycles after the cycle in which the word was on the
input port.

======= ======================================================================================
kind    error when
======= ======================================================================================
partial the entry has no local sum for its field (the pair has no local line yet, or its local
        line was already replaced by the full sum), or its round tag differs from the slot's, or
        the slot number is 16 or above
full    its round tag differs from the slot's, the slot number is 16 or above, or the chip has
        not agreed
loaded  the chip has not agreed, the slot number is 16 or above or differs from the low bits of
        the matrix, or the matrix is neither the slot's latest matrix nor the next one
join    the chip has not agreed, the slot number is malformed as for loaded, the matrix is not the
        slot's latest, the slot waits for its join but the walker is past the named pass or past
        the slot in that pass, or the slot has already joined at another pass
======= ======================================================================================

The chip keeps less state than the chain model (:doc:`protocol_models`), so the words that it
expects differ from the model's in three cases. A full word is checked against the slot's round
tag only, because the west pipeline does not see whether the entry still holds its local sum,
and a full word of the right round for a pair that was never evaluated is written. A chip knows
only the latest and the next matrix of a slot, so a loaded marker or join for any other matrix
is an error, where the model drops an old one and records a future one. Neither arrives without
a lost word or a reset. A loaded marker for the next matrix while the slot still holds the
latest is dropped, where the model records it, and the head's repeat covers it.

"Holds that matrix" compares the word's matrix number with the matrix in the slot. A chip
numbers matrices from 0 after every restart, and matrix ``m`` goes to slot ``m mod 16``, so the
slot holds the latest loaded matrix with its slot number in the low four bits.

"Own next group" is the group of the last frame start that the chip has seen since its
restart, plus ``LEAD`` (``CTRL[7:4]``). Raising uses serial number comparison over 16 bits. A
chip that has not seen a frame start passes the value on unchanged.

Words sent
----------

Each port has a fixed order of priority, with pass-through words first:

====== ================================================================================
port   order
====== ================================================================================
east   pass-through partial, restart, the head's own partial, sync, loaded markers
       (lowest slot first)
west   turned-around or pass-through full, restart, start, joins (lowest slot first)
====== ================================================================================

The head sends its partials in the cycle after its local sums leave ``svd_reduce``, and loaded
markers after its own load of each matrix, repeated until the join returns. It sends sync once
after each restart, when its quiet time has ended and it has seen a frame start. The value is
its own next group.

Slot states
-----------

========= ===================================== =============================================
state     entered on                            left on
========= ===================================== =============================================
free      ``rst_n``, drop, or the last output   the chip's own load of the slot's next matrix
          word of the slot's matrix taken
joining   own load (head and middle, and the    the join (head, middle), or a marker for
          tail without a recorded marker)       the matrix (tail)
joined    join pass still ahead of the walker   the walker reaching the slot in the join pass
active    walker at the slot in the join pass,  convergence, or the end of the final pass
          or a join naming a pass already
          reached, or own load (single)
done      leaving the turn order                the last output word taken
========= ===================================== =============================================

The tail loads a slot straight into joined when a loaded marker for that matrix was recorded
before its load. A single chip loads straight into active.

Restart
-------

A restart event is RUN rising, a turn that has waited ``WATCHDOG_CYCLES``, a frame whose group
is not the next expected one (``ERROR[1]``), an unexpected word (``ERROR[0]``), the head's start
timeout, a start whose group has already begun at the chip, or a received restart word. The
chip then:

* drops every slot and clears its matrix count, its pass count and its pending table,
* discards the sums of evaluations still in its partitions when they arrive,
* flushes its chain pipelines and starts its quiet time,
* counts the event in ``RESTARTS``,
* sends restart words: both ways for its own event, and on in the same direction for a received
  word, on the ports that face a neighbour.

An angle job that was running finishes with its results ignored, and commands already issued to
the partitions complete. Clearing ``RUN`` drops every slot the same way but sends and counts
nothing.

Group agreement
---------------

After a restart each chip discards every frame (``group_mode`` 0) until it knows the first group
``G``. The head sends sync, each middle chip raises it, and the tail takes the final value as
``G`` and answers with start(``G``), which every chip takes on its way west. A head or middle
chip takes start only while it is syncing, from the sync that it sent or passed on after its
last restart until it agrees. A start that crossed a restart on a link therefore finds the chip
not syncing and is dropped, and the head's start timeout restarts the chain. From then on each
chip loads frames from group ``G`` on as matrix ``group - G``. A head or middle chip loads frames
of ``G`` from the second cycle after the start word has entered it, and the tail from the
second cycle after the sync it answers has entered it. The tail's raise counts as seen a frame
start in the cycle in which the sync enters it. A frame of ``G`` that starts in the cycle after
is discarded, so the next frame is a group gap. A single chip takes the group of the first
whole frame after its quiet time as ``G``.

A head or middle chip compares ``G`` with its last frame start in the cycle after it takes the
start, so that a frame starting in the same cycle as the start word is seen. If that frame
start is at or after ``G``, the chip can no longer load ``G`` and restarts at once, without
waiting for the group gap of its next frame.

The agreed group is at least ``LEAD`` frames beyond the last frame start that the head had seen
when it sent sync, so the start reaches every chip before the group begins when ``LEAD`` meets
the rule of :doc:`specification` (group lead).

Joining and leaving
-------------------

A slot enters the turn order at the pass its join names, at every chip, and its first turn only
evaluates. Passes are counted by the walker in ``svd_sched_turn``. A pass advances when a turn was
taken in it, or while a join names a later pass. The tail's join names its own pass plus
``JOIN_PASS_AHEAD``. A chip compares the low eight bits of a join's pass with its own pass in
serial number order, so a join is ahead of the walker when it names a pass 1 to 127 ahead. A
join that arrives for a pass the walker has already reached makes the slot active at once. The
first turn starts when the walker reaches the slot in that pass, but never earlier than 64 cycles
(``SLOTS`` x (``JOIN_PASS_AHEAD`` + 2)) after the join arrived at the chip, or at the tail after it
was made. The walker waits at the slot until then. A walker with no turn to take reaches the
join's pass at most 63 cycles after the join, so every chip starts the first turn 64 cycles
after its join, or later behind turns that every chip takes in the same order. The tail
therefore starts first and the head last for any link latency, whatever phase a walker took
from the last restart. A slot leaves the turn order at the same turn on every chip, because the
decision to leave follows from the angle unit's decisions alone.

Where requests meet
-------------------

=============================================== ================================================================
case                                            outcome
=============================================== ================================================================
partial arrives before the chip's local field   error (no local sum), not passed on, restart
partial for a field still in the local buffer   bypass: the buffered field is added
full alpha before the partial beta (tail)       the full sums wait in the full buffer until all four are in, and
                                                the local beta stays in the line and is looked up
local and full buffers complete in one cycle    local line written first, full line in the next free cycle
lookup, angle read and writes in one cycle      lookup, then angle read, then local write, then full write
angle read meets a lookup burst                 served after the burst, still returned six edges after acceptance
full word of an older round                     round tag mismatch: error, not written or passed on, restart
loaded marker before the chip's own load        recorded, acted on at the load
loaded marker in the cycle of the load          lost, and the head's repeat covers it
repeated loaded marker after the join           passed on by a middle chip, answered by the tail with the same join
repeated join for a slot already joined         dropped at the head, passed on by a middle chip; a join naming
                                                another pass is an error and restarts
join naming the walker's pass, slot not yet     slot active at once, first turn at that visit
reached
join naming a pass that the walker has taken    error, restart
the slot past
pass-through word and own word on one port      pass-through word first, own word waits
restart and the head's partial on one port      restart first, because the partial belongs to a dropped slot
restart received from both sides in one cycle   one restart event, each word passed on in its own direction
restart during the quiet time                   quiet time starts again
sync during the quiet time                      taken until the chip has agreed
start during the quiet time                     taken only while syncing, so never by a chip whose restart came
                                                after its sync
two own words for one port                      one word per cycle, in the fixed order above
=============================================== ================================================================

Ordering of the chips
---------------------

A partial finds the chip's local sum only if the chip evaluated that pair before the upstream
chips' partials reach it. The tail must therefore evaluate every pair first and the head last.
The design keeps this order as follows:

* A slot's first turn follows its join, which reaches the tail first and the head last.
* A later turn needs the full sums of the previous one, and these also reach the tail first and
  the head last.
* Between these events every chip runs the same work in the same number of cycles. Commands
  take the same credits, evaluations take the same time in lockstep partitions, and angle reads
  return a fixed six edges after acceptance whatever the chain traffic.

The head thus trails each downstream chip, and no chip's timing drifts with traffic. The
protocol unit test with three chips and 8-cycle links keeps the head 8 to 13 cycles behind the
middle chip and the middle chip 12 to 18 cycles behind the tail over 14,900 commands.

Limits
------

* The chips must run from one frequency reference. A chip whose clock is faster than its
  downstream neighbour's gains on it whenever the partitions are busy, and its partials then
  arrive before the neighbour's local sums.
* ``LEAD`` must meet the rule of :doc:`specification` (group lead) for the chain's round trip
  and frame skew. With a smaller lead an agreement can end in a restart, and where the start's
  trip from the tail back to a chip, plus the skew, is longer than ``LEAD`` frames, every
  agreement does.

The pending table has one write buffer for local sums and one for full sums. Each is written
only when it holds all four fields of its entry, which in stream order means that its stream
has ended, and an assertion in ``svd_pending`` checks that no field of another entry reaches a
complete buffer before it is written. The table thus meets the two-entry rule that the
pending-table model needs (:doc:`protocol_models`), with one entry for each kind of stream.
