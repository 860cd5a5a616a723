clock-trunk-probe-1: where the trunks' registers stand once routed, and c3b5c07's tuning trial
===============================================================================================

The own trunks of the chain ports and of the four partition clock pins are tuned in
``post_cts.tcl`` on placement parasitics, to the mean arrival of the tree's registers at each
corner. This probe measured, on signoff-5's build (2ccb682), how far the routed result stands
from what the tuning saw. ``make flow-top-trunk-probe`` (``flow/common/trunk_probe.tcl``) was
written from the probe's script afterwards and gave the same routed figures. Each figure comes
from an OpenROAD session with one corner loaded,
the functional SDC, and the midpoint of the early and late arrival at each register's clock
pin, as the port budgets' reference takes it, less the mean over the top's 8,380 registers:
once on ``4_cts.odb`` with the tuning's placement parasitics (clock nets as M5), and once on
``6_final.odb`` with sign-off's extracted SS and FF parasitics. A partition's figure is its
clock pin plus its registers' mean insertion from the view (281.3 ps at SS, 177.4 ps at FF).

====================== ===== ================= ================= =================
group                  n     tuning (SS / FF)  routed (SS / FF)  shift (SS / FF)
====================== ===== ================= ================= =================
registers' mean        8380  746.8 / 446.4     715.4 / 430.4     -31.4 / -16.0
east port, input regs  69    -18.3 / -3.1      +14.2 / +24.6     32.5 / 27.7
east port, others      65    +8.2 / +12.4      +41.1 / +40.2     32.9 / 27.8
west port, input regs  69    -13.0 / +1.1      +3.6 / +17.2      16.6 / 16.1
west port, others      65    +13.5 / +16.5     +29.7 / +32.1     16.2 / 15.6
u_part0                      +1.5 / +9.9       +2.2 / +13.7      0.7 / 3.8
u_part1                      -6.1 / +0.6       +6.6 / +10.5      12.7 / 9.9
u_part2                      -6.9 / +0.1       +4.6 / +8.7       11.5 / 8.6
u_part3                      -1.2 / +8.2       +25.8 / +29.9     27.0 / 21.7
====================== ===== ================= ================= =================

The mean row is in ps from the clock edge; the others are ps from the mean. Every trunk lands
later against the mean once routed, by 1 to 33 ps, and the east port most. Full-clock reports
with the derates set to 1.0 split the east figure at SS: from the clock port to the register,
``u_east_port/word_kind[5]`` reads 0.7 ps later routed than estimated, and the reference
register ``u_sched/last_high_after[7]`` 29.6 ps earlier. The clock port's net is common to
both (estimated at 31.0 fF against 19.3 fF routed, 12.9 ps of the 29.6, and 5 ps more in the
first buffer's slew). Below their first buffers, the east trunk reads 19.2 ps later routed (its
stages 0 to 9 ps slower each, on 1,060 to 1,670 ohm of routed wire for 54 to 60 um), and the
tree 11.6 ps earlier (its four H-tree levels 7.3 ps, its 21 balancing buffers about 3 ps).

This corrects doc/flow.rst's reading of hold-eco-trial-5. The 80 ps (FF) and 78 ps (SS)
between the east input registers and the port budgets' reference there are full-clock
figures: the capture clock late-derated at FF and early-derated at SS against the launch's
opposite derate, over clock paths that share only the clock port. At 5% a side that is about
43 ps at FF and 72 ps at SS, which no trunk removes. What the trunk adds is the routed shift in
the table, 24.6 ps at FF and 14.2 ps at SS behind the mean for the input registers, which the
tuning had put 3.1 and 18.3 ps ahead.

Trial at c3b5c07
----------------

c3b5c07 moves each trunk's target earlier by the shift in the table, rounded
(``CLOCK_TRUNK_SHIFT`` in the top's ``config.mk``). Its CTS stage ran on 3 threads on a copy of
signoff-5's ``3_place.odb``. The tuning's lines, against the moved target:

====================== ========== ============================ ============================
trunk                  buffers    others (SS / FF)             input regs (SS / FF)
====================== ========== ============================ ============================
west port              12 (13)    +4.7 / +17.4                 -21.8 / +2.1
east port              12 (13)    +18.8 / +27.1                -7.7 / +11.6
u_part0                7 (7)      +5.1 / +15.6
u_part1                11 (12)    -10.6 / +0.0
u_part2                11 (12)    -10.5 / -0.4
u_part3                5 (7)      -9.9 / +8.4
====================== ========== ============================ ============================

The count in brackets is signoff-5's. With 11 buffers the east input registers would stand
30.1 ps ahead at SS, so the tuning took 12, which leaves the other east registers 18.8 ps
(SS) and 27.1 ps (FF) behind: one delay buffer moves a group 22 ps at SS and 13.5 ps at FF,
and the two groups stand one buffer apart. If the routed shift repeats, the east input
registers come 13 ps earlier at FF than in signoff-5, so hold there asks about one delay cell
less on each east input, and the partitions' registers stand within about 11 ps of the top's
mean at SS, which flat timing's budget reference follows.

The trial's global-route stage (``do-5_1_grt``, 3 threads, 40 minutes) then read, from
``post_grt.tcl``'s report on global-route parasitics:

====================== ================= =================
figure                 signoff-5         c3b5c07 trial
====================== ================= =================
setup at slow          -41.1 ps          -23.1 ps
setup TNS              -330.1 ps         -129.8 ps
hold at fast           +9.8 ps           +9.8 ps
hold buffers at GRT    135               309
cells (vt_cap count)   58,907            58,287
====================== ================= =================

signoff-6 ran ``make signoff`` at c3b5c07 from a clean clone beside this trial, and its tree
stage printed the same tuning lines.

Not run
-------

Detailed routing of the trial and any sign-off check on it.
