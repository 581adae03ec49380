Interpolator count
==================

The plan leaves ``N_INTERP`` between 3 and 6 and asks for the value that comes
nearest to 50,000 placed cells. Two interpolators are excluded because they
finish only 716 of the 1,024 crossings that a 12-sample period brings in one
reread window.

We synthesized the RTL of commit 49606fe with each value, three threads a
run, from copies of ``rtl/`` with only the parameter changed.

======== ======== ======= =========== ============================
N_INTERP cells    flops   area um2    clk_core on the estimate
======== ======== ======= =========== ============================
3        52,048   11,981  7,561.7     -34 ps
4        58,883   12,770  8,479.1     met, 0 ps
5        56,266   13,033  8,162.2     -1 ps
6        58,449   13,559  8,486.9     -13 ps
======== ======== ======= =========== ============================

The run at 4 is the first synthesis after its reset fix. Its cell count lies
above the run at 5, so the counts carry a few thousand cells of noise from
the synthesizer's choices. Every value is above the planned size, because the
crossing detector and the statistics units came out larger than planned
(about 12,400 and 6 x 3,250 cells).

Decision: ``N_INTERP = 3``, the smallest count the plan accepts and the one
nearest 50,000 cells. It keeps up with a 12-sample period: the workload run,
which holds such a segment, reads ``reread_slack`` 33 cycles at 3 against
116 at 4. The first placement of this netlist met timing (run 3), so the
estimate's -34 ps did not hold after repair.
