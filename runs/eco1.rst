ECO 1: interface revision B
===========================

Revision B changes two reset values: ``ID`` reads ``0x504D4502`` and
``HYST`` resets to 8 codes, in the ring's register file and in the core's
copy of the hysteresis. Release 1.1 (commit 017c0fc) is the frozen design.
Its RTL, bench, constraints and scripts are unchanged, and the change is
made on its final database:

* ``eco/1-revision-b-rtl.patch`` changes ``ID_VALUE`` and ``HYST_DEFAULT``
  in ``pme_regs`` and the reset value of the core's ``u_config_rx`` in
  ``pme``. ``eco/2-revision-b-bench.patch`` brings the bench, the reference
  model and its tests to revision B, and adds the run ``reset_hysteresis``
  with the case folder ``tests/cases/reset_hysteresis/``.
* ``scripts/eco_source.py`` copies the frozen sources to
  ``build/pme_eco1/src``, applies the patches without fuzz and points the
  copy's ``design.json`` at it. The copy is synthesized with the frozen
  script.
* ``scripts/eco_diff.py`` finds the logic difference and writes the plan.
  ``flow/eco1.tcl`` carries it out on ``build/pme/final/pme.odb`` and writes
  the database, DEF, netlist and parasitics of the ECO, and make streams the
  GDS. ``eco/eco1.mk`` holds the rules.
* ``signoff/pme_eco1.toml`` signs the result off, with the locked limits, a
  ``[frozen]`` table against release 1.1's final DEF and its own goals.

Everything here comes from ``make signoff`` on a clean checkout of commit
0254981, which rebuilt release 1.1 and then ECO 1 in 84 minutes. Its
release 1.1 part ended in ``SIGNOFF PASS pme: 28 passed`` with a final DEF
equal to the byte to that of release 1.1's own run. ``make final`` on a
checkout of 017c0fc gave the same DEF again (2 minutes 22 seconds), and on a
checkout of 4d39159 it built release 1.0's database with its 64,568 cells
(2 minutes 49 seconds). That DEF was not compared to the byte, since the
release 1.0 run's build is gone.

Logic difference
----------------

Synthesis of the patched copy gave 52,656 cells against 52,472, and the two
netlists differ in structure at 9,163 of their end points, because the
synthesizer maps for timing over the whole block. The script therefore
compares function, not structure. Both netlists go into one network whose
inputs are the register outputs, ports and SRAM outputs, named alike in
both, with one output for each end point (register, clock gate and SRAM
input pins and output ports) that is the XOR of the two designs. ABC reduces
it, and each output that does not reduce to 0 is solved alone. A solution is
a difference, and an output with no verdict stops the script.

::

  end points compared: 25880
  end points proved equal: 25874
  end points whose next state changed (shown by a solution): 6
    u_config_rx.out[3]/D
    u_config_rx.out[4]/D
    u_regs.hyst[3]/D
    u_regs.hyst[4]/D
    u_ring.ring_out_data[0]/D
    u_ring.ring_out_data[1]/D
  registers renamed by synthesis (their reset value is in the name; the layout keeps the frozen name): 2
    u_config_rx.out[3]$_SDFF_PP0_ -> u_config_rx.out[3]$_SDFF_PP1_
    u_config_rx.out[4]$_SDFF_PP1_ -> u_config_rx.out[4]$_SDFF_PP0_
  cells to add: 29
  nets taken over from the layout: 26 (by structure, or by 140 proofs of equal function)
  cells to remove: 19
  end points to rewire: 6
  nets touched: 103

Bits 3 and 4 of both copies of the hysteresis hold the new reset value 8.
The ring's response register reads ``ID`` through the register read mux, so
bits 0 and 1 of ``ring_out_data`` have new next-state functions. No register
is added or removed, no register changes its kind and no clock pin changes.
The script refuses any of those.

For each changed end point the new netlist's cone is copied down to nets
that the frozen netlist already has, found by equal structure or, where the
synthesizer restructured, by equal random signatures confirmed by a proof.
Those nets are taken from the layout by the name of their driver. Where the
old cone read a signal through repair or hold buffers, the new gate reads the
same copy, and where an end point is behind a chain of hold cells the new
cone drives the head of that chain (``hold5481`` and ``hold5673`` in front of
``hyst[3]`` and ``hyst[4]``). The old cone's cells that drive nothing once the
end points move are removed.

