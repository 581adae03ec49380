Release 1.3
===========

Release 1.3 takes interface revision B into the sources and lays the block
out again with 48 groups of spare cells, so that later fixes of function can
be made in metal alone. Release 1.2 had made the same change as an ECO on
release 1.1's routed database (``runs/eco1.rst``). The outline, pins, macro
places, clocks, constraints and locked limits are those of release 1.1.

Revision B in the sources
-------------------------

The two patches of release 1.2 were applied in place (commit 5b9e93c): the
RTL (``pme_regs`` ``ID`` and ``HYST_DEFAULT``, and the core's copy of the
hysteresis in ``pme``), the reference model and its tests, the bench, the new
run ``reset_hysteresis`` with its case folder and ``design.json``. The bench
and its reference package are then those of the lock, and ``signoff lock``
passes. ``make bench`` on the patched sources passed 16 of 16 bench items,
coverage and both mutant bars (``SIGNOFF PARTIAL``, 5 passed).

The patches, ``signoff/pme_eco1.toml`` and the make rules and CI step of
ECO 1 then left main. The ECO scripts stay (``scripts/eco_source.py``,
``scripts/eco_diff.py``, ``flow/eco1.tcl``). Release 1.2 still builds from its
own commit: ``make eco1`` on a clean checkout of 0254981 took 3 minutes 56
seconds, and its final DEF (md5 ``da1ed8a8...``) and release 1.1's (md5
``c1675640...``) were equal to the byte to those of the release 1.2 run.

Synthesis of revision B gives 52,656 cells, 184 more than release 1.1's
52,472, with the same 12,015 flops and 77 clock gates.

Spare cells
-----------

``flow/spares.tcl`` runs after the first global placement. Its log::

  spare groups: 1635 control registers, other registers in 912 bins
  spare groups: 1747 free places on a 4.32 x 2.16 um lattice
  spare groups: 35 for control registers, 4 for other registers, 9 spread, 48 in all

========================================= ================== ==================
Item                                      Plan               Built
========================================= ================== ==================
Groups                                    48                 48
Cells a group, masters                    14 of 11           14 of 11 in each
Spare cells                               672                672
Area                                      72.8 um2           72.8 um2
Farthest control register from a group    20 um at most      16.2 um
Spare cells in the bank gaps              none               none
Groups in the reread channel              none               none (picture)
Spare flops on the clock tree or a chain  none               none
Spare cell leakage at TT                  0.33 uW            0.53 uW
Spare cells' clock power                  none (off the      none
                                          tree)
========================================= ================== ==================

The built figures come from the floorplan and scan check of the final DEF
and from the power run of sign-off (``power/instances.tsv``), where the 672
cells draw no internal or switching power. The plan's leakage is Liberty's
mean over input states, and every spare input is held low, where the gates
leak more. The check's
spare items read::

  PASS spare groups: 48 groups named spare_NN_* (planned 48), 672 cells, 0 not in a group
  PASS spare mix: each group holds 14 cells of 11 masters as planned; 0 groups differ []
  PASS spares fixed: 0 spare cells movable []
  PASS spare inputs tied: every input on its group's TIELOx1_ASAP7_75t_L net; 0 not []
  PASS spare outputs unloaded: no spare output reaches a load outside its group's ties; 0 do []
  PASS spare flops: 48 flops, clock pins tied low and off the chains; 0 on a clock [], 0 on a chain []
  PASS spare reach: 1635 control registers, the farthest 16.2 um from a group centre (at most 20 um); 0 beyond []
  PASS spares off the merge loops: 0 spare cells in the 4 bank gaps []

.. image:: release_1_3_spares.png
   :width: 640

The picture (``make spare-picture``) shows the cells of the final layout in
blue, the macros in grey and each spare group as a red square of 3 um. The
groups gather over the ring node and register file along the north edge, over
the level finder and assembler in the west and over the sequencer and
statistics in the south-east, and stay out of the bank gaps.

The floorplan estimate now counts the spare cells, and its hold and tree
allowances are release 1.1's measured areas. It plans 472 of the 481 rows.
With the old allowances revision B's netlist alone needed all 481, so the
spare cells could not have been added to it (``doc/plan.rst``, Floorplan).

Sign-off treats the spare cells as ordinary cells. ``structure``, ``equiv``,
``rtl``, ``clocks`` and ``constrained`` passed with them, and no entry in
``signoff/pme.toml`` was needed.

Clock tree
----------

The first layout with spare cells signed off all of the placement, timing,
power and clock checks, but read 87.80 mW of power against the goal of
87.72 mW. Its tree had 877 clock buffers of 156 um2, against 738 of 136.5
um2 in release 1.1, and 179 of its leaves were driven by BUFx12f (131 in
release 1.1). A run without spare cells built a tree as large, so the cause
was the builder's sizing on the new placement and not the spare cells. Trees
built at other sink cluster spans gave 5,373 to 7,330 units of total buffer
drive, and OpenROAD's estimate of the clock network's power at TT followed
that sum (6.14 to 7.09 mW), not the buffer count. Slews of 70 and 80 ps at SS
changed neither figure.

