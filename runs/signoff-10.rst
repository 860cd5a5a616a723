signoff-10: make signoff with the partition's supply pins in pieces
===================================================================

``make signoff FLOW_CORES=12 SIGNOFF_PART_FROM=7d7004d SIGNOFF_ROUTE_FROM=6a7e39f`` ran at
fd02efa in a clone that holds a copy of signoff-9's build. git shows that nothing the partition's
layout reads changed since 7d7004d, and nothing the top reads up to routing since 6a7e39f
(top.mk compared up to ``flow-top-route``), apart from the view scripts (``abstract.tcl``,
``supply_pieces.tcl``) and the drop estimate, which the from-commit checks now leave out. The
build wrote the partition's views again from its routed database: the abstract's supply straps
came out in 1,712 pieces (46 straps), and the three Liberty views and insertion files equal the
ones the top was built with, as the build checks. The top's stages after routing then ran again
from signoff-8's ``5_3_fillcell.odb``, with the new last stage ``flow-top-abstract-refresh``.
The run took 220 minutes by its own count, from 04:35 to 08:15 (exit 0), the build 175 of them.
CI trial 39 (f268ccd) ran beside its last 43 minutes and passed 30 of 30 in 38.2 minutes.

Every stage before the refresh repeated signoff-9's: the clock leaf repair moved the same leaf
and again stopped once at ``u_sched/u_turn/nulls[4][2]/D`` (DRT-1231), its check read 45.4 ps,
and the hold ECO put 126 and then 8 delay cells, as in signoff-9. The refresh swapped the four
partitions to the new master (1,712 supply pin boxes) after checking that it covers the same
shapes. The top's ``6_final.def`` equals signoff-9's byte for byte, and the GDS differs only in
its header, so the layout is signoff-9's and the routed picture drawn from this GDS is the same
file.

Figures are sign-off's unless named, at SS for setup and FF for hold. SRAM timing rests on
typical-only views, and the top's on the partition's views, so every slack is an estimate.

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS svd_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS loughor_svd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  ir           2 of 2 items passed, 859 s
            note: static, with ideal supplies: VDD at the 315 points of power.sources; VSS at the 315 points of power.sources

The item texts are ``drop/VDD 1.8381 % (at most 2), 12.9 mV at
u_pending/g_macro[0].u_sram/u_macro (435.36, 127.392)`` and ``drop/VSS 1.4867 % (at most 2),
10.4 mV at u_pending/g_macro[2].u_sram/u_macro (452.08, 127.008)``. The lock check was not
applicable in the clone, which has no specification folder beside it; ``signoff lock`` in the
checkout at the same limits gives LOCK PASS (0 of 2 locked files missing or changed), and so
did CI trial 39's lock step.

============================== ============= ============= ============
top, sign-off                  signoff-9     signoff-10    corner
============================== ============= ============= ============
IR drop, VDD                   3.3411%       1.8381%
IR drop, VSS                   3.2626%       1.4867%
worst drop node                partitions    top SRAMs
setup, func                    +2.5 ps       +2.5 ps       SS
hold, func and shift           +5.8 ps       +5.8 ps       FF
hold, func and shift           +13.5 ps      +13.5 ps      SS
hold, func and shift           +11.4 ps      +11.4 ps      TT
clock slew                     45.35 ps      45.35 ps      TT
port skew                      35.0 ps       35.0 ps       SS
placed cells                   61,671        61,671
power                          177.4 mW      177.4 mW      TT
============================== ============= ============= ============

The partition's figures are signoff-9's: setup +6.6 ps, hold +0.02 ps, 37.0 mW. The mutant
check catches 93.3% of the 30 mutants and 85% of the 20 control mutants, with the five
survivors that ``doc/verification.rst`` explains (16, 22, 92, 93 and 99). The register check
still rests 2 of 27,057 compare points (``u_sched.slots_used[1]`` and ``[2]``) on 20,000
random cycles, as its note says.

Own checks
----------

16 passed, 0 failed. Flat timing passes (setup +2.5 ps at SS, hold +4.0 ps at FF in both
modes). Scan shift, the four-state reset, the SLVT share (18.4%, 11,327 of 61,671 cells), the
withdrawn macro, both floorplan checks, both clock reports and the views pass. The top's IR
estimate, with each partition's current drawn at its own vias, gives 1.83% VDD and 1.48% VSS
at the same two SRAMs.

The abstract refresh was seen to fail once before this run, on a copy of signoff-9's
``5_route.odb`` with a partition LEF whose topmost VDD strap was drawn 0.776 um short: it
reported that the pins differ, exited 1 and left the database unchanged. On the LEF with the
pieces it swapped the four copies, and run again on its own output it wrote nothing.

``runs/signoff.csv`` was written by this run and equals signoff-9's values, since it records no
drop figure. The hand-off views of both levels have their supply straps in pieces (the top's 80
M9 straps in 560 pieces at their M8 vias).
