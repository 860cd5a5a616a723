part-synth-1: first synthesis of the partition
==============================================

The partition was synthesized with the project's ORFS configuration (hierarchical,
``-noabc`` then ABC's delay script, LVT, RVT and SLVT) on the RTL as it stood early in the
work, before the multiplier array was rebuilt as radix-4 Booth in carry-save form.

=========================== ============
item                        value
=========================== ============
cells                       47,348
of which the 12 multipliers 18,792
chip area                   11,457 um2 (5,500 um2 of it in the eight macros)
SLVT share                  44%
=========================== ============

The plan assumed 26,000 cells a partition. The multipliers alone took 1,566 cells each.
The array was rebuilt (Booth partial products kept in carry-save form, one carry-propagate
add after the accumulate), which brought the partition to 43,975 cells at the same
function. The sizing parameter stays at ``SLOTS`` = 16. By construction the slot count
changes only the top's per-slot tables and the number of macros (the slots themselves live
in the SRAMs), and only 16 gives the planned 36 macros; no other value was synthesized.
The corrected planned sizes are written in the specification.

The SLVT share of 44% at synthesis is over the 32% cap; the flow now moves the SLVT cells
with the most slack to LVT after placement (``flow/common/vt_cap.tcl``).
