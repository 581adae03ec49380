Releases of the 1.0625 GHz grade
================================

The 1.0625 GHz grade (``clk_core`` at 941 ps) was signed off in releases 1.0
to 1.4. Release 1.4, at commit 85c6ead, is that grade's current release, and
each release builds from its own commit with ``make signoff``. Release 1.0's
record is ``runs/release.rst``.

Release 1.4
-----------

Release 1.4 is release 1.3 with interface revision C, made in metal alone on
release 1.3's final database with its spare cells (``runs/eco2.rst``). At
85c6ead release 1.3 was the frozen design, ``make`` rebuilt its database from
the sources, which stayed at revision B, and the change lived in ``eco/`` as
patches of the RTL, the model and the bench, which make applied to a copy.
The sources have held revision C since e85be93, and the patches and make
rules of the edit stand at 85c6ead.

* The logic difference of the frozen and the patched synthesized netlists
  names 34 changed end points (the 32 bits of the ``DROPS`` counter and two
  bits of the ring node's frame) and one new register, ``rejected``.
* ``scripts/eco_map.py`` finds every input of the change on the frozen
  netlist by its function and builds each cone from the nearest free spare
  cells within 20 um of its loads. It puts ``rejected`` on the spare flop
  ``spare_45_sdfhx1_0``, joined to the ungated ``clk_ring`` leaf of
  ``aborted`` and stitched into chain 7, and proves the edited netlist against
  the patched one before the layout is touched.
* ``flow/eco2.tcl`` reconnects 64 pins, on 20 spare cells and 6 other
  cells, opens the output of the one cell that the change leaves without a
  load, routes only the 41 nets that changed, and writes the list of spare
  cells it used. The edit is committed only when its 48 end points keep
  25 ps of setup and 8 ps of hold at SS, TT and FF in both modes.
* ``signoff/pme_eco2.toml`` holds the result to the locked limits, a frozen
  table against release 1.3 (base layers, placement, ports, pins, pin order,
  outline and clock tree, the new clock sink excepted by name), no cell added,
  removed, moved or resized, at most 42 nets routed again, and release 1.1's
  goals.

``make signoff`` on a clean checkout of 85c6ead rebuilt release 1.3 to the
byte, signed it off (SIGNOFF PASS ``pme``, 28 passed), built the edit and
signed it off (SIGNOFF PASS ``pme_eco2``, 29 passed, frozen and goals 12 of
12 among them). Every own check passed on the edited layout: scan shift
through all eight chains with chain 7 at 226 flops, the four-state check in
the six reset orders, the hold census, the merge loop report, the floorplan
and scan check with the used list (44 of 44) and the hand-off build and
read-back. The LEF abstract is byte-identical to release 1.3's, and the
GDS, netlist, SPEF, Liberty models, constraints and spare list are new.

The edit cost the ``DROPS`` counter 125 ps of setup at SS (worst +61.9 ps on
the flow's extraction), because the ``NOT_READY`` flag had to cross the block
from the capture unit to the counter beside the ring node. The plan now adds
the stream control to the registers that the spare cover serves at the next
base-layer revision (``doc/plan.rst``, Spare cells), which release 2.0
does.

Release 1.3
-----------

Release 1.3 has interface revision B in its sources and is laid out again
from RTL with spare cells (``runs/release_1_3.rst``). The two patches of
release 1.2 were applied in place, and the bench and reference model are
those of the lock. The RTL is otherwise that of release 1.1, and the outline,
pins, macro places, clocks, constraints and locked limits are unchanged.

After the first global placement the flow places 48 groups of 14 spare cells
(a scan flop, AOI22, OAI22, AO22, two each of NAND2, NOR2 and INV, BUFx2,
BUFx4, tie-low and tie-high), fixed, named ``spare_NN_*``, with every input on
the group's tie-low cell and no output connected. Each of the 1,635 control
registers stands within 20 um of a group (16.2 um at most in the layout), no
group stands in the bank gaps of the merge loops, and the spare flops are off
the clock tree and the chains. ``doc/plan.rst`` (Spare cells) derives the
mix, the count, the reach and the clock and chain treatment. The floorplan
and scan check holds the layout to that plan, and the hand-off lists every
spare cell in ``spares.txt``, which the read-back finds in the GDS and the
netlist. The block has 57,943 placed cells, 57,271 without the spare cells,
and 8,989.6 um2 of cells, of which the spare cells take 72.8 um2.

The first layout with spare cells read 87.80 mW, over the power goal,
because the tree builder had sized many leaves up on the new placement. The
tree stage now builds the tree at nine sink cluster spans, each in a session
of its own, and keeps the one whose clock buffers take the least area
(142 um2 at 35 um, against 188 um2 at the builder's own span).

``make signoff`` on a clean checkout of 40883d2 ended in SIGNOFF PASS at the
locked limits and release 1.1's goals, and every own check passed on the same
layout: scan shift through all eight chains, the four-state check in the six
reset orders that the power-on rule allows, the merge loop report (least
+142.7 ps, lane 3), the floorplan and scan check with its spare items (42 of
42), the hold census (595 cells) and the hand-off build and read-back, the
spare list among it (``runs/release_1_3.rst``).

Release 1.2
-----------

Release 1.2 is release 1.1 with interface revision B, made as an ECO
(``runs/eco1.rst``). At its commit 0254981 release 1.1 was the frozen design,
and the change lived in ``eco/`` as patches that make applied to a copy of
the sources. The copy was synthesized with the frozen script, a script found
the registers whose next state changed (6 of 25,880 end points), and a layout
stage rebuilt those cones on release 1.1's final database. It added 29 cells
and removed 19, moved no start cell, and changed the wiring of the 103 nets
that the edit touched (29 new nets and 55 old ones routed, 19 gone with their
cells) and of no other net. ``signoff/pme_eco1.toml`` signed the result off
with the same locked limits, a frozen table against release 1.1 and goals on
the edit and on release 1.1's targets.

``make signoff`` on a clean checkout of 0254981 ran for 84 minutes and ended
in SIGNOFF PASS for both configurations, ``pme`` (release 1.1, 28 passed)
and ``pme_eco1`` (29 passed, frozen included, goals 12 of 12). Every own
check passed on both layouts. ``make eco1`` on a clean checkout of 0254981
rebuilt release 1.2's final DEF to the byte again during the work on release
1.3.

Release 1.1
-----------

The block is signed off at commit 017c0fc. ``make signoff`` on a clean
checkout ended in SIGNOFF PASS at the locked limits and the goals of this
release (28 checks passed, none failed), and every own check passed on the
same layout: scan shift through the eight chains, the four-state check in
the six reset orders that the power-on rule allows, the merge loop report,
the floorplan and scan check, the hold census and the read-back of the
hand-off set (``runs/recovery.rst``, ``runs/release_1_1.rst``). The RTL,
constraints, outline, pins and macro placement are those of release 1.0. The
RTL was frozen at commit 4124e9b with ``N_INTERP = 3``, and one change has
followed, from a failing directed test (commit 9d20dc9): after a core reset
the sample port stays closed until the ring's configuration has crossed.

===================== ============================== ======================== ======================= ======================= =======================
target                specification                  release 1.1 (017c0fc)    release 1.2 (0254981)   release 1.3 (40883d2)   release 1.4 (85c6ead)
===================== ============================== ======================== ======================= ======================= =======================
core clock            941 ps (1.0625 GHz)            setup +42.4 ps at SS     +42.3 ps at SS          +38.1 ps at SS          +38.1 ps at SS
ring clock            20 ns, asynchronous            met                      met                     met                     met
hold at SS and FF     8 ps uncertainty               +15.3 ps SS, +7.7 ps FF  +16.6 ps SS, +6.7 ps FF +12.6 ps SS, +8.9 ps FF +12.4 ps SS, +8.9 ps FF
                                                                                                      (+8.5 ps TT)            (+8.5 ps TT)
modes                 func, shift at 100 MHz         pass at SS, TT and FF    pass at SS, TT and FF   pass at SS, TT and FF   pass at SS, TT and FF
scan and clock gating full scan, gates throughout    12,015 flops on 8 chains the same                the same; 48 spare      12,016 flops, the used
                                                     by clock leaf, 77 gates                          flops off the chains    spare flop on chain 7
port budgets          380 ps in, 470 ps out, 8 ns    port skew 22.6 ps        22.6 ps                 22.8 ps                 22.8 ps
clock tree            skew and latency at the ports  37.3 ps, 349 ps at SS    37.3 ps, 349 ps at SS   32.6 ps, 357 ps at SS   32.6 ps, 357 ps at SS
outline               1.6:1, 52% utilization         28,463 um2 die, 50.7%    the same, frozen        28,463 um2 die, 51.1%   the same, frozen
                                                     routed                                           routed
pins                  south and north in order       floorplan check 34 of 34 34 of 34, frozen        42 of 42 with the spare 44 of 44 with the used
                                                                                                      items                   spare cells
layers                signals M1 to M7               M2 to M7                 M2 to M7                M2 to M7                M2 to M7
SLVT share            at most 25% of cells           9.9%                     9.9%                    6.6%                    6.6%
merge loop, each lane positive at SS with OCV,       least +145.3 ps, loop    the same                least +142.7 ps, loop   the same
                      within the SLVT cap            SLVT 13.8 to 19.9%                               SLVT 9.1 to 18.4%
throughput            one segment per 352 cycles     352, flat-top 352        the same (bench)        the same (bench)        the same (bench)
cells                 about 50,000 placed            56,639 (52,472 synth)    56,649 (52,656 synth)   57,943, 57,271 without  57,943, none added
                                                                                                      spares (52,656 synth)   (52,730 synth)
cell area             release 1.1: at most 9,140 um2 8,897.1 um2              8,897.9 um2             8,989.6 um2             8,989.6 um2
hold-repair cells     release 1.1: at most 2,500     449                      449                     595                     595
static IR drop        2% per rail                    1.41% (9.9 mV)           1.41% (9.9 mV)          1.41% (9.9 mV)          1.41% (9.9 mV)
power                 release 1.1: at most 87.72 mW  87.48 mW (estimate)      87.49 mW (estimate)     87.29 mW (estimate)     87.29 mW (estimate)
DRC, LVS              no error beyond a stock block  pass, 29,063 markers     pass, 29,086 markers    pass, 29,313 markers    pass, 29,362 markers
bench quality         mutants and coverage           90.0% (control 95%),     the same, 12 runs       the same, 12 runs       the same on the patched
                                                     99.5% and 99.4%                                                          bench, 12 runs
ECO edit              release 1.2: the logic                                  29 cells in, 19 out,                            20 spares, 42 nets,
                      difference, no cell moved                               103 nets, none moved                            no cell in, out, moved
spare cells           release 1.3: control logic in                                                   48 groups, 672 cells,   20 used, 652 free
                      reach, off the merge loops                                                      72.8 um2, 16.2 um reach
sign-off              SIGNOFF PASS                   SIGNOFF PASS             SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS
===================== ============================== ======================== ======================= ======================= =======================

The release 1.1 targets were the project's own goals in ``signoff/pme.toml``
(up to 85c6ead)
(cell area, power, setup at SS not below +25 ps) and the hold census's limit
in ``make signoff``, and release 1.3 keeps them with the spare cells in.
Release 1.2 kept them in its own configuration (``signoff/pme_eco1.toml`` at
0254981) and added goals on the edit: no cell moved, and cells added, cells
removed and nets rerouted at most what the logic difference gave (29, 19 and
103), with no cell resized. Release 1.4 keeps release 1.1's goals in
``signoff/pme_eco2.toml`` with goals on a metal-only edit: no cell added,
removed, moved or resized, and at most 42 nets routed again, the edit's own
count. All columns come from whole sign-off runs, 1.1 and 1.2 from the same
run of 0254981, 1.3 from the run of 40883d2 and 1.4 from the run of 85c6ead,
which also rebuilt 1.3 to the byte.
Release 1.0's figures are in ``runs/release.rst``. Power and IR drop rest on
the power that the specification states for the SRAMs and on their
typical-only views.
