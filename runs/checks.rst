Own checks seen to fail
=======================

Every check that the project writes was run once on a bad input and failed
there. The bad inputs were made in copies under ``build/`` and are not
committed.

=============================== ============================================= ==============================================
check                           bad input                                     result
=============================== ============================================= ==============================================
floorplan and scan check        placed DEF with two sample pins swapped       ``FAIL south pins``, exit 1
floorplan and scan check        chain file with two flops swapped             ``chains traced`` fails
floorplan and scan check        top routing layer set to M8                   ``settings routing layers`` fails
merge loop report               clock at 700 ps                               four lanes negative, exit 1
constraint log check            SDC naming ``sample_firstx``                  synthesis, placement and ``signoff --early``
                                                                              all fail
equivalence                     netlist with one AND2 turned into an OR2      not proved, exit 1
``make early``                  no placed DEF                                 stops with a message
power grid gate                 M4 to M5 connection of the macros removed     floorplan stage fails
scan swap                       netlist with a flop that has no scan twin     refused
``.ci/run``                     a failing step                                non-zero exit, ``1 passed, 1 failed``
model tests                     ties to the upper bin, the turning pair in    at least one test fails for each
                                place of the straddling pair, a 17-bit wrap,
                                a gap of 95, ready from edge 71, rounding,
                                and five more
golden case check               one word of a case file changed               ``--check`` returns 1
``pme_stats`` unit bench        five faults in a stand-in unit                ``BENCH FAIL`` for each
top-level bench                 16 wrong expectations planted in a copy       each caught by the run it concerns
=============================== ============================================= ==============================================

Two planted bench faults were not caught where first planted: a missing
measurement in the ``stats`` run, which can only bound where a clear falls
(the ``workload`` and ``backpressure`` runs catch it), and a stricter quiet
window after a ring reset, which the RTL already meets.

The unit bench also failed on the real ``pme_stats`` once, before a fix: its
snapshot outputs changed a cycle before ``snap_valid``.
