Integration notes
=================

The parametric measurement engine (``pme``) is delivered as one flat ASAP7
hard macro, one instance per input channel. Release 2.1 is the 1.2 GHz grade
for a 9.6 GS/s part, on the layout of release 2.0. Its die is 213.840 x 135.270 um with a core of 209.520 x
130.950 um, fixed from the measured cells at its RTL freeze. All wide
interfaces are on the south edge, facing the acquisition fabric, and the
ring, clocks and scan are on the north edge. The supplies are M7 straps, and
the block uses nothing above M7.

The behaviour at the ports is specified in "Interface of the parametric
measurement engine" (``doc/interface.rst``). These notes cover what the chip
needs to place, clock, power and test the block. Figures come from the
release run of release 2.1 (0d99b72), which gave those of release 2.0's
(2ff1292), unless marked planned or given for an earlier release. The
1.0625 GHz grade is release 1.4, built from its own commit (85c6ead). Its figures are in ``runs/releases.rst`` and in these
notes as they stood at that commit.

Release 2.1 against release 2.0
-------------------------------

The layout is release 2.0's: the DEF is the same to the byte, and the GDS,
LEF, netlist, SPEF and Liberty models are built from it as before. The
shift-mode SDCs give the crossings' hold exception the capture rule as its
reason (Scan), where release 2.0's gave the clocks as asynchronous; their
commands and numbers are unchanged. A test that pulses ``clk_core`` and
``clk_ring`` at one capture edge breaks the rule. The interface
specification states the design's behaviour at its ports more exactly in
nineteen places; the behaviour, the revision (C) and ``ID`` are unchanged.

Release 2.0 against release 1.4
-------------------------------

A chip that moves from release 1.4 to release 2.0 takes every view anew. It
sees these changes:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 2.0
     - Release 1.4
   * - ``clk_core``
     - 833 ps (1.2 GHz)
     - 941 ps (1.0625 GHz)
   * - Die
     - 213.840 x 135.270 um, 28,926.1 um2
     - 212.112 x 134.190 um, 28,463.3 um2
   * - Pins
     - Same order, sides and layer (M5). South pins lie 0 to 1.728 um
       further east, north pins 0.864 um
     - Release 1.3's places, which the edit of release 1.4 kept
   * - SRAM power for the IR drop limit
     - 1.7 mW a bank, 4.6 mW a segment buffer
     - 1.5 mW and 4 mW
   * - Power on the workload (estimate)
     - 100.54 mW
     - 87.29 mW
   * - Static IR drop (estimate)
     - 1.59% (11.2 mV)
     - 1.41% (9.9 mV)
   * - Spare cells
     - 50 groups, 700 cells, the stream control among the registers they
       cover
     - 48 groups, 672 cells, 20 of them used by the edit of release 1.4

The pin moves come from ``make pin-moves`` with the floorplan of release 1.4
built at 85c6ead as the base. Every pin keeps its edge and its place in the
order. The south pins spread over the longer edge, and the north pins move
east together.

The port budgets in picoseconds, ``clk_ring`` (50 MHz), scan shift (100 MHz)
and the interface revision (C, ``ID`` ``0x504D4503``) are unchanged. Every
latency that the interface specification states is unchanged, since each is
counted in clock edges: the release of each port after a reset, the
configuration's crossing, the command and status bounds and the throughput
of one segment per 352 cycles. A record leaves two core cycles later after
its segment than in release 1.4, because crossings and end tokens pass one
more detector stage and one more interpolator stage. The interface does not
bound that delay, and at 833 ps the record still leaves earlier in time.
At 833 ps every port path keeps 108 ps less than at 941 ps. The sample pin
to its register has about 390 ps, the last register to an output pin about
250 ps, and ``result_ready`` and ``readout_ready`` about 300 ps, the tightest
inputs. Each ready input goes straight into registers through one gate and
an enable select tree.

Revision B
----------

Releases 1.2 and 1.3 carry interface revision B. ``ID`` reads
``0x504D4502``, and ``HYST`` and the core's own copy of the hysteresis reset
to 8 codes in place of 16 (``doc/interface.rst``, Revisions). Software that
meets a block which has not been configured must expect period and widths to
be measured from swings of about 16 codes peak to peak, and rise and fall
times from about 80. Ports, pins, timing budgets, clocks, resets, scan and
power are those of release 1.1.

