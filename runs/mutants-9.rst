mutants-9: sign-off's mutant check with the new registers and tail chain checks
================================================================================

``signoff run signoff/loughor_svd.toml --only mutants -j 3`` ran at 96952e3 with its own output
folder, in 855 s. The draw is signoff-8's. Mutant 11 (``svd_regs``, ``apb_side`` at 0 in
``take``) is caught by ``registers``, whose core-side access in the ``pclk`` cycle after an
``ID`` access ends at once with ``pslverr`` under the mutant. Mutant 90 (``svd_sched``,
``loaded_take`` at 0 in the tail's ``join_arrived``) is caught by ``chain`` at the tail at slot
7's probe::

    PASS  mutants      2 of 2 items passed, 855 s
            note: survivor 16 (all): rtl/svd_load.sv:266: u_load.avail_one[1] stuck at 1
            note: survivor 22 (all): rtl/svd_recip.sv:39: u_recip.in_ready stuck at 1 in 'in_valid && in_ready', in the logic of u_recip.accept
            note: survivor 92 (control): rtl/part_ctrl.sv:301: u_part1.u_ctrl.array_busy stuck at 1
            note: survivor 93 (control): rtl/svd_sched_turn.sv:684: u_angle.u_angle.rst_n stuck at 0 in 'nulls[s] <= '0', in the logic of u_sched.u_turn.nulls
            note: survivor 99 (control): rtl/svd_load.sv:308: 'ready_now & same_part ? avail_two[next_part] : avail_one[next_part]' stuck at 1 in ...

93.3% of the 30 mutants and 85% of the 20 control mutants are caught. The five survivors are the
ones that ``doc/verification.rst`` explains (15, 21, 91, 92 and 98 there, from an earlier draw).

An earlier form of the tail check, at 5265684, probed only slot 0 and left mutant 90 alive
(signoff run at that commit, 329 s). The mutant cuts the join term of slot 7 alone, because
Yosys shares ``loaded_take && tail`` over the 16 slots' terms, so a source edit of all 16 terms
was caught where sign-off's mutant was not.

With the 16 probe agreements the tail run grows from 84,204 to 270,973 cycles, and the top
bench's 12 runs take 17.2 s of simulation in ``tb/run_bench.sh``.
