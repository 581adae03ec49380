Release 2.0
===========

Release 2.0 is the 1.2 GHz grade of the block (``clk_core`` at 833 ps),
signed off at commit 2ff1292. Its RTL is the one frozen at c277e03,
its outline the 485 rows derived at that freeze, and its flow and
constraints those of the third full pass (``runs/speed_1200.rst``). Since
that pass the sources took the locked limits with the die-area goal
(5727363), capture-mode scan and the clock tree figures joined the own
checks of ``make signoff``, the four-state check moved to 833 ps, and the
survivor bench joined CI. No change touched the RTL, the constraints or the
layout scripts.

Release run
-----------

``make signoff THREADS=8 RELEASE=--release`` ran on a clean checkout of
2ff1292 with an empty build folder and an empty home, in
51 minutes. The sign-off ran under the release bars, in which
nothing may be open::

  signoff 1.6d: pme_1200 (block, asap7); logs in /var/cache/rel-build/signoff/pme
  PASS  slack        36 of 36 items passed, 667 s
  PASS  mutants      2 of 2 items passed, 1523 s
  PASS  ir           2 of 2 items passed, 1617 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pme_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the same layout:

* Scan shift through all eight chains of the final netlist: ``SCAN PASS``,
  chains 0 to 6 of 1,801 or 1,802 flops and chain 7 of 226.
* Capture-mode scan (``make scan-capture``, new in this release): ``CAPTURE
  PASS``, 320 patterns, 12,450 flops compared and 384 masked, 3,984,000
  unloaded bits checked and none wrong, in about 4 minutes.
* The four-state check at 833 ps: ``xcheck: 6 orders passed, core_early
  reported``.
* The hold census: 496 hold-repair cells, at most 2,500 allowed, the same
  cells as the third pass (``runs/hold_census_2.0_third.txt``).
* The loop report: every merge loop positive at SS with OCV, the least
  +102.9 ps (lane 0), loop SLVT 9.9 to 20.0%, and 8.3% SLVT in the block.
* The clock tree figures (``make clock-tree``, new in this release), below.
* The hand-off build and read-back: ``handoff check: PASS``, the hand-off SDC
  reading +24.8 ps of setup at SS and +8.5 ps of hold at FF.
* The floorplan and scan check: ``floorplan check: 43 items, 0 failed``, with
  52.1% utilization, scan enable nets of at most 46 loads, and 1,915 control
  registers, the farthest 18.0 um from a spare group centre.

The release bars judged one check that the ordinary runs had not: ``record``,
which held the run's main figures to ``runs/signoff.csv`` of the third full
pass (18 of 18 within 2%). Nothing else differed, so nothing had to be
fixed for the release. Every figure of the run equals that of the third full pass, and the
final DEF equals that of a build of 5727363 to the byte (MD5
``5188026d...``). ``signoff run signoff/pme_1200.toml --record`` on the
release build afterwards (SIGNOFF PASS, 28 passed) wrote ``runs/signoff.csv``
again, and the file came out unchanged. The placed picture drawn from the
release run equals the committed one.

Before and after
----------------

====================== =============== =============== ===============
Figure                 Goal or limit   Third pass      Release run
====================== =============== =============== ===============
Sign-off               SIGNOFF PASS    28 passed       29 passed,
                                                       release bars
Die area               28,863 to       28,926.1 um2    28,926.1 um2
                       28,927 um2      (project goal)  (locked goal)
Setup, func, SS        at least +10 ps +30.5 ps        +30.5 ps
Hold, func, SS/TT/FF   above 0         +21.4 / +11.4 / +21.4 / +11.4 /
                                       +6.7 ps         +6.7 ps
Power                  at most 104 mW  100.54 mW       100.54 mW
Cell area              at most 10,000  9,492.0 um2     9,492.0 um2
                       um2
Placed cells                           60,486          60,486
Hold-repair cells      at most 2,500   496             496
IR drop                2%              1.59% (11.2 mV) 1.59% (11.2 mV)
SLVT share             at most 25%     8.3%            8.3%
DRC stock markers      not judged      29,683          29,683
Mutants (control)      bench bars      93.3% (95%)     93.3% (95%)
Lines, branches                        99.5%, 99.4%    99.5%, 99.4%
Four-state check       six orders      at 941 ps       at 833 ps
Capture-mode scan                      not run         12,450 flops,
                                                       pass
Clock tree figures                     not read        read (below)
====================== =============== =============== ===============

Clock tree
----------

