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
merge loop report, SLVT share    final layout of 2a947b0, lane 3 at 25.9%      ``loop report: 1 items fail``, exit 1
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
floorplan and scan check,       placed DEF with spare group 5 removed         ``FAIL spare groups: 47 groups``, and
spare cells                                                                   ``FAIL spare reach``: 51 level finder
                                                                              registers up to 25.1 um from a group, exit 1
floorplan and scan check,       placed DEF with input A of                    ``FAIL spare inputs tied``, naming that pin,
spare cells                     ``spare_07_nand2x1_1`` disconnected           exit 1
scan shift bench writer         clock tree netlist with the clock pin of      ``1 scan flops are in no chain``, exit 1
                                ``spare_00_sdfhx1_0`` on a clock leaf net
spare list read-back, GDS       ``spares.txt`` with ``spare_10_nand2x1_1``    ``671 found``, ``FAIL spares: 1 of 672``,
                                one site (0.054 um) east                      exit 1
spare list read-back, netlist   ``spares.txt`` naming ``spare_20_invx2_99``   ``FAIL 1 of 672 listed spare cells are not
                                in place of ``spare_20_invx2_4``              in the netlist``, exit 1
hand-off manifest               an empty LEF and a stray file in the folder   both named, exit 1
hold census                     power table with the 766 rows of ``lane[3]``  ``766 cells and macros of the layout are not
                                and ``u_seg_store`` left out                  in the power table``, exit 1
hold census                     stage list that starts at the placed DEF      ``3576 hold cells are in no stage DEF``, exit 1
                                and stops at the tree
hold census                     SRAM power stated by the limits left out      ``power_mw: 67.7317 mW here, 87.7317 mW in the
                                                                              report``, exit 1
hold census, cell target        the release 1.1 layout (449 hold cells)       ``449 hold-repair cells, target at most 400``,
                                against a target of 400                       exit 1
slack drift table               endpoint slack file with a line of text       ``cannot read 'garbage line'``, exit 1
                                appended
ECO hold floor                  ECO run with no repair round on a routed      ``after the ECO: hold in slow, hold in fast,
                                database at +0.4 ps hold                      ...``, the stage fails
ECO 1 copy of the sources       RTL patch with one context line changed       ``Hunk #1 FAILED``, ``does not apply``, exit 1
                                (``ADDR_OVERRUNS`` at 0x16)
ECO 1 logic difference          RTL patch plus a register ``write_seen`` of   ``refused: the change adds registers
                                the ring writes, read at address 0x08         ['u_regs.write_seen']``, exit 1
ECO 1 layout stage floor        a plan whose new gates read the ring input    ``after the functional ECO: hold in slow,
                                ports past their hold cells                   hold in fast, ...`` (-9.0 ps), the stage fails
floorplan check, used spares    test edit with ``spare_43_invx2_4`` left out  ``FAIL spare inputs tied`` and ``FAIL spare
                                of its used list                              outputs unloaded``, naming its A and Y pins,
                                                                              exit 1
floorplan check, used spares    test edit with the spare flop left out of its ``spare inputs tied``, ``spare outputs
                                used list                                     unloaded``, ``spare flops`` and ``every flop
                                                                              on one chain`` fail, exit 1
floorplan check, used spares    used list giving pin B of                     ``FAIL used spares as listed``, ``B on
                                ``spare_43_nand2x1_1`` the net of its pin A   _011969_, listed _011970_``, exit 1
floorplan check, used spares    test edit with the spare flop on a clock leaf ``FAIL used spare flops``, ``behind the clock
                                behind the clock gate of ``u_status_rx``      gate``, exit 1
scan shift bench writer         the test edit's chain file with chain 7 one   ``1 scan flops are in no chain``, exit 1; a
                                flop short (``spare_43_sdfhx1_0`` left out)   bench written past that check ends in ``SCAN
                                                                              FAIL`` with 49322 wrong checks on chain 7
scan shift bench writer         release netlist with the test edit's chain    ``1 chained flops have their clock pin open
                                file                                          or tied``, exit 1
chain tracer                    release DEF with the QN of ``out[124]`` of    the scan input of ``out[123]`` ``is reached
                                ``u_status_rx`` moved onto the net of         twice``, 198 flops on no chain, exit 1 and
                                ``out[125]``                                  no chain file written
chain tracer                    release DEF with the last flop of chain 7     ``chain 7 ends after ... at no port, not at
                                cut from its port buffer                      scan_out[7]``, exit 1
