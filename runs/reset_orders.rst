Reset orders of the netlist
===========================

The four-state check of the netlist (``make xcheck``) runs once for each
reset order that the power-on rule allows, and once for an order that the
rule excludes. The rule is that both reset pins are low at power-on and
that neither rises before the other clock has had 4 rising edges with its
pin low. After power-on each reset may be applied alone for at least 4
cycles of its own clock. The figures below come from the final routed
netlist of 5727363, the frozen RTL of c277e03 in the 485-row outline
(``build/pme/final/pme.v``), with ``clk_core`` at 833 ps, the period of the
1.2 GHz grade. The clock-tree netlist of the same build (``4_cts.v``) gave
the same counts and messages in every order.

Orders
------

Both pins are low from time 0. Edges are rising edges counted from the start
of each clock. ``clk_core`` runs at 833 ps unless ``+core_period_ps=`` gives
another period, and ``clk_ring`` at 20 ns, so a ring cycle holds 24 core
cycles.

=================== ==========================================================
order               pins and clocks
=================== ==========================================================
``ring_first``      ``rst_ring_n`` rises after ring edge 4, ``rst_core_n``
                    after ring edge 40, so the ring runs alone for 36 cycles
``core_first``      ``rst_core_n`` rises after ring edge 4, the earliest
                    that the rule allows, ``rst_ring_n`` after ring edge 40
``core_clock_late`` ``clk_core`` starts at ring edge 4, ``rst_ring_n`` rises
                    after core edge 4 and ``rst_core_n`` one core edge later
``together``        both pins rise at the same instant, after ring edge 4
``ring_reset``      power-on with the ring one core edge ahead, then
                    ``rst_ring_n`` low for 4 ring edges just after a
                    ``START_READOUT`` was answered as executed
``core_reset``      the same power-on, then ``rst_core_n`` low for 4 core
                    edges while ``readout_valid`` is 1
``core_early``      excluded. ``clk_ring`` starts only 200 core edges after
                    ``rst_core_n`` has risen
=================== ==========================================================

Traffic runs from time 0 in every order. About a third of the ring cycles
carry an access to this node from a fixed rotation of reads (``ID``,
``STATUS``, ``CMD``, ``HYST``, the four counters, an empty address) and
writes (``HYST``, ``CLEAR_STATS``, ``START_READOUT``, an unknown command,
``STATUS`` bit 2), and some carry frames for other nodes. Sample segments
hold a pulse train of random period and levels with noise, and one in eight
is cut short. Some markers come too soon after the last beat. Both ready
inputs are mostly high, with single-cycle gaps and stalls of 20 to 300
cycles. ``ring_in_data``, ``sample_data`` and ``sample_first`` are unknown
whenever their valid is 0. After each reset the run waits for 20 records,
2 readouts and 40 register answers, and fails if they do not come within
60 us.

Checks
------

* ``result_valid``, ``readout_valid`` and ``ring_out_valid`` are known at
  every sample once their domain has clocked in its first reset, and 0 from
  the third edge after their pin falls until the third edge after it rises.
* ``result_last`` and ``readout_last`` are known from the fourth edge after
  power-on, and 0 from the fourth edge after their pin falls until the third
  edge after it rises.
* ``result_data``, ``readout_data`` and ``ring_out_data`` are known whenever
  their valid is 1. The interface names no bit of ``ring_out_data`` as
  control, so the operation field is checked with the rest of the frame.

Outputs are read half a cycle after each rising edge of their clock.

Results
-------

=================== ======= ======= ========== ======== ======= ======== ========
order               control data    records    readouts ring    time (s) result
                    samples samples (measured)          answers
=================== ======= ======= ========== ======== ======= ======== ========
``ring_first``      34,899  1,970   20 (10)    12       116     18.2     PASS
``core_first``      34,899  1,815   22 (10)    12       104     19.4     PASS
``core_clock_late`` 32,219  2,292   21 (12)    13       108     23.0     PASS
``together``        32,228  2,071   20 (12)    12       108     25.9     PASS
``ring_reset``      65,984  4,332   42 (22)    26       221     44.9     PASS
``core_reset``      65,984  4,301   42 (22)    25       221     32.4     PASS
``core_early``      50,128  1,753   32 (16)    0        159     52.0     reported
=================== ======= ======= ========== ======== ======= ======== ========

``make xcheck`` took 3 min 36 s on the routed netlist, one order after the
other. Each order elaborates the netlist again, and the machine was shared
with other runs, so the times above stand for the build more than for the
simulation.

