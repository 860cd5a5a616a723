Registers and APB bridge
========================

``svd_regs`` is the node's APB3 slave. It runs on ``pclk``, answers the two APB-side
registers (``ID`` and ``CORE``) itself, and reaches the core-side registers through a
toggle bridge into the ``clk`` domain. The core-side register flops sit in the ``clk``
domain and drive the settings (``run``, ``position``, ``lead``, ``thresh``, ``null_level``,
``sweep_limit``) straight from flops. The register map is in :doc:`interface`.

Transfers
---------

The slave decodes the address in the setup phase, and ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are registers. An address is mapped when it is word aligned and lies in
0x000 to 0x028.

=============================================================== =========== ======== ==========
access                                                          wait states pslverr  read data
=============================================================== =========== ======== ==========
``ID``, ``CORE``                                                0           0        register
unmapped or unaligned address                                   0           1        0
core side, core out of reset                                    3           0        register
core side, core in reset                                        0           1        0
core side, request cut by a core reset                          1 to 3      1        0
setup phase in the first ``pclk`` cycle after ``presetn`` rises one more    as above as above
=============================================================== =========== ======== ==========

With zero wait states ``apb_pready`` is high in the first access cycle. A write to a
read-only register completes without error and changes nothing. ``apb_prdata`` is not
defined for writes. The APB side leaves reset at the second ``pclk`` edge after ``presetn``
rises. An access whose setup phase is the first ``pclk`` cycle after the rise is therefore
taken in its access phase, with 1 wait state for ``ID``, ``CORE`` and unmapped addresses and
4 for core-side registers.

Bridge
------

A core-side access is carried by a request toggle. At the end of the setup phase the APB
side inverts ``req_toggle`` and stores the register index, the direction and the write
data in flops that stay unchanged until the next request. The core side passes the toggle
through a ``sync_2ff``, and in the cycle after it sees a new value it performs the access,
loads the read data and a response error flag, and inverts its acknowledge. All three
change on the same ``clk`` edge. The acknowledge returns through a ``sync_2ff`` in the
``pclk`` domain, and the transfer completes when it equals ``req_toggle``.

========================================== ============================
step                                       time
========================================== ============================
request toggle, end of setup phase         ``pclk`` edge 0
core side access and acknowledge           within 4 ``clk`` cycles (3.6 ns)
acknowledge synchronized                   ``pclk`` edges 1 and 2
``apb_pready`` set                         ``pclk`` edge 3
transfer ends                              ``pclk`` edge 4
========================================== ============================

``apb_pready`` is therefore low for exactly three ``pclk`` cycles. The count is fixed as
long as the core side acknowledges within one ``pclk`` period, which needs a ``pclk``
period above four ``clk`` periods plus the synchronizer's setup. At 100 MHz against
1105.92 MHz the margin is about 6 ns, and the reset behaviour below rests on the same
ratio.

The request fields and the read data cross the domains without synchronizers. They are
stable for at least one destination cycle before they are used, so the constraints treat
them as bridge data paths rather than single-cycle paths.

Core-side registers
-------------------

``CTRL.RUN`` takes every write. ``CTRL.POSITION``, ``CTRL.LEAD``, ``THRESH``, ``NULL_LEVEL``
and ``SWEEP_LIMIT`` take a write only while ``RUN`` is 0 before the write, so writing ``CTRL``
with ``RUN`` = 0 while ``RUN`` is 1 clears ``RUN`` and keeps ``POSITION`` and ``LEAD``. Every
value of ``LEAD`` is stored as written, 0 included. A write of 0 to ``SWEEP_LIMIT`` stores 1,
and the register reads back 1.

The ``ERROR`` bits are set by one-cycle pulses from the core (``chain_error``,
``group_gap``, ``watchdog``) and cleared by writing 1. A pulse in the cycle of a clearing
write wins. ``STATUS`` bit 1 is ``ERROR`` bit 0. The other ``STATUS`` fields and
``RESTARTS``, ``MATRICES`` and ``LAST`` are read from the core's signals at the time of
the access.

