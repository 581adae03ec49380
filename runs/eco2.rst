ECO 2: interface revision C in metal
=====================================

Release 1.4 is release 1.3 with interface revision C, made on release 1.3's
final database with its spare cells alone. No cell was added, removed, moved
or resized, and the base layers are those of release 1.3. Release 1.3 is the
frozen design: its RTL and scripts are unchanged, ``make`` rebuilds its
database, and the change lives in ``eco/`` as three patches (RTL, model,
bench) that make applies to a copy of the sources in
``build/pme_eco2/src``. The rules are in ``eco/eco2.mk``.

Revision C
----------

========================= ============================================== ==============================
register                  revision C                                     revision B
========================= ============================================== ==============================
``ID``                    0x504D4503                                     0x504D4502
``STATUS`` bit 3          ``rejected``: set by a busy answer to a         reads 0
                          ``CMD`` write, cleared by writing 1 and by a
                          ring reset, kept over a core reset
``DROPS``                 dropped segments other than ``NOT_READY``,      every dropped segment
                          lost records included
========================= ============================================== ==============================

The bench patch adds these checks to the ``ring``, ``core_reset``,
``ring_reset``, ``framing`` and ``config_wait`` runs, so the bench still has
twelve runs. On revision C's RTL it passed 16 of 16 items, with mutants at
90% (control 95%) and line coverage at 99.5%. With the bench patch alone,
on revision B's RTL (``make eco2-bench-revb``), 7 of the 12 runs failed:

* ``ring``: ``ID reads 504d4502, expected 504d4503``;
* ``reset_hysteresis``: ``ID after power-on reads 504d4502``;
* ``stats``, ``core_reset``, ``ring_reset`` and ``config_wait``: ``STATUS
  reads 00000003 ... expected rejected 1`` (``config_wait`` reads
  00000000), and ``DROPS reads 3, expected 2`` in ``core_reset``;
* ``framing``: ``interrupted segment: DROPS rose by 2, expected 1``.

``workload``, ``flat``, ``edge``, ``overload`` and ``backpressure`` make no
busy write and drop no segment with ``NOT_READY``, so they pass on both.

Logic difference
----------------

The frozen and the patched synthesized netlists were compared end point by
end point (``make eco2-diff``, ``build/pme_eco2/diff/difference.txt``)::

  end points compared: 25880
  end points proved equal: 25846
  end points whose next state changed (shown by a solution): 34
    u_result.drops[0]/D ... u_result.drops[31]/D
    u_ring.ring_out_data[0]/D
    u_ring.ring_out_data[3]/D
  registers added: 1
    u_regs.rejected (DFFHQNx1_ASAP7_75t_R, clock clk_ring, next state from 39 cells)

The 32 counter bits change because their increment does. The two bits of the
node register are bit 0 of an ``ID`` read and bit 3 of a ``STATUS`` read.

Mapping onto spare cells
------------------------

``scripts/eco_map.py`` builds each changed cone from the spare cells of
release 1.3's ``spares.txt``. It finds every input net by its function,
written from the RTL's names: it simulates the frozen netlist on 4,096
vectors whose ring frames decode (addresses 0 to 7, hop 0 and command
words 1 and 2 often) and takes the net, of the wanted polarity, whose
values equal the term's, the one driven nearest to the gate. The register
write, the status address, the known command at ``CMD``, the idle command,
the ready flag, data bit 3, the ring reset and the ``ID`` and register reads
each exist as a net of the node or the register file. A busy answer does not,
so it is built from the write, the address and the free condition.

Each gate takes the nearest free cell of its function within 20 um of the
loads of its cone, and the script stops when there is none. The new register
is assigned to a spare flop, and the name map
(``build/pme_eco2/map/names.txt``: ``u_regs.rejected spare_45_sdfhx1_0``)
renames it in a copy of the patched netlist, which sign-off's ``equiv`` reads, so that the two are
paired by name. Before the layout was touched the script proved the edited
netlist against the patched one at the 35 changed end points, and against
the frozen layout at all 50,098 end points that keep their name: exactly the
34 changed ones and the scan input of ``aborted`` differ.

