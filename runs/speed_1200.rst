Speed grade 1.2 GHz, trial to RTL freeze
========================================

Release 2.0 is the 1.2 GHz grade of the block: ``clk_core`` at 833 ps, every
other requirement as before. These runs take interface revision C into the
sources, time release 1.3's design at the new clock, pipeline the paths
that asked for it, and lay the block out from RTL to GDS with a whole
sign-off run. The plan's side is in ``doc/plan.rst`` (Segment schedule,
Timing budget, Targets of release 2.0, Spare cells, Floorplan).

Revision C and the configuration
--------------------------------

Release 1.4's three patches went into the sources in place (e85be93), so the
bench equals the lock again. The ECO 2 patches, make rules and
configuration left the tree, and release 1.4 stays buildable at 85c6ead.
``signoff/pme_1200.toml`` replaced ``pme.toml`` (2aecd3e), with the locked
1.2 GHz limits and the release 2.0 goals. The core period is set once, in
``constraints/pme_period.sdc``. ``make bench`` on 2aecd3e passed lock,
design, bench (16 of 16) and coverage with ``bench_reread_slack`` 33.

Trial
-----

The trial is the RTL of 2aecd3e, synthesized at 833 ps and placed on release
1.3's floorplan and outline with scan flops, clock gates, OCV and
uncertainty, by the flow of that commit. Synthesis gave 53,085 cells and
7,680.4 um2 with 12,016 flops and 77 clock gates. The spare cover stopped the
first attempt::

  Error: place.tcl, 24 7 points lie beyond 16.0 um of every free place: {184.668 46.093} ...

Seven control registers of the reread stood in the channel between the
segment buffers, where no group may go, and four bins of other registers
lay beyond 36 um of every free place. For the trial alone the stop was made
a report, and the layout carried 48 groups without those points (the change
was not committed; the cover was fixed in ebcf3ff, below).

The placement stage repairs timing to its margin, and ended at +5.8 ps worst
setup at SS, no failing endpoint, 8,855.5 um2 in 56,669 cells, 10.5% SLVT
and 50.6% utilization. Its repair resized 5,325 cells, 4,385 of them to
another threshold flavor. ``make path-classes`` on that layout, every class
with an endpoint under 100 ps:

=============================== ======== ======= =========
Class (start unit -> end unit)  Worst ps Failing Endpoints
=============================== ======== ======= =========
u_cross -> u_cross              +5.8     0       142
u_queue -> interp[2]            +15.6    0       12
u_queue -> interp[1]            +16.7    0       12
u_queue -> interp[0]            +21.0    0       11
u_queue -> u_queue              +42.9    0       6
stats -> stats                  +56.5    0       77
u_cross -> u_queue              +57.9    0       391
u_result -> port:result         +58.9    0       33
u_level -> u_level              +68.6    0       10
u_assemble -> stats             +73.4    0       10
port:result -> u_result         +86.4    0       2
interp[0] -> interp[0]          +87.1    0       1
interp[0] -> u_assemble         +94.8    0       1
lane[7] -> u_level              +98.9    0       2
=============================== ======== ======= =========

All 82 endpoints under +40 ps were in the crossing detector (``s3_peak`` 23,
``peak_carry`` 11, ``s3_count`` 10, ``segment_count`` 9, ``s1_set`` 10,
``s1_clear`` 7) or at the interpolators' input registers (12). The worst
detector path ran from the stage 0 codes through the threshold adders into
the set and clear compares, and the queue's paths from its head pointer
through the issue rotation into the interpolators' subtractors. The plan had
expected the detector's class about 70 ps short (SG-4). Repair closed it at
placement, at the cost of the SLVT share.

The loop report on the same layout (placement parasitics, ideal clocks):

========================== ========= ====== =========
Loop                       Slack ps  Flops  SLVT
========================== ========= ====== =========
Merge loops, lanes 0 to 7  +104.9 to        9.4 to
                           +169.0           19.5%
