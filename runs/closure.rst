Closure at the locked outline
=============================

The locked limits now hold the outline frozen at RTL freeze as a goal
(``die_area_um2`` between 28,400 and 28,464 um2). We copied them into
``signoff/pme.limits.toml`` unchanged. The floorplan already keeps 481 rows,
so the layout did not change, and the goal reads 28,463 um2 in the run
below. This record covers the power-on order, the configuration window, the
ready flag in that window, the last unanalysed mutant, a first whole
sign-off of commit 89e5789, the SLVT share of each merge loop that it left
open, and the whole sign-off of commit 4d39159.

Power-on order
--------------

Every register has a synchronous reset, because the kit's scan flops have
no asynchronous one, so a domain is unknown until its clock has given 4
edges with its pin low. The crossings take the other side's request and
acknowledge as valid from the end of their own reset. We chose to state a
rule rather than add logic that waits for the other side. Only the other
domain's reset pin is known at power-on, and such logic would still need the
clocks running under reset. The rule is in the Resets section of the
interface (DR-16): at power-on neither pin rises before the other domain has
had 4 edges of its clock with its pin low, and either may then rise first.

The four-state check now runs the routed netlist in six orders that the
rule allows, with traffic on every port, and once in an order that it
excludes (``runs/reset_orders.rst``). On the netlist of this run:

=================== =========================================== ========
order               pins                                        result
=================== =========================================== ========
``ring_first``      ring after 4 ring edges, core 36 cycles on  PASS
``core_first``      core after 4 ring edges, ring later         PASS
``core_clock_late`` ``clk_core`` starts late, ring after 4 core PASS
                    edges, core one edge later
``together``        both pins rise at once                      PASS
``ring_reset``      ring alone in traffic, after a readout      PASS
                    command was answered
``core_reset``      core alone in traffic, during a readout     PASS
``core_early``      excluded: ``clk_ring`` starts after the     reported
                    core is out of reset
=================== =========================================== ========

In ``core_early`` the core's command acknowledge is unknown from its first
edge, ``readout_valid`` turns unknown at core edge 91 and stays so, and the
dropped records carry an unknown hysteresis. In silicon the core would take
a random command or configuration, which is what the rule excludes. With
the bound lowered to 3 ring edges ``core_first`` fails as well, so 4 is
exact.

Configuration window
--------------------

The ``core_reset`` run reached the window of DR-14 by chance. The new
``config_wait`` run finds the configuration round from the ports: a long
core reset released just after a ring edge starts the rounds over at a
known phase. Six short resets (4 to 8 cycles) are then released 14 to
29 ns after a rise of the configuration request, and every one lands in the
window.
The marker at edge 72 (edge 96 in one) is dropped with ``NOT_READY``, and the
segment 352 cycles later must be measured with the ring's hysteresis of 40.
A marker measured with 40 in the window fails the run with "the reset
missed the configuration round", so a missed window cannot pass.

On a copy of the RTL with the wait removed (``assign seg_ready =
banks_ready;`` in ``pme_capture``), and on the RTL before commit 9d20dc9,
the run fails once a reset::

  record 0, marker at edge 72 after the core reset, states hysteresis 16, the ring holds 40

The commands and all messages are in ``tools/logs/config_wait_faults.log``,
and ``runs/checks.rst`` lists every copy that was tried.

Ready flag in the wait
----------------------

``config_wait`` reads ``STATUS`` at every ring edge for 26 edges after each
short reset and checks bit 0 against the interface, which now states it:
0 from the third ring edge after ``rst_core_n`` falls, 1 again by the 20th
ring edge after it rises, and 0 while markers are dropped for the
configuration. A ``CLEAR_STATS`` written in the wait must be answered busy.
On the RTL the bit returns at ring edge 8 or 9.