====================== ========================== ===== ======== ======= =====================================
function               spare cell                 group distance routed  inputs
                                                        (um)     (um)
====================== ========================== ===== ======== ======= =====================================
``DROPS`` increment    ``spare_43_nor2x1_10``     43    5.2      5.8     inverted ``drop_valid``, ``NOT_READY``
``NOT_READY`` repeater ``spare_09_bufx4_3``       9     7.5      109.3   ``NOT_READY`` at the capture unit
``rejected``           ``spare_45_sdfhx1_0``      45    5.0      14.6    next state, ``clknet_leaf_13_clk_ring``
next state             ``spare_45_nor2x1_10``     45    5.8      2.0     ring reset, hold term inverted
hold term inverted     ``spare_45_invx2_12``      45    6.4      0.6     hold term
hold term              ``spare_43_oai22x1_7``     43    17.4     11.4    ``rejected`` inverted, clear, set
                                                                         inverted
set inverted           ``spare_43_nand2x1_9``     43    18.4     1.3     known command write, busy
known command write    ``spare_45_ao22x1_8``      45    5.0      13.0    register write, known command at
                       (AND2, B on tie-low)                              ``CMD``
busy                   ``spare_45_aoi22x1_6``     45    4.8      14.2    idle command, ready flag
                       (NAND2, B on tie-low)
clear                  ``spare_45_nor2x1_2``      45    5.8      11.6    status write inverted, data bit 3
status write inverted  ``spare_43_nand2x1_1``     43    18.5     12.9    register write, status address
data bit 3, hold       ``spare_45_bufx4_3``       45    6.2      0.5     data bit 3 inverted
frame bit 3            ``spare_45_oai22x1_7``     45    5.6      5.9     status read inverted, ``rejected``
                                                                         inverted, old bit 3 inverted
status read inverted   ``spare_45_nand2x1_1``     45    5.8      1.0     register read, status address
old bit 3 inverted     ``spare_45_invx2_4``       45    6.8      2.1     old next state of bit 3
frame bit 0            ``spare_45_nand2x1_9``     45    10.3     9.8     old bit 0 inverted, ``ID`` read
                                                                         inverted
old bit 0 inverted     ``spare_44_invx2_12``      44    19.6     21.0    old next state of bit 0
``command[0]`` hold    ``spare_45_bufx2_11``      45    8.7      8.5     next state of ``command[0]``
scan in, hold          ``spare_43_bufx2_11``      43    (hop)    14.7    QN of ``ring_out_data[27]``
scan out, hold         ``spare_43_bufx4_3``       43    (hop)    19.4    ``rejected`` inverted
====================== ========================== ===== ======== ======= =====================================

Distance is Manhattan, from the cell to the middle of its cone's loads (the
register or the counter gates), to ``aborted`` for the flop, and to its
source for the repeater. Routed is the length of the net that the cell
drives (``build/pme_eco2/layout/reports/net_lengths.txt``). The 20 cells
come from groups 9, 43, 44 and 45. The change uses no tie-high cell: an AO22
and an AOI22 whose B inputs stay on the group's tie-low net serve as an AND2
and a NAND2.

The counter's buffered copy of ``drop_valid`` (``net1199``) fed only the
counter, so both its loads moved to the NOR2 and its driver,
``rebuffer1199`` (INVx1), was left without a load. It stays in place with its
input on ``drop_valid``, its output is open and ``net1199`` is removed.

The flop takes the leaf of ``aborted``, whose driver chain back to
``clk_ring`` holds six buffers and no clock gate, which the stage checks. It
joins chain 7 between ``u_ring.ring_out_data[27]`` and ``aborted``, both on
that leaf, with a spare buffer on each new hop and its scan enable from
``aborted``'s. Chain 7 grows from 225 to 226 flops, and the chain file is
traced from the edited DEF (``scripts/trace_chains.py``).

Layout stage
------------