Release 1.2 made the change as an ECO on the routed database of release 1.1
(``runs/eco1.rst``), with the outline, pins, clock tree and placement of
release 1.1. Release 1.3 has revision B in its RTL and is laid out again with
spare cells (``runs/release_1_3.rst``). Its outline, pins, pin order, layers
and macro places are those of release 1.1, so the LEF abstract has the same
size and pins, but the cells, wiring, fill and clock tree are new. A chip that
takes release 1.3 must take all of its views, and its Liberty models and
constraints differ from release 1.2's by the figures given below.

Revision C
----------

Release 1.4 carries interface revision C, made in metal alone on release
1.3's routed block with its spare cells (``runs/eco2.rst``). At the ports
nothing changes: the pins, their order and layers, the outline, the timing
budgets, clocks, resets and power are those of release 1.3. Software sees
three changes (``doc/interface.rst``, Revisions):

============== ================================== ==================================
register       release 1.4 (revision C)           release 1.3 (revision B)
============== ================================== ==================================
``ID``         ``0x504D4503``                     ``0x504D4502``
``STATUS``     bit 3 ``rejected``, set by a busy  bit 3 reads 0
               answer to a ``CMD`` write, W1C,
               cleared by a ring reset
``DROPS``      leaves out ``NOT_READY`` drops     counts every dropped segment
============== ================================== ==================================

The base layers are release 1.3's: no cell was added, removed, moved or
resized, and fill is unchanged. The edit used 20 spare cells of groups 9, 43,
44 and 45 and routed 41 nets again. A chip that takes release 1.4 takes its
GDS, netlist, SPEF, Liberty models, constraints and spare list in place of
release 1.3's. Its LEF abstract is release 1.3's, byte for byte. In the
constraints only the clock arrivals at the reference registers move, and the
port delays written from them, by under 1 ps at every corner (at SS
``clk_core`` 326.4 / 382.7 ps early and late, ``clk_ring`` 198.4 / 236.0
ps). The hand-off SDC reads +32.4 ps of setup at SS and +9.2 ps
of hold at FF on the edited block, and sign-off +38.1 ps and +8.9 ps.

Scan chain 7 holds 226 flops in release 1.4, since the flop of ``rejected``
joins it between ``u_ring.ring_out_data[27]`` and ``u_regs.aborted``, and
the chain file is traced from the edited layout
(``build/pme_eco2/final/scan_chains.json``). The hand-off spare list marks
the 20 used cells in its ``use`` column, and a later change picks only from
the cells marked ``free``.

Pins
----

Pins on both edges are on M5.

South edge, 264 pins, west to east in the order that the acquisition fabric's
hardened tile fixes:

.. list-table::
   :header-rows: 1
   :widths: 14 50 10 26

   * - Position
     - Pins
     - Count
     - Span (planned)
   * - 1 to 130
     - ``sample_valid``, ``sample_first``, then ``sample_data[0]`` to
       ``[127]``, lane 0 (bits 0 to 15) to lane 7 (bits 112 to 127)
     - 130
     - Western 121 um, each lane below its histogram bank
   * - 131 to 197
     - ``result_valid``, ``result_last``, ``result_data[0]`` to ``[63]``,
       ``result_ready``
     - 67
     - East part, below the segment buffers
   * - 198 to 264
     - ``readout_valid``, ``readout_last``, ``readout_data[0]`` to ``[63]``,
       ``readout_ready``
     - 67
     - East part, below the segment buffers

North edge, 120 pins, west to east:

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Position
     - Pins
     - Count
   * - 1 to 2
     - ``clk_ring``, ``rst_ring_n``
     - 2
   * - 3 to 51
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[47]``
     - 49
   * - 52 to 100
     - ``ring_out_valid``, ``ring_out_data[0]`` to ``[47]``
     - 49
   * - 101 to 104
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - 4
   * - 105 to 120
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - 16

The bits ``[16*i+15:16*i+12]`` of ``sample_data`` are ignored by the block but
keep their pins, so that each lane occupies 16 positions.

Port timing
-----------

