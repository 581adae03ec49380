First placement
===============

The netlist of ``N_INTERP = 3`` (52,340 cells after synthesis with the
committed script) went through the floorplan, scan swap, global placement,
scan stitching, repair and detailed placement, four threads.

======================================== ===========================
figure                                   value
======================================== ===========================
core / die                               207.36 x 129.60 / 211.68 x 133.92 um
utilization (cells, taps, macros)        50.1%
placed cells (no taps) / taps            55,370 / 3,889
cell area                                8,674.0 um2
SLVT share of cells                      6.8%
worst setup slack / TNS                  +15.4 ps / 0
placer overflow                          0.0985
global route estimate                    1,084 tracks over on the first pass, 0 after
scan chains                              7 x 1,684 clk_core flops, 225 clk_ring flops
======================================== ===========================

The core is larger than the plan's 186 x 117 um because synthesis gave
12,013 flops against about 8,000 planned. The floorplan sizes the outline
from the measured cell area, so utilization stays near 52%.

Worst paths. 51 of the 60 worst endpoints lie in ``u_cross``, at +16 to
+22 ps: the crossing count (``s2_rise`` to ``segment_count``) and the running
maximum for overshoot (``s2_code`` to ``s3_peak``). Next come the queue head
to the interpolator inputs (+23 to +28 ps) and the first divider step (+25
to +34 ps). Nothing needs an RTL change at this stage, but these are the
paths to watch after the clock tree.

Merge loops. Every lane is positive at SS with OCV. The least is lane 4 at
+88.6 ps, from ``loop_bin`` to the bank's ``wdata_in[13]``.

==== ========= ====== ========
lane slack ps  cells  SLVT %
==== ========= ====== ========
0    235.1     149    23.5
1    267.2     155    36.1
2    194.3     146    28.8
3    266.6     149    23.5
4    88.6      146    15.8
5    244.0     147    33.3
6    199.6     151    16.6
7    252.3     151    26.5
==== ========= ====== ========

Not checked here: the clock tree, hold, routing and DRC, which come with the
next stages. Loop slack uses ideal clocks and estimated wires.
