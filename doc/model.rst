Reference model
===============

The reference model in ``model/`` computes, for every matrix, the numbers that the node
must reproduce bit for bit: each chip's local sums of every evaluated pair, the rank, the
sweep and turn counts, and the output words of every chip. It implements :doc:`arithmetic`
and the sweep and turn sequence of :doc:`specification` with Python integers, so every sum
and product is exact. numpy is used only by the tests.

============================ ==============================================================
file                         content
============================ ==============================================================
``model/svd_fixed.py``       load scaling, evaluation, decisions, CORDIC, rotation, reciprocal
``model/svd_model.py``       circle order, final pass, one matrix on one to four chips, port words
``model/matrices.py``        test matrices, built from integers so that they are the same on
                             every platform
``model/gen_cases.py``       writes and checks ``tests/cases/``
``model/test_model.py``      unit tests
============================ ==============================================================

Scope
-----

The model runs one matrix at a time through its whole life in a slot. Each chip holds its
own 64 rows, loaded with the scaling by 1/8. A turn applies the decisions of the round
evaluated in the previous turn to every chip's rows and then evaluates the next round, in
every partition of every chip. The local sum of a chip is the sum of its four partitions,
and the full sum is the sum of the chips' local sums. The decisions, the norm table, the
convergence and sweep-limit rules and the output scaling follow the specification.

Everything that only decides when things happen is left out: cycle timing, the
interleaving of slots, credits, the chain words and markers, restart, group agreement,
registers and scan. None of it changes a slot's results, because every decision depends
only on that slot's sums.

The model counts two numbers per matrix. Sweeps started counts every sweep, including the
one that reached the sweep limit, but not the final pass. Evaluating turns counts every
turn that evaluates, including the final pass, and is also the index ``t`` of the local
sums. The turn after the last evaluation evaluates nothing and is not counted.

Readings of the specification
-----------------------------

The model takes the following readings where the specification leaves room.

* Swap in a rotation. The conjugate convention of the rotation holds for ``x`` being the
  column of norm ``a``. With ``swap`` the operands are exchanged before the rotation:
  ``x`` is read from column q and ``y`` from column p, ``x'`` is written to column p and
  ``y'`` to column q. Rotating column p as ``x`` and then exchanging the results does not
  make the pair orthogonal with the angle set of the decision, and the unit tests show it.
* Final pass norms. The final pass applies no swap, so column p receives ``alpha`` and
  column q receives ``beta``, each with its own null flag (``(alpha >> 8) < L``). The pair
  (c, c) writes ``alpha``.
* Final pass width. The final pass uses the ``n`` of the sweep that reached the limit.
  ``n`` is recomputed only when a new sweep starts.
* Order of the end-of-sweep rules. The sweep limit is tested before the new ``n``, so a
  slot at the limit makes its final pass even if its new ``n`` would be below 2.
* Slot whose new ``n`` is below 2. Its last round may still hold swaps (a pair with a null
  column is not rotated but can be swapped), and the model applies them before output.
  The generator refuses a case in which this happens, so no vector depends on it.
* Zero norm. With ``NULL_LEVEL`` = 0 an all-zero column is not null and has no
  reciprocal. The model then uses ``R`` = 2**18 - 1 and ``S`` = 3, and the column's
  output is zero either way.

Behaviour at the reset values
-----------------------------

With ``THRESH`` = 12 a single chip does not converge on random full-rank matrices with
full-scale parts. The last rotations have angle sets of a few LSB (``c`` = 65536,
``sre`` = -1, ``sim`` = 2 is typical) that leave the data unchanged after rounding, so the
same pairs are rotated in every sweep until ``SWEEP_LIMIT``. With ``THRESH`` = 10 the same
matrices converge in 6 or 7 sweeps, and a chain of two to four chips converges at
``THRESH`` = 12 in 6 to 8 sweeps.

With ``NULL_LEVEL`` = 1 (null below an alpha of 256) the rounding noise left in the
columns of a rank-deficient single-chip matrix is often not null, so the rank comes out
too high and the slot may run to the sweep limit. ``NULL_LEVEL`` = 16 separates noise from
signal in every rank-deficient case below.

Regenerating the vectors
------------------------

From the repository root, ``python3 -m model.gen_cases`` rewrites every case (about
25 s) and ``python3 -m model.gen_cases NAME`` rewrites one. ``python3 -m model.gen_cases
--check`` writes each case to a temporary folder, compares it with ``tests/cases/`` and
exits non-zero when a file differs. Every case must have no saturation, parts below
23,170, fewer than 256 evaluating turns and no swap owed by a slot whose ``n`` fell below 2.

The unit tests run with ``python3 -m pytest model/test_model.py`` or, without pytest,
``python3 model/test_model.py``. They take about 5 s.

