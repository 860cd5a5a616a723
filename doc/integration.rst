Integration notes
=================

The node is one block, ``loughor_svd``, 862.8 x 148.4 um, with its chain ports on the
west and east edges, the estimator, APB, clock, reset and test ports on the north edge and
the weight memory port on the south edge (see :doc:`floorplan`). Every port is registered
at its edge. Timing budgets are those of :doc:`constraints`: chain ports 500 ps in and
out, estimator 320 ps, weight memory 360 ps, APB 4 ns against ``pclk``, scan ports 40% of
their clock, each counted from the mean clock arrival at the port registers.

Bring-up
--------

1. Hold ``rst_n`` and ``presetn`` low with both clocks running, then release them in
   either order. ``CORE`` (0x028) reads 0 once the core is out of reset.
2. With ``CTRL.RUN`` at 0, write ``CTRL.POSITION`` (0 single, 1 head, 2 middle, 3 tail
   from west to east), ``CTRL.LEAD``, ``THRESH``, ``NULL_LEVEL`` and ``SWEEP_LIMIT``. Every
   chip of a chain must hold the same ``THRESH``, ``NULL_LEVEL`` and ``SWEEP_LIMIT``, because
   the decisions must agree bit for bit, and the same ``LEAD``. The reset value of ``LEAD``
   (9) suits a chain whose round trip plus frame skew is at most 4,093 cycles at full
   estimator rate. The rule for other chains is in :doc:`specification` (group lead).
3. Set ``CTRL.RUN``. The chip sends restart, waits out its quiet time, takes part in the
   group agreement and then opens the estimator port. ``STATUS`` bit 3 shows the
   agreement.

The chips of a chain run from one frequency reference. A chip that is reset alone, or
whose ``RUN`` is cleared, drops the matrices of the whole chain; every chip restarts and the
weight memory must discard an incomplete matrix (a new ``wm_first`` starts the next one).

Estimator and weight memory
---------------------------

Matrices must arrive with group numbers that increase by one. The node returns them in
the same order, each marked by ``wm_first`` and its ``wm_group``. After a restart the
first matrix out is the first one of the agreed group.

Hand-off views
--------------

GDS, LEF, Liberty, netlists and parasitics of both levels come from the routed
databases, which do not exist yet: the flow currently ends at placement. The kit set-up
script (``scripts/kit_setup.py``) writes the run-time memory list without the withdrawn
``fakeram_256x128``. The logical banks map to macros as follows.

==================== ============================================== ===============================
logical bank         macros                                         content
==================== ============================================== ===============================
partition bank b     ``u_partP/g_bank[b].u_bank/g_macro[0].u_sram`` rows 0-7 of slots s with s mod 4 = b
(b = 0 to 3)         ``u_partP/g_bank[b].u_bank/g_macro[1].u_sram`` rows 8-15 of the same slots
pending table        ``u_pending/g_macro[0..2].u_sram``             the three words of each entry
norm table           ``u_normtab/u_sram``                           norms and null flags, slot x column
==================== ============================================== ===============================