The first version passed a copy whose ready flag ignored the configuration,
because the command round that the flag also waits for ran in step with the
configuration round. Two more windows stall a readout behind a held
``START_READOUT`` and shift the command round three ring edges away. The
copy then fails::

  configuration window 4: STATUS reads 00000001 at ring edge 7 after the rise, before the dropped marker
  configuration window 5: CLEAR_STATS at ring edge 7 after the rise, in the configuration wait, answered 1

At a core clock of 1.25 ns that copy still passes windows 4 and 5, since the
banks then clear only one edge before the configuration arrives.

Survivor 106
------------

The mutant check's control draw keeps one survivor in the lane sum pipeline
of the level finder::

    note: survivor 106 (control): rtl/pme_level.sv:112: interp[0].u_interp.rst stuck at 0
    as the condition of 'if (rst) begin', in the logic of u_level.total_valid

The mutation drops the reset of ``total_valid`` alone, so the register takes
``pair_valid`` at every edge. ``rdata_valid`` and ``pair_valid`` keep their
resets. The check's own proof gave no answer (its property search stopped at
its time limit). No output can differ while the reset pins are used as the
interface allows, so no test can catch this mutant:

* ``total_valid`` is no port. Its only reader is the D input of
  ``word_valid``, which has its own reset, and everything downstream hangs
  off ``word_valid``.
* With ``test_mode`` at 0 the internal reset comes from ``rst_q`` behind the
  two-flop synchronizer. If the first flop samples the pin low at edges 1 to
  n, the registers see the reset at edges 4 to n + 3. The interface's minimum
  of 4 cycles gives n of at least 3, even when both pin edges fall in the
  flop's sampling window.
* Edge 4 is the first with the reset. Both designs clear ``rdata_valid``,
  ``pair_valid`` and ``word_valid``. The original clears ``total_valid``,
  and the mutant loads the old ``pair_valid`` instead, which is 1 if a walk
  of the banks was in its read phase. This is the only register that
  differs.
* Edge 5, still in reset. ``word_valid`` is reset in both, so the stray bit
  is never taken. The mutant's ``total_valid`` loads ``pair_valid``, 0 since
  edge 4, and equals the original's. From here every register is equal, and
  the next-state functions are the same.
* At power-up the synchronizer can give a stray reset of one edge before the
  pin's own. Edges 4 and 5 of the pin's reset then bring the mutant into a
  state that the original can also be in after its reset, and the interface
  judges no output before that.

A difference needs a reset of a single edge: a pin pulse under two cycles,
which the interface forbids, or a change of ``test_mode`` in functional use.
We cross-checked the argument with the formal tools on a mutated copy of
``pme_level`` behind the real reset synchronizer (harnesses kept outside the
repository):

============================================ ========== ========== =============================
check                                        start      pin low    result
============================================ ========== ========== =============================
one copy beside the original's two registers any state  4 cycles   pass (k-induction, depth 12)
the same                                     any state  2 cycles   pass
the same                                     any state  1 cycle    fails at step 80
original and mutant side by side, all ports  zeros      4 cycles   pass (PDR, 138 s)
the same                                     zeros      1 cycle    fails at step 79, ``lev``
                                                                   differs
cover of a stray ``total_valid``             zeros      4 cycles   reached at step 77
============================================ ========== ========== =============================

The cover shows that a legal reset does change ``total_valid``, and the
proofs that the change never reaches a port of the level finder.

Whole sign-off of 89e5789
-------------------------

``make signoff`` on a clean checkout of 89e5789 rebuilt the block from RTL
to GDS and ran the whole sign-off with ``--record`` and the project's own
checks, in 31 minutes in all::

  PASS  slack        36 of 36 items passed, 378 s
  PASS  clocks       16 of 16 items passed, 1128 s
  PASS  ir           2 of 2 items passed, 1315 s
  PASS  drc          3 of 3 items passed, 1376 s
          note: 29649 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1562 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... die_area_um2=28463 core_area_um2=26986 cell_area_um2=9531.7 ... power_mw=87.759
    period_ns=0.941 setup_slack_ns=0.032184 hold_slack_ns=0.015923 ...
  SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is the one of run 6, rebuilt from the same sources, and every