All registers are clocked on the rising edge. In functional use the port
budgets are:

.. list-table::
   :header-rows: 1
   :widths: 44 14 10 16 16

   * - Ports
     - Clock
     - Dir
     - Max delay
     - Min delay
   * - ``sample_valid``, ``sample_first``, ``sample_data``
     - ``clk_core``
     - in
     - 380 ps
     - 0
   * - ``result_valid``, ``result_last``, ``result_data``
     - ``clk_core``
     - out
     - 470 ps
     - 0
   * - ``result_ready``
     - ``clk_core``
     - in
     - 470 ps
     - 0
   * - ``readout_valid``, ``readout_last``, ``readout_data``
     - ``clk_core``
     - out
     - 470 ps
     - 0
   * - ``readout_ready``
     - ``clk_core``
     - in
     - 470 ps
     - 0
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_ring``
     - in
     - 8 ns
     - 0
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_ring``
     - out
     - 8 ns
     - 0

The delays are counted from the mean arrival of the clock at the block's port
registers, not from the clock pin. Those registers are clocked within 23 ps of
that mean and stand within a few micrometers of their pins. The block's
Liberty view carries the clock insertion delay from the ``clk_core`` pin,
and the chip's clock tree must balance against it. An input budget of 380 ps
leaves the block about 500 ps from the sample pin to its register, and an
output budget of 470 ps leaves about 360 ps from the last register to the pin.

The scan inputs and outputs carry 200 ps against the clock of their chain.
In shift mode, at 10 ns, ``scan_en`` and the reset pins are timed inputs with
2 ns of input delay. Both figures are those of the present constraints.

Clocks
------

=============== ============ ============ ===========================================
Clock           Functional   Shift        Delivered as
=============== ============ ============ ===========================================
``clk_core``    833 ps       10 ns        The 9.6 GHz sample clock divided by eight
                (1.2 GHz)                 in the chip, at the block boundary
``clk_ring``    20 ns        10 ns        The register ring's clock, asynchronous to
                (50 MHz)                  ``clk_core``
=============== ============ ============ ===========================================

The block contains no divider and defines ``clk_core`` on its port. The
deserializer that drives the sample bus must launch from the same divided
clock, or a known phase of it, for the 380 ps budget to hold. Clock
uncertainty inside the block is budgeted at 30 ps for setup and 8 ps for
hold, and the chip's jitter and skew at the boundary must fit within it. The
crossings between the two clocks are inside the block, and the two clocks may
have any phase relation. ``clk_ring`` must not run faster than 50 MHz.

Each clock has its own buffer tree inside the block, built on M4 and above.
The clock pins are on the north edge (``clk_ring`` at position 1,
``clk_core`` at 101). Figures of the release run:

=============================== ================ ================ ================
Figure                          SS               TT               FF
=============================== ================ ================ ================
``clk_core`` mean arrival at    327.9 ps         233.9 ps         180.3 ps
the port registers
``clk_core`` port register      5.7 ps           5.4 ps           5.9 ps
farthest from the mean (377)
``clk_ring`` mean arrival at    163.9 ps         111.9 ps         82.5 ps
the port registers
``clk_ring`` port register      11.4 ps          8.5 ps           6.7 ps
farthest from the mean (67)
``clk_core`` insertion delay,   335.5 to 384.4   235.2 to 267.2   178.5 to 204.2
least to greatest               ps               ps               ps
``clk_ring`` insertion delay,   167.4 to 183.9   113.1 to 125.6   82.6 to 92.7
least to greatest               ps               ps               ps
=============================== ================ ================ ================