The tree stage now builds the tree at nine spans, each in a session of its
own, and keeps the span with the least clock buffer area
(``build/pme/layout/tree_trials/ranked.txt``)::

  35	141.98
  25	144.25
  20	157.08
  30	160.57
  60	164.05
  15	166.98
  40	176.43
  50	176.62
  auto	187.59

The tree at 35 um has 876 clock buffers for ``clk_core`` and 53 for
``clk_ring``, and an estimated clock network power of 6.48 mW (release 1.1:
6.55 mW).

Sign-off
--------

``make signoff THREADS=8 RECORD=--record`` on a clean checkout of commit
40883d2 rebuilt the block from RTL to GDS and ran the whole sign-off, which
ended as follows (lines of the run's output)::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        7 of 7 items passed
  SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read::

  cell_area_um2 | 8989.6 (at most 9140)
  power_mw | 87.289 (at most 87.72)
  setup_slack_func_SS_ns | 0.038077 (at least 0.025)

``runs/signoff.csv`` is that run's ``--record`` output. The same run then
passed every own check on the same layout, in 53 minutes in all (beside a CI run that shared the cores):

* the scan shift simulation through all eight chains of the final netlist,
  ``SCAN PASS``, with the 48 spare flops left out as tied;
* the four-state check of the final netlist in the six reset orders that the
  power-on rule allows, ``xcheck: 6 orders passed``;
* the hold census, 595 hold-repair cells against the limit of 2,500
  (``runs/hold_census_1.3.txt``);
* the merge loop report with propagated clocks and the hand-off parasitics,
  least +142.7 ps (lane 3), loop SLVT 9.1 to 18.4%, block 6.6%;
* the floorplan and scan check, 42 of 42 with the eight spare items;
* ``make handoff`` and ``make handoff-check``, ``handoff check: PASS``, with
  all 672 spare cells found in the GDS and the netlist.

An earlier clean run of the sources of commit a3fd0e5 built the same final
DEF (md5 ``9b577d7e...``) and passed the whole sign-off with the same
figures. Its own checks stopped at the scan shift bench and at the GDS
read-back of the spare list, which bebad40 and 40883d2 mend (below).

Before and after
----------------

======================== ====================== ======================
Figure                   release 1.2 (0254981)  release 1.3
======================== ====================== ======================
setup, func, SS          +42.3 ps               +38.1 ps
hold, func, SS / TT / FF +16.6 / +13.2 / +6.7   +12.6 / +8.5 / +8.9 ps
placed cells             56,649                 57,943 (57,271 without
                                                spares)
cell area                8,897.9 um2            8,989.6 um2
spare cells              none                   672 in 48 groups,
                                                72.8 um2
hold-repair cells        449                    595
clock tree power         3.89 mW                3.82 mW
power                    87.49 mW               87.29 mW
clock skew, latency (SS) 37.3 ps, 349 ps        32.6 ps, 357 ps
port skew (SS)           22.6 ps                22.8 ps
clock slew at TT         35.7 ps                36.4 ps
SLVT share               9.9%                   6.6%
least merge loop slack   +145.3 ps (lane 6)     +142.7 ps (lane 3)
wire length              389,669 um             369,033 um
DRC markers (stock)      29,086                 29,313
static IR drop           1.41%                  1.41%
======================== ====================== ======================

Both columns are whole sign-off runs. The clock tree power is sign-off's
group figure, the tree's buffers and wires together. Release 1.3 has 1.3
times the hold-repair cells of release 1.2, mostly on scan inputs after the
ECO stage (115 of 252 there), and still 1.0% of the cells.

What failed or was not checked
------------------------------

* The first layout with spare cells missed the power goal by 0.08 mW (above).
* The first placement put a spread group into the empty north-east corner,
  more than 8 um from any register. Spread groups now go only near registers.
* The first pattern for the statistics units' control flags missed the
  saturation flags and slice carries, because their names hold the index of
  ``g_acc``. The stage and the check saw 1,593 control registers in place of
  1,635 until that was found in the plan's count.
* CI's scan shift step first stopped on the 48 spare flops, which are on no
  chain by plan. The bench writer now leaves out spare flops whose clock pin
  is tied, and still refuses any other flop without a chain.
* The first read-back of the spare list compared each GDS instance's
  bounding box with the DEF corner and found none of the 672 cells, since
  the kit's cell layouts reach beyond their placement boundary. It now
  compares each instance's origin, a row height up for flipped cells, and a
  place moved by one site fails it (``runs/checks.rst``).
* No metal-only change has been made with the spare cells, so the procedure
  in the integration notes is untried. The reach rule rests on the wire and
  gate figures of the plan, not on a routed change.
* The spare flops' clock treatment was decided from the power estimate of
  the plan. A tree with the spare flops on it was not built.
* Sign-off's ``rtl`` check left one of 37,656 compare points
  (``u_level.level_90[11]``) to 20,000 random cycles, which passed. Release
  1.1 had none left. The equivalence proof in CI and sign-off's ``equiv``
  are complete.
* Hold-repair cells rose from 449 to 595 on the new placement, and hold at
  TT and FF is +8.5 and +8.9 ps, just above the flow's floor of 8 ps.