======================== ===== ==================================== ======= ===========================
cone                     added cells                                removed cells
======================== ===== ==================================== ======= ===========================
``u_config_rx.out[3:4]`` 5     AO21, 2 OR3, 2 INV                   4       2 OR3, 2 INV
``u_regs.hyst[3:4]``     2     OR2, AND2                            2       OR2, AND2
``ring_out_data[0:1]``   22    the read mux of ``ID`` bits 0 and 1  13      the old mux of those bits
======================== ===== ==================================== ======= ===========================

The read mux cones are larger than the change, because the synthesizer
rebuilt the whole mux of bits 0 and 1 around the new constants. A patch
that keeps the old mux and corrects only the ``ID`` term would be smaller.
The script does not compute such patches.

The stage
---------

``flow/eco1.tcl`` reads the plan and:

1. rewires the six end points (two of them the heads of hold chains), adds
   the 29 cells and removes the 19, checking on the database that each one
   removed drives nothing, and drops the 19 nets left empty;
2. takes out the fill within 10 um of each new cell (4,952 fill cells) and
   removes the wires of the touched nets;
3. puts each new cell on the free site within 10 um of its load that has
   the least wire of other nets over it on M1 to M3, with clock wire counted
   ten times. Every new cell found a site with none, at most 4.3 um from its
   load (2.4 um on average);
4. locks every start cell and runs the legalizer, which moved no start cell
   and the new cells by 2.0 um in all, at most 0.3 um each;
5. routes the 84 touched nets that remain, globally and in detail, first
   and without timing (6, 1, then 0 violations), and fills again.

The stage then times the result with extracted parasitics in both modes at
SS and FF. Every scene read as release 1.1, so no repair ran and no repair
cell was added:

::

  after the functional ECO, extracted
  cells 56649 (+10 in this stage)
  slow: setup WNS 32.7 ps, TNS 0.0 ps; hold WNS 18.6 ps, TNS 0.0 ps
  fast: setup WNS 242.0 ps, TNS 0.0 ps; hold WNS 9.6 ps, TNS 0.0 ps
  shift_slow: setup WNS 677.1 ps, TNS 0.0 ps; hold WNS 18.6 ps, TNS 0.0 ps
  shift_fast: setup WNS 817.0 ps, TNS 0.0 ps; hold WNS 9.6 ps, TNS 0.0 ps

Through the new cells the least setup slack is +548.7 ps (``rst_core`` into
``u_config_rx.out[4]`` at SS) and the least hold slack +16.8 ps
(``ring_in_data[0]`` into ``ring_out_data[0]`` at FF).

.. image:: eco1_region.png
   :width: 640

The picture (``make eco1-picture``) shows the ring node's edit, 16 x 8.5 um,
with the placed cells and, in green, the nets routed again. The new cells
stand under the knot of these nets in the middle, and the dark area right of
it is fill, which the picture leaves out. No net was moved to make way, so
the colour kept for such nets does not appear.

