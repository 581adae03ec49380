First whole sign-off run
========================

The layout was rebuilt from the RTL of commit 4124e9b with the constraints
of commit 7650bfe (``make final``, 8 threads, 2 min 40 s from RTL to GDS) and
signed off in both modes with every check (``signoff run``, 39 minutes on 8
cores). 26 checks passed and 3 failed.

================= ======== ==================================================
check             result   lines from the report
================= ======== ==================================================
slack             PASS     36 of 36; setup +44.0 ps at SS, hold +7.0 ps at FF
clocks            PASS     16 of 16; skew 19.7 ps, port skew 10.2 ps, clock
                           pin slew 35.7 ps at typical, latency 320 ps at SS
drc               PASS     3 of 3; 29,391 markers in 14 rules that stock
                           blocks break too, not judged
lvs               PASS     7 of 7; SRAMs as black boxes
ir                PASS     2 of 2; 1.41% (9.9 mV), fed over the M7 pins
power             PASS     88.0 mW, of which 72.8 mW macro power added
                           from the specification
mutants           PASS     86.7% of 30, 95% of 20 in control logic
coverage          PASS     lines 99.5%, branches 99.4%
constrained       FAIL     crossings/shift: no bound on the paths from
                           ``scan_en`` to the other clock's scan-enable pins
exceptions        FAIL     2 of 11 exceptions match no path in any mode:
                           the two false paths through ``scan_en``
record            ERROR    runs/signoff.csv has no row for pme
================= ======== ==================================================

Cause. To keep ``scan_en`` out of the one-period crossing bound we had put
false paths through it between the clocks. A false path removes the bound
that sign-off asks of every path between asynchronous clocks, and the timer
reports no false path, so the exceptions check found nothing that they
matched. The ``scan_en`` paths between the clocks now keep a bound of 5 ns,
half the shift cycle, with ``set_max_delay -ignore_clock_latency``
(commit a4e6ff3). The record is written by the next whole run with
``--record``.

The other figures of this run: die 212.11 x 134.19 um (28,463 um2), core
207.79 x 129.87 um, utilization 52.9%, 63,793 placed cells (52,520 logic
cells after synthesis), 12,013 registers, cell area 9,490.7 um2, macro area
4,681.6 um2, 383,554 um of signal wire with no router violation, the
workload's power 88.0 mW. Every figure that touches an SRAM rests on its
typical-only view and on the power that the specification states, so those
are estimates.

The project's own checks on the same layout, run by hand as ``make signoff`` runs them:

- scan shift through all eight chains of the routed netlist: pass, every
  scan output bit and every flop state as shifted;
- four-state reset check of the routed netlist: pass, 2,226 samples, none
  unknown;
- merge loop report with the extracted parasitics: every lane positive, the
  least +185.7 ps (lane 6); SLVT 9.2% of the 63,793 cells;
- floorplan and scan check of the final DEF: 34 of 34.

The routed layout, with its fill, is in ``doc/routed.png``; it was drawn by
``scripts/placed_picture.tcl`` from the final DEF.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 794740e, with the constraints of
commit a4e6ff3, rebuilt the block from RTL to GDS and its views with the same
figures to the last digit (the flow repeats exactly at a pinned thread
count), and ran the whole sign-off with ``--record`` and the own checks in
46 minutes. 27 checks passed and one failed:

::

  FAIL  exceptions   2 of 3 items passed
          fail paths: 2 of 11 exceptions match no path in any mode:
          set_max_delay at constraints/pme_shift.sdc:27, set_max_delay at constraints/pme_shift.sdc:29
  PASS  constrained  19 of 19 items passed
  SIGNOFF FAIL pme (not signed off): 27 passed; failed: exceptions

The bounds named ``scan_en`` with ``-through``, but a port starts its paths
and is never a point they pass through. One ``set_max_delay -from`` the port
replaced them (commit 3c3cc0d). With it the early run on the placed DEF
passes exceptions, constrained and sdc, and an ``--only`` run of the rebuilt
layout passes crossings, slack and the rest listed in the table of runs. The
own checks of that clean run all passed: scan shift, reset check, merge loop
report (least +185.7 ps, SLVT 9.2%) and floorplan check (34 of 34). A whole
run on the current commit has not been made yet, so the block is not signed
off.
