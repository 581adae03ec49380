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
marker in the wait is dropped ``NOT_READY`` and the run passes, at 0.833 ns
in the simulator and in Verilator.

We first ran it once on each copy below at 0.941 ns, the core clock of the
earlier releases (``+test=config_wait +period_ns=0.941``). Those runs had
windows 0 to 3 alone on the RTL of the time, whose core copy of ``HYST``
reset to 16, and windows 4 and 5 followed on ``command from the banks``.
For the 1.2 GHz grade each copy was made again from the frozen RTL and run
with all six windows at ``+period_ns=0.833``, where a ring cycle holds 24
core cycles in place of 21. The commands and messages are in
``tools/logs/config_wait_faults.log`` (0.941 ns) and
``tools/logs/config_wait_faults_833.log`` (0.833 ns).

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - Copy
     - Edit
     - Result at 0.833 ns, six windows
     - Result at 0.941 ns, as first run
   * - wait removed
     - ``assign seg_ready = banks_ready;`` in ``pme_capture``
     - 14 errors in all six windows, ``record 0, marker at edge 72 after the
       core reset, states hysteresis 8, the ring holds 40`` (edge 96 in window
       1, 118 in windows 4 and 5), and in window 5 ``CLEAR_STATS at ring edge
       7 after the rise, in the configuration wait, answered 1``, the same in
       Verilator
     - 4 errors, one for each reset, ``record 0, marker at edge 72 after the
       core reset, states hysteresis 16, the ring holds 40``, and the same in
       Verilator
   * - before the fix
     - the RTL change of commit 9d20dc9 taken back (at 0.941 ns the RTL of
       its parent)
     - the same 14 errors
     - the same 4 errors
   * - ready from the banks
     - ``.seg_ready (banks_ready)`` at ``u_command``, and
       ``core_ready <= cleared;`` in ``pme_command``
     - 12 errors in windows 1, 4 and 5, first ``configuration window 1:
       STATUS reads 00000009 at ring edge 6 after the rise, before the
       dropped marker``
     - 1 error, ``configuration window 1: STATUS reads 00000001 at ring edge
       7 after the rise, before the dropped marker``
   * - busy rule without ready
     - ``assign command_free = command == 2'd0;`` in ``pme_regs``
     - 60 errors in windows 0 to 4, first ``CLEAR_STATS at ring edge 5
       after the rise, in the configuration wait, answered 1``
     - ``CLEAR_STATS at ring edge 5 after the rise, in the configuration
       wait, answered 1``
   * - ready held at 0
     - ``core_ready <= 1'b0;`` in ``pme_command``
     - 50 errors in all six windows, ``STATUS reads 00000008 at ring edge 20
       after the rise, past the configuration bound``, and ``STATUS.ready
       still 0 after the long reset`` before windows 4 and 5
     - ``STATUS reads 00000000 at ring edge 20 after the rise, past the
       configuration bound``
   * - command from the banks
     - ``.seg_ready (banks_ready)`` at ``u_command``, the rest as in ``rtl/``
     - windows 0 to 3 pass, 4 and 5 fail (11 errors): ``configuration window
       4: STATUS reads 00000009 at ring edge 6 after the rise, before the
       dropped marker``, the same at edge 7, and in window 5 ``STATUS`` at
       edge 6 and ``CLEAR_STATS at ring edge 7 after the rise, in the
       configuration wait, answered 1``, the same at 0.75, 0.8 and 0.85 ns
     - windows 0 to 3 pass, 4 and 5 fail: ``configuration window 4: STATUS
       reads 00000001 at ring edge 7 after the rise, before the dropped
       marker`` and ``configuration window 5: CLEAR_STATS at ring edge 7
       after the rise, in the configuration wait, answered 1``, also at 0.85,
       0.9, 1.0 and 1.1 ns
   * - slow core clock
     - none, the RTL as it stands with ``+period_ns=1.25``
     - run at 1.25 ns on the frozen RTL, the same 2 errors in windows 1 and
       3, and windows 4 and 5 pass with the marker at edge 78
     - 2 of 6 resets miss the round, ``marker at edge 96 measured with 40,
       so the reset missed the configuration round``

