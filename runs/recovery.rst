Hold-repair recovery (release 1.1)
==================================

Release 1.0 placed 64,568 cells against the plan's 50,000, and 8,371 of them
were hold-repair cells. This record covers the job that took them out at the
same RTL, constraints, outline, pins and macro placement. Release 1.1 is the
result, and ``runs/release_1_1.rst`` records its sign-off.

Cause
-----

``scripts/hold_census.py`` reads a final layout and its stage DEFs and sorts
every hold-repair cell by the pin at the end of its chain and by the stage
that put it in. On release 1.0 (``runs/hold_census_1.0.txt``):

::

  kind              cts   route     eco   cells  area um2  end pins
  scan input       3709    1398     892    5999    484.04      5016
  scan enable         4       1       1       6      0.50         2
  data pin          444     814     192    1450    113.40      1192
  SRAM pin          127      17      28     172     13.65       123
  output port         0      62       0      62      4.52        62
  logic             289      59      36     384     33.48       455
  mixed             222      59      17     298     25.28         -
  total            4795    2410    1166    8371    674.86      6850

Nearly three quarters protected scan inputs, and every mixed cell sat on a
scan flop's output that also feeds logic. Three causes were at work:

* The chains were stitched by location before the clock tree existed, so a
  hop between two leaves, or between a gated and a free flop, saw their skew
  (up to 35 ps) as hold demand. At FF a direct hop within one leaf needs no
  cell at all, since the scan flop's clock-to-output (about 35 ps) covers its
  hold time and the 8 ps uncertainty.
* Every stage repaired to 15 ps on top of the 8 ps uncertainty, a margin
  without a derivation.
* ``BUFx2`` and ``BUFx4`` were the only cells that hold repair could use,
  because the pattern that bars the weak cells also bars the delay cells.

The cells drew 0.45 mW of the 87.73 mW on the workload, so the job is mostly
an area and cell count job.

Fixes
-----

All of them went into the flow together and were judged on the routed
layout, each trial from the same placement:

* After the tree the chains are stitched again, a leaf net at a time, the
  next leaf being the nearest one that is not clocked more than 10 ps later
  at FF. Of the 12,007 hops, 11,461 stay within a leaf, 288 run to an
  earlier-clocked flop, 247 to one clocked up to 10 ps later, and 11 to one
  clocked up to 18.1 ps later. The chains stay within their domains at 1,684
  to 1,685 flops (225 on ``clk_ring``), with every synchronizer's stages
  together.
* Hold repair may use HB1xp67 to HB4xp67 (RVT), and no other repair may.
* The margins are derived in ``doc/plan.rst`` (Hold repair) from each
  endpoint's slack under each estimate on release 1.0
  (``runs/slack_drift_1.0.txt``): 0 ps after the tree, 4 ps on global routes,
  10 ps in the ECO, which runs in rounds until the flow shows 8 ps in every
  scene. The router's own padding of ends that meet the margin is off.
* Setup is repaired 10 ps beyond zero on global routes, and the ECO aims at
  20 ps, since the first run with the new margins left +13.9 ps in the flow.
* After the tree's hold repair, 85 sample inputs whose port buffer drove a
  lone delay cell gave the port buffer that cell's master and dropped it.

========================================== ============ ============ =========
Trial                                      hold cells   setup at SS  hold at
                                           (final)      in the flow  FF
========================================== ============ ============ =========
Restitch only, 15 ps, buffers              1,355 after
                                           the tree
Restitch, delay cells, 10 ps at each stage 2,916        +30.4 ps     +12.4 ps
Margins 0, 4 and 10 ps, no padding         531          +13.9 ps     +9.5 ps
Setup aims added                           529          +26.1 ps     +9.1 ps
Port buffers take their delay cells        449          +32.7 ps     +9.6 ps
========================================== ============ ============ =========

The fourth trial was run through sign-off's slack and electrical checks
alone, which passed with setup +33.0 ps at SS and hold +6.6 ps at FF. A trial
of the release settings with no setup margin on global routes left +20.6 ps
in the flow and 9.4% SLVT cells, against 9.9%, and was not taken.

Before and after
----------------

Release 1.0 is the release run of commit 4d39159. Release 1.1 is the run of
``make signoff`` recorded in ``runs/release_1_1.rst``. Sign-off figures are
sign-off's own, and power is on the sustained workload at TT.

======================================= ================ ================
figure                                  release 1.0      release 1.1
======================================= ================ ================
hold-repair cells                       8,371            449
  at scan inputs                        5,999            116
  at scan enables                       6                2
  at data pins                          1,450            118
  at SRAM pins                          172              189
  at output ports                       62               0
  inside paths (logic)                  384              24
  scan input and logic (mixed)          298              0
  put in after the tree                 4,795            103
  put in on global routes               2,410            141
  put in by the ECO                     1,166            205
  area                                  674.9 um2        30.1 um2
