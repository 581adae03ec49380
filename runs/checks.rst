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

The reset-order check (``make xcheck``, ``runs/reset_orders.rst``) was run
on faulty copies of the placed netlist and of the bench, kept outside the
repository, and once with a power-on bound below the rule.

===================================== ============================================= ================================================
check                                 bad input                                     result
===================================== ============================================= ================================================
control outputs known after reset     the reset term of ``readout_last``'s          ``readout_last`` unknown from core edge 4 in all
                                      register tied off (its AND gate input at 1)   six legal orders, ``make xcheck`` exits 2
quiet during a reset                  the reset term of ``readout_valid`` tied off  unknown at core edge 3 in every order, and 1 at
                                                                                    edge 3 of the core reset in ``core_reset``
data known while valid                the D input of ``readout_data[5]``'s register ``readout_data`` unknown in all six legal orders
                                      set to X
traffic after each reset              ``readout_ready`` held at 0 in the bench      "traffic did not come through" in five orders,
                                                                                    ``ring_reset`` stops at its time limit
excluded order finishes               ``core_early`` made to run past the limit     ``xcheck: failed: core_early(did not finish)``
                                                                                    while the six legal orders pass
power-on bound                        ``core_first`` with ``+bound=3``              readout and result outputs unknown, ``FAIL``
===================================== ============================================= ================================================