A second pass of the new copies at 0.941 ns fails the same windows as at
0.833 ns, with 14, 14, 10, 63, 50 and 9 errors. In the two copies whose flag
skips the configuration, the flag reaches the ring one edge later at 0.941
ns, so ``STATUS`` at ring edge 6 passes in every window and window 4 fails
on the read at edge 7 alone. ``busy rule without ready`` fails window 4 at
0.941 ns on ``STATUS`` at ring edge 3 alone, while at 0.833 ns the
``CLEAR_STATS`` at ring edge 5 of that window is executed as well.
``STATUS`` now has bit 3 (``rejected``, set by a busy ``CLEAR_STATS``),
which the RTL of the first runs did not have.

The slow-clock row still makes sense as the far end of the windows'
placement, though the grade now runs faster than 0.941 ns. We also ran the
RTL and the copies ``wait removed`` and ``command from the banks`` at 0.75
and 0.8 ns, beyond the grade, for the other end.

The placement holds at core clocks from 0.75 to 1.1 ns (0.75, 0.8, 0.833,
0.85, 0.9, 0.941, 1.0 and 1.1 ns), where all six resets land in the wait on
the RTL, and every window fails on the copy without the wait. At 1.25 ns
edge 72 comes after the configuration has crossed.

Windows 0 to 3 miss one fault: ``u_command`` fed from ``banks_ready`` with
the rest of the ready flag unchanged, as before commit 9d20dc9. The flag also
waits for a command bundle sent after the ring saw the core not ready. After
the long reset that aligns each window both bundles restart together and keep
a six-edge round in step, so after the short reset that bundle arrives with
the next configuration and ``STATUS`` reads the same as on the RTL. The
``STATUS`` reads separate the configuration wait from the bank clear only
with the marker at edge 96, because after the banks are clear the wait lasts
36 to 49 ns at 0.833 ns (25 to 40 ns at 0.941 ns) and the ring's copy of the
flag lags by two ring edges.

Windows 4 and 5 hold a ``START_READOUT`` behind a stalled readout, which stops
the command round alone, and end the stall just after the second ring edge
past a configuration request. The core takes the command between edges 3 and
4, and from then on the command round requests three edges after the
configuration round. The bench reads this phase back from the first
``STATUS`` read that shows the command retired and fails on any other. With
C the configuration request edge, the short reset then runs as follows at
0.833 ns.

* The core acknowledges the configuration of C about 3 ns after C and keeps
  the acknowledge through the reset (``rst_core_n`` low from about 10 to 14
  ns).
* The core's flag falls at about 13 ns, so the ring's copy is 0 after edge
  C+2 and the command bundle loaded at C+3 carries it. The core has it
  about 3 ns later.
* The banks are clear at edge 72 after the rise, about 73 ns after C,
  between C+3 and C+4. At 0.941 ns this was about 82 ns, between C+4 and
  C+5. A flag fed from the banks rises there, while the configuration
  crosses only in the round of C+6, about 122 ns after C.
* The ring samples the copy's flag at C+4 (C+5 at 0.941 ns). A marker at the
  falling ring edge after C+5 (edge 118 after the rise, 104 or 105 at 0.941
  ns) is dropped ``NOT_READY``, and the frames at C+6 and C+7 see the ring's
  samples of C+4 and C+5. Window 4 reads ``STATUS`` at both, and window 5
  reads it at C+6 and writes ``CLEAR_STATS`` at C+7. On the copy they see
  ready at 1 and the command is executed, at 0.941 ns from C+7 only. On the
  RTL they see 0 and busy, and ``STATUS.ready`` returns at ring edge 9 as in
  the other windows.

The marker of windows 4 and 5 is placed by the ring clock, so the two windows
hold from 0.75 to 1.1 ns, with the marker at edge 132 at 0.75 ns and at edge
89 at 1.1 ns. The copy's ``STATUS.ready`` returns at ring edge 6 at 0.85 ns
and faster, and at edge 7 or 8 from 0.9 ns. At 1.25 ns the banks clear after
C+5, the copy's ``STATUS.ready`` returns at ring edge 8 instead of 9, past
the edge that the marker bounds, and the copy passes.

