Design review
=============

The plan was given, with the requirements only, to readers who had no part in it, and each
worked concrete cases through it (R1 to R10). A second reading added S1 to S6, and the
closure of the protocol added A1. Every case that held is listed with its fix and the tests
or runs that cover it. Bench tests are the top-level testbench's runs, model tests are in
``model/test_model.py``, the protocol models are in ``protocol/``, and unit tests are those
of ``tb/shell/run.sh`` and ``tb/core/run.sh``.

==== ================================================== ======== ================================================== ============================================================
case failing case                                       severity fix                                                covered by
==== ================================================== ======== ================================================== ============================================================
R1   Two equal full-scale columns rotate by 45 degrees  blocking Load scales every part by 1/8 with rounding, so    model ``test_full_scale_bounds``,
     and one part grows to 42,426, past 16 bits. A               rotated parts stay below 23,170 and the chain norm ``test_partition_sum_width_check_fires_on_unscaled_data``,
     full-scale rank-1 matrix reaches a column norm              below 2**37.                                       bench ``+test=chain +case=full_scale`` and every run's
     near 2**43, past the 40-bit chain field.                                                                       saturation check
R2   With x' = c x - s y and y' = conj(s) x + c y,      serious  x' = c x + conj(sigma) y and y' = c y - sigma x,   model ``test_rotated_pairs_become_orthogonal``, exact output
     conj(x') y' is not zero for a complex gamma. Only           with sigma = sin(theta) e^(j phi).                 words in every bench run
     a real gamma is orthogonalized.
R3   At four or fewer active columns every pair of      serious  A column scoreboard holds an evaluation until the  bench ``+case=rank_deficient,sweep_limit``, scoreboard
     round k+1 shares a column with the last rotated             write-back drains. Odd n uses n rounds of (n-1)/2  assertions in ``part_ctrl``, model
     pair, so evaluation reads rows before rotation.             pairs.                                             ``test_circle_order_meets_every_pair_once``
     For odd n, n-1 rounds of n/2 pairs miss pairs.
R4   The pending macros have no bit mask. A full alpha  serious  The write buffer merges all four fields of an      ``protocol/pending.m``, unit test ``pending``, bench chain
     written alone rewrites the word that still holds            entry and writes its three words together. Lookups runs at the head and the tail
     the local beta before the partial beta is looked            bypass from it.
     up, so every chip gets a wrong full beta.
R5   A core reset of a middle chip loses partials on    blocking A restart word both ways drops every slot on every bench ``+test=core_reset``, ``+test=restart``,
     the valid-only links, and every turn waits                  chip. A turn watchdog of 8,192 cycles, and clock   ``protocol/chain.m``, unit tests ``sched_watchdog``,
     forever. A lost word hangs the chain the same way.          gates held open during reset.                      ``link_lost_word``
R6   ``presetn`` alone returns the chain position to    blocking Decision settings are core-domain flops that only  bench ``+test=apb_reset``, ``+test=core_reset``, unit test
     its reset value, and an APB access during core              ``rst_n`` clears. Core-side accesses during core   ``regs_tb``
     reset hangs the bus or completes while the logic            reset end at once with ``pslverr``.
     behind it is in reset.
R7   An odd active count stopped by the sweep limit     serious  The final pass measures every active column, the   model ``test_final_pass_with_odd_rank``, bench
     leaves the idle column's norm from before its last          idle one as the pair (c, c).                       ``+case=sweep_limit``
     rotation, so its output column is not unit norm.
R8   26,000 cells and eight macros over 176 x 104 um is serious  Macros in two rows of two facing pairs (about 87 x ``scripts/check_floorplan.py`` in CI
     47.7%, and at 52% the one-row macro layout no               84 um), partition about 158 x 107 um, die about
     longer fits.                                                764 x 127 um.
R9   Adding 3 and 2 mW to each macro on top of its      serious  Only the shortfall that clock gating leaves in the run part-signoff-3, each SRAM at its Liberty 3.11 mW
     Liberty power counted 217 mW of macro power and             workload is added.
     used most of the top's IR share.
R10  The chain window was taken as 4,096 cycles, but    minor    Text corrected. The window is about 3,690 cycles,  bench ``+test=workload`` at a 3,500-cycle round trip, figure
     the first sums leave about 150 cycles into a turn           5% over 3,500.                                     ``pair_step_cycles``
     and are needed a turn ahead.
S1   After a restart, chips whose estimators are at     serious  Both ports carry a frame start and a group number. bench ``+test=restart``, ``+test=workload``,
     different frames number matrices from different             After a restart the chips agree on a first group   ``protocol/chain.m``, unit tests ``link_crossed_sync``,
     groups and add their sums with no error.                    (sync east, start west), start is taken only while ``link_lost_start``, ``link_lost_restart``,
                                                                 syncing, the head has a start timeout, and a start ``link_late_start``, ``meet_run_cleared``
                                                                 after its frame or an unexpected word restarts.
S2   A sweep with swaps but no rotation is taken as     serious  Convergence needs a sweep with neither a rotation  model ``test_swap_without_rotation_does_not_converge``,
     convergence, although the swaps kept some pairs             nor a swap.                                        bench ``+case=swap_no_rotation``,
     from meeting.                                                                                                  ``+case=rank_deficient,sweep_limit``
S3   After a core reset in traffic the settings can be  serious  ``CTRL.RUN``, cleared by ``rst_n``. While it is 0  bench ``+test=registers``, ``+test=core_reset``, unit tests
     written only while no slot is loaded, but                   the estimator port is closed and the settings are  ``regs_tb``, ``meet_tb`` (``run_held``, ``run_position``)
     estimates keep arriving, so they are never                  writable, and setting it starts a restart.
     written.
S4   A restart cuts an output frame short, and the      serious  ``wm_first`` and ``wm_group`` mark each matrix,    bench ``+test=restart``, unit tests ``out_tb``, ``meet_tb``
     weight memory takes the next matrix's words as the          and the word on offer is held until taken.         (``out_restart_offer``, ``out_restart_taken``,
     rest of the old one.                                                                                           ``out_restart_last``)
