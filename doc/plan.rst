Design plan of the parametric measurement engine
================================================

The parametric measurement engine (``pme``) measures one input channel of the
8.5 GS/s acquisition ASIC, which carries four of them. It takes eight 12-bit
samples a ``clk_core`` cycle in segments of 2,048 samples and builds a
histogram of each segment. From the histogram it finds the top and base levels
and the 10, 50 and 90% levels between them. It then rereads the segment, finds
and interpolates the crossings of those three levels, and pairs the crossings
into six measurements (rise time, fall time, period, positive width, negative
width and overshoot). A statistics unit for each measurement keeps the count,
sum, sum of squares, minimum and maximum.

The block is hardened as one flat ASAP7 macro at 1.2 GHz (833 ps), the sample
clock of a 9.6 GS/s part divided by eight. The 1.0625 GHz grade (941 ps) is
release 1.4, built from its own commit. The block holds
about 50,000 placed cells, eight fakeregfile_64x64 histogram banks and two
fakeram_256x128 segment buffers. What is seen at the ports and registers is
specified in "Interface of the parametric measurement engine"
(``doc/interface.rst``), and the ports of each unit in "Units and their
connections" (``doc/units.rst``). This plan says how the block is built and
why, and does not repeat the rules given there.

Data flow
---------

``clk_core`` is the sample clock divided by eight. One beat of the sample bus
carries eight samples, and a segment is 256 beats. The first pass writes
each beat into a segment buffer and merges its eight samples into the eight
histogram banks. The second pass rereads the buffer once the levels are known.

::

  sample pins -> pme_capture -+-> pme_hist_lane x 8 (one bank each) -> pme_level
                              +-> pme_seg_store (buffer A or B)

  pme_seg_store (reread) -> pme_cross -> pme_cross_queue -> pme_interp x N_INTERP
    -> pme_assemble -> pme_stats x 6 -> pme_readout -> readout pins

  pme_capture, pme_seg_store, pme_assemble -> pme_result -> result pins

  ring pins <-> pme_ring, pme_regs (clk_ring) <-> bundles <-> core configuration

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Instances
     - Work
   * - ``pme_capture``
     - 1
     - Input registers, segment framing (beat count, gap check, drop rules),
       sequence number, and the beat stream to the lanes and buffers
   * - ``pme_hist_lane``
     - 8
     - Merge of one sample a cycle into the lane's bank, with forwarding of
       bins still in flight, and the scan and clear port
   * - ``pme_level``
     - 1
     - Scan of all eight banks in step, lane sum per bin, the two modes and
       the three levels, and the clear after a reset or a cut segment
   * - ``pme_seg_store``
     - 1
     - Ping-pong control of the two buffers, reread at up to one beat a cycle,
       stall and deadline
   * - ``pme_cross``
     - 1
     - Comparators, hysteresis state for each level, straddling pairs,
       crossing extraction and the running maximum for overshoot
   * - ``pme_cross_queue``
     - 1
     - Descriptor FIFO in time order, up to six written and ``N_INTERP`` read
       a cycle
   * - ``pme_interp``
     - ``N_INTERP``
     - Pipelined truncating divider, one quotient bit a stage, one crossing a
       cycle
   * - ``pme_assemble``
     - 1
     - Pairing of crossings into the six measurements, in time order
   * - ``pme_stats``
     - 6
     - Count (48 bits), sum (64 bits) and sum of squares (96 bits), each
       saturating with a sticky overflow bit, plus minimum and maximum
   * - ``pme_result``, ``pme_readout``
     - 1 each
     - Record formatting and output FIFOs of the two streams
   * - ``pme_command``
     - 1
     - Execution of ``CLEAR_STATS`` and ``START_READOUT`` in ``clk_core``
   * - ``pme_ring``, ``pme_regs``
     - 1 each
     - Ring node and register file in ``clk_ring``
   * - ``pme_bundle_tx``, ``pme_bundle_rx``
     - 2 each
     - Four-phase handshake of the configuration and status bundles
   * - ``pme_reset_sync``
     - 2
     - Reset synchronizer and distribution register, one a domain
   * - ``pme_hist_bank``, ``pme_seg_buffer``, ``pme_clock_gate``, ``pme_sync``
     - wrappers
     - The only places where macros, ICG cells and synchronizer flops are
       instantiated

Segment schedule
----------------

The schedule below counts cycles from the first beat of segment N at the
minimum spacing of 352 cycles (256 beats and 96 idle cycles). Segment N uses
buffer X, and N+1 uses buffer Y.

================= ================================================================
Cycles            Work
================= ================================================================
0 to 255          Beats written to buffer X and merged into the banks
up to 260         Last bank write (merge latency at most 5 cycles, 4 planned)
about 261 to 330  Scan of the 64 words of all banks, each word cleared behind the
                  read, both modes found
about 330 to 345  Level arithmetic, sequential over a few cycles
about 345 to 600  Reread of buffer X at one beat a cycle, with crossings,
                  interpolation, assembly and statistics behind it
352 to 607        Segment N+1 written to buffer Y and merged into the cleared banks
about 613 to 697  Levels of N+1 found
704               Marker of N+2 accepted; the reread of N must end by cycle 705,
                  before N+2's first beat reaches buffer X
================= ================================================================

The scan and clear end about 20 cycles before N+1 starts merging, which is
what the 96 idle cycles are for. An unstalled reread ends near cycle 600,
which leaves about 100 spare cycles before its deadline. The
crossing queue spends them as stalls when a beat brings more crossings than
the interpolators take. The margins of the busiest legal traffic are derived
below. If the reread of N has not ended by the cycle after the marker of N+2
is accepted, it stops there, the remaining crossings are dropped and the
record of N carries ``OVERRUN``. No crossing is lost in any other way.

Two margins pay for the stages that pipelining adds. The re-arm margin is
the time from the end of the bank clear (the banks report ready) to the next
marker at the minimum spacing. A stage in the bank scan or clear counts
against it. The reread margin is the time from the end of the reread to its
deadline, for a 12-sample period at ``N_INTERP`` = 3, which brings 1,021 to
1,026 crossings a segment, by phase. We derive it as 703 minus the reread's
start minus its drain time, counted from the accepted marker. A stage in the bank
scan, the level finding, the reread, the detector, the queue, the
interpolators or the assembler can count here, so a scan stage counts
against both. Below 8 cycles ``N_INTERP`` goes to 4.

``make schedule`` measures both on the RTL, with 14 such segments at 352-cycle
spacing, and prints the reread's start and end and the bench's slack (edge
704, the acceptance of the marker of N+2, less the finish edge, which counts
two cycles more than the derivation) for each segment (``runs/checks.rst``).