chain tracer                    release DEF with ``spare_43_sdfhx1_0`` on a   ``1 scan flops are on no chain``, exit 1
                                clock leaf and left out of the chains
spare list read-back, netlist   used list giving pin B of                     ``FAIL spare_43_nand2x1_1/B on _011969_ in
                                ``spare_43_nand2x1_1`` the net of its pin A   the netlist, _011970_ in the used list``
spare list read-back, netlist   hand-off netlist of the test edit with pin SE ``FAIL spare_43_sdfhx1_0/SE on spare_43_low
                                of the spare flop on ``spare_43_low``         in the netlist, net717 in the used list``
spare list read-back, GDS       the test edit's ``spares.txt`` with           ``671 found``, and the cell ``differs from
                                ``spare_43_nand2x1_1`` one site (0.054 um)    the release list`` and is ``not where the
                                east                                          release has them``, exit 1
spare list read-back, GDS       the test edit's ``spares.txt`` without its    ``3 cells are marked used, and no used list
                                used list                                     is given``, exit 1
hand-off spare list             used list naming ``spare_43_invx2_4`` as an   ``1 used cells are no spare cell of that
                                INVx4                                         master in the DEF``, exit 1
ECO 2 mapping, reach            a cone of five NAND2s for the register file,  ``no free NAND2 within 20 um of (112.8,
                                where the two groups in reach hold four       130.1) for status_write_n, the nearest 24.8
                                                                              um away``, exit 1, no plan written
ECO 2 mapping, proof            the counter's loads of ``drop_valid`` sought  ``32 edited end points differ from the
                                12 levels deep, which missed the carry        patched netlist``, exit 1
                                chain's load
ECO 2 proof of the netlist      release 1.3's final netlist given as the      ``35 edited end points differ from the
                                edited one                                    patched netlist``, exit 1
