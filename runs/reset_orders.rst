Reset orders of the netlist
===========================

The four-state check of the netlist (``make xcheck``) runs once for each
reset order that the power-on rule allows, and once for an order that the
rule excludes. The rule is that both reset pins are low at power-on and
that neither rises before the other clock has had 4 rising edges with its
pin low. After power-on each reset may be applied alone for at least 4
cycles of its own clock. The figures below come from the routed netlist of
92821b2 (``build/pme/final/pme.v``). The placed netlist gave the same counts
in every order.

Orders
------

Both pins are low from time 0. Edges are rising edges counted from the start
of each clock.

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
``ring_first``      34,926  2,342   21 (10)    13       127     2.5      PASS
``core_first``      34,926  2,383   22 (10)    13       115     2.4      PASS
``core_clock_late`` 32,262  2,327   21 (12)    14       120     2.7      PASS
``together``        32,271  2,477   20 (12)    14       120     2.3      PASS
``ring_reset``      66,064  5,646   42 (22)    30       251     3.1      PASS
``core_reset``      66,064  5,578   42 (22)    29       252     2.9      PASS
``core_early``      44,572  1,689   28 (14)    0        159     5.0      reported
=================== ======= ======= ========== ======== ======= ======== ========

``make xcheck`` took 19 s on the routed netlist and 21 to 23 s on the placed
one, one run after the other. With ``-j4`` the placed netlist took 10 s.

Excluded order
--------------

In ``core_early`` the core leaves reset while every ring register is
unknown. The ring's requests are unknown, so the core's synchronized
requests are too, and the reset keeps an unknown acknowledge
(``ack <= ack && req_sync``)::

  result_data is 0000000000000xxx at core edge 26, 18 after rst_core_n rose (24466 ps)
  readout_valid is 000000000000000X at core edge 91, 83 after rst_core_n rose (85631 ps)
  readout_last is 000000000000000X at core edge 93, 85 after rst_core_n rose (87513 ps)
  ring_out_data is 0000c0020000000X at ring edge 13, 9 after rst_ring_n rose (455728 ps)

The hysteresis in a dropped record is unknown, because the configuration
receiver captured an unknown bundle. In the command path the acknowledge of
``u_command_rx`` is unknown from the first edge and never becomes known, and
``waiting`` turns unknown at core edge 12. ``core_ready`` follows at edge 82,
then the readout's ``waiting`` and ``busy``, and ``readout_valid`` at edge
91. Both readout outputs are still unknown at the end of the run, 10 us after
the ring reset, and no command was executed. In silicon these flops hold
random values instead, so the core can take a random configuration or
command bundle at the release. ``result_valid``, ``result_last`` and
``ring_out_valid`` stayed known.

Bound of the rule
-----------------

The bound on ``rst_core_n`` (4 ring edges) is tight in this netlist.
``core_first`` with ``+bound=3`` raises ``rst_core_n`` after ring edge 3,
one edge before the ring's requests are cleared, and fails::

  result_valid is 000000000000000X at core edge 474, 420 after rst_core_n rose (446034 ps)
  readout_valid is 000000000000000X at core edge 937, 883 after rst_core_n rose (881717 ps)
  ring_out_data is 0000c0030000000X at ring edge 45, 5 after rst_ring_n rose (900000 ps)
  261880 control and 1649 data samples checked, 256664 unknown or wrong

The bound on ``rst_ring_n`` (4 core edges) has slack here.
``core_clock_late`` with ``+bound=3`` (the ring rises after core edge 3)
passes, because the ring holds its internal reset for 3 ring edges (60 ns)
after the pin rises, and the core's requests are cleared at its fourth edge,
long before. Nothing in these runs calls for a longer bound than 4 edges on
either side.

Not checked
-----------

* The simulation has no delays, so a pin or request that changes close to a
  capturing edge is taken one way only. Each pin changes half a cycle of its
  own clock away from its rising edges.
* One seed of traffic, and one phase between the clocks in each order.
* ``scan_out``, which carries chain data and is read only in shift mode.