============= ============================ ======= ====== ======= ======== =======
RTL           Stages added                 Reread  Drain  Reread  Reread   Re-arm
                                           start          margin  slack    margin
                                                          (703 -  (bench)
                                                          start -
                                                          drain)
============= ============================ ======= ====== ======= ======== =======
2aecd3e       none, the trial RTL          332     339 to 31 to   33       25
                                                   340    32
cfd8af1       one detector stage, one      332     339    32      34       25
              interpolator stage
c277e03       none                         332     339    32      34       25
============= ============================ ======= ====== ======= ======== =======

The reread starts 13 cycles earlier and drains 3 faster than the first
estimate (345 and 342), so the margin is about 32 cycles, not 16. The added
detector stage holds a beat of its own, which shortens the drain of some
segments by one cycle, and the interpolator stage lies behind the queue,
which the reread does not wait for. Neither touches the bank scan, so the
re-arm margin stays at 25 cycles. ``N_INTERP`` stays at 3.

Levels are double-buffered, because the levels of N+1 can be ready (about
cycle 697) while a stalled reread of N still runs. The configuration is latched
at each accepted marker and travels with that segment's levels to the detector,
assembler and statistics. A change applied at the marker itself would split
the previous segment's reread between two settings, because at the minimum
spacing each marker falls inside that reread.

Interpolator count
------------------

Each signal period brings six crossings (three levels, two edges). The reread
window of a segment is about 358 cycles (345 to 703), and each interpolator
finishes one crossing a cycle. ``N_INTERP`` was planned at 4 and is set to 3
after trial synthesis, the count within 3 to 6 that comes nearest the planned
50,000 cells (``runs/sizing.rst``). At 833 ps it stays 3, since the reread
margin at a 12-sample period is 34 cycles (Segment schedule). The accepted
range is 2 to 6, but two interpolators overrun on legal traffic.

========== ============================ ===================================
N_INTERP   Crossings in 358 cycles      Shortest period kept up with
========== ============================ ===================================
2          716                          about 17 samples
3          1,074                        about 11.4 samples
4          1,432                        about 8.6 samples
5          1,790                        about 6.9 samples
6          2,148                        about 5.7 samples
========== ============================ ===================================

A 12-sample period gives 1,021 to 1,026 crossings a segment, by phase (341 or
342 edges of three crossings in the 2,047 sample pairs, about four a beat).
Two interpolators finish 716 of them, and three finish 1,074. An 8-sample
period, with six crossings in each beat, gives 1,536 and needs five.
Queue depth and the interpolator latency shift these figures by a few cycles.

A beat can bring far more than six crossings. Alternating codes 0 and 4095
give 24 (three levels on eight pairs), and noise at zero hysteresis gives up to
eight on one level. The detector holds such a beat and passes its crossings to
the queue six a cycle while the reread stalls. Crossings are then lost only
at the deadline. The assembler takes crossings in time order and stalls for a
cycle rather than give one statistics unit two measurements in a cycle. In
the RTL the queue issues only groups in which no two crossings can feed one
unit, so the stall happens there and the assembler needs no buffer.

Hard loops
----------

Four loops cannot be pipelined away and set the cycle time of their units.

Merge loop (one a lane)
    The bank word holds four 16-bit bins and is addressed by ``bin[7:2]``.
    The read is issued a cycle ahead and its data arrive in the loop cycle.
    In that cycle the lane compares the bin with the bins whose writes have
    not reached the bank yet, selects the newest count, adds one and drives
    the masked write (16 of the 64 bits). The specification fixes the compare
    in this cycle and limits the merge latency to 5 cycles, so the loop
    cannot be split. A run on one bin takes the forward path every cycle. We
    do not rely on a read and a write of the same word at one edge. The
    project's bank model returns X in the written bits in that case, to make
    a missing forward fail the bench.

Hysteresis state (one a level)
    Each lane's comparisons against the level and against the level plus and
    minus the hysteresis are registered a cycle earlier. The loop is then the
    state through eight lanes (a prefix of set, clear and hold) and back to
    its register. Where the crossing lies is decided outside the loop. For
    each level and direction the detector carries the last pair that
    straddles the level itself (sample index and both samples) lane to lane
    and beat to beat, and hands that pair to an interpolator when the state
    turns. The fraction is then always 0 to 255 without clamping.

Assembler state
    The valid bits and stored times of ``r10``, ``f90``, ``r50`` and ``f50``
    are updated across the ``N_INTERP`` crossings of a cycle in order. The
    subtractions that form measurements are registered after the loop.

Accumulators
    Each accumulator is split into 32-bit slices with registered carries.
    The squarer is pipelined over three or four stages, because a single 8 by
    8 multiplier with the kit's stock adder mapping already misses an 800 ps
    clock by about 160 ps. Count, sum, minimum and maximum are updated in the
    same cycle as the sum of squares, after the squarer. A readout snapshot is taken only
    once the carries have settled, so no snapshot holds a measurement in one
    accumulator and not in another.

At 833 ps every hard loop keeps positive slack at SS with OCV, and none was
restructured. The loop report times them (``make loop-report`` on the
placed layout, and on the final one in ``make signoff``).

========================== ================ ================ ================
Loop                       Trial, placed    Second full      Third full pass,
                           (2aecd3e)        pass, final      final, 485 rows
                                            (c277e03)        (c277e03)
========================== ================ ================ ================
Merge loops (least, lane)  +104.9 ps (7)    +110.3 ps (7)    +102.9 ps (0)
Merge loop SLVT share      9.4 to 19.5%     10.7 to 16.4%    9.9 to 20.0%
Hysteresis state, least    +235.4 ps (L50)  +276.2 ps (L90)  +211.5 ps (L10)
Assembler state            +446.0 ps        +404.3 ps        +420.6 ps
Accumulator slices, least  +81.8 ps (sum)   +69.2 ps (sum)   +83.8 ps (sum)
========================== ================ ================ ================

Timing budget
-------------

At SS with 5% OCV a scan flop costs about 80 ps from clock to output and
30 ps of setup, and the clock uncertainty is 30 ps. A bank gives read data
240 ps after its clock (218 ps in its typical view plus the 10% derate) and
needs 55 ps of setup. These two bank figures rest on a typical-only view and
are estimates, and so are the figures derived from them.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 10 10

   * - Path
     - Derivation at 833 ps (ps)
     - Before derate
     - After 5% OCV (/ 1.05)
     - At 941 ps, after OCV
   * - Ordinary stage, flop to flop
     - 833 - 30 uncertainty - 80 clock to output - 30 setup
     - 693
     - 660
     - 763
   * - Merge loop from bank output (estimate)
     - 833 - 30 uncertainty - 240 bank read - 55 bank setup
     - 508
     - 484
     - 587
   * - Select, increment and write mux (estimate)
     - 484 - 70 compare - 60 hold buffers
     -
     - 354
     - 457
   * - Sample pin to first register
     - 833 - 380 input delay - 30 uncertainty - 30 setup
     - 393
     - 374
     - 477
   * - ``result_ready``, ``readout_ready`` to first register
     - 833 - 470 input delay - 30 uncertainty - 30 setup
     - 303
     - 289
     - 392
   * - Last register to output pin
     - 833 - 470 output delay - 30 uncertainty - 80 clock to output
     - 253
     - 241
     - 344