ECO 2 mapping, clock leaf       the new flop's leaf taken from                the clock of ``u_regs.hyst[0]`` passes
                                ``u_regs.hyst[0]``, behind the ``HYST`` gate  ``u_regs.u_hyst_gate.u_icg``, ``so a new
                                (the stage's leaf search called alone)        sink there would be gated``
ECO 2 timing table              the edit's slacks against a hold floor of 12  ``2 misses, the edit is not committed``
                                ps                                            (``ring_out_data[27]`` at 11.4 ps, FF), exit 1
=============================== ============================================= ==============================================

The rows on used spare cells come from a test edit of the release 1.3
database, made outside the repository with the router's database commands.
In it ``spare_43_nand2x1_1`` and ``spare_43_invx2_4`` drive the D pin of
``u_ring.ring_out_data[33]``, and ``spare_43_sdfhx1_0`` joins chain 7 between
``u_regs.u_config_tx.u_ack_sync.q`` and that flop, on
``clknet_leaf_8_clk_ring`` and ``net717``. Its used list gives the net on
every signal pin of these three cells. With that list and the chains traced
from its DEF, the floorplan check passes all 44 items, ``make
scan-sim`` passes with 226 flops on chain 7, and the hand-off list, GDS and
netlist read-backs pass. The edit is not routed, so the router extracts no
parasitics from it: the GDS read-back ran on its streamed GDS with the
release's LEF, and the netlist read-back with the timing results of release
1.3.

On release 1.3 the changed checks still pass as before: the floorplan check
42 of 42, ``make scan-sim`` on the final netlist and
``scan_chains_cts.json``, ``make handoff-check`` into a scratch hand-off
(the spare list written there equals the frozen one byte for byte), and the
chain tracer, which writes ``scan_chains_cts.json`` again from the final DEF,
byte for byte.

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
control outputs known after reset     the reset term of the ``readout_last``        ``readout_last`` unknown from core edge 4 in all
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

The ``config_wait`` run (DR-14) releases six short core resets in the
configuration round in flight and reads ``STATUS`` at every ring edge of the
wait. Before the last two (windows 4 and 5) the command round is moved three
ring edges behind the configuration round. On the RTL as it stands every
marker in the wait is dropped ``NOT_READY`` and the run passes. We ran it
once on each copy below at the sign-off clock (``+test=config_wait
+period_ns=0.941``). The commands and the full messages are in
``tools/logs/config_wait_faults.log``.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Copy
     - Edit
     - Result
   * - wait removed
     - ``assign seg_ready = banks_ready;`` in ``pme_capture``
     - 4 errors, one for each reset, ``record 0, marker at edge 72 after the core
       reset, states hysteresis 16, the ring holds 40``, and the same in
       Verilator
   * - before the fix
     - the RTL of the parent of commit 9d20dc9
     - the same 4 errors
   * - ready from the banks
     - ``.seg_ready (banks_ready)`` at ``u_command``, and
       ``core_ready <= cleared;`` in ``pme_command``
     - 1 error, ``configuration window 1: STATUS reads 00000001 at ring edge
       7 after the rise, before the dropped marker``
   * - busy rule without ready
     - ``assign command_free = command == 2'd0;`` in ``pme_regs``
     - ``CLEAR_STATS at ring edge 5 after the rise, in the configuration
       wait, answered 1``
   * - ready held at 0
     - ``core_ready <= 1'b0;`` in ``pme_command``
     - ``STATUS reads 00000000 at ring edge 20 after the rise, past the
       configuration bound``
   * - command from the banks
     - ``.seg_ready (banks_ready)`` at ``u_command``, the rest as in ``rtl/``
     - windows 0 to 3 pass, 4 and 5 fail: ``configuration window 4: STATUS
       reads 00000001 at ring edge 7 after the rise, before the dropped
       marker`` and ``configuration window 5: CLEAR_STATS at ring edge 7
       after the rise, in the configuration wait, answered 1``, also at 0.85,
       0.9, 1.0 and 1.1 ns
   * - slow core clock
     - none, the RTL as it stands with ``+period_ns=1.25``
     - 2 of 6 resets miss the round, ``marker at edge 96 measured with 40,
       so the reset missed the configuration round``

The placement holds at core clocks of 0.85, 0.9, 0.941, 1.0 and 1.1 ns,
where all six resets land in the wait on the RTL, and the four of windows 0
to 3 on the copy without the wait. At 1.25 ns edge 72 comes after the configuration has crossed.

Windows 0 to 3 miss one fault: ``u_command`` fed from ``banks_ready`` with
the rest of the ready flag unchanged, as before commit 9d20dc9. The flag also
waits for a command bundle sent after the ring saw the core not ready. After
the long reset that aligns each window both bundles restart together and keep
a six-edge round in step, so after the short reset that bundle arrives with
the next configuration and ``STATUS`` reads the same as on the RTL. The
``STATUS`` reads separate the configuration wait from the bank clear only
with the marker at edge 96, because after the banks are clear the wait lasts
26 to 40 ns and the ring's copy of the flag lags by two ring edges.

Windows 4 and 5 hold a ``START_READOUT`` behind a stalled readout, which stops
the command round alone, and end the stall just after the second ring edge
past a configuration request. The core takes the command between edges 3 and
4, and from then on the command round requests three edges after the
configuration round. The bench reads this phase back from the first
``STATUS`` read that shows the command retired and fails on any other. With
C the configuration request edge, the short reset then runs as follows at
0.941 ns.

* The core acknowledges the configuration of C about 4 ns after C and keeps
  the acknowledge through the reset (``rst_core_n`` low from 10 to 14 ns).
* The core's flag falls at about 13 ns, so the ring's copy is 0 after edge
  C+2 and the command bundle loaded at C+3 carries it. The core has it
  about 4 ns later.
* The banks are clear at edge 72 after the rise, about 82 ns after C,
  between C+4 and C+5. A flag fed from the banks rises there, while the
  configuration crosses only in the round of C+6.
* A marker at the falling ring edge after C+5 is dropped ``NOT_READY``, and
  the frame at C+7 sees the ring's sample of C+5. Window 4 reads ``STATUS``
  there and window 5 writes ``CLEAR_STATS``. On the copy they see ready at
  1 and the command is executed. On the RTL they see 0 and busy, and
  ``STATUS.ready`` returns at ring edge 9 as in the other windows.

The marker of windows 4 and 5 is placed by the ring clock, so the two windows
hold from 0.85 to 1.1 ns. At 1.25 ns the banks clear after C+5, the copy's
``STATUS.ready`` returns at ring edge 8 instead of 9, past the edge that the
marker bounds, and the copy passes.

The interface names bit 0 of ``STATUS`` core ready and makes a command busy
while the ring's synchronized copy of the core's ready flag is 0, which
includes the configuration wait. It gives no latency for that copy after a
core reset, and the command round in the flag is not mentioned. The run
checks what the design implies: 0 from ring edge 3 after the rise to one edge
past a marker dropped ``NOT_READY``, 1 from ring edge 20 (the bound of edge 17
plus the synchronizer), and a single rise. ``STATUS.ready`` returned at ring
edge 8 or 9.

With the run in the bench, sign-off's mutants read 90.0% (27 of 30) and
95.0% in control logic (19 of 20), and coverage 99.49% of lines and 99.36%
of branches, against 99.3% and 99.1% before. Windows 4 and 5 change none of
these figures, and all 15 bench items pass with them.

Interface revision B
--------------------

The tests that ``eco/2-revision-b-bench.patch`` (commit 0254981, applied to
the sources in release 1.3) adds and changes were run
once on revision A's RTL: a copy of the sources with the bench patch alone,
through ``signoff run --only bench``. Ten of the twelve runs fail, the new
one among them. ``edge`` and ``overload`` pass, because they write ``HYST``
before they measure.

==================== ===========================================================================
run                  first error on revision A
==================== ===========================================================================
workload, flat,      ``record 0 states hysteresis 16, expected 8 or 8``
stats, backpressure,
framing
ring                 ``ID reads 504d4501, expected 504d4502``
core_reset,          ``dropped record 0 states hysteresis 16, expected 8 or 40``
config_wait
ring_reset           ``HYST at edge 4 after the ring reset reads 00000010, expected 00000008``
reset_hysteresis     ``ID after power-on reads 504d4501, expected 504d4502``; then ``HYST`` reads
                     0x10 at power-on, and reset case 0 has no crossing against 64 in its
                     golden file
==================== ===========================================================================

The same patch on revision B's RTL passes all twelve runs, and the locked
bench on revision B's RTL fails nine of eleven, on the ID and on the
hysteresis that records state.

Schedule run
------------

``make schedule`` (``tests/schedule/``) runs the full RTL, ring idle, with 14
segments of a 12-sample square wave (1,023 crossings each) at 352-cycle
spacing, measured at the port. Through hierarchical references it takes each
reread's finish (checked against its record) against the locked bench's
deadline, the acceptance two segments later, a miss at 0; and each clear's
end (``banks_ready``, which gates acceptance) against the next marker, a drop
below 0. On the RTL of 2aecd3e: ``FIGURE reread_margin 33``, as the workload
run's ``reread_slack``, ``FIGURE rearm_margin 25`` (30 cycles from the last
zero write to the first merge read), ``SCHEDULE PASS``. On the pipelined
RTL of cfd8af1 (one more detector stage and one more interpolator
stage): ``FIGURE reread_margin 34``, ``FIGURE rearm_margin 25``.
``make schedule-fault`` runs the bad inputs below, the copies made in
``build/``; each ends in ``SCHEDULE FAIL``, exit 1.

