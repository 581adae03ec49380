Release 1.1
===========

Release 1.1 is commit 017c0fc, the hold-repair recovery of
``runs/recovery.rst`` at the RTL, constraints, outline and pins of release
1.0. ``make signoff`` on a clean checkout of it rebuilt the block from RTL to
GDS and ran, in 39 minutes:

* the whole sign-off with ``--record``, which ended in
  ``SIGNOFF PASS pme: 28 passed`` at the locked limits and the goals of
  ``signoff/pme.toml`` (``goals 7 of 7 items passed``; figures in
  ``runs/signoff.csv``);
* the scan shift simulation through all eight chains of the routed netlist,
  with the chain file of the clock tree stage, ``SCAN PASS``;
* the four-state check of the routed netlist in the six reset orders that
  the power-on rule allows, each ``PASS``, and the excluded order reported;
* the hold census, 449 hold-repair cells against the limit of 2,500
  (``runs/hold_census_1.1.txt``);
* the merge loop report on the final DEF with propagated clocks and the
  hand-off parasitics, every lane positive and within the SLVT cap;
* the floorplan and scan check, 34 of 34;
* ``make handoff`` and ``make handoff-check``, ``handoff check: PASS``.

The layout is the same to the byte as that of commit 1c1e34a, whose clean
``make signoff`` also passed (39 minutes); 017c0fc moves the router's padding
option into ``tools/`` and changes nothing else in the flow. Release 1.0 still
builds from its own commit: ``make final`` on a checkout of 4d39159 took
2 minutes 14 seconds and wrote a final DEF equal to the byte to that of its
release run.

Sign-off
--------

::

  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  goals        7 of 7 items passed
  SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals of this release: cell area 8,897.1 um2 (at most 9,140), power
87.48 mW (at most 87.72) and setup +42.4 ps in the func mode at SS (at least
+25 ps).

Merge loop report
-----------------

::

  lane bank                                   slack ps  cells SLVT %
  0    lane[0].u_lane.u_bank.u_macro             186.5    159   19.5
  1    lane[1].u_lane.u_bank.u_macro             209.0    165   18.2
  2    lane[2].u_lane.u_bank.u_macro             219.6    162   16.7
  3    lane[3].u_lane.u_bank.u_macro             210.5    156   19.9
  4    lane[4].u_lane.u_bank.u_macro             214.9    161   19.9
  5    lane[5].u_lane.u_bank.u_macro             165.8    159   13.8
  6    lane[6].u_lane.u_bank.u_macro             145.3    172   19.8
  7    lane[7].u_lane.u_bank.u_macro             195.1    161   19.9
  block: 56639 cells, 9.9% SLVT (at most 25%)

Every lane's loop sits at or under the 20% SLVT share that the ECO's swap
aims at, and the least slack rose from +137.4 to +145.3 ps.

Hand-off set
------------

``build/pme/handoff/`` of that run, with its manifest:

====================== =========== ==============================================
file                   bytes       content
====================== =========== ==============================================
``pme.gds``            101,414,992 final layout with fill; SRAMs as empty cells
``pme.lef``            63,687      abstract, signal pins on M5, supply on M7
``pme.v``              7,496,348   final netlist, no fill or tap cells
``pme.spef``           64,190,548  parasitics, one RC corner for SS, FF and TT
``pme_slow.lib``       935,399     timing model at SS
``pme_fast.lib``       961,645     timing model at FF
``pme_typical.lib``    930,909     timing model at TT
``pme_func_*.sdc``     118,890 to  func constraints at SS, FF and TT
                       118,917
``pme_shift_*.sdc``    119,627 to  shift constraints at SS, FF and TT
                       119,652
``loop.rpt``           1,360       merge loop report above
``manifest.txt``       4,985       what each file holds, the step that wrote
                                   it, and checksums
====================== =========== ==============================================

Read-back
---------

The GDS and the LEF read into KLayout as cell ``pme``, 212.112 x 134.190 um,
with the DEF's 386 pins. Each Liberty model read into the timer with all 384
signal ports and 702 arcs. The latest clock-to-output at 4 fF is 641.6 ps at
SS, 335.2 ps at FF and 439.0 ps at TT from ``clk_core`` (``scan_out[3]`` at
SS and TT, ``scan_out[4]`` at FF), and 511.9, 251.7 and 345.7 ps from
``clk_ring`` (``ring_out_valid``). Each hand-off SDC gave the same worst slack
as the committed SDC on the same layout, to 0.01 ps.

====== ====== ================= ================= =================
mode   corner hand-off          flow (router)     sign-off
              setup / hold, ps  setup / hold, ps  setup / hold, ps
====== ====== ================= ================= =================
func   SS     +33.1 / +18.6     +32.7 / +18.6     +42.4 / +15.3
func   FF     +244.8 / +9.6     +242.0 / +9.6     +242.6 / +7.7
func   TT     +185.5 / +15.3    not timed         +183.1 / +13.8
shift  SS     +678.0 / +18.6    +677.8 / +18.6    +682.6 / +15.3
shift  FF     +817.3 / +9.6     +817.3 / +9.6     +818.7 / +7.7
shift  TT     +768.8 / +15.3    not timed         +771.6 / +13.8
====== ====== ================= ================= =================

The hand-off reads 9.3 ps less setup at SS than sign-off, from the platform's
extraction rules (8.1 ps in release 1.0), and up to 3.3 ps more hold, where
sign-off's port reference and the delay of the sample inputs' port buffers
differ (``runs/recovery.rst``). The hand-off figures are the safer side for
setup at a top, not for hold.

Not read or not checked
-----------------------

The points of release 1.0 stand: no timer but OpenSTA has read the SDC, the
Liberty models leave out the crossing bounds, the read-back compares the worst
slack of each kind of path, and the GDS holds no SRAM layout. The chain file
(``build/pme/layout/scan_chains_cts.json``) is not part of the hand-off set.
