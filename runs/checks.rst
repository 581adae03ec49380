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
hand-off SDC writer             committed SDC with one exception's reason     ``has no written reason``, exit 1
                                removed
hand-off SDC writer             timer's constraints with one crossing bound   an exception that the committed SDC does not
                                at 900 ps                                     give is named, exit 1
hand-off SDC writer             reference arrivals without those of           ``no arrival recorded at the reference pin``,
                                ``clk_ring``                                  exit 1
layout read-back                LEF with SIZE 212.112 BY 134.0                ``FAIL lef: box``, not the DEF's die, exit 1
Liberty read-back               model with one ``related_pin`` renamed        ``701 arcs of 702 timing groups``, FAIL
SDC read-back                   hand-off SDC with the ``sample_data`` -min    hold 11.5 ps against 31.5 ps with the
                                delays 20 ps low                              committed SDC, FAIL
SPEF read-back                  SPEF without the net of ``result_data[0]``    ``leaves out ... which drives loads``, exit 1
hand-off manifest               an empty LEF and a stray file in the folder   both named, exit 1
=============================== ============================================= ==============================================

Two planted bench faults were not caught where first planted: a missing
measurement in the ``stats`` run, which can only bound where a clear falls
(the ``workload`` and ``backpressure`` runs catch it), and a stricter quiet
window after a ring reset, which the RTL already meets.

The unit bench also failed on the real ``pme_stats`` once, before a fix: its
snapshot outputs changed a cycle before ``snap_valid``.

The directed tests of the second reading (DR-12 to DR-15) were run on the
RTL as it stood and on faulty copies of RTL units.

====================================== ============================================= ================================================
test                                   bad input                                     result
====================================== ============================================= ================================================
cut segments (``framing``)             no clear after a cut, a clear that leaves     wrong base level (``B = 896, expected 1408``),
                                       one count in bin 3, the cutting marker        wrong flags, ``DROPS rose by 1``
                                       forced to ``NOT_READY``, ``SHORT`` left out
                                       of ``DROPS``
samples on a level (``edge``)          threshold compares in ``pme_cross`` made      only the two new golden segments fail
                                       non-strict
configuration wait (``core_reset``)    the RTL before commit 9d20dc9                 4 of 10 segments at edge 72 measured with
                                                                                     hysteresis 16 while the ring holds 40
full result buffer (``backpressure``)  ``LOST`` never set, ``LOST_RECORDS``          each caught, for instance ``stream stopped 2
                                       without drops, three records of room,         words into a record``
                                       two-word records
long marker burst (``backpressure``)   bit 13 of ``SEGMENTS`` stuck at 0, the        ``SEGMENTS reads 858, expected 9050``, and
                                       same in ``DROPS`` and ``LOST_RECORDS``, a     ``SEGMENTS bit 13 is never set`` for the
                                       burst of 20,000 markers                       short burst
model framing                          the configuration wait left out               3 tests fail
====================================== ============================================= ================================================