Hysteresis L10, L50, L90   +247.9,   1 each
                           +235.4,
                           +263.6
Assembler state            +446.0    80
Accumulator count          +109.4    294
Accumulator sum            +81.8     390
Accumulator sum of squares +90.2     588
========================== ========= ====== =========

Block SLVT 10.5%. ``make schedule`` on the trial RTL: reread margin 33 cycles
(reread from cycle 332 after the marker, 339 to 340 cycles long), re-arm
margin 25 cycles.

RTL at 833 ps
-------------

cfd8af1 pipelines the detector and the interpolators' input, outside the
hard loops.

* The detector forms its set and clear thresholds from the levels as they
  enter stage 0, so stage 1 compares codes against registers. No cycle is
  added.
* A new detector stage 3 holds the in-beat peak scan, the crossing ranks and
  sources and the beat's crossing count. The carried peak and the segment
  count join them in stage 4, the held beat that feeds the queue. Every
  stage holds on the same ``advance``, so nothing lies between the held beat
  and the queue, and the threshold stays at six (SG-3).
* Each interpolator takes its descriptor into a register before its
  subtractions.

Placed on the same floorplan, worst setup rose from +5.8 to +11.9 ps with
9.0% SLVT. The detector's worst class went from +5.8 to +15.4 ps, and no
queue-to-interpolator path remained under 100 ps. The cost was 818 flops:
56,788 cells and 8,176.3 um2 at synthesis, 60,083 cells and 9,368.4 um2
placed. The bench passed 16 of 16 with reread slack 34, and ``make
schedule`` read a reread margin of 34 and a re-arm margin of 25 cycles.

The flow of cfd8af1 then ran to the final layout. After the clock tree
``result_ready`` missed by 20.1 ps at the enable of the result unit's skid
clock gate::

  result_ready (input port clocked by clk_core)
   377.2  clock network delay (propagated)
   470.0  input external delay
   967.4  data arrival time (input buffer, inverter, AND2x4, two inverters, AND2x4)
  1041.6  clock network delay at u_result.u_skid_gate.u_icg/CLK (208.6 ps)
   -64.3  library setup time
   -20.1  slack (VIOLATED)

The port's budget counts from the mean arrival at the port registers, and
the clock gate took its clock 169 ps earlier, near the root. Routing repair
recovered it (+20.4 ps worst at SS after the flow's ECO stage), but the path
breaks the plan's rule that a ready input goes straight into registers
(SG-5). c277e03 loads the output and skid registers of the result and
readout units by an enable select on the plain clock. Synthesis then gave
55,245 cells and 8,063.5 um2 (76 clock gates), and the placement 58,944
cells, 9,294.6 um2, 6.7% SLVT and +13.4 ps. After the tree the worst setup
at SS was +22.0 ps.

====================== ========= ========= =========
Figure                 2aecd3e   cfd8af1   c277e03
====================== ========= ========= =========
Cells, synthesis       53,085    56,788    55,245
Flops                  12,016    12,834    12,834
Placed cells           56,669    60,083    58,944
Placed um2             8,855.5   9,368.4   9,294.6
SLVT, placed           10.5%     9.0%      6.7%
Setup at SS, placed    +5.8      +11.9     +13.4
Setup at SS, tree      (not run) -20.1     +22.0
Setup at SS, ECO stage (not run) +20.4     +23.6
Hold at FF, ECO stage  (not run) +9.8      +10.1
Reread margin, cycles  33        34        34
Re-arm margin, cycles  25        25        25
====================== ========= ========= =========

First full pass
---------------

Both RTL states went through the whole flow on release 1.3's outline (scan
chains stitched again along the tree, clock tree, routing, the scripted ECO
stage, fill, GDS) and through the whole ``signoff run
signoff/pme_1200.toml``.