The port registers are those that a stream or ring input reaches, or that
reach a stream or ring output, in the func mode. Sign-off allows 41.65 ps
from the mean for ``clk_core``, 5% of the period. The ``clk_ring`` port
register farthest from the mean is ``u_regs.rejected``, the spare flop
that release 1.4's edit would have joined to the ungated leaf of
``aborted`` and which release 2.0 has in its RTL. Sign-off's figure of skew
between the block's registers is 28.3 ps at SS. The insertion delays come
from ``make clock-tree`` on the final database and its extracted parasitics,
with the late derate, over every clock pin of a register or SRAM (12,626 on
``clk_core``, 226 on ``clk_ring``). The greatest is at an SRAM clock pin at
SS. The chip's tree must balance ``clk_core`` at the pin against the mean
arrival, which the Liberty models carry as insertion delay, so that the
fabric that drives the sample bus launches at the block's mean.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous at the pin.
Each is synchronized inside the block in the domain of its clock, and the
chip need not align it with that clock. Each must be held low for at least 4 cycles
of its clock, with that clock running. At power-on both pins must be low
together, and neither may rise before the other domain has clocked its reset
in: ``rst_core_n`` stays low until ``rst_ring_n`` has been low for 4 rising
edges of ``clk_ring`` (80 ns at 50 MHz), and ``rst_ring_n`` until
``rst_core_n`` has been low for 4 rising edges of ``clk_core``. The reason is
that every register has a synchronous reset, because the kit's scan flops
have no asynchronous one. A chip that releases both resets together, 4 cycles
of the slower clock after both clocks run, meets the rule. After power-on
either reset may be applied alone at any time. The effect of each, the cycle by which the outputs are quiet and
the first edge at which each port accepts a transfer again are stated in the
Resets section of the interface specification. Those latencies count edges
after the pin rises. A rise that falls within the setup window of the first
synchronizer flop can be seen one edge later. No port accepts a transfer
while the logic behind it is in reset, and ``result_valid`` and
``readout_valid`` stay low during a core reset.

With ``test_mode`` at 1 the internal resets follow the reset pins directly, so
that a tester controls them.

Scan
----

The block has eight scan chains, with every flop on a chain but the 50 spare
flops, whose clock and scan pins are tied low (Spare cells, below).

======== ============ ==================== ==========================
Chain    Clock        Pins                 Length
======== ============ ==================== ==========================
0 to 6   ``clk_core`` ``scan_in[6:0]``,     1,801 or 1,802 flops
                      ``scan_out[6:0]``
7        ``clk_ring`` ``scan_in[7]``,       226 flops
                      ``scan_out[7]``
======== ============ ==================== ==========================

* ``test_mode`` is 1 throughout test and 0 in functional use.
* ``scan_en`` at 1 shifts and at 0 captures. It is a timed input in shift
  mode, at 100 MHz on both clocks, so the tester may switch it between cycles.
* In functional use ``scan_en`` and ``test_mode`` must be tied or driven to 0.
* No chain crosses a clock domain, and the chains need no lockup latch at
  the block boundary.
