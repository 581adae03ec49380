First routed layout
===================

The placed netlist went through the clock tree, repair at both corners,
global and detailed routing, fill, the ECO stage and the GDS merge, eight
threads. From placement to GDS the flow takes under three minutes. Detailed
routing ended with no violation. The first global route ended with 2 tracks
of overflow on 2 gcell edges at the north pin row, where the densest gcell
stood at 98%, and the detailed route cleared them.

Clock tree. Both trees are rooted at their north-edge pins and built on
M4 to M7 with a skew limit of 30 ps and a slew aim of 55 ps at SS. The tree
of ``clk_core`` has 785 buffers, a latency of 340 to 355 ps and 15 ps of
skew by its own estimate, and that of ``clk_ring`` 50 buffers. The eighteen
SRAM clock pins are taken off ``clk_core`` before the tree is built, so that
the tree does not balance them as sinks of their own. Each macro then gets
a buffer of its own two levels above the nearest leaf. We tried two other
ways first, and both clocked the macros late:

======================================== ============== ==============
macro clock pins                         banks at SS    banks at FF
======================================== ============== ==============
on a leaf net                            see below      not measured
own buffer, one level above the leaf     +72 to +80 ps  +31 to +37 ps
own buffer, two levels above the leaf    +31 to +40 ps  +7 to +16 ps
======================================== ============== ==============

Offsets are from the mean register arrival on extracted wires, except the
middle row, which is on estimated wires. The two segment buffers end within
5 ps of the mean. On a leaf net the bank pins had 460 ps of late latency at
SS, where the tree put its registers at 337 to 351 ps, and the 25 fF pins
slowed that leaf's registers too.

=============================== =============== ===============
figure                          slow (SS)       fast (FF)
=============================== =============== ===============
setup WNS after the tree        -8.1 ps         +197.8 ps
hold WNS after the tree         -58.3 ps        -31.5 ps
setup WNS after repair          +20.7 ps        +203.4 ps
hold WNS after repair           +21.2 ps        +14.5 ps
setup WNS after global route    +9.4 ps         +236.7 ps
hold WNS after global route     +15.5 ps        +3.7 ps
setup WNS routed, extracted     +30.1 ps        +249.9 ps
hold WNS routed, extracted      +21.5 ps        +7.1 ps
=============================== =============== ===============

============================================ ====================================
figure                                       value
============================================ ====================================
clock buffers, the ten macro buffers too     845
hold buffers                                 7,477
standard cells (no taps or fill)             63,871
cell area (no taps or fill)                  9,505.7 um2
utilization (cells, taps, macros)            53%
wire length, detailed route                  384,368 um
router violations                            0
============================================ ====================================

Most hold buffers sit on scan paths. Of the loads that a hold buffer drives
directly, 4,540 are scan inputs and 76 are SRAM inputs. The shift mode
needs the scan inputs padded anyway, since hold does not depend on the
period.

Sign-off timing
---------------

The first routed layout failed the electrical check and hold in the shift
mode. Each failure had a flow cause:

- 56 ports met logic with no buffer, because placement never ran port
  buffering. The flow now buffers every input and output port after global
  placement.
- ``scan_en`` and ``test_mode`` are held by case analysis in the func mode,
  which keeps them from port buffering and from design repair. Placement
  now releases both for these two steps, with a fanout limit of 64 that the
  floorplan check asks of the scan enable tree.
- Eleven pins on one inverter-driven net exceeded the 320 ps slew limit by
  18 ps on extracted wires. Design repair now keeps 10% of the slew and
  capacitance limits in hand.
- Hold from ``scan_en`` to the scan enable pins and from the reset pins to
  the first synchronizer stages is checked only in the shift mode, which the
  flow did not time. The clock tree and global route stages now add the shift
  scenes at both corners for a last hold repair.

The first column is the layout before these fixes, which was also built
from the netlist before the output flags of the result and readout streams
got their reset.

=============================== ============ ============
sign-off figure                 first        last
=============================== ============ ============
electrical items passed         10 of 13     13 of 13
slack items passed              27 of 36     30 of 36
func setup, SS                  +26.1 ps     +35.3 ps
func hold, FF                   +7.3 ps      +6.7 ps
shift hold, SS                  -50.0 ps     +24.6 ps
clocks items passed             16 of 16     16 of 16
clock skew                      22.8 ps      20.7 ps
port skew                       12.6 ps      11.3 ps
clock pin slew, typical         35.4 ps      35.3 ps
=============================== ============ ============

Two slack failures remain, and no layout can close them:

- Shift setup on all 12,090 scan enable pins, by 2.67 ns at SS.
  ``scan_en`` has a 2 ns input delay on each of the two clocks, and the
  crossing bound of one core period between ``clk_core`` and ``clk_ring``
  catches the path from the input delay on one clock to the registers of
  the other.
- ``rst_ring_n`` to ``ring_out_valid`` in the shift mode, by 300 ps at SS.
  In test mode the reset pin reaches the output through logic, and its 2 ns
  input delay and the 8 ns output delay already take the whole 10 ns period.

Not checked here: DRC, LVS, the router check, power and IR drop, which the
full sign-off runs. The SRAM views are typical only, so every path that
touches a macro is an estimate. The worst setup paths lie in ``u_cross``
(``s2_rise`` to ``segment_count``, ``s2_code`` to ``s3_peak``), away from
the banks.

Both were constraint faults. The ring ports now take 2 ns in shift like the
other test controls, and the paths from ``scan_en`` to the other clock's
registers keep a bound of half the shift cycle (``runs/first_signoff.rst``).