S5   A loaded marker sent before a restart arrives      serious  After a restart a chip discards every received     ``protocol/chain.m``, bench ``+test=restart``, unit tests
     after it and lets a slot join before every chip             word but restart, sync and start for 4,096 cycles. ``chain``, ``meet_restart_and_word``
     has loaded it.
S6   A lost loaded marker leaves a slot out of every    serious  Loaded and join carry the matrix number, and the   ``protocol/chain.m``, bench ``+test=chain +position=1``,
     turn order. No turn waits, so the watchdog never            head repeats loaded on an 8,192-cycle timer until  which holds back a join for two repeats, unit test
     fires.                                                      join returns.                                      ``meet_load_and_marker``
A1   The chips of a chain agree on the first frame      blocking A setting ``LEAD`` (``CTRL[7:4]``, reset value 9,  bench ``+test=agreement`` at ``+rtt=3500`` as head,
     group after a restart with a lead of two frames             written only while ``RUN`` is 0). Each chip's own  middle, tail and single chip from reset through a
     (1,024 cycles at full estimator rate, as the                next group is its last seen group plus ``LEAD``.   restart in traffic, and ``+test=late_start`` with
     estimator runs after a restart), while the start            The rule is (``LEAD`` - 1) x F > T + S + 2, with F ``LEAD`` 2; link unit tests ``link_full_rate`` and
     word needs the chain's round trip (about 3,500              the shortest frame time (512 cycles), T the round  ``link_short_lead``; ``agree_tb``; chain models
     cycles) to return. Every agreement in a four-chip           trip and S the frame skew between chips, and the   ``chain2_timed``, ``chain3_timed`` and
     chain therefore ends in a restart.                          reset value covers every round trip below the      ``chain2_short_lead``
                                                                 quiet time.
==== ================================================== ======== ================================================== ============================================================