Port budgets count from the mean clock arrival of the port registers, so
the insertion delay cancels and the port rows depend on skew and placement
alone. Every row loses the whole 108 ps of the period against the 941 ps
grade. The ready inputs are the tightest, and each goes straight into
registers through one gate and an enable select tree. A clock gate there
takes its clock near the root, well before the registers' mean arrival: the
trial lost 169 ps of clock and 64 ps of gate setup on ``result_ready``
and missed by 20 ps after the tree (``runs/speed_1200.rst``).

We plan about 660 ps of logic and wire for an ordinary stage and about 350 ps
for the select, increment and write mux of the merge loop (760 and 450 ps at
941 ps). We count the
compare in series with the bank read, which is pessimistic when the bin
registers settle early. The hold buffers at the bank's write pins are counted
because each macro input needs about 50 ps of hold at all corners. The port
registers of the sample, result and readout streams must stand within a few
micrometers of their pins.

Targets of release 2.0
----------------------

The 1.2 GHz grade keeps every requirement of the block and adds targets of
its own, derived from release 1.3's record. The first three are goals of
``signoff/pme_1200.toml``, and the project's own scripts judge the others.

======================== ============== ==================================================
Figure                   Target         Derivation
======================== ============== ==================================================
Setup at SS              at least +10   The SRAM paths rest on typical views with a 10%
                         ps             derate, so some slack is kept beyond 0
Power on the workload    at most 104    87.29 mW of release 1.3 scaled by 1.2 / 1.0625 is
                         mW             98.6 mW, and about 5% more for pipeline registers
                                        and sizing
Cell area                at most 10,000 release 1.3's 8,990 um2 and about 11%
                         um2
Hold cells               at most 2,500  the hold census (``make census``)
SLVT share               at most 25%    of the block and of each merge loop, the loop
                                        report
Spare groups             50             release 1.3's 48 and 2 for the stream control
======================== ============== ==================================================

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 8 30 14 22

   * - Macro
     - Count
     - Use
     - Clocks
     - Notes
   * - fakeregfile_64x64 (8.36 x 28 um)
     - 8
     - One lane's histogram, 256 bins of 16 bits, four bins a word, bit mask
       per field
     - ``rclk`` and ``wclk`` on ``clk_core``
     - The kit's model has the wrong ports, and the project provides a
       corrected one
   * - fakeram_256x128 (16.72 x 84 um)
     - 2
     - One segment each, 256 words of eight samples
     - ``clk`` on ``clk_core``
     - Single port. A buffer is written or reread in a cycle, not both

Both macros have typical-only Liberty. Timing through them carries a 10%
derate and is an estimate. All their pins lie on the left edge, on M4.

We give each lane its own bank instead of one histogram store with eight read
and eight write ports. The area of a multi-port register file grows with the
square of its port count and its access time with each added port
("Architectural Tradeoff Analysis of Partitioned VLIWs", Section 3). Splitting
it into files of one read and one write port saves area, power and access time
without losing bandwidth, as long as no two accesses of one cycle need the same
file ("Register File Partitioning with Constraint Programming", Sections I and
II). The histogram meets that condition trivially, since lane i only ever
touches bank i. The cost is the sum across the eight lanes during the scan.

Clocks, resets and crossings
----------------------------

=============== ========== ========== ======================================
Clock           ``func``   ``shift``  Source
=============== ========== ========== ======================================
``clk_core``    833 ps     10 ns      Port ``clk_core``, the sample clock
                                      divided by eight outside the block
``clk_ring``    20 ns      10 ns      Port ``clk_ring``, asynchronous to
                                      ``clk_core``
=============== ========== ========== ======================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

Registers use a synchronous active-high reset ``rst``, because the ASAP7 scan
flops have no asynchronous reset. Each reset pin goes through
``pme_reset_sync`` in its domain (a two-flop ``pme_sync`` and a
distribution register). With ``test_mode`` at 1 the internal reset follows
the pin for the tester. The release latency of each port, and what a
reset of one domain alone does, are given in the Resets section of the
interface specification. The bench checks each at the first edge the port
may accept.

Two bundles cross between the domains, each with a four-phase request and
acknowledge that restarts as soon as it completes:

* ring to core, the configuration (``HYST``) and the pending command,
  qualified by the synchronized request
* core to ring, the four counters, the core ready flag and the command taken
  flag, sent the same way

Only the request and acknowledge pass through ``pme_sync``. The bundle data
are held stable while the request is up, and the receiving side samples them
once the synchronized request arrives. The core latches the configuration at
each accepted marker. One command is in flight at a time, and the ring answers
a command write with busy while a command is pending or while its synchronized
copy of the core ready flag is low. A core reset that meets a pending
command sets ``STATUS.aborted`` (the interface, Commands). After a core reset
the core acknowledges a handshake already in flight without acting on it, so
a command is executed at most once and never lost without a trace. The sample port stays closed after
a core reset until the configuration bundle has delivered the ring's values,
because the core's reset value of ``HYST`` may differ from the ring's.

Timing constraints
------------------

Constraints are written per mode, each arranged by clock and then by
interface.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``func``
     - ``shift``
   * - Clocks
     - ``clk_core`` 833 ps, ``clk_ring`` 20 ns
     - Both at 10 ns
   * - Case analysis
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``test_mode`` = 1 only
   * - ``scan_en``
     - Held by case analysis
     - Timed input on the 10 ns clocks, which times the switch between shift
       and capture
   * - Sample inputs
     - 380 ps from the mean clock arrival
     - Same delays on the 10 ns clocks
   * - Result and readout ports
     - 470 ps, outputs and the ready inputs
     - Same delays on the 10 ns clocks
   * - Ring ports
     - 8 ns in and out
     - Same delays on the 10 ns clocks
   * - Crossings
     - ``set_max_delay`` of one core period without clock latency, with
       ``set_false_path -hold``, since the clocks are asynchronous
     - The same bound and ``set_false_path -hold``, since the test gives
       ``clk_ring``'s capture edge at least 2 ns after ``clk_core``'s
       (``doc/integration.rst``, Scan)
   * - Reset pins
     - Bounded in the same way as the crossings
     - Timed inputs on the 10 ns clocks, because ``test_mode`` routes them
       straight to the registers

