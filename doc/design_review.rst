Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, working concrete cases through it step by step. The table keeps the
findings with their failing cases, the fix now in the design plan
(``doc/plan.rst``) and the bench run or flow step that covers each. A later
change of the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 7 7 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix in the plan
     - Covered by
   * - DR-1
     - High
     - With a hysteresis of 64 codes, L50 at code 2048 and the samples 1978,
       2078 and 2178, the state turns at 2178, one sample after the signal
       crossed L50. Interpolating the pair that turned the state gives
       -0.30, which clamped to 0. Each edge slower than the hysteresis a
       sample snapped to a whole sample.
     - For each level and direction the detector carries the last pair that
       straddles the level itself, lane to lane and beat to beat outside the
       state loop, and interpolates that pair when the state turns.
     - ``edge`` run (slow ramps below the hysteresis a sample, sines, zero
       hysteresis, hysteresis above the amplitude), each fraction compared
       with the model's
   * - DR-2
     - High
     - A beat can hold up to 24 crossings (codes alternating between 0 and
       4095), 12 from a full-swing 4-sample period and 8 on one level from
       noise at zero hysteresis. The queue took six a cycle and the reread
       stalled only by whole beats, so crossings were lost with no flag, the
       assembler paired the wrong ones and a statistics unit could get two
       measurements in one cycle.
     - The detector holds such a beat and passes six crossings a cycle while
       the reread stalls. Crossings are lost only at the deadline, with
       ``OVERRUN``. The assembler stalls rather than give a unit two
       measurements in a cycle.
     - ``overload`` run with 2-, 4- and 8-sample periods and noise at zero
       hysteresis, statistics equal to the model's
   * - DR-3
     - High
     - A command written while the core was in reset was accepted by the
       ring, acknowledged after the reset and not executed, with no trace.
       Two commands in consecutive ring cycles merged into one handshake and
       lost their order. A frame in the first ring cycle after
       ``rst_ring_n`` rose fell into the internal reset and was swallowed.
     - One command in flight. A command write is answered busy, executing
       nothing, while a command is pending or while the synchronized core
       ready flag is low. A withdrawn command sets ``STATUS.aborted``. The
       interface specification states the release latency of each port.
     - ``core_reset`` and ``ring_reset`` runs (busy during a core reset,
       back-to-back commands, aborted command, an access at the first edge
       each port accepts)
   * - DR-4
     - High
     - Both modes held ``scan_en`` by case analysis (0 in ``func``, 1 in
       ``shift``). Sign-off rejects an inserted enable held at one value in
       all modes. The switch from shift to capture on about 8,000 enable pins
       was not timed, and with SE held at 1 the timer passed no clock edge
       through the ICGs, so gated registers got no hold repair in shift.
     - ``shift`` holds only ``test_mode`` at 1. ``scan_en`` is a timed input
       on the 10 ns clocks and drives the ICGs' SE. Equivalence holds
       ``scan_en`` at 0 as an inserted port.
     - ``signoff run --early`` and the whole sign-off run in both modes
       (constrained, slack), scan shift simulation through each chain
   * - DR-5
     - High
     - With the buffers in the middle of the bank row, the 12 um channel
       left 8 um rows that the placement rules blocked, yet the reread logic
       had to sit there. Sample pins of lanes 3 to 7 lay under the buffers,
       40 um from their banks, and the result and readout registers had a
       6 um strip under banks 4 to 7. The row needed 184 to 206 um in a
       182 um core, and up to 7,000 hold buffers at macro inputs were
       missing from the cell budget.
     - Banks in lane order as four facing pairs over the sample pins in the
       west. Buffers facing a 20 um channel in the east, where each 128-bit
       bus ends, raised 28 um for the result and readout registers. Hold
       buffers in the budget (core about 186 x 117 um). Taps in the narrow
       rows placed by the floorplan script.
     - First placement run (legality, taps, overflow, utilization against
       52%) and the floorplan check script in CI (pin order and sides)
   * - DR-6
     - Medium
     - Configuration applied at the next segment start landed inside the
       previous segment's reread, since at 352-cycle spacing each marker
       falls within it. A hysteresis change from 16 to 64 codes taking
       effect at beat 7 of a reread split that segment between two settings.
     - Configuration latched at each marker and carried with the segment's
       levels to the detector, assembler and statistics.
     - ``ring`` run writing ``HYST`` in a marker's cycle and in mid-reread,
       compared with the model
   * - DR-7
     - Medium
     - The squarer's pipeline put the sum of squares 3 to 4 cycles behind
       count and sum, and the snapshot waited only for the one-cycle carry.
       A readout inside a burst of 205-unit measurements read count n, sum
       205n and sum of squares 205^2 (n - 1), a negative variance.
     - Count, sum, minimum and maximum are updated in the same cycle as the
       sum of squares, after the squarer. The snapshot waits for the carries.
     - ``stats`` run with readouts landing inside measurement bursts, each
       snapshot equal to the model's
   * - DR-8
     - Medium
     - With ``N_INTERP`` = 2, a 12-sample period gives 1,021 to 1,026
       crossings a segment, and two interpolators finish 716 in the
       358-cycle reread window. About 300 crossings were lost in each segment
       of legal traffic.
     - ``N_INTERP`` is set between 3 and 6 (the accepted range is 2 to 6).
       Three finish 1,074 in the window.
     - ``workload`` run with a 12-sample period at 352-cycle spacing and the
       final ``N_INTERP``, with no overrun
   * - DR-9
     - Medium
     - The throughput figure was the bench's own marker spacing, which reads
       352 whatever the design does.
     - ``segment_interval`` is the mean spacing of result records and
       ``reread_slack`` the least margin to the deadline. Both throughput
       runs fail on a wrong, missing or dropped record or an overrun.
     - ``workload`` and ``flat`` runs, with the goals on
       ``bench_segment_interval`` and ``bench_flat_segment_interval``
   * - DR-10
     - Medium
     - A 64-bit sum of squares of periods of 2^18 units wraps after 2^28
       measurements, 89 s at one a segment. A 32-bit count of rise times at
       a 12-sample period wraps in about 8 s. Both wrapped silently.
     - Count 48 bits, sum 64 bits, sum of squares 96 bits, each saturating
       with a sticky overflow bit in the readout.
     - Unit bench of ``pme_stats`` with narrowed widths, since the top bench
       cannot reach saturation in seconds
   * - DR-11
     - Medium
     - The specification fixes the compare against in-flight bins in the
       loop cycle, but the plan decoded it a cycle earlier, so its budget and
       loop report covered a shorter path. With the compare (about 70 ps)
       and hold buffers at the write pins (about 60 ps), the 587 ps from the
       bank output leave about 450 ps.
     - The compare stays in the loop cycle. The budget counts it and the hold
       buffers, and the loop report covers the whole cycle.
     - Per-lane merge loop report at placement and at sign-off, all eight
       lanes positive

