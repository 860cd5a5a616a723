Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 30 ps setup uncertainty, from placement parasitics and ideal clocks unless a
row says otherwise. Hold, overflow and DRC are blank until a level is routed. Records of
the runs are in this folder, one file each.

=================== ========== ================= =========== ========== ============ ====== ======== ===== ================
run                 level      stage reached     WNS (ps)    TNS (ps)   hold (ps)    overfl DRC      util  cells
=================== ========== ================= =========== ========== ============ ====== ======== ===== ================
part-synth-1        partition  synthesis                                                                   47,348
part-place-3        partition  detailed place    +67.2       0                                       54.6% 42,330 placed
top-place-2         top        detailed place    -413.9      -58,056                                 76.3% 52,312 placed
mutants-top-1       top        mutants baseline  failed                                                    
ci-trial-1          both       CI, 36 min        see record
ci-trial-2          both       CI, 32 min        +67.2       0                                       54.6% 42,330 placed
=================== ========== ================= =========== ========== ============ ====== ======== ===== ================

Records:

* ``part-synth-1.rst``: first synthesis of the partition and the sizing parameter
* ``part-place-3.rst``: partition placement
* ``top-place-2.rst``: top placement and its timing misses
* ``mutants-top-1.rst``: the Yosys reading of the RTL did not simulate like the RTL
* ``ci-trial-1.rst``: the first runs of the CI script from a clean clone (both trials)
