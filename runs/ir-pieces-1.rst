ir-pieces-1: sign-off's drop check with the partition's supply pins in pieces
=============================================================================

Sign-off's ir check read 3.34% VDD and 3.26% VSS against 2% at the top in every run from
signoff-4 to signoff-9, at the middle of ``u_part0`` and ``u_part3``. Its solver takes a
hardened block's current at one node joined to the middle of each of the block's supply pin
shapes, and each of the partition's 23 VDD and 23 VSS pins was one M6 strap across the whole
block (168.7 um). ir-retry-3 cut the straps in the configuration's LEF only, which changed
nothing, because the check reads the master from the top's database.

This probe changed the master in a copy of signoff-9's routed top (``6_final.odb``, 013a662):
the partition's LEF of signoff-9 with each supply strap cut along its length into abutting
pieces, loaded as a second library, each of the four partitions swapped to it with
``swapMaster``, and the old library destroyed. Every partition kept its place, orientation and
301 connected pins. A first attempt that destroyed the master pin's boxes and added the pieces
beside them kept the old boxes: OpenDB does not remove a master pin's boxes (391 boxes a rail
where 368 pieces were written). The project's estimate had done the same in its ``cut`` mode,
so the ``cut`` figures of ir-estimate-2 are those of the whole straps with the pieces beside
them; the mode has since been removed.

``signoff run signoff/loughor_svd.toml --only ir -j 4`` (sign-off 1.6d) ran in a clone of
afaf84c whose configuration named the probe database, each with its own ``--out``, two at once:

============================ ========== ================================ ======================
pieces                       drop/VDD   drop/VSS                         worst node
============================ ========== ================================ ======================
whole straps (signoff-9)     3.3411%    3.2626%                          ``u_part0``, ``u_part3``
5.4 um from the strap's end  1.8389%    1.487% (at most 2)               top SRAMs
10.8 um from the strap's end 1.8386%    1.4873%                          top SRAMs
============================ ========== ================================ ======================

With either cut the check passes (672 and 679 s), and the worst nodes move from the
partitions to the top's SRAMs, ``u_pending/g_macro[0].u_sram/u_macro`` at (435.36, 127.392),
12.9 mV, and ``g_macro[2]`` at (452.08, 127.008), 10.4 mV. These are the figures that the
project's estimate gave with each partition's current drawn at its own vias (1.83% and 1.48%
on signoff-9, ``IR_PINS=profile``). ``make top-ir-estimate IR_PINS=whole`` on the 5.4 um probe's
sign-off outputs gives 1.84% (12.87 mV) and 1.49% (10.41 mV) at the same nodes.

The flow now cuts the straps from the partition's own database rather than at a fixed length:
``flow/common/supply_pieces.tcl`` cuts each strap midway between the vias that feed it from M5,
which gives 856 pieces a rail, 5.4 um long over logic and 2.7 um over the SRAMs' grid. The top's
stage ``flow-top-abstract-refresh`` swaps the routed top's master for that LEF's after the last
routing. The probe was not run with this cut; signoff-10 is.