The interface names bit 0 of ``STATUS`` core ready and makes a command busy
while the ring's synchronized copy of the core's ready flag is 0, which
includes the configuration wait. It gives no latency for that copy after a
core reset, and the command round in the flag is not mentioned. The run
checks what the design implies: 0 from ring edge 3 after the rise to one edge
past a marker dropped ``NOT_READY``, 1 from ring edge 20 (the bound of edge 17
plus the synchronizer), and a single rise. ``STATUS.ready`` returned at ring
edge 8 or 9 at both clocks.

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

Mutant survivors of release 2.0
-------------------------------

A sign-off run of the frozen RTL (``--only lock,design,bench,coverage,mutants``
on ``pme_1200``) caught 28 of 30 mutants in the main draw
(93.3%) and 19 of 20 in the control draw (95%). Three survived, as
``mutants/mutants.csv`` gives them::

  8,all,survived,,"rtl/pme_bundle_tx.sv:37: u_status_tx.settle[7] inverted (Yosys's $dff, pin Q, bit 7 of 8)"
  21,all,survived,,"bit 1 of the value after 'slot_killed[kill_slot] <= 1'b1;' stuck at 0 in 'and',
     in the logic of u_seg_store.slot_killed (Yosys's $and, pin A, bit 1 of 2)"
  108,control,survived,,"rtl/pme_level.sv:112: interp[0].u_interp.rst stuck at 0 as the condition of
     'if (rst) begin', in the logic of u_level.total_valid"

The idle bank reads of earlier draws are not among them. The check now sets
such mutants aside by its own rule (19 and 104 in this draw), so the list has
three survivors and not four.

We answer them with a bench of our own, ``tests/survivors/pme_survivors_tb.sv``
(``make test-survivors``), which runs the full RTL at 833 ps and 20 ns in
three runs, each of them under a second of simulation. Each mutant is kept
as a patch of the RTL beside it, and a make target applies it to a copy in
``build/``.

====== ======================== ====================================== ====================================
mutant place                    change                                 answer
====== ======================== ====================================== ====================================
8      ``pme_bundle_tx.sv:37``, bit 7 of the 8-bit settle counter      ``status_copy`` fails on it (copies
       ``u_status_tx``          inverted at its output                 11 ring cycles apart, the design's
                                                                       round is at most 8), killed by
                                                                       ``make test-survivor-8``
21     ``pme_seg_store.sv``,    every ``lev_valid`` also clears        written case below, no legal
       ``slot_killed``          ``slot_killed[1]``                     stimulus reaches it; ``buffer_kill``
                                                                       passes on it
108    ``pme_level.sv:112``,    ``total_valid`` loses its reset        written case below, no output
       ``u_level``                                                     differs; ``level_reset`` passes on it
                                                                       with the clean RTL's outputs
====== ======================== ====================================== ====================================

The locked bench ``tb/pme_tb.sv`` does not change, and sign-off counts only
its runs and those of an extra bench in its configuration. These tests
therefore leave sign-off's mutant figures as they are (93.3% and 95%).

Runs of the bench
~~~~~~~~~~~~~~~~~

On the RTL, ``make test-survivors`` passes all three runs:

* ``level_reset``: 21 core resets, each landing in the level walk of a
  measured segment, with the first reset edge 4 to 84 edges after the
  segment's last beat in steps of 4, and the pin sampled low at 4, 3 and 5
  edges in turn. Three edges is what the minimum pulse of 4 cycles gives when
  both its edges meet the synchronizer's sampling window. The port brings
  beats at edges 1 to 3 after the rise and a marker at edge 4, and the ring
  reads ``STATUS`` at every ring cycle through the reset. Each case checks
  ``result_valid`` and ``readout_valid`` at 0 from edge 3 after the fall to
  the end of the reset, ``STATUS.ready`` at 0 at ring edges 4 and 5 after the
  fall and at 1 from ring edge 21 after the rise with one rise between, the
  marker at edge 4 dropped as sequence 0 with ``NOT_READY``, and the next
  segment measured whole as sequence 1 with the ring's hysteresis of 5.
  ``pair_valid`` was high at the first reset edge in 16 of the 21 resets,
  which the run requires for at least half of them.
* ``status_copy``: 240 markers 24 core cycles apart, each a record, while the
  ring reads ``SEGMENTS`` at every ring cycle. All 34 copies timed came 7
  ring cycles after the one before, and the last read equals the 240 records.
* ``buffer_kill``: 16 segments of noise at hysteresis 0 at 352-cycle spacing,
  every fifth cut short after 100 beats. 9 rereads stopped at their deadline,
  5 of them of buffer B, and every record's levels, flags and counts agree
  with the reference model.

Every run prints a digest of all result words and ring answers with the edge
of each, and the survival targets hold the mutant copy to the clean RTL's
digest.

================================ ============== ======================================================
target                           copy           result
================================ ============== ======================================================
``make test-survivor-8``         mutant 8       ``status_copy`` fails: of 22 copies timed, 5 came 10
                                                and 17 came 11 ring cycles after the one before, exit 1
``make test-survivor-108``       mutant 108     ``level_reset`` passes with digest ``d277bb9d71971bc6``,
                                                as on the RTL; ``total_valid`` was high after the first
                                                reset edge in 16 resets
``make test-survivor-21``        mutant 21      ``buffer_kill`` passes with digest ``dd7401c74b1b5037``,
                                                as on the RTL
``make test-survivor-faults``    every valid    ``level_reset`` fails at case 16 (first reset edge 68):
                                 bit of         a third record after the reset, exit 1
                                 ``u_level``
                                 unreset
``make test-survivor-faults``    kills never    ``buffer_kill`` fails: ``1 records for 16 markers``,
                                 marked         exit 1
================================ ============== ======================================================

We also ran the three runs on sign-off's own mutated netlist of the block,
with no mutant and with mutants 8, 21 and 108 switched on
(``tools/logs/survivors.log``). With no mutant each run gives the RTL's
digest. Mutant 8 fails ``status_copy`` with the same lines as the patched
copy, and mutants 21 and 108 give the RTL's digests in all three runs, so the
patches make the changes that sign-off drew. The digest comparison failed
once as it should, on a scratch copy that states the reread cycles one
higher, which ``level_reset`` does not check.

Mutant 8, the status settle counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_status_tx`` has ``GUARD = 127``, so ``settle`` is ``$clog2(129) = 8``
bits wide and loads 127 (``0x7F``) in reset. ``settled`` is ``settle == 0``,
and ``loaded = !rst && settled && !req && !ack_sync`` starts each copy of the
four counters to the ring. With bit 7 inverted at the register's output the
counter reads ``0xFF`` after the reset, and each edge stores the reading less
one, whose top bit then reads inverted. The low seven bits count down from
127 while bit 7 alternates, so the reading is 0 at the 127th edge after the
reset, as on the RTL, and the first copy after a core reset leaves at the
same edge. The hold path then stores 0, which reads ``0x80``, and the count
begins again: ``settled`` is 1 for one cycle in 129.

A handshake round is at most 145 ns: the ring captures a request by its third
ring edge and acknowledges at the fourth (80 ns), the core drops the request
at its third edge after that (2.5 ns), the ring drops the acknowledge at its
third edge (60 ns), and the core may load again at its third edge (2.5 ns).
Captures are therefore at most 8 ring cycles apart on the RTL, and 7 was
measured. The mutant loads only when its pulse meets a finished round, every
258 core cycles (215 ns), so its copies come 10 or 11 ring cycles apart.

Legal stimulus reaches this mutant, since a ``SEGMENTS`` read returns a
different copy at many ring edges, but it breaks no rule of the interface:
copies at least every 16 ring cycles, and the cleared counters from ring edge
12 after a core reset. ``status_copy`` kills it by holding the copies to the
design's round of 8 ring cycles, which the interface does not state, beside
the interface's 16.

Mutant 108, the level finder's ``total_valid``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``pme_level`` the lane sum pipeline is ``rdata_valid``, ``pair_valid``,
``total_valid``, each reset by ``rst`` and otherwise loaded from the stage
before, and ``word_valid``, reset alone, is the only reader of
``total_valid``. The mutant loads ``total_valid`` from ``pair_valid`` at
every edge, in reset too. ``rst`` is ``u_core_reset.rst``: with ``test_mode``
at 0 it equals ``rst_q``, which is ``!released`` one edge late, and
``released`` is the pin behind the two flops of ``pme_sync``. If the first
flop samples the pin low at edges 1 to n after the fall, the registers see
the reset at edges 4 to n + 3. A pin low for at least 4 cycles gives n of at
least 3, even when both of its edges fall in the sampling window.

* Edge 4, the first reset edge. Both designs clear ``rdata_valid``,
  ``pair_valid`` and ``word_valid``, and the walker takes ``WALK_WORDS``
  with ``walk_measure`` and ``scan_ren`` at 0. The RTL clears
  ``total_valid``, and the mutant loads the old ``pair_valid``, which is 1
  when the walk of a measured segment was reading words (first reset edge 7
  to 70 after the last beat). This is the only register that differs.
* Edge 5, still in reset. ``word_valid`` is cleared in both, so the stray
  bit is not taken. The mutant's ``total_valid`` loads ``pair_valid``, 0
  since edge 4, and equals the RTL's.
* From edge 5 every register of the two designs is equal, and their next
  state functions are the same, so no output ever differs.

A difference needs a reset of a single edge: a pin low at fewer than 2 edges,
which the interface forbids, or a change of ``test_mode`` in functional use.
After power-on the interface judges no output before the core has clocked 4
reset edges. ``level_reset`` confirms the case: the stray ``total_valid`` came
in 16 of its 21 resets, and the outputs were the RTL's at every edge.

Mutant 21, a kill of buffer B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``pme_seg_store`` the mutant forces bit 1 of ``slot_killed`` to 0 in the
value that ``lev_valid`` writes. It differs from the RTL only at an edge with
``lev_valid`` at 1, ``lev_ctx[28]`` at 0 (a segment of buffer A) and
``slot_killed[1]`` at 1 after the edge on the RTL. No legal stimulus gives
that edge.

* ``slot_killed[1]`` is set only at the edge after ``kill``, which is
  ``seg_start && slot_pending[1]`` with ``seg_ctx[28]`` at 1: one edge after
  ``pme_capture`` accepts a marker of buffer B. It is cleared at ``rr_end``
  with ``head`` at 1.
* ``lev_valid`` for a segment rises at a fixed time. ``seg_end`` comes 2
  edges after the segment's last beat P at the port, the walker leaves
  ``WALK_IDLE`` at the next edge and reads 64 words, and ``lev_valid`` is
  set at edge P + 75 (``banks_ready`` at P + 72). Only a segment of 256
  beats has one.
* ``pme_capture`` accepts a marker only with ``idle_cycles`` (7 bits,
  saturating at 96, cleared by any beat) at 96 and no segment open. The
  first marker accepted after an A segment's last beat comes at P + 97 or
  later, and the kill it makes is at P + 99 or later, after that segment's
  ``lev_valid``. The next A segment is accepted at least 97 edges after that
  B marker, and its ``lev_valid`` comes 255 + 75 edges after that, so at
  least 425 edges after the kill.
* A kill of B with ``head`` at 1 loads the void last beat at once
  (``void_load``), and ``rr_end`` follows at the first edge with
  ``rr_ready``. ``rr_ready`` is ``held_done``, and ``pme_assemble`` holds
  ``space`` at 1 outside reset, so the queue (12 entries, ``cq_ready`` at 6
  or fewer) issues at least one entry a cycle. A held beat of at most 24
  crossings and the end token goes six a cycle, and ``rr_ready`` stays 0 for
  at most 35 edges, so ``slot_killed[1]`` is set for at most 36.
* A kill of B with ``head`` at 0 needs buffer A pending ahead of B. ``head``
  always names the older pending slot, so A would hold the segment before B's,
  stopped at the acceptance of the A segment after B and ended within 36
  edges, at least 290 edges before that A segment's ``lev_valid``.

So ``slot_killed[1]`` is never 1 at a ``lev_valid`` of buffer A. ``buffer_kill``
measured the same: 5 rereads of buffer B stopped, none before it started,
``slot_killed[1]`` set for at most 4 edges, and a ``lev_valid`` of buffer A at
least 678 edges after it was last set. A core reset clears ``slot_killed`` in
both designs alike.

What stays open
~~~~~~~~~~~~~~~

* Mutant 8 is killed only against a bound that the interface does not give.
  If the interface kept only its 16 ring cycles, the mutant would meet it.
* The cases of mutants 21 and 108 are argued from the RTL and measured in
  simulation, not proved. Sign-off's own proof left both undecided.
* ``level_reset`` does not check the reread cycles of a record, and no run
  stalls ``result_ready`` or ``readout_ready``.