At 941 ps the earlier netlist of 92821b2 gave 2.3 to 3.1 s an order, 13 to 14
readouts after the power-on orders and 251 or 252 ring answers after a
single reset. Records come at a fixed number of core cycles, so at 833 ps
each order reaches its 20 records in fewer ring cycles and sees fewer
readouts and ring answers.
With ``+core_period_ps=941`` the routed netlist of 5727363 gives
``ring_first`` the figures of the 941 ps table (34,926 control samples, 21
records, 13 readouts, 127 ring answers) but 2,334 data samples, and the
bench with the period fixed at 941 ps gives the same log but for the line
that names the period.

Excluded order
--------------

In ``core_early`` the core leaves reset while every ring register is
unknown. The ring's requests are unknown, so the core's synchronized
requests are too, and the reset keeps an unknown acknowledge
(``ack <= ack && req_sync``)::

  result_data is 0000000000000xxx at core edge 26, 18 after rst_core_n rose (21658 ps)
  readout_valid is 000000000000000X at core edge 91, 83 after rst_core_n rose (75803 ps)
  readout_last is 000000000000000X at core edge 93, 85 after rst_core_n rose (77469 ps)
  ring_out_data is 0000c0020000000X at ring edge 13, 9 after rst_ring_n rose (433264 ps)

The hysteresis in a dropped record is unknown, because the configuration
receiver captured an unknown bundle. In the command path the acknowledge of
``u_command_rx`` is unknown from the first edge and never becomes known, and
``waiting`` turns unknown at core edge 12. ``core_ready`` follows at edge 82,
then the readout's ``waiting`` and ``busy``, and ``readout_valid`` at edge
91. This internal sequence was traced at 941 ps on the netlist of 92821b2
and not traced again. At 833 ps the outputs turn unknown at the same edges.
Both readout outputs are still unknown at the end of the run, 10 us after
the ring reset, and no command was executed. In silicon these flops hold
random values instead, so the core can take a random configuration or
command bundle at the release. ``result_valid``, ``result_last`` and
``ring_out_valid`` stayed known.

Bound of the rule
-----------------

The bound on ``rst_core_n`` (4 ring edges) is tight in this netlist at 833
ps, as it was at 941 ps. ``core_first`` with the bound of 4 passes (the
table above). With ``+bound=3`` it raises ``rst_core_n`` after ring edge 3
(core edge 61), one edge before the ring's requests are cleared, and
fails::

  result_valid is 000000000000000X at core edge 474, 413 after rst_core_n rose (394842 ps)
  result_last is 000000000000000X at core edge 476, 415 after rst_core_n rose (396508 ps)
  readout_valid is 000000000000000X at core edge 1056, 995 after rst_core_n rose (879648 ps)
  readout_last is 000000000000000X at core edge 1058, 997 after rst_core_n rose (881314 ps)
  ring_out_data is 0000c0030000000X at ring edge 45, 5 after rst_ring_n rose (900000 ps)
  traffic did not come through after both resets within 60000 ns
  295388 control and 1649 data samples checked, 289934 unknown or wrong
  XCHECK core_first FAIL

No record and no readout came in the 60 us, and the run exits 1. At 941 ps
the netlist of 92821b2 failed too, with ``result_valid`` unknown
from the same core edge 474 and ``ring_out_data`` from the same ring edge
45. The run went by hand, with the simulator command of the ``xcheck-%``
rule and ``+bound=3`` added, into a folder of its own, since each make run
of an order writes the file list and clears the check's folder again.

The bound on ``rst_ring_n`` (4 core edges) has slack here.
``core_clock_late`` with ``+bound=3`` (the ring rises after core edge 3)
passes at 833 ps with the counts of the bound of 4, because the ring holds
its internal reset for 3 ring edges (60 ns) after the pin rises, and the
core's requests are cleared at its fourth edge, long before. Nothing in
these runs calls for a longer bound than 4 edges on either side.

Not checked
-----------

* The simulation has no delays, so a pin or request that changes close to a
  capturing edge is taken one way only. Each pin changes half a cycle of its
  own clock away from its rising edges.
* One seed of traffic, and one phase between the clocks in each order.
* One core period at a time. The table is at 833 ps, and only
  ``ring_first`` was run again at 941 ps on this netlist.
* ``scan_out``, which carries chain data and is read only in shift mode.