Second reading
--------------

A second reading of the plan against the requirements, after the first full
pass, worked four more cases through it. Each got a directed test on the
design as it stood. One found a fault in the RTL, and three found rules that
the plan left unstated although the design already kept them. The
interface specification now states all four.

.. list-table::
   :header-rows: 1
   :widths: 7 40 31 22

   * - Id
     - Case
     - Outcome
     - Covered by
   * - DR-12
     - A segment stops after 200 beats in one bin, and the marker of the next
       comes 150 idle cycles later. If the banks are cleared only after a
       full segment or a reset, the next segment is accepted on top of the
       stale counts and reports a wrong base level with no flag.
     - Already handled. The marker that cuts a segment is dropped with it,
       and the clear starts after the cut segment's last merge write. The
       specification now says so.
     - ``framing`` run, the review's case and a cut in the cycle after the
       last beat, with the next segment's levels checked
   * - DR-13
     - With samples exactly on a level, a pair rule of ``a < L <= b`` gives
       a fraction of 256, and ``a < L < b`` finds no pair at all. The plan
       named neither rule.
     - Already handled. The specification, model and detector use
       ``a <= L < b`` (falling ``a >= L > b``) and strict hysteresis
       thresholds.
     - Golden edge cases with samples on each level at zero hysteresis and
       on ``L + 16*H`` and ``L - 16*H``
   * - DR-14
     - A core reset while the configuration handshake is in flight. The
       banks are clear after 72 cycles but the ring's configuration arrives
       about 120 ns later, so a segment accepted in between ran with the
       core's reset hysteresis, and the statistics took its measurements.
     - Fixed. After a core reset the sample port drops markers with
       ``NOT_READY`` until a configuration has crossed, and the release
       latency in the specification includes that wait.
     - ``core_reset`` run, resets at several phases of the ring clock with a
       programmed hysteresis of 40, and ``config_wait`` run, every reset
       released in the configuration round in flight
   * - DR-15
     - With ``result_ready`` low, or with ``sample_first`` stuck at 1, records
       arrive faster than three words can leave. The plan did not say which
       record is lost or how the loss is reported.
     - Already handled. Room for a whole record is reserved, a record without
       room is lost whole, counted in ``LOST_RECORDS`` and flagged ``LOST`` in
       the next record, and the reread never waits for the result buffer.
     - ``backpressure`` run, a held ``result_ready`` and ``sample_first`` held
       at 1 with ``result_ready`` high and low, and for 27,000 beats so that
       ``SEGMENTS`` passes 8,192

Power-on order
--------------