* cfd8af1: 28 checks passed, among them ``goals`` (5 of 5) and ``ir``, and
  ``record`` failed because ``runs/signoff.csv`` had no ``pme_1200`` row yet
  (the run was made without ``--record`` on a copy of the layout). Setup
  +24.8 ps at SS, hold +8.2 ps at FF, 9,559.2 um2, 100.10 mW, IR drop 1.59%.
* c277e03, by ``make signoff THREADS=6 RECORD=--record``: ``SIGNOFF PASS
  pme_1200: 28 passed``. Of the project's own checks, the scan shift through
  all eight chains, the four-state check in the six allowed reset orders,
  the hold census (472 cells) and the loop report passed. Three failed:

  - the floorplan and scan check, on ``scan enable`` (one net of the tree
    with 65 loads, against 64) and ``spare reach``
    (``u_level.scan_waddr[1]`` 24.6 um from a group, against 20);
  - the hand-off build, which stopped on the new ``$core_period`` in the
    committed constraints (``handoff_sdc: variables are not read``), so the
    hand-off check did not run.

A setup repair after the tree, which times ``scan_en`` as a constant,
removed two buffers of the scan enable tree and merged their loads onto one
net. Legalization at placement had moved ``u_level.scan_waddr[1]`` 8.7 um
out of a bank's keep-out (from (27.5, 29.5) to (18.8, 29.4) um), away from
the group that the cover had chosen for it at global placement. 3d8cbd7 lets
the hand-off script read a numeric variable. 5d322ef keeps the scan enable
tree's 745 buffers as the placement stage builds them (largest net 45 loads
after the tree) and places the spare groups on the legalized cells, with a
second legalization to clear their sites (farthest control register 16.8 um
from a group at placement and after the tree, 43 groups for control
registers).

====================== =============== =============== ===============
Sign-off figure        Goal or limit   cfd8af1         c277e03
====================== =============== =============== ===============
Setup, func, SS        at least +10 ps +24.8 ps        +28.0 ps
Hold, func, SS/TT/FF   above 0         +27.4 / +16.2 / +21.5 / +13.8 /
                                       +8.2 ps         +7.6 ps
Power                  at most 104 mW  100.10 mW       100.36 mW
Cell area              at most 10,000  9,559.2 um2     9,484.4 um2
                       um2
Placed cells                           61,509          60,392
IR drop                2%              1.59% (11.2 mV) 1.59% (11.2 mV)
Clock skew, latency                    35.6, 324 ps    23.9, 373 ps
DRC stock markers      not judged      28,965          30,047
Mutants (control)      bench bars      93.3% (95%)     93.3% (95%)
Reread slack (bench)                   34              34
====================== =============== =============== ===============

The IR check ran at the 1.2 GHz macro powers of the limits (1.7 mW a bank,
4.6 mW a segment buffer). The power run reads 59.5 mW in the SRAMs from
their Liberty tables and adds the 22.8 mW that the limits state for them,
so 18.1 mW of the 100.36 mW are the block's own cells (hold census of
c277e03).

Loop report of c277e03's final layout (extracted parasitics, propagated
clocks):

========================== ========= ====== =========
Loop                       Slack ps  Flops  SLVT
========================== ========= ====== =========
Merge loops, lanes 0 to 7  +93.5 to         5.8 to
                           +136.1           18.5%
Hysteresis L10, L50, L90   +204.3,   1 each
                           +197.7,
                           +206.1
Assembler state            +394.6    80
Accumulator count          +120.9    294
Accumulator sum            +72.0     390
Accumulator sum of squares +89.7     588
========================== ========= ====== =========

Block SLVT 7.2% of 60,392 cells. The least merge loop slack is lane 5's,
+93.5 ps, against release 1.3's +142.7 ps at 941 ps (loop SLVT 9.1 to
18.4% there). The loops lost 49 ps of the 108 ps that the period lost,
where the plan expected about +35 ps before any change.

Second full pass
----------------