``make clock-tree`` times the final database on the hand-off SPEF, a
session a corner, with the late derate, over every clock pin of a register or
SRAM::

  slow clk_core sinks 12626 latency 335.5 to 384.4 ps spread 48.9 ps latest lane[2].u_lane.u_bank.u_macro/wclk
  slow clk_ring sinks 226 latency 167.4 to 183.9 ps spread 16.4 ps latest u_regs.u_status_rx.out[57]$_DFF_P_/CLK
  typical clk_core sinks 12626 latency 235.2 to 267.2 ps spread 31.9 ps latest lane[2].u_lane.u_bank.u_macro/wclk
  typical clk_ring sinks 226 latency 113.1 to 125.6 ps spread 12.4 ps latest u_regs.u_status_rx.out[70]$_DFF_P_/CLK
  fast clk_core sinks 12626 latency 178.5 to 204.2 ps spread 25.8 ps latest u_cross.s1_above[0][3]$_DFFE_PP_/CLK
  fast clk_ring sinks 226 latency 82.6 to 92.7 ps spread 10.1 ps latest u_regs.u_status_rx.out[70]$_DFF_P_/CLK

The spread counts the SRAM clock pins, which come latest at SS and TT.
Sign-off's own figures of the same run are a clock skew of 28.3 ps, a mean
``clk_core`` arrival of 327.9 ps at SS, a port skew of 14.3 ps (41.65 ps
allowed) and a clock slew of 39.0 ps at TT. Release 1.3 had 32.6 ps of skew
and 357 ps of latency at SS in sign-off's figures.

Hold at FF
----------

Sign-off reads +6.7 ps of hold at FF, at ``ring_in_data[21]`` into
``u_ring.ring_out_data[21]``. The flow's ECO stage reads +9.8 ps on the same
layout, at another endpoint. ``make slack-drift`` on the release layout
(``runs/slack_drift_2.0.txt``) gives each endpoint's move from the flow's
extraction to sign-off's, at endpoints under 50 ps::

  step, mode, corner                             ends      q0  q0.001   q0.01   q0.05    q0.5   worst endpoint
  flow to sign-off, func SS                       934    -9.3    -9.3    -5.7    -4.2    -0.7   u_ring.ring_out_data[21]$_DFF_P_/D
  flow to sign-off, func FF                     21620    -5.3    -3.3    -2.2    -1.5    -0.6   u_ring.ring_out_data[21]$_DFF_P_/D
  flow to sign-off, shift FF                    21787    -5.3    -3.3    -2.2    -1.5    -0.6   u_ring.ring_out_data[21]$_DFF_P_/D

The ring port register moves by -5.3 ps at FF, the largest move of any
endpoint within 50 ps, and sign-off's extraction gives its input wire less
capacitance than the flow's. The flow's floor of 8 ps covers it, and
``doc/plan.rst`` (Hold repair) adds the release's rows to the margin table.

Capture-mode scan and survivors
-------------------------------

``make scan-capture`` (``runs/checks.rst``, Capture-mode scan) ran on the
release netlist in ``make signoff``. Each of its 320 patterns is shifted in
through the eight chains, captured once with ``scan_en`` low and the clock
gates on their functional enables, shifted out, and compared flop by flop
with a zero-delay simulation of the synthesized netlist loaded with the same
state::

  320 patterns, 12834 flops: 12450 compared, 384 masked, 64 compared flops never captured both values
  3984000 unloaded bits checked, 0 wrong; 0 captured states wrong, 0 unknown in the reference; 0 loaded states wrong
  CAPTURE PASS

The 384 masked flops take SRAM outputs (``u_level.pair_sum``,
``lane[*].forward_count``, ``u_seg_store.rr_codes``). Of the 64 flops that
never captured both values, 12 cannot with the resets held, the 12 bits of
``u_regs.hyst`` were never clocked (their gate opens only on a ring write),
and the others need rare states such as a 32-bit accumulator slice of all
ones. A chain file with two elements exchanged and a netlist with one scan
flop's D and SI swapped each fail the check.

The mutant check of the release run drew the same three survivors as the
bench run of the frozen RTL (``runs/checks.rst``, Mutant survivors of release
2.0). Mutant 8 (the status settle counter's top bit) is killed by ``make
test-survivor-8`` against the design's own handshake round, mutants 21 and
108 pass their runs with the clean RTL's outputs, and the written cases show
why no legal stimulus of the interface tells them apart. CI runs all five
survivor targets.

Not checked
-----------

* Primary outputs are not compared in capture mode, 384 flops fed from SRAM
  outputs are masked, and 64 compared flops never captured both values.
* The survivor cases of mutants 21 and 108 are argued and simulated, not
  proved, and mutant 8 is killed only against a bound that the interface
  does not state.
* The faulty copies of the four-state check, run again at 833 ps on the
  release netlist, each fail it, two of them at only one or two samples
  (``runs/checks.rst``).
* Power, IR drop and every path through an SRAM rest on the SRAMs'
  typical-only views and stated power, so they are estimates.