figure equals that run's. ``runs/signoff.csv`` was rewritten by
``--record`` with the same 16 values.

============================ ========================= =========================
figure                       run 6 (ea6c750)           this run (89e5789)
============================ ========================= =========================
setup, SS                    +32.2 ps                  +32.2 ps
hold, FF and SS              +15.9 ps, +29.8 ps        +15.9 ps, +29.8 ps
clock skew, latency          35.2 ps, 348 ps           35.2 ps, 348 ps
port skew                    22.1 ps                   22.1 ps
die area                     28,463 um2                28,463 um2 (goal met)
power, IR drop               87.8 mW, 1.41%            87.8 mW, 1.41%
mutants, control             90.0%, 95%                90.0%, 95%
coverage, lines and branches 99.3%, 99.1%              99.5%, 99.4%
============================ ========================= =========================

Worst paths in the func mode:

* Setup at SS, +32.2 ps: ``u_cross.s2_code[4][0]`` to
  ``u_cross.s3_peak[6][11]``, the peak search of the crossing detector,
  the launching flop and 30 cells, launched 0.377 ns after the clock pin.
* Setup at FF, +242.9 ps: ``result_ready`` to the enable of the result
  buffer's output clock gate.
* Hold at FF, +15.9 ps: ``u_cross.g_held[7].g_level[0].rank_held[4]`` to
  the scan input of ``u_cross.s3_count[8]``, a chain hop with no cell
  between, after 25.2 ps of clock reconvergence credit.
* Hold at SS, +29.8 ps: ``sample_data[66]`` to ``u_capture.in_codes[50]``
  through the input buffer and two hold buffers.

The project's own checks on the same layout, as ``make signoff`` runs them,
all pass: scan shift through the eight chains of the routed netlist, the
four-state check in the six legal orders (``core_early`` reported), the merge
loop report with every lane positive (least +120.5 ps in lane 5 with ideal
clocks, SLVT 5.9% of the block), and the floorplan and scan check (34 of 34).
The report did not yet judge each loop's own SLVT share, and lane 3's was
25.9% (below). The
pictures ``doc/placed.png`` and ``doc/routed.png``, drawn again from this
run's placed and final DEF, are byte for byte the committed ones.

Loop SLVT share
---------------

The specification asks for every lane's loop to show positive slack within
the SLVT cap. The loop report printed each loop's SLVT share but judged only
the block's, and in the run above lane 3's loop held 25.9% SLVT cells::

  lane bank                                   slack ps  cells SLVT %   worst path
  3    lane[3].u_lane.u_bank.u_macro             236.8    170   25.9   lane[3].u_lane.loop_bin[0]$_DFF_P_/QN -> ...
  6    lane[6].u_lane.u_bank.u_macro             168.8    215   21.9   lane[6].u_lane.forward_bin[0]$_DFF_P_/QN -> ...
  block: 64606 cells, 5.9% SLVT (at most 25%)
  loop report: 1 items fail

That is the report's new judgement on the signed-off layout of 2a947b0: each
lane now fails on a share above 25% as well as on negative slack. The
cause is that synthesis and each repair take SLVT cells wherever a path runs
short, and nothing took them back where the slack allowed. At placement
lane 6's loop held 32.7% SLVT cells at 285 ps of slack.

The fix swaps loop cells from SLVT to their LVT twins, most slack first,
until each loop is at 20% or less, taking only cells with at least 60 ps of
slack. The twins have the same footprint and pins, so no placement or wire
changes. The swap runs after the placement repair and again at the end of
the ECO stage, after the last repair. The loop tracing is shared by the
report and the flow (``flow/loops.tcl``).

========================= ====================== ======================
figure                    before (2a947b0)       after (4d39159)
========================= ====================== ======================
cells swapped             none                   20 at placement, 0 in
                                                 the ECO
highest loop SLVT share   32.7% placed (lane 6), 19.9% placed (lane 6),
                          25.9% routed (lane 3)  16.4% routed (lane 4)
