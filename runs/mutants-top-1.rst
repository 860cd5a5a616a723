mutants-top-1: the Yosys reading of the top did not simulate like the RTL
=========================================================================

``signoff run signoff/loughor_svd.toml --only mutants`` first runs the bench on the RTL
as Yosys reads it, with no mutant on. That failed, while the same bench passed on the
RTL read by Verilator::

    bench: error at cycle 429296: matrix 0 word 0: wm_data f14eee3809f90132, expected f5c5f3a006f100d5
    bench: error at cycle 9548: join for matrix 1 names pass 0, the head is at pass 3

Diagnosis. Bisecting by module put the difference in ``svd_sched`` and ``svd_sched_turn``.
Five writes into a packed vector used a part-select at a variable offset
(``join_pass[west_slot*8+:8]``, ``job_p[build_step*COL_W+:COL_W]`` and three more). Yosys
writes each back as a shift into a wider field, printed as a part-select that is partly out
of range; Verilator reads such a select as zeros, so ``job_p`` and ``job_q`` kept only their
first entry and ``join_pass`` stayed 0. A synthesized netlist of the same construct
simulated correctly, so the netlist was not at fault.

Fix. Each write now sits in a loop with a constant offset and its own index compare
(commit 4318290). The partition's mutants then passed in 4 min (four survivors) and the
top's baseline passes in both readings. ``scripts/yosys_sim_check.py`` fails on any such
select in the Yosys reading and compares ``svd_sched`` in both readings over 50,000 random
cycles; on the old RTL it found the five selects and 138,772 mismatching outputs.