The core period is set once (``constraints/pme_period.sdc``), and the
crossing and reset-pin bounds of both modes derive from it. There are no
other exceptions and no multicycle paths. The level arithmetic
runs sequentially over a few cycles instead. Each exception carries a comment
with its reason in the constraint file.

Scan and clock gating
---------------------

Every flop is a scan flop. Flops are swapped to scan flops after the floorplan
and stitched by location after the first global placement. Once the clock tree
stands they are stitched again, a leaf net at a time, so that a hop's hold check
sees the skew of one leaf and no more. The next leaf is the nearest one, and a
leaf whose clock arrives more than 10 ps after the current one's at FF counts
as 1 um further for each picosecond beyond. The chains are then cut into equal
lengths as before.

======== ============ ============================================
Chain    Clock        Planned contents
======== ============ ============================================
0 to 6   ``clk_core`` About 1,100 flops each
7        ``clk_ring`` The ring node, register file and ring side of
                      the bundles, a few hundred flops
======== ============ ============================================

No chain crosses a domain, so no lockup latch is needed. No chain ends on the
first stage of a synchronizer. ``scan_en`` is distributed by a buffer tree. The
spare flops stay off the chains (Spare cells, below).

Clock gates are ICG cells behind ``pme_clock_gate``, with SE on ``scan_en``,
on each register bank that has a common enable: the input pipeline, the
segment buffer data, the interpolators, the assembler, the statistics units
and the register file.

Hold repair
-----------

Hold is repaired after the clock tree on placement estimates, on global routes,
and in the ECO on extracted wires. The kit's delay cells HB1xp67 to HB4xp67
(RVT) are freed for it and for nothing else. At FF they give 13 to 35 ps in
0.058 to 0.102 um2, where BUFx2 gives 14 ps in 0.073 um2 and BUFx4 19 ps in
0.102 um2. A sample input whose port buffer drives a lone delay cell gives the
port buffer that cell's master and drops the cell.

Each stage repairs to a margin of its own. We measured every endpoint's hold
slack on the release 1.0 layout under each estimate, on extracted wires and at
sign-off (``make slack-drift``, ``runs/slack_drift_1.0.txt``). The moves at
endpoints under 50 ps, at FF, in ps:

========================================== ======== ============ =============
Step                                       Median   1% quantile  Worst
========================================== ======== ============ =============
Placement estimate to extracted            -0.1     -6.8         -20.5
Global route estimate to extracted         0.0      -6.1         -20.8
Routed to after the ECO                    0.0      -1.3         -9.5
Flow, extracted, to sign-off (func)        -0.6     -2.9         -7.2
Flow, extracted, to sign-off (shift)       -0.6     -3.2         -8.1
Release 2.0, flow to sign-off (func)       -0.6     -2.2         -5.3
Release 2.0, flow to sign-off (shift)      -0.6     -2.2         -5.3
========================================== ======== ============ =============

At SS the moves are alike, but only about 800 endpoints come within 50 ps
of zero, against 20,000 at FF. The margins follow from the table:

* After the ECO the flow must show at least 8 ps in every scene. That covers
  the largest move to sign-off at an endpoint within 40 ps of zero (7.7 ps).
  The 8.1 ps move was at a scan enable pin that stood at 48.7 ps.
* The ECO repairs to 10 ps, the floor and 2 ps for the neighbours that its
  rerouting moves (1.3 ps at the 1% quantile). A round that leaves a miss is
  followed by another, up to three.
* Global routes are repaired to 4 ps and placement estimates to 0 ps. Their
  median move is zero, so an end padded to a margin there falls below it
  again on the next estimate about half the time, and the ECO then pads it
  once more. Only the ECO's estimate is within a few picoseconds of sign-off,
  and the earlier stages take the misses that are too large to leave to it,
  such as the SRAM pins and the skew between leaves.
* The router's own padding of ends that already meet the margin is turned
  off, since the margins above already allow for what comes later.

With 10 ps at every stage and the padding left on, a trial run gave 2,916
hold cells. With the margins above it gave 529, and with the port buffers
taking over their delay cells, 449. On that layout the moves to sign-off at
FF were at most 5.3 ps (``runs/slack_drift_1.1.txt``).

The release 2.0 rows come from its release layout (``runs/slack_drift_2.0.txt``).
There the flow's last stage reads +9.8 ps of hold at FF and sign-off +6.7 ps,
at different endpoints. Sign-off's least is the ring port register
``u_ring.ring_out_data[21]``, fed from ``ring_in_data[21]``, which the flow's
extraction put at +12.0 ps. The move of -5.3 ps is the largest at FF of any
endpoint within 50 ps. Sign-off extracts the wires itself, with less
capacitance than the flow's extraction, and a data path that is mostly the
wire from a port to its register gains most from that. The floor of
8 ps covers these moves at FF. At SS the same register moves by -9.3 ps,
beyond the floor, but it still holds +21.4 ps there. Sign-off judges hold
against zero, so +6.7 ps is a pass with 6.7 ps to spare and not a miss of
the flow's floor, which applies to the flow's own figure.

Setup is repaired 10 ps beyond zero on global routes, and the ECO aims at
20 ps. On release 1.0 sign-off read setup at SS better than the flow's
extraction at every endpoint under 100 ps, by 0.3 ps at least and 7.3 ps at
the median (on release 1.1, by -0.1 and 7.8 ps). A flow figure of 20 ps then
stands for 20 to 28 ps at sign-off, and the 25 ps goal of release 1.1 is
sign-off's to judge.

Floorplan
---------

Each speed grade has an outline of its own, sized from its cells measured
at its RTL freeze, and the floorplan keeps it for every later netlist of
that grade, because the integration notes give the die to the chip. A
netlist that would need more rows at the planned utilization stops the
floorplan. Before the freeze the layout keeps the previous outline and only
reports the rows the cells would need.

The 1.2 GHz grade's RTL was frozen at commit c277e03, after the first full
pass called for no further RTL change (``runs/speed_1200.rst``). Its outline
comes from the cells of that pass's final layout, as sign-off measured them
(``make outline``, ``scripts/outline.py``): 9,484.4 um2 of standard cells,
spare cells included and taps not, and 4,681.6 um2 of macros by their LEF
outlines, divided by 52% less the taps' 0.43% of the core, give 27,470.5
um2 of core. At 1.6 to 1 that is 485 rows of 0.27 um, a core of 209.520 x
130.950 um (the width on the 0.432 um macro grid, aspect 1.6000) and, with
the 2.16 um margin on each side, a die of 213.840 x 135.270 um, 28,926.1
um2. ``flow/settings.tcl`` holds the 485 rows, and the goal ``die_area_um2``
in the locked limits ``signoff/pme_1200.limits.toml`` holds the die to
28,863 to 28,927 um2 (until release 2.0 the goal stood in
``signoff/pme_1200.toml``). The
first placement in it measured 51.4% utilization and passed the floorplan
check, and the third full pass, routed in it, measured 9,492.0 um2 of cells
and passed the goal.

