Release 1.0
===========

Release 1.0 is commit 4d39159. ``make signoff`` on a clean
checkout of it rebuilt the block from RTL to GDS and ran, in 44 minutes:

* the whole sign-off with ``--record``, which ended in
  ``SIGNOFF PASS pme: 28 passed`` at the locked limits (figures in
  ``runs/closure.rst`` and ``runs/signoff.csv``);
* the scan shift simulation through all eight chains of the routed netlist,
  ``SCAN PASS``;
* the four-state check of the routed netlist in the six reset orders that
  the power-on rule allows, each ``PASS``, and the excluded order reported;
* the merge loop report on the final DEF with propagated clocks and the
  hand-off parasitics, every lane positive and within the SLVT cap;
* the floorplan and scan check, 34 of 34;
* ``make handoff`` and ``make handoff-check``, ``handoff check: PASS``.

Merge loop report
-----------------

::

  lane bank                                   slack ps  cells SLVT %
  0    lane[0].u_lane.u_bank.u_macro             182.4    177   15.3
  1    lane[1].u_lane.u_bank.u_macro             177.6    182   15.9
  2    lane[2].u_lane.u_bank.u_macro             142.5    173   11.0
  3    lane[3].u_lane.u_bank.u_macro             148.3    169   16.0
  4    lane[4].u_lane.u_bank.u_macro             211.5    177   16.4
  5    lane[5].u_lane.u_bank.u_macro             146.2    176   12.5
  6    lane[6].u_lane.u_bank.u_macro             166.7    208   13.5
  7    lane[7].u_lane.u_bank.u_macro             137.4    195   13.3
  block: 64568 cells, 5.3% SLVT (at most 25%)

Hand-off set
------------

``build/pme/handoff/`` of that run, with its manifest:

====================== =========== ==============================================
file                   bytes       content
====================== =========== ==============================================
``pme.gds``            103,330,674 final layout with fill; SRAMs as empty cells
``pme.lef``            63,687      abstract, signal pins on M5, supply on M7
``pme.v``              8,102,365   final netlist, no fill or tap cells
``pme.spef``           65,633,203  parasitics, one RC corner for SS, FF and TT
``pme_slow.lib``       921,354     timing model at SS
``pme_fast.lib``       937,387     timing model at FF
``pme_typical.lib``    912,399     timing model at TT
``pme_func_*.sdc``     118,890 to  func constraints at SS, FF and TT
                       118,917
``pme_shift_*.sdc``    119,627 to  shift constraints at SS, FF and TT
                       119,652
``loop.rpt``           1,357       merge loop report above
``manifest.txt``       4,985       what each file holds, the step that wrote
                                   it, and checksums
====================== =========== ==============================================

Read-back
---------

The GDS and the LEF read into KLayout as cell ``pme``, 212.112 x 134.190 um,
with the DEF's 386 pins. Each Liberty model read into the timer with all 384
signal ports and 702 arcs. The latest clock-to-output at 4 fF is 688.8 ps at
SS, 359.5 ps at FF and 479.0 ps at TT from ``clk_core`` (``scan_out[5]``),
and 519.7, 261.4 and 354.7 ps from ``clk_ring`` (``ring_out_valid``). Each
hand-off SDC, read by OpenSTA with the hand-off netlist, SPEF and the
platform's Liberty of its corner, gave the same worst slack as the committed
SDC on the same layout, to 0.01 ps.

====== ====== ================= ================= =================
mode   corner hand-off          flow (router)     sign-off
              setup / hold, ps  setup / hold, ps  setup / hold, ps
====== ====== ================= ================= =================
func   SS     +23.7 / +29.7     +22.4 / +29.7     +31.8 / +32.2
func   FF     +232.8 / +16.4    +230.7 / +16.4    +230.7 / +15.9
func   TT     +168.4 / +24.6    not timed         +163.9 / +24.5
shift  SS     +647.3 / +29.7    +647.3 / +29.7    +645.9 / +32.2
shift  FF     +802.5 / +16.4    +802.6 / +16.4    +801.6 / +15.9
shift  TT     +748.6 / +24.6    not timed         +747.7 / +24.5
====== ====== ================= ================= =================

Hold agrees within 2.5 ps and setup within 4.5 ps, except func setup at SS,
where the hand-off reads 8.1 ps less than sign-off. Sign-off extracts its own
parasitics, with less capacitance than the platform's rules that the
hand-off SPEF comes from; read with sign-off's SS parasitics, the hand-off
SDC gave the same slack as sign-off on the earlier layout
(``runs/handoff.rst``). The hand-off figures are the safer side for a top.

Not read or not checked
-----------------------

* No timer other than OpenSTA has read the SDC, which bounds the crossings
  with its option ``-ignore_clock_latency``.
* The Liberty models leave out the crossing bounds (``-through`` and
  ``-to`` exceptions), and each output has two timing groups; which one a
  top's timer takes was not checked.
* The read-back compares the worst slack of each kind of path for each
  clock, not every endpoint.
* The GDS holds no SRAM layout, since the kit has none, and every figure
  through an SRAM rests on its typical-only view.
