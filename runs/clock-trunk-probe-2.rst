clock-trunk-probe-2: where signoff-7's trunks landed, read as sign-off reads the parasitics
===========================================================================================

signoff-7's port skew failed at 52.9 ps against 45.2 ps on the east input registers, although
its tuning had aimed them 24.7 ps before the mean with 33 ps of routed shift still to come. This
probe measured the trunks of that build (2991428) with ``make flow-top-trunk-probe``: once on
``4_cts.odb`` with the tuning's placement parasitics, and once on sign-off's ``final.odb``
with sign-off's SS and FF parasitics. Figures are ps from the mean over the top's 8,511
registers; a partition's is its clock pin plus its registers' mean insertion from the view
(281.3 ps at SS, 177.4 ps at FF).

The first routed reading gave a mean of 679.5 ps at SS, while sign-off's clock check and the
project's clock report read 692.3 ps on the same files, and the east input register
``u_east_port/word[3]`` at 639.4 ps in both. Sign-off's SPEF divides hierarchy with ``|``
(``*DIVIDER |``), and sign-off sets that divider before ``read_spef``. The probe read the file
under OpenSTA's default ``/``, so the nets inside modules kept no parasitics and most registers
came out early, which moved the mean and not the port registers that the trunks drive
directly. Read with the file's divider, the probe gives 692.3 ps, and 416.2 ps at FF, equal to
sign-off's. ``flow/common/trunk_probe.tcl`` now sets it (6a7e39f). clock-trunk-probe-1's
routed figures, from which signoff-6 and signoff-7 took their shifts, were read without it.

====================== ===== ================= ================= =================
group                  n     tuning (SS / FF)  routed (SS / FF)  shift (SS / FF)
====================== ===== ================= ================= =================
registers' mean        8511  707.9 / 423.5     692.3 / 416.2
east port, input regs  69    -59.1 / -25.4     -51.2 / -16.4
east port, others      65    -33.6 / -10.6     -26.4 / -2.3
east port, both              -46.4 / -18.0     -38.8 / -9.4      7.6 / 8.6
west port, input regs  69    -31.5 / -7.9      -40.1 / -10.7
west port, others      65    -5.4 / +7.3       -14.8 / +3.6
west port, both              -18.5 / -0.3      -27.5 / -3.6      -9.0 / -3.3
u_part0                      -15.5 / +2.0      -28.6 / -5.6      -13.1 / -7.6
u_part1                      -22.9 / -7.2      -24.8 / -8.8      -1.9 / -1.6
u_part2                      -23.5 / -7.6      -14.5 / -1.7      9.0 / 5.9
u_part3                      -40.2 / -13.0     -23.3 / +0.9      16.9 / 13.9
====================== ===== ================= ================= =================

The tuning itself left the east port's groups 12 ps early at SS and 11 ps late at FF against
their target, since one count of delay buffers serves both corners, and the target was 33 ps
(SS) and 28 ps (FF) early for the routed shift that clock-trunk-probe-1 gave. Routing then
moved the east port only 7.6 ps later at SS, and the west port 9.0 ps earlier. The east input
registers thus stood 51.2 ps before the mean at SS, and the worst of them 52.9 ps.

The west output registers stood 14.8 ps before the mean at SS, which is the capture clock of
signoff-7's one setup miss (``u_regs/chain_tail`` to ``u_west_port/out_data[42]``, -4.0 ps):
in sign-off's report, with the 5% derates, its launch clock reaches ``u_regs/chain_tail`` at
735.4 ps and its capture clock the output register at 635.5 ps. Centring the west port's groups
on the mean moves the output registers about 25 ps later, which the path gains less the early
derate.

6a7e39f sets ``CLOCK_TRUNK_SHIFT`` to the shift column, rounded: east port 8 and 9 ps, west
port -9 and -3 ps, partitions -13/-8, -2/-2, 9/6 and 17/14 ps. Flat hold at FF missed by 0.9 ps
on a path from ``u_part1`` whose clock pin stood 24.8 ps early at SS and 8.8 ps at FF; the
partitions' new targets put u_part0 and u_part1 about 14 ps later. The same commit raises the
hold ECO's margin from 5 to 8 ps, for the 6.3 ps by which flat timing read that path worse than
the top's sign-off on the views. Both take effect in signoff-8.