Vector format
-------------

A case is a folder ``tests/cases/<name>/``. Every hex file holds one value per line,
without address markers or comments, for ``$readmemh``. ``case.json`` describes the case,
names the command that generated it and lists the rank, sweeps and turns of every matrix.

================= ========================================================================
file              content
================= ========================================================================
``params.hex``    16 lines of 8 hex digits: chips ``C`` (1 to 4), matrices ``M``,
                  ``THRESH``, ``NULL_LEVEL``, ``SWEEP_LIMIT``, group of matrix 0, turn
                  stride ``T``, then nine zeros
``est_<k>.hex``   chip ``k`` (0 is the head or the single chip): ``M`` x 512 lines of 16 hex
                  digits, the unscaled words offered on ``est_data``, matrix after matrix,
                  in the port's word order
``wm_<k>.hex``    ``M`` x 512 lines of 16 hex digits, the words expected on ``wm_data``
``local_<k>.hex`` ``M`` x ``T`` x 8 x 4 lines of 10 hex digits (40-bit two's complement),
                  chip ``k``'s local sum for matrix ``m``, evaluating turn ``t``, pair ``j``
                  and field ``f`` at line ``((m*T + t)*8 + j)*4 + f``; unused lines are 0
``result.hex``    ``M`` lines of 8 hex digits: rank in bits 4:0, sweeps started in 9:5,
                  evaluating turns in 17:10, stopped by the sweep limit in 18
================= ========================================================================

``T`` is the largest number of evaluating turns of any matrix in the case, rounded up to a
multiple of 16. Turn ``t`` = 0 is the first turn after the slot joins and evaluates round 0,
and the round tag of its chain words is ``t`` mod 16. Pair ``j`` counts only the pairs
evaluated in that turn, and the final-pass pair (c, c) is the last of its turn. The fields
are 0 alpha, 1 beta, 2 gamma re and 3 gamma im.

Cases
-----

Matrix ``m`` of a case has group ``first group + m`` modulo 2**16. Each entry of the last
column gives rank, sweeps started and evaluating turns of one matrix, with ``L`` marking a
matrix stopped by the sweep limit.

======================= === === ====== ===== ===== ====== ==== ===========================================
case                    C   M   THRESH NULL  LIMIT group  T    rank / sweeps / turns
======================= === === ====== ===== ===== ====== ==== ===========================================
``single_random``       1   4   10     1     10    0x0100 112  16/7/105, 16/7/105, 16/6/90, 16/7/105
``single_sustained``    1   16  10     1     10    0xfff8 112  16/6/90 (5 of them) or 16/7/105 (11)
``single_reset_values`` 1   1   12     1     10    0x0100 160  16/10/151 L
``chain2``              2   2   12     1     10    0x0100 112  16/6/90, 16/7/105
``chain3``              3   2   12     1     10    0x0100 128  16/8/120, 16/7/105
``chain4``              4   3   12     1     10    0x0100 112  16/7/105 (all three)
``rank_deficient``      1   4   10     16    10    0x0100 80   2/4/24, 3/5/39, 4/5/47, 5/7/67
``full_scale``          4   2   12     1     10    0x0100 16   1/1/15, 1/1/15
``sweep_limit``         1   3   10     16    2     0x0100 32   5/2/21 L, 5/2/21 L, 10/2/31 L
``zero``                1   1   12     1     10    0x0100 16   0/1/15
``swap_no_rotation``    1   1   10     1     10    0x0100 64   16/4/60
======================= === === ====== ===== ===== ====== ==== ===========================================

``single_sustained`` fills all sixteen slots, and its groups wrap from 0xffff to 0x0000.
``full_scale`` holds sixteen equal columns and a rank-1 matrix with every part at full
scale, on four chips: its largest stored part is 16,385 and its largest full sum has 38
bits. In ``sweep_limit`` the first two matrices have five random columns and eleven zero
columns, so the final pass runs over five columns as (1, 4), (2, 3), (0, 0). Their column 0
was rotated in the last round, and its norm from that decision is off by 1 to 3 percent,
so only the pair (0, 0) gives it a unit-norm output. The third matrix has rank 5 spread
over all columns, and its final pass over 15 columns has eight pairs, one of which has
``alpha < beta``.

``swap_no_rotation`` has orthogonal columns in norm order except that B at position 1 is
weaker than C at position 2, and B is not orthogonal to D at position 4. In the circle
order for 16 columns the pair (2, 4) comes in round 3, (1, 2) in round 9 and (1, 4) in
round 10, so the first sweep swaps B and C, rotates nothing and never evaluates B against
D. The second sweep rotates B and D. A layout with D at position 3 would not show this,
because (1, 3) comes in round 2, before the swap.