Sign-off
--------

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        12 of 12 items passed
  SIGNOFF PASS pme_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` kept ports, pins, pin order, outline, clock tree and placement,
with the 19 removed cells listed under ``except``. Its figures:

============== ======= =============================================
figure         value   goal and its source
============== ======= =============================================
cells_added    29      at most 29, the script's cells to add
cells_removed  19      at most 19, the script's cells to remove
cells_resized  0       0, since no repair ran
cells_moved    0       0
nets_rerouted  103     at most 103, the script's nets touched (29 new,
                       55 routed again, 19 removed with their cells)
============== ======= =============================================

``equiv`` proved the ECO's netlist equal to the patched copy's synthesized
netlist at all 12,015 registers, 181 outputs and 1,430 SRAM inputs, the two
renamed registers included. ``rtl`` matched it to the patched RTL. The bench,
coverage and mutants ran on the patched copy: 16 of 16 bench items,
99.49% of lines and 99.36% of branches, 27 of 30 mutants (19 of 20 in
control logic), as for release 1.1.

============================== ==================== ====================
figure                         release 1.1          ECO 1
============================== ==================== ====================
setup, func, SS / TT / FF      +42.4 / +183.1 /     +42.3 / +182.5 /
                               +242.6 ps            +241.5 ps
setup, shift, SS / TT / FF     +682.6 / +771.6 /    +683.4 / +772.2 /
                               +818.7 ps            +819.1 ps
hold, func and shift, SS / TT  +15.3 / +13.8 /      +16.6 / +13.2 /
/ FF                           +7.7 ps              +6.7 ps
cell area                      8,897.1 um2          8,897.9 um2
power                          87.484 mW            87.486 mW
placed cells                   56,639               56,649
wire length                    389,175 um           389,669 um
vias                           580,044              580,520
DRC                            pass, 29,063 stock   pass, 29,086 stock
                               markers              markers
static IR drop                 1.41% (9.9 mV)       1.41% (9.9 mV)
least merge loop slack         +145.3 ps, lane 6    +145.3 ps, lane 6
hold-repair cells              449                  449
============================== ==================== ====================

Both columns come from the same ``make signoff`` run. Hold at FF fell by
1.0 ps on a path that the ECO did not touch: ``sample_data[83]`` into
``u_capture.in_codes[63]``. Its capture clock and data delay are the same to
0.1 ps in both runs. Sign-off counts the input budget from the clock arrival
at a port register near the mean, and after the ECO it took
``stats[2].u_stats.g_acc[2].snapshot[7]`` at 179.2 ps where release 1.1's
run took a register at 180.2 ps. The wire length grew by 494 um, 512 um of
it on M6 and M7.

Own checks on the ECO's layout
------------------------------

* Scan shift through all eight chains of the ECO's netlist, with release
  1.1's chain file: ``SCAN PASS``. The ECO touched no scan connection.
* The four-state check in the six allowed reset orders: each ``PASS``, and
  the excluded order reported.
* The hold census: 449 hold-repair cells, as in release 1.1, since the new
  cones kept the hold chains in front of their end points.
* The merge loop report: every lane positive and within the SLVT cap.
* The floorplan and scan check: 34 of 34.
* The hand-off set built from the ECO's database and read back:
  ``handoff check: PASS``.

Tests
-----

The patched bench has twelve runs and passes all of them on revision B. The
new run ``reset_hysteresis`` reads ``ID`` and ``HYST`` after power-on and
measures six segments of 16 to 28 codes peak to peak without writing
``HYST``. Revision B measures period and widths on five of them, and the
records and statistics must equal the model's in
``tests/cases/reset_hysteresis/``. The 16-code square wave measures nothing
at 8, and so the case pins the value. The run ``ring_reset`` now reads
``HYST`` in the first frame that the ring accepts after ``rst_ring_n`` rises
(ring edge 4), again later in the traffic, and checks that a read during the
reset is not taken. On revision A's RTL ten of the twelve runs fail
(``runs/checks.rst``, Interface revision B). The script's refusal of a
change that adds a register and the copy's refusal of a patch that no
longer applies are recorded there too.

Earlier runs of the stage
-------------------------

* The first plan let new gates read the ring input ports directly, past the
  hold cells that the old cones read. The stage's own floor stopped it with
  hold at -9.0 ps at FF (``ring_in_data[0]`` into ``ring_out_data[0]``). The
  plan now takes the copy of a signal that the old cone read, and drives the
  head of a hold chain rather than the end point.
* With the cells legalized next to their loads, the router moved nine
  neighbouring nets, the clock leaf net ``clknet_0__012791_`` among them, so
  that 112 nets were rerouted against the 103 touched. Copies of the
  neighbours' wires as special wire left the router unable to close (292,212
  and 6,012 markers at its last check), and ``dont_touch`` on every other net
  held nothing. Routing the touched nets first and without timing left four,
  two in each cluster. Their wires lay over the new cells' pins, so the new
  cells now take sites under free metal. A window of 6 um left one clock net
  moved, and 10 um with clock wire weighted ten times left none.

What was not done
-----------------

* The bench patch also replaces the null test of the open segment entry in
  the existing bench with a closed stand-in entry, because the coverage
  build of the simulator evaluated both sides of
  ``open_entry != null && open_entry.beats`` and read through the null
  handle. The checks are unchanged. Other tests of that shape remain and
  pass, since they only see existing entries.
* The cases of ``reset_hysteresis`` keep to swings of 28 codes and less,
  because levels sit at the centres of 16-code bins and a 30-code square
  wave already gives rise and fall times at 8.

* Timing repair after the edit was not needed and did not run. The stage
  would stop on a miss of the release's floors rather than repair it.
* The read mux patch is 22 cells where a smaller correction exists.
* The hand-off views were rebuilt and read back, but not compared view by
  view with release 1.1's beyond the figures above.