The RTL of c277e03 with the flow of 5d322ef and the hand-off fix of 3d8cbd7,
on release 1.3's outline, through ``make signoff THREADS=6
RECORD=--record`` (``runs/hold_census_2.0.txt``; the third pass's rows have
since replaced its rows in ``runs/signoff.csv``)::

  SIGNOFF PASS pme_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: the block and its own checks passed

Every own check passed on the final layout: scan shift through all eight
chains, the four-state check in the six allowed reset orders, the hold
census (670 cells, at most 2,500), the loop report, the hand-off build and
read-back (``handoff check: PASS``, the hand-off SDC at +24.1 ps setup at SS
and +10.2 ps hold at FF) and the floorplan and scan check (43 of 43, scan
enable nets of at most 45 loads, the farthest control register 16.8 um from
a group). Sign-off's ``rtl`` check proved all 12,864 registers, 181 outputs
and 1,430 macro inputs.

====================== =============== ===============
Sign-off figure        Goal or limit   Second pass
====================== =============== ===============
Setup, func, SS        at least +10 ps +27.6 ps
Hold, func, SS/TT/FF   above 0         +20.6 / +15.5 /
                                       +7.6 ps
Power                  at most 104 mW  100.59 mW
Cell area              at most 10,000  9,501.8 um2
                       um2
Placed cells                           60,718
Hold-repair cells      at most 2,500   670
IR drop                2%              1.59% (11.2 mV)
Clock skew, latency                    36.6, 356 ps
SLVT share             at most 25%     7.9%
DRC stock markers      not judged      29,504
Mutants (control)      bench bars      93.3% (95%)
Lines, branches                        99.5%, 99.4%
====================== =============== ===============

The loop report of the final layout (hand-off SPEF, propagated clocks):

========================== ========= ====== =========
Loop                       Slack ps  Flops  SLVT
========================== ========= ====== =========
Merge loops, lanes 0 to 7  +110.3 to        10.7 to
                           +148.4           16.4%
Hysteresis L10, L50, L90   +299.2,   1 each
                           +292.9,
                           +276.2
Assembler state            +404.3    80
Accumulator count          +136.9    294
Accumulator sum            +69.2     390
Accumulator sum of squares +106.2    588
========================== ========= ====== =========

The hold repair took 670 cells against 472 on the first pass, 135 of them
at SRAM pins in the routing stage. Hold at FF is +7.6 ps at sign-off on both
passes, and the hand-off SDC reads +10.2 ps.

RTL freeze and outline
----------------------

The first full pass of c277e03 called for no RTL change, and neither did the
second, so the RTL is frozen at c277e03. ``make outline`` on the first
pass's report::

  cells 9484.4 um2, macros 4681.6 um2, taps 0.43% of the core, utilization 52%, aspect 1.6
  core area 27470.5 um2 planned, 485 rows of 0.27 um
  core 209.520 x 130.950 um, aspect 1.6000
  die 213.840 x 135.270 um, 28926.1 um2 (the layout measured has 28463.3 um2)
  die area bounds 28863 to 28927 um2

The second pass's 9,501.8 um2 give 485.6 rows, between 485 and 486; the
outline stays at the first pass's 485 rows, where those cells stand at
52.1%. a937420 holds the outline in ``flow/settings.tcl`` and the die-area
goal in ``signoff/pme_1200.toml``. A placement in it measured 51.4%
utilization, +15.0 ps at SS, 37 groups for control registers, and passed
the floorplan check 43 of 43. The first two full passes ran on release 1.3's
outline, so they predate the goal and would fail it.

Third full pass, at the frozen outline
--------------------------------------

A clean clone of e43d667, whose RTL, constraints, flow and scripts equal
those of a937420, through ``make signoff THREADS=8 RECORD=--record`` on the
485-row outline, in 50 minutes (``runs/signoff.csv`` holds its pme_1200
rows, ``runs/hold_census_2.0_third.txt`` its hold census, and
``doc/placed.png`` its placed layout)::

  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pme_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: the block and its own checks passed