least loop slack, routed  +109.3 ps (lane 5)     +137.4 ps (lane 7)
flow's setup at SS, ECO   +22.7 ps               +22.4 ps
placed cells              64,606                 64,568
========================= ====================== ======================

The loop figures are from the report on the final DEF with propagated
clocks and the hand-off parasitics. A change of the placement moves the
rest of the layout, so the least slack moved from lane 5 to lane 7.

Whole sign-off of 4d39159
-------------------------

``make signoff`` on a clean checkout of 4d39159, the commit of release 1.0,
rebuilt the block with the swap, ran the whole sign-off with ``--record``,
the project's own checks and the hand-off set with its read-back, in 44
minutes in all::

  PASS  electrical   13 of 13 items passed, 714 s
  PASS  slack        36 of 36 items passed, 718 s
  PASS  clocks       16 of 16 items passed, 1515 s
  PASS  mutants      2 of 2 items passed, 1572 s
  PASS  goals        4 of 4 items passed, 0 s
          note: 30179 markers lie in 14 rules that stock blocks break too, and are not judged
  figures: ... die_area_um2=28463 core_area_um2=26986 cell_area_um2=9523.1 ... power_mw=87.732
    period_ns=0.941 setup_slack_ns=0.031849 hold_slack_ns=0.015907 ...
  SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ========================= =========================
figure                       89e5789                   4d39159
============================ ========================= =========================
setup, SS                    +32.2 ps                  +31.8 ps
hold, FF and SS              +15.9 ps, +29.8 ps        +15.9 ps, +32.2 ps
clock skew, latency          35.2 ps, 348 ps           34.8 ps, 348 ps
port skew                    22.1 ps                   22.6 ps
die area                     28,463 um2                28,463 um2 (goal met)
placed cells, cell area      64,606, 9,531.7 um2       64,568, 9,523.1 um2
power, IR drop               87.8 mW, 1.41%            87.7 mW, 1.41%
mutants, control             90.0%, 95%                90.0%, 95%
coverage, lines and branches 99.5%, 99.4%              99.5%, 99.4%
loop slack, least            +120.5 ps, ideal clocks   +137.4 ps (lane 7),
                                                       propagated
loop SLVT share, highest     25.9% (lane 3)            16.4% (lane 4)
block SLVT share             5.9%                      5.3%
============================ ========================= =========================

Worst paths in the func mode of this run:

* Setup at SS, +31.8 ps: ``u_cross.sent[2]`` to ``u_queue.entry[0][23]``,
  from the crossing detector into the crossing queue, 22 cells from 0.384 ns
  of clock arrival.
* Setup at FF, +230.7 ps: ``result_ready`` to the enable of the result
  buffer's output clock gate.
* Hold at FF, +15.9 ps: ``u_cross.s2_fall[0][3]`` to the scan input of
  ``u_cross.s1_set[0][7]``, a chain hop with no cell between, after 29.5 ps
  of clock reconvergence credit.
* Hold at SS, +32.2 ps: ``u_seg_store.done_lev[79]`` to the scan input of
  ``u_result.store[2].lev[79]``.

The own checks on the same layout all pass: scan shift through the eight
chains of the routed netlist, the four-state check in the six legal orders
(``core_early`` reported), the merge loop report (every lane positive and at
most 16.4% SLVT, block 5.3%), the floorplan and scan check (34 of 34), and
the hand-off read-back (``runs/release.rst``). ``runs/signoff.csv`` is this
run's ``--record`` output, and ``doc/placed.png`` and ``doc/routed.png`` are
drawn from its placed and final DEF.

Open
----

* Survivors 8, 21 and 31 remain as listed before: the inverted top bit of
  the status settle counter, a kill of an unstarted reread of buffer B, and
  idle bank reads.
* The reset orders run with one traffic seed and one clock phase each, and
  without delays, so metastability at the bound is not simulated.
* Capture-mode scan is not simulated.
