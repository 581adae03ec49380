Release 2.1
===========

Release 2.1 is release 2.0 (2ff1292) with two changes that leave the layout
as it was: the shift mode's hold exception between the clocks rests on a
capture rule, and the interface specification and the plan state nineteen
points of the design's behaviour at its ports more exactly.

The capture rule
----------------

Up to release 2.0 ``constraints/pme_common.sdc`` took hold off every path
between ``clk_core`` and ``clk_ring``, both ways, because the clocks are
asynchronous, and both modes sourced it. In the shift mode the two clocks
are 10 ns tester clocks on one waveform, so that reason did not hold there.
In a capture cycle 18 ``clk_core`` registers take ``clk_ring`` data and 132
``clk_ring`` registers take ``clk_core`` data, flop to flop (the capture
bench's cone count, ``compared across the crossing``). The trees differ: at
SS ``clk_core`` reaches its sinks 335.5 to 384.4 ps after the pin and
``clk_ring`` 167.4 to 183.9 ps (``make clock-tree``). A test that pulsed both
clocks at one edge would have needed each ring-to-core path to be up to
217 ps slower than its register's hold time at SS, and nothing checked it.

The exception was kept and its reason made true:

* The two hold exceptions moved into ``pme_func.sdc`` (the clocks are
  asynchronous) and ``pme_shift.sdc`` (the capture rule).
* The rule: in a capture cycle ``clk_ring``'s capture edge comes at least
  2 ns after ``clk_core``'s. Ring-to-core data then changes at least
  2,000 - 217 ps after the core registers' edge. Core-to-ring data is held by
  the one-period crossing bound, which sign-off checks in the shift mode, to
  384.4 + 833 = 1,217.4 ps after ``clk_core``'s edge at the pin at SS, and
  ``clk_ring``'s edge reaches its registers 2,167.4 ps after it at the
  earliest. The least separation that these figures allow is about 1.05 ns;
  the rule asks 2 ns.
* ``doc/integration.rst`` (Scan) states the rule for the test engineer, and
  the plan's constraint table gives each mode's reason.
* The hand-off shift SDCs carry the new reason above the exceptions, as
  ``scripts/handoff_sdc.py`` takes every reason from the committed file.
* ``make scan-capture`` already gave ``clk_ring``'s capture edge 4 ns after
  ``clk_core``'s; its bench now names the rule. At zero delay only the order
  of the edges counts, so the simulation checks the rule's order and not its
  separation.

The timing graph did not change: a full run of 7b28af3 rebuilt the final DEF
to the byte of release 2.0's (MD5 ``5188026d...``), and every slack and figure
came out as before.

The interface
-------------

A reading of release 2.0's behaviour at its ports against the interface
(revision C) and the plan found three statements that the design does not
meet (the reread's deadline, ``STATUS.aborted`` for a command executed just
before a core reset, and the ring edge by which ``STATUS.ready`` reads 0),
two wrong figures (the overrun promise and the crossings of a 12-sample
period) and fourteen gaps. In each case the design does what a user needs,
so the documents changed and the RTL did not (commit 8764f0d lists each
point). No bench was changed or added for them; the README lists what the
bench does not assert.

Full run of 7b28af3
-------------------

``make signoff THREADS=8`` on 7b28af3 rebuilt the layout from the changed
constraints to the same DEF. Its sign-off failed one check::

  FAIL  record       17 of 18 items passed, 0 s
          fail exceptions: 12, recorded as 10 (within 0.02)
  SIGNOFF FAIL pme_1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off counts the exceptions of both modes, and an exception of the
common file counts once. The two hold exceptions now stand in each mode's
file, so the count rose from 10 to 12, while the excepted endpoints stayed
at 39,338. Every own check of that run passed: scan shift, capture-mode scan
(``CAPTURE PASS``), the four-state check (6 orders), the hold census, the
clock tree figures (equal to release 2.0's), the loop report, the hand-off
build and read-back (``handoff check: PASS``) and the floorplan and scan
check (43 items, 0 failed). ``signoff run signoff/pme_1200.toml --record``
on the same build then passed (``SIGNOFF PASS pme_1200: 28 passed``) and
wrote ``runs/signoff.csv`` again, with ``exceptions`` at 12 and every other
figure unchanged.

Release run
-----------

``make signoff THREADS=8 RELEASE=--release`` ran on a clean checkout of
0d99b72 with an empty build folder and an empty home, in 42 minutes, beside
CI on another clean checkout. The sign-off ran under the release bars::

  PASS  slack        36 of 36 items passed, 346 s
  PASS  ir           2 of 2 items passed, 922 s
  PASS  mutants      2 of 2 items passed, 1226 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pme_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the run ended in "signoff: the block and its own checks passed". The
final DEF is release 2.0's to the byte (MD5 ``5188026d...``), and every
figure equals release 2.0's release run (``runs/release_2_0.rst``): setup
+30.5 ps at SS, hold +21.4 / +11.4 / +6.7 ps at SS / TT / FF, 100.54 mW,
9,492.0 um2, 60,486 cells, 496 hold-repair cells, 8.3% SLVT, 1.59% IR drop.
Every own check passed:

* scan shift, ``SCAN PASS``; capture-mode scan, ``CAPTURE PASS`` (12,450
  flops compared, 384 masked, 3,984,000 unloaded bits, none wrong), with 18
  ``clk_core`` flops that read ``clk_ring`` flops and 132 the other way;
* the four-state check, ``xcheck: 6 orders passed, core_early reported``;
* the hold census (496 cells), the loop report (least +102.9 ps, lane 0),
  the clock tree figures (as above);
* the hand-off build and read-back, ``handoff check: PASS``, with the
  hand-off SDCs giving the committed SDC's worst slacks in every mode and
  corner. Both shift-mode SDCs of each corner carry the capture rule above
  the two hold exceptions. The worst setup path of the shift mode at SS is
  a crossing, ``u_regs.u_config_tx.data[5]`` to ``u_config_rx.out[5]``, at
  +576.1 ps against the one-period bound;
* the floorplan and scan check, 43 items, 0 failed (spare reach 18.0 um).

CI (``.ci/run`` with an empty home) passed 21 of 21 steps on a clean
checkout of 0d99b72 in 792 s.