The 1.0625 GHz grade (release 1.4) keeps the outline below, fixed at its RTL
freeze (commit 4124e9b) with 481 rows, and its locked goal of 28,400 to
28,464 um2.

The plan's first estimate of 8,000 scan flops and a 186 x 117 um core was
low. Synthesis gave about 12,000 flops, and the crossing detector and the
statistics units came out larger than planned (``runs/sizing.rst``,
``runs/first_placement.rst``). The freeze netlist measured as follows.

=================================== ======= ========= ==========================================
Item                                Count   um2       Source
=================================== ======= ========= ==========================================
Placed standard cells, no taps      63,793  9,490.7   run 4, ``runs/first_signoff.rst``
Registers among them                12,013            run 4, ``runs/first_signoff.rst``
Clock gates                         77                run 10, ``build/pme/synth/summary.txt``
Histogram banks, fakeregfile_64x64  8       1,872.6   8.36 x 28 um each, platform LEF
Segment buffers, fakeram_256x128    2       2,809.0   16.72 x 84 um each, platform LEF
Macros in all                       10      4,681.6   run 4, ``runs/first_signoff.rst``
=================================== ======= ========= ==========================================

The clock gate count is that of the release 1.1 netlist. Its RTL differs
from the freeze only by the DR-14 change, which added no clock gate. With
``N_INTERP = 4`` the first synthesis had 89 (run 1,
``runs/first_synthesis.rst``). Synthesis reports 4,586.5 um2 for the ten
macros, from their Liberty areas, while the floorplan and every utilization
below count their LEF outlines.

The floorplan counts the cells, with each flop at the size of its scan twin,
and the macros. It adds an allowance for hold buffers at the 1,412 macro
inputs (five BUFx2 an input) and one BUFx12f for every 16 clock sinks, and
divides the sum by 52% less the share of the taps. At 1.6 to 1 the freeze
netlist needed 481 rows. The core is therefore 129.870 um tall (481 rows of
0.27 um) and 207.792 um wide, the height times 1.6 on the 0.432 um macro
grid, which gives an aspect ratio of 1.600 and 26,985.9 um2. A margin of 2.16 um on each side holds the pin ring and gives
a die of 212.112 x 134.190 um (28,463.3 um2). The final DEF
(``build/pme/final/pme.def``, 1,000 units a micrometre) agrees. Its
``DIEAREA`` is (0 0) (212112 134190), and its rows stand at 481 heights from
(2160, 2160) to a top of 132030, with 3,848 sites of 54 units in a full row.

The release 1.1 netlist needed 480 of the 481 rows. Its floorplan log
(``build/pme/layout/logs/2_floorplan.log``) read::

  cells 8489.3 um2, macros 4681.6 um2 (1412 inputs), hold allowance 514.7 um2, tree allowance 197.6 um2, taps 0.43%
  core 207.792 x 129.870 um (481 rows, 480 planned), die 212.112 x 134.190 um

Revision B's netlist (7.5 um2 more) needed all 481 with those allowances,
and the spare cells would have taken it past the outline. From release 1.3 the
estimate counts the spare cells, and the hold and tree allowances are the
areas that release 1.1 measured in its final layout. There were 449 hold cells
of 30.1 um2 for 1,412 macro inputs (0.0213 um2 an input, against 0.365 um2
for five BUFx2) and 738 clock buffers of 136.5 um2 for 12,033 sinks (0.01134
um2 a sink, against one BUFx12f for 16 sinks). The release 1.3 log reads::

  cells 8496.8 um2, macros 4681.6 um2 (1412 inputs), hold allowance 30.1 um2, tree allowance 136.5 um2 (12033 sinks), spare cells 72.8 um2, taps 0.43%
  core 207.792 x 129.870 um (481 rows, 472 planned), die 212.112 x 134.190 um

The measured allowances leave less room for a run whose repair or tree comes
out larger than release 1.1's. A run that takes more shows in the utilization
of the floorplan check and in the area goal, not here.

Utilization counts cells, taps and macros over the core of the routed
layout.

================ ========== ============ ========= ============ =========================
Layout           RTL        Placed cells Cell um2  Utilization  Source
================ ========== ============ ========= ============ =========================
Freeze, run 4    4124e9b    63,793       9,490.7   52.9%        ``runs/first_signoff.rst``
Release 1.0      9d20dc9    64,568       9,523.1   53.1%        ``runs/recovery.rst``
Release 1.1      9d20dc9    56,639       8,897.1   50.7%        ``runs/recovery.rst``
Release 1.2      ECO 1      56,649       8,897.9   50.7%        ``runs/eco1.rst``
Release 1.3      5b9e93c    57,943       8,989.6   51.1%        ``runs/release_1_3.rst``
Release 2.0      c277e03    60,486       9,492.0   52.1%        ``runs/release_2_0.rst``
================ ========== ============ ========= ============ =========================

Release 1.3's cells include the 672 spare cells (72.8 um2), and release 2.0's
the 700 of its 50 groups. Release 2.0 has its own outline (below).

The hold allowance proved generous. Release 1.1 has 189 hold-repair cells at
SRAM pins and 449 in all, 30.1 um2 together (``runs/recovery.rst``).

The banks follow the sample pins in the west, and the segment buffers stand
in the east over the result and readout pins. The final DEF places the ten
macros as below (``+ FIXED``). The location is the lower left corner in die
coordinates. The DEF's ``FN`` is the floorplan script's ``MY`` (pins east),
and ``N`` is its ``R0`` (pins west).

=================================== ================= ========= ======== =========
Instance                            Master            x um      y um     Placed
=================================== ================= ========= ======== =========
``lane[0].u_lane.u_bank.u_macro``   fakeregfile_64x64 2.160     10.800   ``FN``
``lane[1].u_lane.u_bank.u_macro``   fakeregfile_64x64 22.464    10.800   ``N``
``lane[2].u_lane.u_bank.u_macro``   fakeregfile_64x64 32.832    10.800   ``FN``
``lane[3].u_lane.u_bank.u_macro``   fakeregfile_64x64 53.136    10.800   ``N``
``lane[4].u_lane.u_bank.u_macro``   fakeregfile_64x64 63.504    10.800   ``FN``
``lane[5].u_lane.u_bank.u_macro``   fakeregfile_64x64 83.808    10.800   ``N``
``lane[6].u_lane.u_bank.u_macro``   fakeregfile_64x64 94.176    10.800   ``FN``
``lane[7].u_lane.u_bank.u_macro``   fakeregfile_64x64 114.480   10.800   ``N``
``u_seg_store.u_buffer_a.u_macro``  fakeram_256x128   156.384   30.240   ``FN``
``u_seg_store.u_buffer_b.u_macro``  fakeram_256x128   193.104   30.240   ``N``
=================================== ================= ========= ======== =========