``flow/eco2.tcl`` lifts the spare cells' ``dont_touch`` for the edit, moves
64 pins, opens the output of ``rebuffer1199``, destroys the wires of the 41
nets that gained or lost a pin and routes them again with incremental global
routing and the detailed router (0 violations, 681 um of wire on those nets).
It then checks that no cell changed master, place, orientation or status,
and writes the list of spare cells it used with the net on every pin
(``eco_spares.tsv``). The edit is timed with extracted parasitics in six
sessions of one corner and mode each, before and after, and is committed to
``build/pme_eco2/final`` only when every one of its 48 end points keeps 25 ps
of setup and 8 ps of hold. ``make eco2`` takes about 5 minutes.

.. image:: eco2_region.png
   :width: 240

The picture (``make eco2-picture``) shows x 88 to 140 um and y 10 to 135 um
of the edited block, with the 20 used spare cells and the 41 nets routed
again highlighted. The long route runs from the capture unit's flags in the
south to the counter in the north. The router moved no other net: every net
whose routing differs from release 1.3's DEF is one of the 41.

Timing of the edited end points, setup / hold slack in ps with the flow's
extraction (``build/pme_eco2/layout/timing/table.txt``):

=============================== ======================== ========================
end point                       SS func, before -> after FF func, before -> after
=============================== ======================== ========================
``spare_45_sdfhx1_0/D``         new: 11339 / 91.0        new: 11662 / 46.9
``spare_45_sdfhx1_0/SI``        new: 19786 / 123.1       new: 19883 / 51.1
``u_regs.aborted/SI``           19830 / 79.6 -> 19774 /  19906 / 29.7 -> 19875 /
                                130.7                    55.9
``u_regs.command[0]/D``         11386 / 20.0 -> 11328 /  11690 / 10.6 -> 11659 /
                                47.8                     24.0
``u_ring.ring_out_data[0]/D``   11397 / 20.2 -> 11300 /  11694 / 10.9 -> 11644 /
                                74.9                     37.8
``u_ring.ring_out_data[3]/D``   11220 / 41.3 -> 11159 /  11604 / 20.3 -> 11574 /
                                70.7                     35.5
``u_ring.ring_out_data[27]/D``  11104 / 30.1 -> 11097 /  11548 / 12.6 -> 11544 /
                                27.4                     11.4
``u_result.drops[0]/D``         498.8 / 89.2 -> 472.7 /  693.4 / 38.7 -> 693.4 /
                                107.6                    48.5
``u_result.drops[31]/D``        187.0 / 105.0 -> 61.9 /  515.7 / 43.5 -> 444.4 /
                                105.0                    43.5
=============================== ======================== ========================

The worst of all 48 after the edit is +61.9 ps of setup (``drops[31]``, SS)
and +11.4 ps of hold (``ring_out_data[27]``, FF, a sink of the leaf that
gained the flop).

Reach of the ``DROPS`` change
-----------------------------

The result unit is not among the plan's control registers, and its counters
stand in the north beside the ring node, far from the capture unit in the
south. The NOR2 stood 5.2 um from the counter's loads and its output route is
5.8 um, well within the rule. Its inputs were not: ``drop_valid``'s route
from the capture unit was already 94.1 um long (97.9 um after), and the
``NOT_READY`` flag had to come the same way, 109.3 um through a spare BUFx4
placed at the flag's inverter.

The worst counter path now starts at ``drop_flags[2]``::

  u_capture.drop_flags[2]$_DFF_P_/QN    99.2   475.8
  _056763_/Y (INVx1)                    60.3   536.1
  spare_09_bufx4_3/Y (BUFx4)            68.5   604.6
  spare_43_nor2x1_10/Y (NOR2x1)         41.2   645.7
  _078410_/Y (AND2x2, head of the carry chain)  669.2
  ...
  u_result.drops[31]$_SDFF_PP0_/D             1164.3   slack 61.9 ps

Before the edit the same chain started at the counter's own bit 0, whose
inverter fed the AND2 at 518.2 ps. The head of the carry chain now sees its
increment 127 ps later, and the worst setup slack of the counter at SS fell
from 187.0 to 61.9 ps, three times the plan's 40 ps for a gate with two
20 um routes. Hold at FF did not change (43.5 ps at ``drops[31]``, 38.7 to
48.5 ps at ``drops[0]``). The plan's decision on the stream control follows
from this (``doc/plan.rst``, Spare cells).