The four-state reset check of the first full pass released the ring before
the core. The interface allowed either reset at any time for 4 cycles of its
own clock, which made the other order legal at power-on as well.

.. list-table::
   :header-rows: 1
   :widths: 7 40 31 22

   * - Id
     - Case
     - Outcome
     - Covered by
   * - DR-16
     - At power-on ``rst_core_n`` is held for 4 core cycles and released
       while ``clk_ring`` has not yet clocked the ring's reset in. Every
       register has a synchronous reset, so the ring's requests and
       acknowledges are unknown, and the core can take a random command or
       configuration. The configuration wait of DR-14 does not guard this,
       since a random bundle counts as the configuration having crossed.
     - Rule in the specification. At power-on neither reset pin rises
       before the other domain has had 4 edges of its clock with its pin
       low. Either may then rise first. The four-state check showed the
       bound of 4 ring edges to be exact (3 fails).
     - Four-state check of the routed netlist in six legal orders, two of
       them single resets in traffic, and one run of the excluded order
       (``runs/reset_orders.rst``)

Revision C as a metal-only change
---------------------------------

Revision C is made on release 1.3's routed database with its spare cells
alone. Its plan was reviewed by a reader who had no part in it, tracing
cones in the release's netlist by hand. The five findings and the runs that
cover them are below. The runs are those of release 1.4
(``runs/eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 7 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix in the plan
     - Covered by
   * - RC-1
     - High
     - The logic difference refused an added register and built each new
       cone from new cells of any master, as ECO 1 did with 29 cells (AO21,
       OR3, OR2, AND2), none of them in the spare mix. Sign-off pairs
       registers by name, and the flop that takes ``rejected`` is named
       ``spare_NN_*``.
     - The difference names the new register and stops there. A mapping
       step builds each changed cone from spare cells within 20 um, finds
       every input net by its function, and stops when a cell or a net is
       missing. It assigns the new register to a spare flop in a name map,
       which the proof of the edit and sign-off's equivalence both use (the
       patched netlist's register takes the spare flop's name).
     - The edit's sign-off run: frozen base layers and placement, cells
       added, removed, moved and resized 0, ``equiv`` against the renamed
       patched netlist and ``rtl`` against the patched RTL. The stage's own
       proof of all 35 changed end points.
   * - RC-2
     - High
     - 155 of the 225 ``clk_ring`` flops sit behind the four clock gates of
       the register file. A spare flop on the nearest leaf can land behind
       the ``HYST`` gate, which opens only on a ring reset or a ``HYST``
       write: a ring reset still clears ``rejected``, a busy ``CMD`` write
       never sets it, and scan shift still passes.
     - The flop takes the leaf of ``aborted`` (``clknet_leaf_13_clk_ring``).
       The stage walks that leaf's driver chain back to ``clk_ring`` and
       stops if any cell on it is not a buffer or inverter. The flop joins
       chain 7 between two flops of the same leaf.
     - The ``ring``, ``core_reset`` and ``ring_reset`` runs of the patched
       bench; the mapping report names the leaf and its driver; the scan
       shift simulation of the edited netlist with chain 7 at 226 flops.
   * - RC-3
     - Medium
     - The clear term reads ``ring_in_data[3]``, a port with a minimum input
       delay of 0, a few gates from the new D pin. No delay cell may be
       added, and the two new scan hops are of the kind that needed most hold
       repair in release 1.3.
     - No hold chain sits on ``aborted``'s clear, so there is none to share.
       A spare buffer stands in series on the port-fed branch and on each new
       scan hop, and one ahead of ``command[0]``, a sink of the same leaf
       whose port-fed hold the new sink took under 8 ps. The changed end
       points, the new flop and the leaf's sinks are timed with extracted
       parasitics at SS, TT and FF in both modes before the edit is
       committed.
     - The stage's timing table of 48 end points in 6 scenes, and the edit's
       sign-off run.
   * - RC-4
     - Medium
     - The floorplan and scan check's spare items (flops tied and off the
       chains, inputs tied, outputs unloaded) fail by design once a spare
       flop is clocked, stitched and read, and the scan bench with the
       release's chain file refuses the new flop or shifts one bit short.
     - The stage writes the list of spare cells it used with the net on each
       pin. The check holds those cells to the list and every other spare
       cell to the release's rules, and the chain file is traced from the
       edited layout.
     - Floorplan and scan check and scan shift simulation on the edited
       layout, and each once on a bad input (``runs/checks.rst``).
   * - RC-5
     - Low
     - The result unit is not among the control registers, so its cover is
       the 36 um rule, applied at the first global placement and not held by
       the check. At 36 um the plan's figures give 19 to 23 ps a route,
       against about 40 ps for a gate with two 20 um routes, on a path that
       timing repair already fed through an SLVT inverter.
     - Measure the distance and routed length on the edited layout and the
       setup and hold of the ``DROPS`` counter before and after, then decide
       in the plan whether the stream control joins the control registers.
     - ``runs/eco2.rst`` (distance, routed length, slack before and after)
       and the plan's decision (``doc/plan.rst``, Spare cells).

