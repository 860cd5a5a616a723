release-1.0: make signoff at the release commit
===============================================

``make signoff FLOW_CORES=12`` ran at 580cf56 (RTL c262d83) from a clean clone with the
specification's locked limits beside it, on a new machine with an empty build folder. It started
at 18:24 and ended after 219 minutes with exit 2. The partition gave SIGNOFF PASS, the top
SIGNOFF FAIL, and 13 of the 16 own checks passed. ``runs/signoff.csv`` is the file that this
run's ``--record`` wrote, committed from the clone. The SRAMs' timing views are typical only,
so every slack and power figure below that touches them is an estimate.

Verdicts
--------

::

    SIGNOFF PASS svd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL loughor_svd (not signed off): 25 passed; failed: grid, electrical; open: ir, slack;
      not applicable: frozen, antenna, rebuilt, faults, record

The top's misses are these.

============ ==================================================================================
check        what the command reported
============ ==================================================================================
grid         1,792 supply pins on no net, of 896 clock buffers (``clkbuf_0_u_out/g_entry[23].entry_clk``
             and the rest of the tree)
electrical   ``nothing fails under the pending row loughor_svd:electrical: remove the row``, so the
             slew, capacitance and fanout items pass at every corner
slack        hold at FF -12.7 ps in both modes, ``east_in_data[62]`` to
             ``u_east_port/word_kind[5]``, 36 of 17,927 endpoints, TNS -98.7 ps
ir           not run: the current of the same 896 buffers cannot be counted without supply nets
============ ==================================================================================

The clock tree's buffers are held dont_touch through the repairs (top-route-5), and
``global_connect`` skips a dont_touch cell (``ODB-0383`` in the final stage's log), so those
buffers were never tied to VDD and VSS in the database. The cells abut the rows' rails in the
GDS, and LVS and DRC passed, but the database, the supply netlist of the views and the grid and
IR checks see them unconnected. ``flow/common/supply_connect.tcl`` now lifts the hold while the
supplies are tied and fails on any supply pin left on no net. On a copy of this run's routed top
it tied all 896 (0 pins left), and with the hold kept it stopped on 1,792 pins.

Timing
------

================================ ============== ============== ==============
top, extracted, 5% OCV             release-2      start 1        release 1.0
================================ ============== ============== ==============
global route, setup SS             -143.8 ps      -17.5 ps       -17.5 ps
routed before the swaps, SS        -83.2 ps       -65.7 ps       -65.7 ps
after the setup swaps, SS          -51.3 ps       +1.1 ps        +1.1 ps
after the hold pass, SS                           -30.0 ps       +1.1 ps (no swap)
sign-off setup, SS                 -51.3 ps                      +1.1 ps
sign-off hold, SS                  -12.4 ps                      +7.6 ps
sign-off hold, TT                  -7.0 ps                       +6.1 ps
sign-off hold, FF                  -5.3 ps                       -12.7 ps
================================ ============== ============== ==============

Setup passes at every corner and mode, worst at SS from
``u_pending/g_field[0].local_held[14]`` to ``u_chain/add_word[36]``. The threshold ECO's hold
pass found no cell in this run (a fault fixed after it, vt-eco-hold-1), so the hold ECO took all
of the hold misses. It found 97 endpoints under 5 ps and gave 62 of them a delay cell, at most
1.89 um from their loads; its first attempt routed the 124 nets again in 16 minutes with no
marker. The 35 endpoints it left keep under 40 ps of setup. The worst of them are the east chain
port's input paths into ``u_east_port/word_kind``, which already carry six hold buffers from the
global-route repair and are 12.7 ps short of hold at FF.

The top's detailed route took 32 minutes 11 seconds on 12 threads with no marker after iteration
6, as in the first start (release-1.0-start-1), against 177 minutes in release-2.

Own checks
----------

======================== ====== ================================================================
check                    result figure
======================== ====== ================================================================
reset                    PASS   23 control outputs known 20 cycles after reset
build                    PASS   both levels to GDS, 177 minutes
SLVT share               PASS   partition 28.9%, top 17.9%
withdrawn macro          PASS
floorplan, partition     PASS
floorplan, top           FAIL   5 port registers outside the top region
scan shift               PASS   partition and top, 4 chains each (top 2,793, 2,793, 2,792, 77)
views                    PASS   24 files in the manifest
clock report, partition  PASS
clock report, top        PASS   port registers within +31.3 ps (SS) and +25.2 ps (FF) of the mean
IR estimate, top         PASS   1.73% VDD, 1.51% VSS (each partition by its own profile)
flat timing              FAIL   hold at FF -34.9 ps, TNS -3.15 ns, both modes; setup SS +1.1 ps
======================== ====== ================================================================

The five registers outside the top region (``out_data_q[114]``, ``[124]``, ``[99]``,
``sum_data_q[10]``, ``[15]``) sit at x 360.7 to 361.3 um, y 8.1 to 9.5 um, in the south channel
beside ``u_part1``, a few microns west of the region. Nothing keeps the top's own logic inside its
region, and the placer moved them toward their loads in ``u_part1``.

Flat timing misses hold by more than the top does on the same path (``east_in_data[62]`` to
``u_east_port/word_kind[5]``): flat, the register nearest the mean arrival is
``u_part0/u_array/prod_carry[203]``, clocked at 384.2 ps at FF, so the input's minimum delay is
taken from a later reference than in the top's own run (flat-trace-1 found the same cause).

The views' manifest lists GDS, LEF, Liberty at slow, typ and fast, netlists with and without
supplies, SPEF at each corner and the SDC of each mode for both levels. The top's supply
netlist leaves the 896 clock buffers' supply pins open, as its database did.

Not run or not checked
----------------------

The sign-off IR check did not run (the buffers above). The top was not signed off. The fixes
after this run (the hold pass, the supply ties) have not been through a ``make signoff``.