============================ ===============================================
bad input                    result
============================ ===============================================
``N_INTERP = 2``             12 rereads stopped, ``OVERRUN``, margin -1
``+spacing=351``             markers 1 to 13 dropped ``GAP``
clear tail 26 cycles longer  every second marker ``NOT_READY``, re-arm -1
============================ ===============================================

Crossing queue bench
--------------------

``make test-cross-queue`` sends 208 segments of 13 kinds (dense, sparse, flat,
on the levels, cut short, with void runs) through ``pme_cross`` and
``pme_cross_queue``, with gaps on ``rr_valid`` and ``iq_ready`` low in bursts
and long stretches. Every descriptor written and issued is compared whole and
in order with a reference of the crossing rule, by handshake alone, and the
queue's count must stay within its depth and follow the handshakes. On the
RTL of cfd8af1, with the detector's fifth stage, it passed with 102,914 of
168,843 cycles stalled (``cq_ready`` and ``rr_ready`` low) and each stage
valid in these:

======== ======== ======== ======== ======== ==========
s0       s1       s2       s3       s4       all five
91,873   88,982   87,513   95,321   102,914  77,934
======== ======== ======== ======== ======== ==========

The faulty copies below were first run on the four-stage detector of 2aecd3e
and again on cfd8af1, with the same lines (cycle 976 for the threshold).

* Threshold at ``DEPTH - 5``: ``BENCH FAIL cycle 1001: queue holds 13
  entries, depth 12 (15 errors)``, and the overwritten entries issued wrong.
* ``held_done`` without ``cq_ready``: ``BENCH FAIL queue input: cycle 16,
  segment 0 descriptor 24 is L90 fall j 58 ..., expected L10 rise j 52 ...``.
* The bench's list of stage flags is checked against the detector's source,
  so a stage added without it stops the run.

Void beats inside a segment are held to the RTL's own rule, and a void first
beat of a longer segment is not sent.