The goals now include the die area (28,926 um2, within 28,863 to 28,927).
Every own check passed: scan shift through all eight chains
(``SCAN PASS``), the four-state check in the six allowed reset orders, the
hold census (496 cells), the loop report, the hand-off build and read-back
(``handoff check: PASS``; hand-off SDC +24.8 ps setup at SS, +8.5 ps hold at
FF) and the floorplan and scan check (43 items, 0 failed; scan enable nets of
at most 46 loads; 1,915 control registers, the farthest 18.0 um from a group
centre). Sign-off's ``rtl`` check proved all 12,864 registers, 181 outputs
and 1,430 macro inputs.

The stages on the way (the flow's own reports, OpenSTA with OCV and
uncertainty):

============================== ================ ================
Stage                          Setup at SS, ps  Hold at FF, ps
============================== ================ ================
Placement                      +15.0            (not timed)
Tree, after repair             +21.8            +0.8
Global route                   +4.8             -4.6
Global route, repaired         +22.9            +4.5
Detailed route, extracted      +24.9            +0.9
ECO stage, extracted           +24.8            +9.8
============================== ================ ================

====================== =============== =============== ===============
Sign-off figure        Goal or limit   Second pass     Third pass
====================== =============== =============== ===============
Outline                485 rows        481 rows        485 rows
Die area               28,863 to       28,463.3 um2    28,926.1 um2
                       28,927 um2
Setup, func, SS        at least +10 ps +27.6 ps        +30.5 ps
Hold, func, SS/TT/FF   above 0         +20.6 / +15.5 / +21.4 / +11.4 /
                                       +7.6 ps         +6.7 ps
Power                  at most 104 mW  100.59 mW       100.54 mW
Cell area              at most 10,000  9,501.8 um2     9,492.0 um2
                       um2
Placed cells                           60,718          60,486
Hold-repair cells      at most 2,500   670             496
IR drop                2%              1.59% (11.2 mV) 1.59% (11.2 mV)
SLVT share             at most 25%     7.9%            8.3%
DRC stock markers      not judged      29,504          29,683
Mutants (control)      bench bars      93.3% (95%)     93.3% (95%)
Lines, branches                        99.5%, 99.4%    99.5%, 99.4%
====================== =============== =============== ===============

The worst setup path at SS is now the ready input ``readout_ready`` into
``u_readout.readout_data[16]`` (+30.5 ps), and the worst hold at FF
``ring_in_data[21]`` into ``u_ring.ring_out_data[21]`` (+6.7 ps), a port
path of the ring clock. The flow's own ECO stage read +9.8 ps at FF on the
same layout with the platform's extraction, at another endpoint. The flow
put the ring port register at +12.0 ps, so sign-off's extraction reads it
5.3 ps lower (``runs/release_2_0.rst``, Hold at FF).

The loop report of the final layout (hand-off SPEF, propagated clocks):

========================== ========= ====== =========
Loop                       Slack ps  Flops  SLVT
========================== ========= ====== =========
Merge loops, lanes 0 to 7  +102.9 to        9.9 to
                           +127.6           20.0%
Hysteresis L10, L50, L90   +211.5,   1 each
                           +228.7,
                           +319.5
Assembler state            +420.6    80
Accumulator count          +119.5    294
Accumulator sum            +83.8     390
Accumulator sum of squares +112.5    588
========================== ========= ====== =========

The least merge loop slack is lane 0's, +102.9 ps. Placement at 485 rows
took the tree's cluster span of 30 um (143.6 um2 of clock buffers) from the
nine trials.

Not run
-------

* The trial was not taken through the clock tree or routing.
* Clock skew and insertion were not read on the third pass. The release run
  of the same layout reads them (``runs/release_2_0.rst``, Clock tree).
