Second reading and sign-off
===========================

A second reading of the plan gave four cases (DR-12 to DR-15 in
``doc/design_review.rst``). Each got a directed test in the bench or a golden
edge segment, run first on the RTL as it stood (commit 0b5fb3b):

======================================== ====== ==================================================
test                                     result on the RTL as it stood
======================================== ====== ==================================================
cut segment and its marker (``framing``) pass   the cutting marker is dropped, and the next
                                                segment reads B = 5248 and T = 51328
samples on a level (``edge``)            pass   28 golden segments equal the model's
configuration wait (``core_reset``)      fail   4 of 10 segments at edge 72 measured with
                                                hysteresis 16 while the ring held 40
full result buffer (``backpressure``)    pass   24 and 37 records lost whole, each flagged
======================================== ====== ==================================================

::

  ERROR core reset 0 with HYST 40: segment at edge 72 measured with hysteresis 16
  core resets with HYST 40: 10 of 10 markers at edge 72 measured, 6 of them with 40

Cause. After a core reset the banks are clear from edge 72, but the
configuration handshake that was in flight at the reset completes about
120 ns later. A marker accepted in between latched the core's reset value.
Commit 9d20dc9 keeps the sample port closed until a configuration has
crossed, and the ready flag to the ring waits for it too. The run then reads
"6 of 10 markers at edge 72 measured, 6 of them with 40", and every marker
past the bound was measured with 40. Synthesis gave 52,472 cells against
52,688 before.

A long marker burst in the ``backpressure`` run (``sample_first`` held at 1
for 27,000 beats) followed, which writes 9,006 records and kills the mutant
that held bit 13 of ``SEGMENTS`` at 0. Mutants then read 90.0% (27 of 30)
against 86.7%.

Outline
-------

The floorplan was sized from the measured cells of each netlist, so the 216
fewer cells took one row off the core and gave a die of 211.68 x 133.92 um,
while the integration notes give the outline fixed at RTL freeze. The
floorplan now keeps the 481 rows of that outline (207.792 x 129.870 um core,
212.112 x 134.190 um die) and stops if a netlist would need more rows at 52%.
This netlist needs 480.

Scan enable slew
----------------

The whole run on a7e3956 failed one check:

::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 10 pins over; worst rebuffer241/A 0.3263 ns (at most 0.32)
          fail slew/shift/SS: 10 pins over; worst rebuffer241/A 0.3263 ns (at most 0.32)

The ten pins are the loads of one INVx1 in the ``scan_en`` tree. The func
mode holds ``scan_en`` at 0 by case analysis, and the flow checked and
repaired slew only in that mode, where a constant net has no slew. With the
shift scenes loaded the flow saw the same pins at 330 ps. The ECO stage now
loads the shift scenes before its checks (commit ea6c750). Its repair resized
three drivers, and with the repair's hold margin of the stage it added 1,186
hold buffers at 68 endpoints. Detailed routing of the 3,721 rewired nets
ended with no violation. The stage now stops when a slew, capacitance or
fanout limit is still missed after it.

Sign-off
--------

``make signoff`` on a clean clone of commit ea6c750 rebuilt the block from
RTL to GDS and its views in about four minutes and ran the whole sign-off
with ``--record`` in 42 minutes on 8 cores. A first attempt stopped at once,
because the output folder held files of a stopped run, and the sign-off was
repeated on the same build:

::

  SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ==================== ====================
figure                   first sign-off run   this run
======================== ==================== ====================
RTL commit               4124e9b              9d20dc9
setup at SS              +44.0 ps             +32.2 ps
hold at SS / FF          +23.2 / +7.0 ps      +29.8 / +15.9 ps
clock skew, port skew    19.7 / 10.2 ps       35.2 / 22.1 ps
clock latency at SS      320 ps               348 ps
synthesized cells        52,688               52,472
placed cells             63,793               64,606
cell area                9,490.7 um2          9,531.7 um2
die                      212.11 x 134.19 um   212.11 x 134.19 um
utilization              52.9%                53.1%
power (workload, TT)     88.0 mW              87.8 mW
static IR drop           1.41%                1.41%
mutants, control         86.7%, 95%           90.0%, 95%
coverage, lines/branches 99.5 / 99.4%         99.3 / 99.1%
DRC, LVS                 pass                 pass (29,649 stock markers)
======================== ==================== ====================

The project's own checks on the same layout, as ``make signoff`` runs them:
scan shift through all eight chains of the routed netlist passes, the
four-state reset check passes (2,226 samples, none unknown), the merge loop
report gives every lane a positive slack with the least +120.5 ps (lane 5),
SLVT is 5.9% of 64,606 cells, and the floorplan and scan check passes 34 of
34. ``runs/signoff.csv`` holds the figures of this run. The pictures
``doc/placed.png`` and ``doc/routed.png`` are drawn from its placed and
final DEF.

The mutant check still lists three survivors that, by our reading of the
RTL, no test can kill: the top bit of the status settle counter inverted,
which still counts 127 cycles, a kill of an unstarted reread of buffer B,
which the schedule never asks for, and idle bank reads, which change no
output. One control mutant (the reset of a level-finder valid bit) survives
as well and is not analysed.