* Capture rule: the two clocks never give a capture edge together. In a
  capture cycle ``clk_core`` gives its edge first and ``clk_ring`` its own at
  least 2 ns later. 18 ``clk_core`` registers capture ``clk_ring`` data and
  132 ``clk_ring`` registers capture ``clk_core`` data, flop to flop, and
  these crossings have no hold check in either mode. 2 ns covers
  ``clk_core``'s greatest insertion delay less ``clk_ring``'s least (217 ps
  at SS, Clocks above), so a ``clk_core`` register has captured before the
  ``clk_ring`` data it reads changes. It also covers that tree with the
  one-period crossing bound that sign-off checks in the shift mode (1,218 ps
  from ``clk_core``'s edge at SS), so every ``clk_ring`` register takes the
  ``clk_core`` data of that capture edge. Patterns that pulse both clocks at
  one edge can fail on good parts. The shift-mode constraints and the
  hand-off shift SDC give this rule as the reason of the crossings' hold
  exception, and ``make scan-capture`` simulates this order, with
  ``clk_ring`` 4 ns after ``clk_core``.

The chains are stitched after the clock tree, a leaf of the tree at a time,
so that the order follows the tree rather than the floorplan. The chain order
is written with the layout (``build/pme/layout/scan_chains_cts.json``) and
changes with any rebuild of the tree.

Power
-----

================= ===============================================================
Item              Plan
================= ===============================================================
Supply nets       ``VDD`` and ``VSS``
Block pins        M7 straps over the whole core, where the chip grid lands
Chip grid         M8 and M9 above the block, left to the chip
Inside the block  M1 and M2 rails, M5 and M6 straps, with M5 straps over the
                  macros reaching their M4 supply pins
Static IR drop    At most 2% of the supply on each rail, from the M7 pins
Routing layers    Signals on M2 to M7 inside the block, nothing above M7; the
                  LEF blocks M1 to M7 over the core, so the chip may route
                  over the block on M8 and M9 only
Macro power       1.7 mW for each of the 8 banks and 4.6 mW for each of the 2
                  buffers (22.8 mW), added to the workload's power
================= ===============================================================

The block's 2% is measured from its M7 pins. Static drops add through the
hierarchy, so the drop of the chip grid on M8 and M9 down to those pins comes
on top and must fit in the chip's budget beside the block's share. On the
workload run the block draws 100.54 mW, of which 82.27 mW is the macros'
power, and its own drop from the M7 pins is 1.59% (11.2 mV) on ``VDD`` and
1.26% (8.9 mV) on ``VSS``, both worst at the bank of lane 6. The drop is
static, with ideal supplies at the 20 ``VDD`` and 20 ``VSS`` pin shapes on M7, and
with the activity of the sustained workload at TT. Both figures rest on the
SRAMs' stated power, so they are estimates.

Spare cells
-----------

The block carries 50 groups of spare cells for changes of function that are
made in metal alone, without new base layers. Each group is 14 cells in two
rows of 2.86 um: one SDFHx1 scan flop (RVT), one each of AOI22x1, OAI22x1 and
AO22x1, two each of NAND2x1, NOR2x1 and INVx2, one BUFx2 and one BUFx4 (all
LVT), a TIELOx1 that ties every input of the group, and a TIEHIx1 for a
constant one. The cells are named ``spare_NN_*`` with NN the group, are fixed
in place, and drive nothing. The spare flops are off the clock tree and the
scan chains, with their clock, data, scan input and scan enable pins tied low.
Every register of the control logic (ring node, register file, sequencer,
stream control, level finder, assembler and the statistics units' flags,
1,915 registers) stands within 20 um of a group's centre, the farthest
at 18.0 um. ``doc/plan.rst`` (Spare cells) gives
the derivation.

The hand-off lists every spare cell in ``spares.txt`` with its group, name,
cell, lower-left corner in die coordinates (um) and orientation (``N`` or
``FS``). A metal-only change uses it as follows.

* Pick cells from the nearest groups by their place in the list. A group's
  cells lie within about 3 um of each other.
* Take each input that the change needs off the group's tie-low net
  (``spare_NN_low``) and route it to its source. Inputs that the change leaves
  unused stay tied, and an unused output stays open.
* For a spare flop, join the clock pin to the nearest leaf net of its clock
  domain, and, if the change must be tested by scan, put the flop into a chain
  by its scan input and output with ``scan_en`` on its scan enable. The chain
  order in ``build/pme/layout/scan_chains_cts.json`` then changes.
* Route the change on M2 to M4, keep it out of the M7 supply straps, and leave
  the base layers (cells, places and fill) as they are. Sign-off's frozen check
  with ``base_layers`` confirms that only metal and vias changed.
* Write the netlist and views again from the changed database and run the
  block's sign-off on it.

Release 1.4 followed this procedure with a script (``eco/eco2.mk``,
``scripts/eco_map.py``, ``flow/eco2.tcl``, which stand at its commit
85c6ead and not in release 2.0's sources). It takes each cell as the
nearest free one of its function within 20 um of what it drives, writes the
cells it used with the net on each pin (``eco_spares.tsv``), and times the
changed end points and the sinks of any clock leaf it touched before the edit
is committed. Two points showed up on that change. A tie-high cell that
gains a connection counted as an added cell in sign-off's frozen check, so
the change used AO22 and AOI22 cells with their B inputs left tied low in
place of tie-high. A new sink on a clock leaf delays its other sinks by a few
picoseconds, which took one port-fed hold path under the flow's 8 ps floor
until a spare buffer was put ahead of it.

Hand-off
--------

``make handoff`` builds the hand-off set into ``build/pme/handoff/`` from the
final database that sign-off judges (``build/pme/final/pme.odb`` and the DEF
written from it) and prints the files with their sizes. ``manifest.txt``
there says what each file holds and which make step wrote it, with the
checksums of the database. None of the set is committed.

=========== =============================== ============================================
View        File                            Content
=========== =============================== ============================================
GDS         ``pme.gds``                     Final layout with fill, merged with the
                                            kit's cells. The SRAMs are empty cells,
                                            since the kit has no layout of them.
LEF         ``pme.lef``                     Abstract with signal pins on M5, supply
                                            pins on M7 and each used layer blocked up
                                            to M7
Netlist     ``pme.v``                       Final netlist with scan, without fill and
                                            tap cells
SPEF        ``pme.spef``                    Parasitics extracted from the final layout
Liberty     ``pme_slow.lib``,               Timing model at SS, FF and TT
            ``pme_fast.lib``,
            ``pme_typical.lib``
SDC         ``pme_func_slow.sdc`` and so    Constraints of each mode at each corner
            on, six files
Report      ``loop.rpt``                    Merge loop slack of each lane at SS and
                                            the SLVT share
Spare list  ``spares.txt``                  Group, name, cell, lower-left corner,
                                            orientation and use (``free`` or
                                            ``used``, from release 1.4) of each spare
                                            cell
=========== =============================== ============================================

The platform's extraction rules hold a single RC corner, so the one SPEF
serves the slow, fast and typical corners alike.

Each Liberty model is written in a session that loads its corner alone,
because with two corners loaded the fast model took the slow
clock-to-output. The clocks are propagated, so every arc carries the
insertion delay from the clock pin, and the constraints are read without
their driving cell, whose delay would otherwise enter every arc. The latest
clock-to-output from ``clk_core`` is 637.5 ps at SS, 327.9 ps at FF and
438.4 ps at TT, to ``scan_out[0]`` at a 4 fF load, and from ``clk_ring`` to
``ring_out_valid`` 657.0, 313.9 and 438.7 ps.

The committed constraints count the port budgets from the mean clock arrival
at the block's registers, through a procedure of the sign-off command, so
they cannot leave the project. The hand-off SDC gives the same budgets as
numbers against the clock pin. Each input delay adds the clock arrival at
a register near the mean, late for ``-max`` and early for ``-min``, and each
output delay subtracts it. These arrivals are a property of the corner:

=========== ======================= =======================
Corner      ``clk_core``, ps        ``clk_ring``, ps
            early / late            early / late
=========== ======================= =======================
SS          300.2 / 351.2           150.4 / 181.1
TT          212.1 / 251.6           102.8 / 123.0
FF          165.2 / 191.7           76.2 / 90.3
=========== ======================= =======================

A corner's file therefore holds for that corner alone. The 380 ps input
budget of the sample bus is written as 731.2 ps at SS, for example. Clocks
are propagated, every exception keeps the reason of the committed SDC as a
comment above it, and times are in ps and loads in fF. The crossings are
bounded with ``set_max_delay -ignore_clock_latency``, which is an OpenSTA
option. The timer that sign-off runs counts an output's ``-max`` budget
from the late arrival, and the numbers follow it. Counted from the early
arrival, output setup would lose up to 51.1 ps at SS, against a worst output
setup slack of 109.5 ps.

``make handoff-check`` reads each view back once and fails if a read-back
fails. In the release run of 0d99b72 it gave:

* GDS and LEF in KLayout: cell ``pme``, 213.840 x 135.270 um as the DEF's
  die, and the DEF's 386 pins.
* The spare list: all 700 cells found in the GDS as instances of their cell
  at the listed corner and orientation, and in the netlist with their cell.
* Each Liberty model in the timer: the 384 signal ports and all 702 timing
  groups of the file as arcs.
* Each SDC in the timer with the hand-off netlist, the SPEF, the platform's
  Liberty of the corner and the SRAMs' views: the same worst slack as the
  committed SDC on the same layout in every mode and corner. Setup is
  +24.8 ps at SS and hold +8.5 ps at FF in the func mode.

Sign-off extracts its own parasitics, with less capacitance than the flow's
extraction, and reads +30.5 ps of setup at SS and +6.7 ps of hold at FF on the
same layout (+11.4 ps at TT). The hold figures differ at the ring's port
registers, which ``doc/plan.rst`` (Hold repair) sets against the flow's
margins.

The SRAM macros have typical-only Liberty, so arcs of the Liberty models
that pass through them are estimates.
