top-place-2: top placement
==========================

The top was synthesized with the partition's Liberty views (from ``part-place-3``) and
placed with the four partitions as macros, on 4 threads. The top RTL is that of commit
1874820 (before the constant-offset writes of 4318290, which change no function).

=========================== ====================================
item                        value
=========================== ====================================
synthesized top-own cells   50,638
placed cells                52,312 (17.4% SLVT)
die                         1,010.12 x 126.92 um, top region 141.4 um wide
utilization                 76.3% (partitions counted as macros)
scan                        8,551 flops: chains 16 to 18 on clk, chain 19 (77 flops) on pclk
func WNS / TNS              -413.9 ps / -58,056 ps, 386 endpoints
shift WNS / TNS             +5,182 ps / 0
run time                    23.2 min
=========================== ====================================

Cause. 259 of the 386 failing endpoints are chain ports: ``svd_chain`` sits in the top
region, 430 to 500 um from the west and east edges, and the 500 ps port budget leaves
374 ps, while ``west_out_data[17]`` spends 703 ps in its buffered route. The other 127 are
inside ``svd_angle`` (126) and ``svd_sched`` (1). The top region also holds 50,600 cells
where 14,000 were planned, so cells spill into the north and south channels (picture
``loughor_svd_placed.png``), and 27 pins break the slew limit by up to 145 ps. pdngen
skipped 13 M5-M6 vias at the edges of the top's SRAM grid (PDN-0110).

Fix to come. The chain path needs a register stage next to each edge inside its four-cycle
pass-through (input register at the edge, transport register, lookup and add in the top
region, transport register, output register at the far edge), and the top region must be
sized for the real cell count. Neither is done; the item stays pending.