The floorplan script derives these from ``flow/settings.tcl`` and snaps them
to the macro grid (0.432 um across, 2.16 um up).

* The banks stand in lane order as four facing pairs, 8 um above the core's
  south edge (8.64 um once snapped). The even lane's bank is mirrored and the
  odd lane's is as drawn, so both face a gap of 12 um (11.944 um) that holds
  the two merge loops and the hold buffers at their pins. Each pair is
  28.664 um wide, and with about 2 um between pairs the bank row spans
  120.68 um from the core's west edge.
* The sample pins span 2.556 to 122.412 um of the south edge in lane order,
  each lane's pins below its bank. The lanes' registers are placed in and
  below the bank row (y 6 to 41 um).
* Buffer A (mirrored) and buffer B (as drawn) stand 28.08 um above the core's
  south edge and face a channel of exactly 20 um, so every pin of both
  buffers and every 128-bit bus to them ends inside it. Together they are
  53.44 um wide, with buffer B 0.128 um inside the core's east edge. Their
  tops stand at 114.24 um, 17.79 um below the core's north edge.
* Soft blockages 6 um deep keep global placement out of both mouths of the
  channel, so that the buses into it find tracks. Legalization may still use
  those rows.
* The result and readout pins span 156.588 to 209.628 um of the south edge,
  below the buffers. The readout registers are placed mostly in the rows
  under the buffers.
* The ring node and register file sit along the north edge, near their pins
  (y 120 to 132 um).

The floorplan places only the macros, pins and taps, and global placement
puts the logic. In the built layout the reread registers stand in the
channel, but the crossing detector's registers are centred near (121, 108)
um, north of the bank row, with the queue and the interpolators west of them
(``build/pme/final/pme.def``).

The bank row and the buffers take 174.12 um of the 207.792 um width. The
larger core leaves 33.54 um of rows between the bank row and buffer A and
about 93 um of rows above the bank row. Macros get halos of 2.16 um (eight
rows, forty sites). The rows between facing banks are 7.624 um wide once
the halos are taken off, narrower than the stock tap insertion serves, and
the floorplan script places their taps. The placement check must show each
cell within 30 um of a tap.

Spare cells
-----------

From release 1.3 the block carries groups of spare cells (48, and 50 from
release 2.0), so that a later
fix of function can be made in metal alone. Each group holds one cell of state
and enough gates for a small change of control logic, with both polarities of
the common two-level forms and a mux.

======================= ===== ============================================
Cell                    Count Use
======================= ===== ============================================
SDFHx1 (RVT)            1     State, the flop that most of the design uses
AOI22x1, OAI22x1 (LVT)  1 + 1 Two-level logic of either polarity
AO22x1 (LVT)            1     2:1 mux, with a spare inverter for the select
                              (the kit has no mux cell)
NAND2x1, NOR2x1 (LVT)   2 + 2 Gates and enables
INVx2 (LVT)             2     Polarity, mux select
BUFx2, BUFx4 (LVT)      1 + 1 Drive for a longer route or a larger fan-out
TIELOx1 (LVT)           1     Ties every input of the group
TIEHIx1 (LVT)           1     A constant one for the change, on a net of
                              its own
======================= ===== ============================================

A group is 14 cells and 1.516 um2 in two rows of 2.862 um, so the 50 groups
take 700 cells and 75.8 um2, 0.8% of the cell area. The gates are LVT because
a change usually lands on a path that already works at speed, and the leakage
is small either way. Every input of an unused group is held low, so its
leakage is Liberty's figure for that state at TT (the flop's stored value
averaged): 11.1 nW a group, 0.53 uW for 48 and 0.55 uW for 50 (``make
spare-leakage``). The power runs of release 1.3 and of the second and third full
passes of release 2.0 read 0.53, 0.553 and 0.553 uW, with no internal or switching power. The buffers and the NOR2 and INV
leak most when their inputs are low, which is why Liberty's mean over all
input states, 6.8 nW a group, was too low. The gates have x1 drive and the
buffers x2 and x4, which carry a route across the reach below.