Sign-off
--------

``make signoff THREADS=8 RECORD=--record`` on a clean checkout of 85c6ead
rebuilt release 1.3 to the byte (final DEF md5 9b577d7e...), signed it off,
built the edit and signed it off with ``signoff/pme_eco2.toml``::

  SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       8 of 8 items passed
  PASS  goals        12 of 12 items passed
        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
        nets_rerouted 42 (at most 42)
        cell_area_um2 8989.6 (at most 9140), power_mw 87.29 (at most 87.72)
        setup_slack_func_SS_ns 0.03808 (at least 0.025)
  SIGNOFF PASS pme_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================== ======================== ========================
figure                   release 1.3              release 1.4
======================== ======================== ========================
setup, func, SS          +38.1 ps                 +38.1 ps
hold, func, SS / TT / FF +12.6 / +8.5 / +8.9 ps   +12.4 / +8.5 / +8.9 ps
clk_ring port skew, SS   3.3 ps                   5.6 ps
cell area                8,989.6 um2              8,989.6 um2
power (TT, workload)     87.289 mW                87.290 mW
wire length, vias        369,033 um, 585,067      369,432 um, 585,418
IR drop                  1.41%                    1.41%
DRC stock markers        29,313                   29,362
registers, chain 7       12,015, 225 flops        12,016, 226 flops
======================== ======================== ========================

``equiv`` proved all 12,016 registers and 181 outputs against the renamed
patched netlist, and ``rtl`` against the patched RTL, with no point left to
random cycles. Every own check passed on the edited layout: the scan shift
simulation of all eight chains with the edited netlist and the traced chain
file (``spare_45_sdfhx1_0`` shifted, 47 tied spare flops left out), the
four-state check in the six reset orders of the power-on rule, the hold
census (595 hold-repair cells, none added), the merge loop report (least
+142.7 ps, lane 3, as in release 1.3), the floorplan and scan check with the
used list (44 of 44 items) and the hand-off build and read-back, in which
the 20 used cells were found in the GDS where release 1.3 has them and in
the netlist on their 62 listed nets.

What failed on the way
----------------------

* The first run of the stage stopped at once: the spare cells are
  ``dont_touch`` (ODB-0369), so the stage now lifts it for the cells it uses
  and sets it again.
* The first mapping looked for the counter's loads of ``drop_valid`` only 12
  levels deep, missed the carry chain's AND2, and its proof failed at all 32
  counter bits. The search now runs to the registers.
* The first complete layout of the edit used the tie-high cells of two
  groups, and sign-off counted 2 cells added although the DEF holds the
  same instances. Two is the number of tie-high cells that the edit
  connected, and such a cell has no connection at all in the start, so
  sign-off most likely leaves it out of the start netlist. The cones were
  rebuilt with gates whose unused inputs stay on the tie-low net, and the
  next run counted 0.
* In that layout sign-off read +7.2 ps of hold at FF on ``ring_in_data[0]``
  to ``u_regs.command[0]``, a sink of the leaf that gained the flop, under
  the flow's floor of 8 ps (the stage timed only the changed end points
  then). A spare buffer now stands ahead of ``command[0]``'s D pin, and the
  stage times every sink of that leaf.
* The first clean run of ``make signoff`` (commit 2e65d7c) passed both
  sign-off configurations and every own check but one: the ECO's hand-off
  check read the edited end points' table where it expects the flow's worst
  slack of each scene, and failed. The timing sessions now also write the
  block's worst slacks as a stage report.
* Two mappings stopped for want of a NAND2 within 20 um, once because each
  gate's reach was counted from the gate it fed, which let a chain of gates
  drift from its register, and once because the register file's two groups
  hold four NAND2s and the cones needed five. Reach is now counted from the
  cone's loads, and the busy term uses an AOI22.

What was not checked
--------------------

* The stage proves the edit with its own miter and ABC, and sign-off's
  ``equiv`` and ``rtl`` check it again. Neither covers the edit in scan
  capture mode.
* The edit was timed by the flow's extraction before it was committed, and
  by sign-off after. No silicon or SPICE figure backs either.
