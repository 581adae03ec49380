Hand-off set
============

We built the hand-off set of the signed-off block with ``make handoff`` and
read every view back with ``make handoff-check``. The loader now takes a
typical corner, so the layout was rebuilt first. Its final DEF was byte for
byte the one before it, on which ``signoff run --only slack`` read setup
+32.2 ps at SS and hold +15.9 ps at FF in the func mode, as recorded in
``signoff.csv``.

Views with ideal clocks
-----------------------

The views were written from the ECO database, which still held the soft
blockages at the channel mouths, and the func constraints were read without
the tree marked as built. The clocks then stayed ideal, and the slow model
gave 162 ps from ``clk_core`` to ``result_data[0]`` at the first point of its
table, with no insertion delay, where the integration notes promise one.
The views now come from the final database with propagated clocks, and the
same arc reads 496 ps. The parasitics are extracted again from the final
database, and a typical model joins the slow and fast ones.

Read into the timer in a wrapper, a model with ideal clocks loses the
insertion delay again (139 ps in place of 527 ps on that arc at 4 fF), since
the timer treats the model's clock tree arcs as clock latency. The read-back
therefore propagates the clocks, as a top does after its tree.

Constraints that stand alone
----------------------------

The committed SDC counts the port budgets from a reference register near
the mean clock arrival, which a procedure of the sign-off command picks. The
timer that sign-off runs adds that register's late arrival to a ``-max``
delay and its early arrival to a ``-min`` delay, on inputs and outputs
alike, with no reconvergence credit. The hand-off SDC is the committed one
as OpenROAD holds it on the final DEF, with those arrivals put in as
numbers, so it needs a file for each corner.

The router's timer reads the same SDC differently. It picks
``stats[5].u_stats.g_acc[0].total[24]`` for ``clk_core`` where OpenROAD
picks ``stats[3].u_stats.g_term[5].g_square.stored[3]``, and it counts an
output's required time from the early arrival with a credit of 20.5 ps. On
``readout_data[0]`` at SS it reads 223.2 ps of setup slack, and OpenROAD
258.6 ps (``tools/logs/handoff_reference.log``). So OpenROAD writes the
hand-off SDC.

Merge loop report
-----------------

``scripts/loop_report`` read the routed layout with ideal clocks, since it
never marked the tree as built. With ``--clock-tree`` it propagates them.
On the final layout the least lane slack falls from +120.5 to +109.3 ps
(lane 5), and every lane stays positive. ``make signoff`` still runs the
report with ideal clocks.

Before and after
----------------

============================== =============================== ===============================
item                           before                          after
============================== =============================== ===============================
views written from             ``6_eco.odb``, soft blockages   final ``pme.odb``
                               in place
clocks of the Liberty models   ideal                           propagated
``clk_core`` to                162 ps                          496 ps
``result_data[0]``, SS, first
table point
Liberty corners                SS, FF                          SS, FF, TT
constraints for integration    committed SDC, which needs the  six stand-alone SDC files
                               sign-off command
loop report, lane 5            +120.5 ps, ideal clocks         +109.3 ps, propagated
============================== =============================== ===============================

Read-back
---------

From ``build/pme/handoff_check/report.txt``::

  gds   pme   212.112 x 134.190 um   386 pins
  lef   pme   212.112 x 134.190 um   386 pins
  corner   ports  arcs groups  clk_core to output        clk_ring to output
  SS         384   702    702    676.9 ps (scan_out[0])    510.9 ps (scan_out[7])
  FF         384   702    702    355.8 ps (scan_out[0])    246.1 ps (ring_out_valid)
  TT         384   702    702    472.5 ps (scan_out[0])    342.1 ps (scan_out[7])
  Drivers without parasitics, none of them with a load: 166

Worst slack in ps of the paths that end inside the block. The hand-off SDC
was read by OpenSTA with the hand-off netlist and SPEF and the platform's
Liberty of the corner, and equalled the committed SDC on the same layout to
0.01 ps in each row, at the outputs too. The flow's figures are those of the
ECO stage, which also takes paths to outputs. Sign-off's come from the
slack check on the same DEF.

====== ====== ================= ================= =================
mode   corner hand-off          flow (router)     sign-off
              setup / hold      setup / hold      setup / hold
====== ====== ================= ================= =================
func   SS     +24.7 / +30.7     +22.7 / +30.8     +32.2 / +29.8
func   FF     +244.0 / +16.4    +242.0 / +16.4    +242.9 / +15.9
func   TT     +185.2 / +24.8    not timed         +183.5 / +24.1
shift  SS     +651.3 / +30.7    +651.4 / +30.8    +653.2 / +29.8
shift  FF     +804.1 / +16.4    +804.2 / +16.4    +804.9 / +15.9
shift  TT     +751.0 / +24.8    not timed         +752.3 / +24.1
====== ====== ================= ================= =================

The setup gap at SS is in the parasitics. Sign-off extracts its own, with
less capacitance than the flow's rules give (5.58 against 6.62 fF on
``clknet_leaf_113_clk_core``). Read once with sign-off's SS parasitics, the
hand-off SDC gave +32.18 ps on the same path, u_cross.s2_code[4][0] to
u_cross.s3_peak[6][11], as sign-off does.

Run times
---------

* ``make final THREADS=4``, the layout again: 2 min 54 s.
* ``make -j4 handoff THREADS=1``: 3 min 51 s, most of it in the six timer
  sessions that write the constraints.
* ``make -j4 handoff-check THREADS=1``: 1 min 39 s.
* ``signoff run --only slack -j 4``: 8 min 25 s.

Open and unchecked
------------------

* The port delays follow the timer that sign-off runs, which counts an
  output's ``-max`` budget from the late arrival. From the early arrival,
  output setup would lose up to 56.6 ps at SS, against a worst output setup
  slack of +172.0 ps.
* The model writer warns that it leaves out exceptions with ``-through`` or
  ``-to``, which are the crossing bounds between the clocks. A model may be
  too tight there. We did not look further.
* Each output has two timing groups in the models, one of them with
  ``sdf_cond``. The timer holds both. Which one a top's timer picks was not
  checked.
* The read-back compares the worst slack of each kind of path (inside, from
  the inputs, at the outputs) for each clock, not every endpoint.
* ``set_max_delay -ignore_clock_latency`` is an OpenSTA option. No other
  timer has read the hand-off SDC.
* Sign-off times registers behind a clock gate whose enable is held at 1,
  which the kit's gate view leaves untimed in OpenSTA. No gate of the
  netlist has its enable tied (0 of 77), but one held by case analysis was
  not looked for.
* The GDS holds no layout of the SRAMs, since the kit has none.