Control registers are those of the ring node, register file and bundles
(``u_ring``, ``u_regs``, ``u_status_tx``, ``u_config_rx``, ``u_command_rx``,
``u_ring_reset``), of the sequencer (``u_seg_store`` without its sample codes,
``u_command``, ``u_core_reset``), of the level finder (``u_level``) and the
assembler (``u_assemble``), and the control flags of the statistics units (the
valid, snapshot and clear flags of the squarer pipeline, ``snap_valid``, the
overflow and saturation flags and the slice carries). From release 2.0 the
stream control joins them: the registers of the result, readout and capture
units without their data words (output and skid words, sample codes,
segment context and the result unit's record store). That is 1,915
registers on the first placement of release 2.0, 279 of them stream
control. The histogram lanes, the sample codes, the crossing detector, queue
and interpolators and the accumulators are datapath.

Every control register must stand within 20 um (Manhattan) of a group's
centre. A change then routes at most about 20 um into a spare gate and as much
out of it. On M2 to M4 that is 3.1 to 3.8 fF and 0.4 to 0.9 kOhm
(``setRC.tcl``). A NAND2x1 (LVT) at SS slows by 3.35 ps a fF, so each such
route costs 10 to 13 ps, and the wire's own delay adds 1 to 2 ps. A spare
gate with both routes costs about 40 ps with its own delay. Of the 1,622 timed
D pins of control registers, 56 have less than 100 ps of setup slack at SS
and the worst has 45 ps, on the flow's extraction of the release 1.3 layout,
so such a change fits at each of them.

The stage ``flow/spares.tcl`` runs after the first global placement, with
the scan chains already stitched. It looks at free places on a lattice of
4.32 by 2.16 um (80 sites by 8 rows), takes each group as a block of two rows
clear of taps, and chooses places greedily in three passes.

* Control registers within 16 um of a group. The 4 um short of the 20 um rule
  leave room for the moves of the later placement steps. This takes 35 groups.
* Every other register within 36 um of a group, which puts a few groups over
  the datapaths. This takes 4 more.
* The remaining 9 groups go where they are farthest from any group, among
  places within 8 um of a register.

Release 1.3 held 48 groups, the 39 that the rules needed on its netlist and
about a quarter more, so that a later placement whose cover needs a few more
groups still fits. Release 2.0 holds 50, release 1.3's 48 and 2 for the
stream control, and its first placement used 38 for control registers and 4
for other registers, with 8 spread. The stage stops if the rules need more
than the plan holds. No group goes into the facing gaps of the bank pairs,
from 2.16 um below the banks' halos to their tops, where the merge loops and
their hold buffers stand. At 833 ps the placer draws reread registers into
the channel between the segment buffers, out of reach of any place outside
it, so the channel takes a group, but only for registers that no place
outside it reaches. A control register that no place reaches within 16 um
(two level-finder registers in a bank gap, on that placement) is covered at
the full 20 um, which the later steps may use up. Groups are placed FIRM
with ``dont_touch``, so that no later repair, legalization or tree step
removes, resizes or moves them, and they are named ``spare_NN_*``.

The spare flops are off the clock tree and off the scan chains. Their clock,
scan enable, scan input and data pins are tied low like every other input.
On the tree each would add 0.48 fF of clock pin and about 0.6 fJ of internal
energy a cycle at TT, together about 0.9 uW at 1.0625 GHz, or 43 uW for 48
flops before the buffers that carry them. That is about a fifth of the 0.23
mW that release 1.1 left under the power goal. On the chains they would add
seven flops to each of the seven core chains (0.4% more shift cycles) and
make every spare flop drive a load. A change that uses a spare flop joins its
clock pin to the nearest leaf net of its domain, which adds one sink to a
leaf of 20 or so, and stitches it into a chain if the change has to be tested
by scan.

Each tie-high cell drives a net of its own without a load. Release 1.4's
first edit used two tie-high cells that had no connection at all, and
sign-off counted them as added, most likely because such a cell is left out
of the start netlist.

The floorplan and scan check holds the placed and the final layout to this
plan: the planned number of groups of the mix above, fixed, every input on
its group's tie-low net, each tie-high alone on its net, no spare output on a
load, spare flops off the tree and the chains, every control register within
20 um of a group, and none in the bank gaps.

A metal-only change takes its cells from the release's spare list
(``spares.txt`` of the hand-off), each the nearest free cell of its function
within 20 um of the registers or gates that its cone drives, and lists the
cells it used with the net on each pin. The check then holds those cells to that list and every other spare
cell to the rules above. Release 1.4 made interface revision C this way with
20 cells of four groups (``runs/eco2.rst``).

That change showed a limit of the reach rule. The ``DROPS`` counter of the
result unit stands in the north, beside the ring node that reads it, while
the capture unit's ``NOT_READY`` flag that gates its increment stands in the
south. The spare NOR2 stood 5 um from the counter's loads, well inside the
reach, but the flag had to come 109 um through a spare BUFx4, and the
counter's worst setup slack at SS fell from 187 to 62 ps. A rule on the
distance from registers to groups bounds only the last route of a change,
not the route from a second source across the block.

After release 1.4 the plan added the stream control to the control
registers at the next base-layer revision, which release 2.0 is. Its count
then read 859 registers, because the pattern for the data words missed the
result unit's record store (580 registers, ``store[k]``); the corrected set
is 279. A change that, like ``DROPS``, joins signals of two units far apart
still needs a buffer on the long route, and the plan's 40 ps for a gate with
two 20 um routes does not hold for it.

Clock tree
----------

The tree builder is given a skew limit of 30 ps, so that the port registers
stay near the mean arrival, and a slew of 55 ps at SS (sign-off allows 60 ps
at TT, where release 1.1 measured 35 ps). The SRAM clock pins are taken off
before the tree is built and fed after it by a buffer each.

How the builder sizes its leaf buffers changes from one span of its sink
clusters to the next. On the first layout of revision B with spare cells, the
builder's own span gave 877 clock buffers of 156 um2, 179 of them BUFx12f at
leaves, and sign-off read 87.80 mW against the goal of 87.72 mW. Release 1.1
had 136.5 um2. Over ten trees at several spans and slews, OpenROAD's estimate
of the clock network's power at TT followed the buffers' total size (6.14 to
7.09 mW) and hardly their number, and a slew of 70 or 80 ps changed neither.
The tree stage therefore builds the tree at the builder's own span and at
eight spans from 15 to 60 um, each in a session of its own, and keeps the
span with the least clock buffer area. In release 1.3 the spans gave 142 to
188 um2, and the stage kept 35 um with an estimated 6.48 mW (release 1.1:
6.55 mW).

Pin plan
--------

All wide interfaces are on the south edge in the order that the acquisition
fabric's hardened tile fixes. Ring, clocks and scan are on the north edge.

========= ============================================================ =======
Edge      Order, west to east                                          Pins
========= ============================================================ =======
South     ``sample_valid``, ``sample_first``, ``sample_data`` bit 0 to   264
          127 (lane 0 to 7), then the 67 result pins, then the 67
          readout pins
North     ``clk_ring``, ``rst_ring_n``, ring inputs (49), ring outputs   120
          (49), ``clk_core``, ``rst_core_n``, ``scan_en``,
          ``test_mode``, ``scan_in`` (8), ``scan_out`` (8)
========= ============================================================ =======

The 130 sample pins share 121 um (about 0.9 um a pin), and the 134 result and
readout pins share the east part of the edge below the buffers. The
integration notes (``doc/integration.rst``) give the full order and layers.

Power grid
----------

* M1 and M2 carry the cell rails.
* M5 and M6 carry the straps. M5 straps over the macros reach their M4 supply
  pins.
* M7 carries straps that are the block's supply pins, where the chip grid on
  M8 and M9 lands.
* Nothing above M7 is used, for signals or supplies.

Static IR drop must stay within 2% of the supply on each rail, at the power
of the workload run with 1.5 mW added for each bank and 4 mW for each segment
buffer (20 mW in all). The block is one level of the chip's hierarchy, and
the drops of the levels add up. The drop of the chip grid on M8 and M9 comes
on top of the block's 2%, and the chip's budget must hold room for both.

Verification
------------

The specification and a Python model come before the RTL. The self-checking
SystemVerilog bench is written from the specification by an author other than
the RTL's, and checks each record and snapshot against the model. Its eleven
runs must take under 40 s together, and sign-off runs them in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Stimulus
     - Shows
   * - ``workload``
     - Back-to-back segments of mixed waveforms at 352-cycle spacing,
       including a 12-sample period
     - ``FIGURE segment_interval``, ``FIGURE reread_slack``, and the
       activity for power
   * - ``flat``
     - Every lane on one bin for whole segments
     - ``FIGURE flat_segment_interval``, the merge forward path in each cycle
   * - ``edge``
     - Slow ramps with a slope below the hysteresis, sines, zero hysteresis,
       hysteresis above the amplitude, samples on a level and on its
       thresholds
     - Fractions equal to the model's
   * - ``overload``
     - Periods of 2, 4 and 8 samples, noise at zero hysteresis
     - Crossings lost only at the deadline, always with ``OVERRUN``
   * - ``framing``
     - ``GAP``, ``SHORT`` and ``NOT_READY`` cases, ``sample_valid`` gaps
       inside segments, cut segments followed by a clean one
     - Drop records and counters, no stale count after a cut
   * - ``backpressure``
     - Stalls on ``result_ready`` and ``readout_ready``, a full result buffer,
       ``sample_first`` held at 1 for 40 and for 27,000 beats
     - ``LOST`` records, whole records only, and the four counters
   * - ``ring``
     - All registers, ``HYST`` written in a marker's cycle and in
       mid-reread, back-to-back commands
     - Configuration per segment as the model has it
   * - ``stats``
     - Readouts and clears landing inside measurement bursts
     - Snapshots equal to the model's
   * - ``core_reset``
     - ``clk_core`` reset alone in mid-traffic, a command during the reset,
       ten short resets at different ring phases with ``HYST`` at 40
     - Quiet outputs, busy answer, ``aborted``, first accepted marker, the
       ring's hysteresis in every segment after a reset
   * - ``ring_reset``
     - ``clk_ring`` reset alone in mid-traffic
     - Quiet ring output, defaults, first accepted frame
   * - ``config_wait``
     - Six short core resets released in the configuration round in flight,
       with ``HYST`` at 40, ``STATUS`` read at every ring edge of the wait,
       the last two with the command round moved three ring edges behind
     - Markers in the wait dropped ``NOT_READY``, ``STATUS.ready`` 0 and
       commands busy in the wait, the ring's hysteresis after it

``segment_interval`` is the mean spacing in cycles between consecutive result
records over the run, and must not exceed 352 in the workload and flat runs.
``reread_slack`` is the fewest cycles by which any reread ended before its
deadline. Both throughput runs fail on any wrong, missing or dropped record and
on any overrun flag.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it shows
   * - Unit bench of ``pme_stats``
     - Saturation and sticky overflow, with narrowed widths, which the top
       bench cannot reach in seconds
   * - Mutants and coverage
     - The sign-off bars on the RTL, coverage from RTL freeze on
   * - Equivalence
     - The last netlist of the CI flow equal to the RTL, with ``scan_en``
       held at 0
   * - Scan shift simulation
     - A pattern shifted through each of the eight chains of the netlist
   * - Four-state simulation
     - No control output unknown after reset
   * - Merge loop report
     - Worst setup slack of each lane's loop cycle at SS with OCV, and the
       SLVT share (at most 25% of cells)
   * - Floorplan check
     - Utilization, keep-outs, pin sides and order, macro orientation,
       chains and routing layers of the placed design, and of the chains
       stitched again after the clock tree
   * - Hold census
     - Hold-repair cells of the final layout by protected pin and stage, at
       most 2,500, and the sign-off power by group
   * - Early sign-off
     - Constraints and taps in both modes at each landing
       (``signoff run --early``)
   * - Full sign-off
     - The block rebuilt from a clean checkout and the whole run in both
       modes, outside CI

Hand-off views
--------------

The Makefile builds the GDS, the final netlist and DEF from the routed
database (``make final``). From that final database ``make handoff`` builds
the set for integration: GDS, LEF, netlist, SPEF, a Liberty model a corner,
stand-alone constraints of each mode at each corner and the merge loop
report, with a manifest. ``make handoff-check`` reads each view back. The
integration notes list the set.

Status
------

The RTL is frozen at commit 4124e9b. The whole RTL is in at full size with
``N_INTERP = 3`` and passes every bench run. After freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. One change has followed, for DR-14 in ``doc/design_review.rst``:
after a core reset the sample port stays closed until the ring's configuration
has crossed. At freeze the placed cells took 9,490.7 um2 and the macros
4,681.6 um2. The outline that 52% utilization at 1.6:1 gives, with the
flow's allowance for hold buffers and the tree, is a core of 207.79 x
129.87 um and a die of 212.11 x 134.19 um (28,463 um2), and the floorplan
keeps it for later netlists. The block is signed off: the whole run on a
clean checkout of commit 4d39159, release 1.0, ended in SIGNOFF PASS with the
routed block at 53.1% (``runs/closure.rst``, ``runs/release.rst``). Release
1.1, commit 017c0fc, keeps the RTL, constraints and outline and takes the
hold-repair cells from 8,371 to 449 and the cells' area from 9,523.1 to
8,897.1 um2 (50.7% routed), again with SIGNOFF PASS (``runs/recovery.rst``,
``runs/release_1_1.rst``). Release 1.2 made interface revision B as an ECO on
that layout (``runs/eco1.rst``). Release 1.3 takes revision B into the RTL
(commit 5b9e93c, the second change after freeze, whose reason is the
interface revision) and lays the block out again with 48 groups of spare
cells, with SIGNOFF PASS (``runs/release_1_3.rst``).

The 1.2 GHz grade (release 2.0) freezes its own RTL at commit c277e03, with
interface revision C and three changes for 833 ps after the trial: the
detector's thresholds ahead of stage 1 and a detector stage before the
held beat (cfd8af1), an input register in each interpolator (cfd8af1), and
stream output registers loaded by select (c277e03). Two full passes of that
RTL on release 1.3's outline ended in SIGNOFF PASS ``pme_1200``, the second
with every own check passing (``runs/speed_1200.rst``). Its outline of 485
rows comes from the first pass's cells (Floorplan, above). A third full pass
in that outline ended in SIGNOFF PASS ``pme_1200`` with the die-area goal,
every own check passing. Release 2.0 was signed off at commit 2ff1292: its
release run on a clean checkout ended in SIGNOFF PASS ``pme_1200`` under the
release bars, with the locked die-area goal and every own check passing,
capture-mode scan among them (``runs/release_2_0.rst``). Release 2.1 keeps
that layout to the byte and gives the shift mode's hold exception between the
clocks the capture rule as its reason (``runs/release_2_1.rst``).

The points that the first reading of the interface left open are settled in
``doc/interface.rst``: the overrun promise covers signals with a period of 12
samples or more, a record carries one drop flag with ``GAP`` first, bit 0 of
every south bus lies furthest west, and the end token's count sits clear of
the kind field. The second reading settled four more (DR-12 to DR-15): the marker
that cuts a segment is dropped with it, a sample on a level begins a pair, no
marker is accepted after a core reset before the configuration has crossed,
and a record is reserved whole in the result buffer. At power-on neither
reset pin rises before the other domain has clocked its reset in (DR-16).