placed cells                            64,568           56,639
cell area                               9,523.1 um2      8,897.1 um2
utilization, routed                     53.1%            50.7%
SLVT share of the cells                 5.3%             9.9%
power                                   87.73 mW         87.48 mW
  SRAMs (table and stated power)        72.79 mW         72.79 mW
  clock tree                            3.89 mW          3.89 mW
  registers                             7.52 mW          7.60 mW
  hold-repair cells                     0.45 mW          0.09 mW
  combinational logic                   3.08 mW          3.11 mW
  without the SRAMs                     14.94 mW         14.69 mW
  leakage                               1.34 mW          1.37 mW
setup at SS, func / shift               +31.8 / +645.9   +42.4 / +682.6
setup at TT, func / shift               +163.9 / +747.7  +183.1 / +771.6
setup at FF, func / shift               +230.7 / +801.6  +242.6 / +818.7
hold at SS, both modes                  +32.2 ps         +15.3 ps
hold at TT, both modes                  +24.5 ps         +13.8 ps
hold at FF, both modes                  +15.9 ps         +7.7 ps
clock skew, latency at SS               34.8 ps, 348 ps  37.3 ps, 349 ps
port register skew                      22.6 ps          22.6 ps
wire length                             387,740 um       389,175 um
vias                                    611,589          580,044
router violations                       0                0
stock DRC markers                       30,179           29,063
IR drop                                 1.41%            1.41%
merge loop, least slack                 +137.4 ps        +145.3 ps
merge loop SLVT, worst lane             16.4%            19.9%
flow stages (place, tree, route, ECO)   21, 35, 33, 19 s 18, 29, 28, 19 s
floorplan end to GDS                    2 min 16 s       2 min 2 s
======================================= ================ ================

Cell area fell by 626 um2 (6.6%), past the 4% target of 9,140 um2. Power fell
by 0.25 mW, all of it outside the SRAMs. The hold cells gave back 0.37 mW.
Registers took 0.08 mW of it, 0.03 mW of which is switching on their outputs,
which now drive the scan wires with no hold cell in between. Logic took
0.04 mW, most of it leakage of the extra SLVT cells. Those come from the setup
repair after the tree, which resized 17,496 cells against 11,691 in
release 1.0, with the same command and margin.

The SRAM pins now take more hold cells than any other kind, since each bank
input needs about 50 ps of hold at every corner. Of the sample inputs, only
18 still have a hold cell in front of their ``u_capture`` register.

Worst hold paths
----------------

Sign-off, func mode at FF, where hold is least:

::

  +7.7 ps  stats[1].u_stats.g_acc[2].saturated/QN -> stats[0].u_stats.g_acc[2].total[95]/SI
  +7.7 ps  sample_data[83] -> u_capture.in_codes[63]/D
  +8.0 ps  u_capture.in_codes[70]/QN -> u_capture.beat_codes[70]/D
  +8.2 ps  u_capture.in_codes[66]/QN -> u_capture.beat_codes[66]/D
  +8.2 ps  u_capture.in_codes[67]/QN -> u_capture.beat_codes[67]/D

The worst is a scan hop between the gated leaves of two statistics units,
whose capture clock arrives 36 ps after the launch clock. The shift mode has
the same five. At SS the least is +15.3 ps, on ``sample_data[83]``.

The margins were measured again on the new layout
(``runs/slack_drift_1.1.txt``). At FF sign-off reads at most 5.3 ps less hold
than the flow at endpoints under 50 ps, within the 8 ps floor. At SS the
sample inputs read up to 17.7 ps less: sign-off takes the port delay from a
reference register clocked 6.6 ps earlier, gives the HB1xp67 port buffer,
which drives about 6 fF of wire, 5.6 ps less delay, and clocks the capture
register 4 ps later. Those paths keep +15.3 ps at SS.

Layout picture
--------------

``doc/placed.png`` is unchanged, since placement is unchanged. In
``doc/routed.png`` the fill covers the 626 um2 that the cells gave back, and
no change shows at the picture's scale.

Not measured
------------

* Power at SS and FF, and power with any workload but the sustained one.
* Hold at TT is judged by sign-off but not repaired by the flow; it came out
  at +13.8 ps.
* The margins rest on the endpoint slacks of two layouts, release 1.0 and
  1.1, and one seed of each.
* The census knows a hold-repair cell by its name (``hold`` and a number) and
  follows chains through such cells only, so a cell that drives an inverter
  or buffer ahead of a data or SRAM pin counts as logic.
* Capture-mode scan is still not simulated. The shift simulation and the
  floorplan and scan check read the chains of the final netlist.