Speed grade 1.2 GHz
-------------------

The plan for the 1.2 GHz grade (``clk_core`` at 833 ps, release 2.0) was
reviewed by a reader who had no part in it, recomputing the budgets, the
outline, the power and IR figures and the segment schedule after
pipelining. The merge loop, hold, the crossing bounds, scan shift and the
re-arm margin showed no fault. The seven findings and what covers them are
below. The runs are in ``runs/speed_1200.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 7 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix in the plan
     - Covered by
   * - SG-1
     - High
     - The first plan kept release 1.3's outline (28,463 um2) and let cells
       grow to 10,000 um2, about 55% utilization against 52% at RTL freeze.
       One layout signed off at both grades would fail the 1.0625 GHz
       outline goal as soon as it grew.
     - The 1.2 GHz grade takes its own outline from its measured cells at
       its own RTL freeze (1.6 to 1, 52%). Release 2.0 is the 1.2 GHz grade
       alone, and the 1.0625 GHz grade stays release 1.4 at 85c6ead.
     - The outline derivation in ``doc/plan.rst`` (Floorplan), the frozen
       rows in ``flow/settings.tcl``, the floorplan check, and the goal
       ``die_area_um2`` of the locked limits
       ``signoff/pme_1200.limits.toml``, which the release run of release
       2.0 met at 28,926.1 um2 (``runs/release_2_0.rst``).
   * - SG-2
     - High
     - The first plan gave the reread about 100 spare cycles. At
       ``N_INTERP`` = 3 a 12-sample period was taken to drain in about 342
       cycles from cycle 345, near 687 against the deadline at 703, so 17
       added cycles would make every such segment overrun. A stage in the
       bank scan delays level finding and the reread as well.
     - The plan derives the reread margin after each change, charges a scan
       stage to both margins, and raises ``N_INTERP`` to 4 below 8 cycles.
     - The schedule table in the plan, the bench's ``reread_slack``, and
       ``make schedule``: a 12-sample period at 352-cycle spacing on the
       RTL, which measured a reread margin of 33 cycles on the trial RTL and
       34 on the pipelined one, and a re-arm margin of 25 on both. ``make
       schedule`` runs in CI, and the release run's bench gave a
       ``reread_slack`` of 34.
   * - SG-3
     - High
     - A register between the crossing detector and the queue lets a write
       land after the queue has filled, and two to six crossings are lost
       without the overrun flag. A pipelined reread has the same fault for
       beats already read.
     - Each register between detector and queue lowers the stall threshold
       by six entries, and each register in the reread path gets one beat of
       skid storage. The added detector stage sits ahead of the held beat and
       holds on the same advance, so neither case arises and the threshold
       stays at six.
     - ``make test-cross-queue``: full queues with a stalling reader and every
       one of the five detector stages holding data in a stall, and the copy
       whose threshold admits one write too many, which fails it
       (``runs/checks.rst``). Both run in CI.
   * - SG-4
     - Low
     - The first plan put the ordinary paths' loss at 103 ps. Slack falls
       by the whole 108 ps.
     - Figures corrected.
     - The trial's table of path classes at 833 ps.
   * - SG-5
     - Low
     - The port table left out ``result_ready`` and ``readout_ready``,
       which keep 303 ps (289 ps after OCV), the tightest inputs.
     - Row added, and each ready input goes straight into registers. The
       trial showed ``result_ready`` 20.1 ps short at a clock gate's enable
       after the tree, so the stream output registers now load by select.
     - Sign-off's port budgets in ``func`` at 833 ps, which the release run
       of release 2.0 passed with +30.5 ps of setup at SS, worst at
       ``readout_ready`` into the readout register.
   * - SG-6
     - Low
     - The first plan said IR drop stood as written and also raised the
       macro powers.
     - The 1.2 GHz limits scale the macro powers with the clock (1.7 and 4.6
       mW), and the 1.0625 GHz limits keep 1.5 and 4.0 mW.
     - Sign-off's IR check at the 1.2 GHz limits, 1.59% in the release run
       of release 2.0.
   * - SG-7
     - Low
     - The first plan said parts that miss 1.2 GHz are sold at 1.0625 GHz,
       but scan captures at 10 ns and nothing screens parts at 833 ps.
     - The claim was dropped with the dual sign-off (SG-1).
     - None needed. Capture-mode scan is simulated at zero delay
       (``make scan-capture``), which screens no speed.