Resets
------

Each reset is synchronized in its own domain by ``reset_sync`` (asynchronous assertion,
release on the second edge). Inside ``svd_regs`` the resets are synchronous. Every flop
that a reset clears takes it at one ``pclk`` or ``clk`` edge, so a reset that falls close to
an edge never splits a request or an answer across two edges.

====================== ============================ ==========================================
flops                  cleared by                   reset value
====================== ============================ ==========================================
APB port registers     ``presetn``                  0
request toggle and     ``presetn``, one ``pclk``    toggle 0, held request a read of ``ID``
held request           edge after the port
                       registers
core-side registers    ``rst_n``                    ``RUN`` 0, ``POSITION`` 0, ``LEAD`` 9,
                                                    ``THRESH`` 10, ``NULL_LEVEL`` 16,
                                                    ``SWEEP_LIMIT`` 10, ``ERROR`` 0
core side of the       ``rst_n``                    settle count 3, busy flag 1
bridge                 not reset                    toggle copy, acknowledge, read data,
                                                    error flag
====================== ============================ ==========================================

The toggle copy and the acknowledge hold through a core reset, and the read data and error
flag change only at an access, at a request taken while the core side settles, or when a
core reset comes within three ``clk`` cycles after an acknowledge. In that last case they
become read data 0 and error flag 1 together, at one edge, from a registered copy of the
reset. The ``pclk`` side samples them two ``pclk`` periods after the acknowledge at the
earliest, so it always reads one whole answer.

After a core reset the core side of the bridge copies the synchronized request toggle
into its acknowledge for three ``clk`` cycles without performing an access. Both sides
then hold the same toggle value, and a request that was open across the reset is
acknowledged with the error flag set instead of being carried out afterwards. The core
side also drives a busy flag while it is in reset and during these three cycles, plus one
cycle. The flag reaches the ``pclk`` domain through a ``sync_2ff`` and is the ``CORE``
register. Because it falls one ``clk`` cycle after the acknowledge settles, the APB side
never sees the core ready with a stale acknowledge.

A core-side access at the end of its setup phase completes at once with ``apb_pslverr``
when the busy flag is set or when the synchronized acknowledge differs from
``req_toggle`` (the trace of a core reset too short for the flag to catch). A request
that is open when the busy flag rises is ended with ``apb_pslverr`` in the next cycle.

Core reset alone
~~~~~~~~~~~~~~~~

The settings return to their reset values, so ``RUN`` is 0. The ``pclk`` side sees the
reset two ``pclk`` edges later. From then on ``CORE`` reads 1 and every core-side access
completes in its first access cycle with ``apb_pslverr`` and reads 0. A request that was
open ends with ``apb_pslverr``, unless the core side acknowledged it more than three ``clk``
cycles before the reset, in which case it may complete with its answer. A write that it
carried is never performed after the reset. An access that starts within two ``pclk`` cycles after the core reset ends can still
find the flag set and ends the same way. Once ``CORE`` reads 0 every access takes the
normal three wait states.

APB reset alone
~~~~~~~~~~~~~~~

The core keeps running with its settings, and nothing in the ``clk`` domain is reset.
The APB port registers clear at the next ``pclk`` edge, and the request toggle and held
request at the edge after it, so the toggle never changes while a held field can still
change. If ``req_toggle`` was 1, the core side takes its fall as one more request, with the
cleared fields: a read of ``ID``, which touches no core-side register. It acknowledges
within three ``clk`` cycles, while the APB reset is still held for at least one ``pclk``
cycle, so both toggles are 0 when it ends. An access whose setup phase is the first ``pclk`` cycle after ``presetn`` rises
therefore finds the bridge idle and takes the one extra wait state given under Transfers.
A request that was open when ``presetn`` came has already been carried out, because the
core side sees a toggle within three ``clk`` cycles and the APB side clears one ``pclk``
cycle after the toggle at the earliest.

Test mode
---------

With ``test_mode`` high both ``reset_sync`` outputs follow their input ports, so scan
drives every reset directly.
