Interface of the parametric measurement engine
==============================================

The engine (top module ``pme``) measures one channel of the acquisition ASIC.
It is fed eight samples a ``clk_core`` cycle, returns one result record for
every segment marker it sees, streams its statistics on request and is
configured over the register ring in ``clk_ring``. Everything that a user sees
at the ports is defined here, closely enough to write a checking testbench
from it. Numbers are exact unless marked otherwise.

Ports
-----

South edge, listed west to east in the order the acquisition fabric fixes.
Within every bus bit 0 lies furthest west.

================== ===== ======= ========= ===================================
port               dir   width   clock     timing (``func``)
================== ===== ======= ========= ===================================
``sample_valid``   in    1       clk_core  input delay 380 ps
``sample_first``   in    1       clk_core  input delay 380 ps
``sample_data``    in    128     clk_core  input delay 380 ps, bit 0 westmost
``result_valid``   out   1       clk_core  output delay 470 ps
``result_last``    out   1       clk_core  output delay 470 ps
``result_data``    out   64      clk_core  output delay 470 ps
``result_ready``   in    1       clk_core  input delay 470 ps
``readout_valid``  out   1       clk_core  output delay 470 ps
``readout_last``   out   1       clk_core  output delay 470 ps
``readout_data``   out   64      clk_core  output delay 470 ps
``readout_ready``  in    1       clk_core  input delay 470 ps
================== ===== ======= ========= ===================================

North edge.

================== ===== ======= ========= ===================================
port               dir   width   clock     timing (``func``)
================== ===== ======= ========= ===================================
``clk_ring``       in    1                 50 MHz, asynchronous to clk_core
``rst_ring_n``     in    1       async     active low
``ring_in_valid``  in    1       clk_ring  input delay 8 ns
``ring_in_data``   in    48      clk_ring  input delay 8 ns
``ring_out_valid`` out   1       clk_ring  output delay 8 ns
``ring_out_data``  out   48      clk_ring  output delay 8 ns
``clk_core``       in    1                 1.2 GHz (833 ps)
``rst_core_n``     in    1       async     active low
``scan_en``        in    1                 0 in functional use
``test_mode``      in    1                 0 in functional use
``scan_in``        in    8                 scan chain inputs
``scan_out``       out   8                 scan chain outputs
================== ===== ======= ========= ===================================

All registers are clocked on the rising edge. ``scan_en`` and ``test_mode``
are held at 0 in functional use. With ``test_mode`` at 1 the internal resets
follow the reset pins directly, so that a tester controls them.

Samples
-------

A transfer happens on every rising ``clk_core`` edge at which
``sample_valid`` is 1. It carries one beat of eight samples. Lane ``i``
(0 to 7) is ``sample_data[16*i+11:16*i]``, a 12-bit offset-binary code from 0
to 4095. Bits ``[16*i+15:16*i+12]`` are ignored. There is no backpressure.

A beat with ``sample_first`` at 1 is a *marker* and starts a segment. A
segment is 256 beats, the marker included, so 2,048 samples. Sample ``n`` of a
segment is lane ``n mod 8`` of beat ``n div 8``. ``sample_valid`` may fall
inside a segment; beats are counted, not cycles. ``sample_first`` is ignored
when ``sample_valid`` is 0, and beats with ``sample_valid`` at 1 that belong
to no segment are ignored.

Every marker gets the next 16-bit sequence number (0 after a core reset,
wrapping) and exactly one result record. A segment is *dropped* when

* its marker comes fewer than 96 cycles after the last beat, counted as
  cycles with ``sample_valid`` at 0 between that beat and the marker
  (flag ``GAP``); any beat counts, also one that belongs to no segment, and
  after a core reset the count starts full;
* a marker arrives before its segment has received 256 beats; the segment so
  cut is dropped (flag ``SHORT``);
* its marker arrives while the core is not ready (flag ``NOT_READY``), which
  is while the histogram banks are being cleared after a core reset or after
  a ``SHORT`` segment, and after a core reset until the configuration has
  arrived from the ring (see Resets).

The marker that cuts a segment finds the banks holding the cut segment's
counts, so it is dropped too, with ``GAP`` if it came too soon after the last
beat and with ``NOT_READY`` otherwise. The clear after a ``SHORT`` segment
starts once the cut segment's last count has reached its bank and ends at most
72 cycles after the marker that cut it. A segment is measured only when its
marker finds the banks cleared, so no count of an earlier segment enters its
histogram.

A record carries at most one of these flags. A marker that fails both the gap
rule and the ready rule is flagged ``GAP``. The beats of a dropped segment are
ignored. At the minimum spacing of 352
cycles (256 beats and 96 idle cycles) no segment is dropped and every record
is complete.

Measurement
-----------

Codes, levels and hysteresis are compared in 12.4 fixed point: a code ``c``
is the 16-bit value ``16*c``.

Histogram and levels. Each sample adds one to bin ``c[11:4]`` (256 bins). The
eight lanes' histograms are summed. The *base* bin is the bin of bins 0 to
127 with the largest count and the *top* bin that of bins 128 to 255, ties
going to the lower bin in both halves (so an empty upper half gives bin 128).
A bin ``k`` stands for the level ``256*k + 128``. With ``T`` the top level,
``B`` the base level and ``A = T - B``::

    L10 = B + floor(A / 10)
    L50 = B + floor(A / 2)
    L90 = B + floor(9 * A / 10)

all as 16-bit values.

Crossings. For each of the three levels ``L`` the detector keeps a state, high
or low, with the hysteresis ``H`` (register ``HYST``, in codes, so ``16*H`` in
12.4). The state at sample 0 of each segment is high if ``16*s0 > L`` and low
otherwise, and reports no crossing. At every later sample ``s``:

* a low state turns high when ``16*s > L + 16*H`` (a rising crossing);
* a high state turns low when ``16*s < L - 16*H`` (a falling crossing);
* otherwise it holds.

The sums are taken without wrapping (18-bit and signed), so ``L + 16*H`` above
65,535 never lets a state rise, and ``L - 16*H`` below 0 never lets it fall.

Both comparisons are strict, so a sample equal to ``L + 16*H`` or
``L - 16*H`` turns no state, and at ``H = 0`` neither does a sample equal to
``L``. The state decides that a crossing happened; the latest *straddling
pair* up to and including that sample decides where. A pair is two consecutive samples
``a`` (sample ``j``) and ``b`` (sample ``j+1``) of the segment. A rising pair
has ``16*a <= L < 16*b`` and a falling pair ``16*a >= L > 16*b``. A crossing's
time is ``256*j + f`` in 1/256 of a sample, where::

    rising:   f = floor(256 * (L - 16*a) / (16*b - 16*a))
    falling:  f = floor(256 * (16*a - L) / (16*a - 16*b))

so ``f`` lies in 0 to 255. A sample equal to ``L`` begins a pair and never
ends one, and its crossing then lies on that sample (``f = 0``). Such a pair always exists within the segment when
a state turns. Crossings are taken in the order of the samples at which the
states turned. Within one sample, rising crossings come in the order L10, L50,
L90 and falling crossings in the order L90, L50, L10 (one sample never turns
one level up and another down). The record counts every crossing.

Measurements. Six measurements are formed from the crossings of one segment
in that order. Nothing is carried from one segment to the next. Each is a
20-bit unsigned value, a time difference in 1/256 of a sample except the
overshoot. The assembler keeps, for the segment, the times ``r10``, ``f90``,
``r50`` and ``f50``, each with a valid bit that is 0 at the segment start.

============ ===== =========================================================
measurement  unit  formed
============ ===== =========================================================
rise         0     at an L90 rising crossing at ``t``, if ``r10`` is valid:
                   ``t - r10``, and ``r10`` becomes invalid. An L10 rising
                   crossing sets ``r10``, an L10 falling one clears its valid
                   bit.
fall         1     at an L10 falling crossing, if ``f90`` is valid:
                   ``t - f90``, and ``f90`` becomes invalid. An L90 falling
                   crossing sets ``f90``, an L90 rising one clears it.
period       2     at an L50 rising crossing, if ``r50`` is valid:
                   ``t - r50``. Every L50 rising crossing then sets ``r50``.
pos. width   3     at an L50 falling crossing, if ``r50`` is valid:
                   ``t - r50``. Every L50 falling crossing then sets ``f50``.
neg. width   4     at an L50 rising crossing, if ``f50`` is valid:
                   ``t - f50`` (taken before that crossing sets ``r50``).
overshoot    5     at an L90 falling crossing: ``max(0, P - T)``, where
                   ``P`` is the largest ``16*s`` over the samples from the one
                   at which the L90 state turned high (sample 0 if it started
                   high) to the one before it turned low.
============ ===== =========================================================

Statistics. Each unit keeps a count (48 bits), a sum (64 bits) and a sum of
squares (96 bits) of its measurements, and their minimum and maximum (20 bits
each). Each of the three accumulators saturates at its largest value. An
addition whose true result exceeds that value sets the accumulator's own
sticky overflow bit; a result that lands exactly on it does not. After a clear or a core reset the count,
sums, maximum and overflow bits are 0 and the minimum is ``0xFFFFF``. The units
accumulate over all segments until they are cleared.

Schedule and overrun. A segment is written into one of two segment buffers
and reread once its levels are known, at up to one beat a cycle. The reread
of a segment must end by the cycle after the marker of the segment after
next is accepted, because that segment is written into the same buffer.
Every accepted marker counts here, also one whose segment is later cut short.
If it has not ended by then, it stops at that cycle, before the new segment's
first beat reaches the buffer. The crossings not yet measured are lost and
the record carries ``OVERRUN``. No crossing is lost in any other way. At
352-cycle spacing a signal with a period of 12 samples or more that crosses
each level once each way a period never overruns with the delivered
``N_INTERP``. Crossings crowded into fewer beats can overrun with fewer in the
segment.

Configuration. The hysteresis in force for a segment is the value that the
core held when the segment's marker was accepted, and the record states it.
After a core reset the core accepts no marker until the configuration has
crossed from the ring, so no segment is measured with the core's reset value
in place of the ring's. A
``HYST`` write reaches the core within 12 ``clk_ring`` cycles of its response
leaving the ring, so every segment whose marker comes later uses it.

Result stream
-------------

A record is three 64-bit words, sent in order with ``result_last`` on the
third. A word is transferred on a rising ``clk_core`` edge with
``result_valid`` and ``result_ready`` both 1. ``result_valid`` stays 1 and the
word stays unchanged until it is transferred. Records leave in the order in
which segments end. A complete segment ends when its reread ends; a dropped
segment ends when it is dropped, which can be before the record of the
segment in front of it. A segment cut short and the marker that cut it end at
the same edge, and their records leave in sequence order.

==== ======== =============================================================
word bits     content
==== ======== =============================================================
0    63:48    sequence number
0    47:32    flags (below)
0    31:16    top level ``T`` (0 in a dropped record)
0    15:0     base level ``B`` (0 in a dropped record)
1    63:48    L10 (0 in a dropped record)
1    47:32    L50 (0 in a dropped record)
1    31:16    L90 (0 in a dropped record)
1    15:0     hysteresis in force, in codes, in bits 11:0 (in a dropped
              record, the core's value when the drop was found)
2    63:48    crossings counted in the segment (0 in a dropped record; in
              an ``OVERRUN`` record, the crossings measured before the stop)
2    47:32    reread cycles: cycles from the marker's acceptance to the end
              of the reread, or to the cycle at which it stopped at its
              deadline (0 in a dropped record)
2    31:0     0
==== ======== =============================================================

The reread cycles let a testbench measure the reread's margin against its
deadline, the cycle after the acceptance of the marker two segments later.

==== ============= =========================================================
flag name          set when
==== ============= =========================================================
0    ``GAP``       dropped, marker too close to the previous beat
1    ``SHORT``     dropped, cut short by a marker
2    ``NOT_READY`` dropped, banks being cleared or configuration not arrived
3    ``OVERRUN``   the reread reached its deadline
4    ``LOST``      one or more records were lost before this one
==== ============= =========================================================

The result buffer holds four records. Room for all three words of a record
is reserved when the record is written, and a record that finds no room is
lost whole, counted in ``LOST_RECORDS`` and flagged ``LOST`` in the next
record written. The output stream therefore never carries part of a record.
Neither the reread nor the sample port waits for the result buffer, so a
stall on ``result_ready`` never causes a drop or an ``OVERRUN``. Records can
also be lost with ``result_ready`` held at 1, but only when markers come
faster than one in three cycles (``sample_first`` held at 1 gives a dropped
segment at every beat). Backpressure is free otherwise: the stream may stall
for any time.

Readout stream
--------------

A ``START_READOUT`` command takes a snapshot of all six statistics units in
one cycle and sends it as 30 words, five a unit in unit order, with
``readout_last`` on the last. The handshake is the same as the result
stream's. A snapshot never holds a measurement in one accumulator of a unit
and not in another. Measurements that reach the units after the snapshot
cycle count only in later snapshots. A segment's measurements are in the
units 16 ``clk_core`` cycles after its record's first word is valid.

==== ======== =============================================================
word bits     content
==== ======== =============================================================
0    63:60    unit number (0 rise, 1 fall, 2 period, 3 positive width,
              4 negative width, 5 overshoot)
0    59:51    0
0    50:48    overflow bits: sum of squares, sum, count
0    47:0     count
1    63:0     sum
2    63:0     sum of squares, bits 63:0
3    63:32    0
3    31:0     sum of squares, bits 95:64
4    63:40    0
4    39:20    maximum
4    19:0     minimum
==== ======== =============================================================

Register ring
-------------

The ring passes one 48-bit frame a ``clk_ring`` cycle through one register in
each node. This node registers ``ring_in_valid`` and ``ring_in_data`` and
drives them, changed or not, onto ``ring_out_valid`` and ``ring_out_data``
one cycle later. A cycle with ``ring_in_valid`` at 0 is passed on as a cycle
with ``ring_out_valid`` at 0.

======== ============================================================
bits     field
======== ============================================================
47:46    operation: 0 empty, 1 read, 2 write, 3 response
45:40    hop count
39:32    register address
31:0     data
======== ============================================================

* An empty frame or a response is passed on unchanged.
* A read or write with a hop count above 0 is passed on with the hop count
  one lower.
* A read or write with a hop count of 0 is answered in the same pass: the
  frame leaves as a response with hop count 0, the same address, and as data
  the register's value (read) or the write status (write).

Write status: 1 executed, 2 busy (nothing executed), 4 no writable register at
that address or an unknown command (nothing executed). A read of an address
with no register returns 0.

==== ================= ====== =============================================
addr register          access content
==== ================= ====== =============================================
0x00 ``ID``            R      ``0x504D4503``
0x01 ``HYST``          RW     bits 11:0, hysteresis in codes; reset 8
0x02 ``CMD``           RW     write 1 ``CLEAR_STATS`` or 2 ``START_READOUT``;
                              reads the pending command (0 when none)
0x03 ``STATUS``        R,W1C  bit 0 core ready, bit 1 command pending,
                              bit 2 aborted, bit 3 rejected (both sticky;
                              writing 1 clears them)
0x04 ``SEGMENTS``      R      records written to the result buffer
0x05 ``DROPS``         R      dropped segments flagged ``GAP`` or ``SHORT``,
                              with those whose record was lost
0x06 ``OVERRUNS``      R      rereads stopped at their deadline, with those whose record was lost
0x07 ``LOST_RECORDS``  R      records lost to a full result buffer
==== ================= ====== =============================================

This table is revision C's, the interface of these sources. ``STATUS`` and
``DROPS`` are set out under Revisions.

The four counters are 32 bits and wrap, kept in ``clk_core``, cleared by a core reset,
and copied to the ring at least every 16 ``clk_ring`` cycles. Outside
resets, a read shows each counter as it stood at most 16 ``clk_ring`` cycles
before. From 12 ``clk_ring`` cycles after ``rst_core_n`` rises the copies
show the cleared counters. A ring reset sets the copies to 0 until the next
copy arrives. The first copy after a ring reset can show the counters from
before ``rst_ring_n`` fell.

``STATUS`` bit 0 is the ring's synchronized copy of the core's ready flag.
After a core reset the core is ready again once its banks are clear, the
configuration has crossed and the next command bundle has shown it that the
ring saw it not ready. The bit reads 0 from the fourth ``clk_ring`` edge after
``rst_core_n`` falls at the latest, and 1 again by the 20th ``clk_ring`` edge
after ``rst_core_n`` rises, provided that the ring is out of reset. A
marker that the core drops with ``NOT_READY`` in that wait therefore falls
while the bit reads 0. A ring reset leaves bit 0 following the core's flag.

Commands. One command is in flight at a time. A write to ``CMD`` answers busy
and executes nothing while a command is pending or while the ring's
synchronized copy of the core's ready flag is 0 (core in reset, clearing its
banks after the reset or waiting for its configuration). Otherwise it answers executed and the command becomes pending. The
core executes a pending command exactly once. ``START_READOUT`` waits until
the readout stream has sent the previous snapshot's last word. A
``CLEAR_STATS`` clears all six units at one cycle; measurements that reach
them after it count. A pending command stops being pending once the ring has
seen the core take it. If the ring sees a core reset first, ``STATUS.aborted``
is set, and the command was not executed unless the core took it within one
``clk_ring`` cycle of ``rst_core_n`` falling. A write answered executed after
``rst_core_n`` falls, while bit 0 still reads 1, is withdrawn and sets
``aborted``. After a core reset the core never executes a command that was
sent before the reset. A command stops pending, and a ``START_READOUT``'s
first word is valid, within 12 ``clk_ring`` cycles of the write's response
leaving the ring, or of the previous snapshot's last word for a
``START_READOUT`` that waits for it.

Resets
------

Each reset pin is synchronized in its own domain. ``rst_core_n`` and
``rst_ring_n`` may be asserted at any time, with their clock running, for at
least 4 cycles of their own clock. Edge ``k`` below is the ``k``-th rising
edge of the clock after the reset pin rose.

Power-on. Every register has a synchronous reset, so a domain's registers
are unknown until its clock has given 4 rising edges with its reset pin low.
Each crossing takes the other domain's request and acknowledge as valid as
soon as its own reset ends. At power-on both pins must therefore be low, and
neither may rise before the other domain has clocked its reset in:

* ``rst_core_n`` stays low until ``rst_ring_n`` has been low for at least 4
  rising edges of ``clk_ring``;
* ``rst_ring_n`` stays low until ``rst_core_n`` has been low for at least 4
  rising edges of ``clk_core``.

Either pin may then rise first, or both together. A core released before the
ring has clocked its reset in can take an unknown request, and with it a
random command or configuration. After power-on each reset may be asserted
alone, as below.

``clk_core`` alone. After the third rising edge after ``rst_core_n`` falls,
``result_valid`` and ``readout_valid`` are 0 (a word can still be transferred
at that edge), and they stay 0 until the reset has ended. A core reset clears
the pipelines, the statistics, the counters, the sequence number and both
output buffers, then clears the eight histogram banks. The ring keeps running
and keeps its registers, and the core takes the configuration again from the
next transfer across the crossing. Sample port: beats at edges 1 to 3 are
ignored, also by the gap rule, and markers from edge 4 on are dropped with
``NOT_READY`` until the banks are clear and the configuration has arrived.
The banks are clear from edge 72. The configuration has arrived by the 17th
rising edge of ``clk_ring`` after ``rst_core_n`` rises, provided that the ring
is out of reset. The first accepted marker therefore comes at edge 72 or
later, and a marker from edge 72 on that also comes after that ``clk_ring``
edge is accepted if it meets the gap rule.

``clk_ring`` alone. After the third rising edge after ``rst_ring_n`` falls,
``ring_out_valid`` is 0 (a frame can still leave at that edge), and it stays 0
until the reset has ended. The ring registers return to their reset values.
Frames at the first two ``clk_ring`` edges after ``rst_ring_n`` falls can
still be taken and answered. Later frames during the reset, and those at
edges 1 to 3 after it rises, are lost and leave nothing on ``ring_out``; a
frame at edge 4 is the first that is taken. The core keeps measuring with the
configuration it holds, and holds the reset value of ``HYST`` from the 6th
``clk_ring`` edge after ``rst_ring_n`` rises; a segment uses it from the first
marker after that. A ``HYST`` write answered less than 12 ``clk_ring`` cycles
before ``rst_ring_n`` falls may never reach the core. A command pending when
``rst_ring_n`` falls is executed once or not at all.

Where requests meet
-------------------

* Readout against clear against measurement: commands are taken one at a
  time, so a readout and a clear never meet. A snapshot or a clear acts at
  one cycle, and a measurement belongs wholly before or wholly after it.
  Which one is free.
* Command against core reset: a command taken before the reset is executed or
  not, as the reset's timing falls; ``aborted`` is set as under Commands; none
  is executed after the reset.
* Configuration write against marker: a segment uses the old or the new
  hysteresis, as the crossing's timing falls; the record says which. After
  the 12-cycle bound above it is the new one.
* Core reset against configuration: markers are dropped with ``NOT_READY``
  until the configuration has crossed after the reset, so every segment
  accepted after a core reset uses a value of the ring's ``HYST``, as the
  12-cycle bound above allows, never the core's own reset value.
* Result backpressure against a new record: a record that does not fit is
  lost whole, counted and flagged in the next record.
* Ring frame against ring reset: frames at the first two ``clk_ring`` edges
  after ``rst_ring_n`` falls can still be taken and answered. Later frames
  during the reset, and those at edges 1 to 3 after it rises, are lost.

Revisions
---------

Revision A is the interface of releases 1.0 and 1.1, revision B that of
releases 1.2 and 1.3, and revision C that of release 1.4 and of these
sources. Release 1.2 made revision B as an ECO on release 1.1's layout, and
release 1.3 has it in the RTL. Release 1.4 made revision C as a metal-only
change on release 1.3, and the sources have held it since (release 2.0, the
1.2 GHz grade). This document states revision C, and revision B below as its
difference from revision C. Revision A differs
from revision B in three reset values and nothing else.

============================================== ============== ==============
value                                          revision A     revision B
============================================== ============== ==============
``ID``                                         ``0x504D4501`` ``0x504D4502``
``HYST`` reset                                 16             8
hysteresis held in the core after a core reset 16             8
============================================== ============== ==============

Software tells the two revisions apart by ``ID``. The core's own value is in
force after a core reset until the configuration has crossed from the ring,
and a record dropped in that wait states it.

With hysteresis ``H`` an L50 state turns only on a swing of more than
``2*H`` codes, and rise and fall times need a swing of more than ``10*H``,
because L10 and L90 lie a tenth of the swing inside the base and top levels.
A block whose ``HYST`` has not been written therefore measures period and
widths from swings above 16 codes peak to peak and rise and fall times from
swings above 80 codes, where revision A needs 32 and 160. Base and top are
the centres of 16-code histogram bins, so these figures hold to a bin: a
square wave within bins 127 and 128 turns L50 at ``H`` = 8 from a swing of 18
codes.

Revision C differs from revision B in ``ID``, in ``STATUS`` bit 3 and in what
``DROPS`` counts, and in nothing else. The rest of this section states both
as they differ. Records and their flags, ``SEGMENTS``,
``OVERRUNS``, ``LOST_RECORDS``, the write statuses, the commands and all
timing are as above.

============================================== ============== ==============
value                                          revision B     revision C
============================================== ============== ==============
``ID``                                         ``0x504D4502`` ``0x504D4503``
``STATUS`` bit 3                               0              ``rejected``
dropped segments counted in ``DROPS``          all            all but
                                                              ``NOT_READY``
============================================== ============== ==============

Software tells revision C from revision B by ``ID``.

``STATUS`` in revision C:

===== ============ ====== ====================================================
bit   name         access content
===== ============ ====== ====================================================
0     ready        R      the ring's synchronized copy of the core's ready
                          flag; the clear after a ``SHORT`` segment leaves
                          it at 1
1     pending      R      a command is pending
2     aborted      R,W1C  sticky; set when a core reset meets a pending
                          command (see Commands)
3     rejected     R,W1C  sticky; set when a write to ``CMD`` is answered busy
                          (revision C; bit 3 reads 0 in revision B)
31:4               R      0
===== ============ ====== ====================================================

Rejected commands. ``rejected`` is set at the ``clk_ring`` edge at which the
node answers a write to ``CMD`` with write status 2, busy, for either cause:
a command is pending, or the ring's synchronized copy of the core's ready flag
is 0. Only the busy answer sets it. A write answered executed, a write answered
4 (a value other than 1 and 2, also while busy), a read and a frame passed on
to another node leave it. A read of ``STATUS`` in the frame after the busy
write shows it. Writing 1 to bit 3 of ``STATUS`` clears it, and writing 0
there leaves it. Bits 2 and 3 are cleared independently: ``0x8`` clears
``rejected`` alone, ``0x4`` ``aborted`` alone and ``0xC`` both. A ring reset
clears it. A core reset keeps it; a write to ``CMD`` during a core reset or in
the wait after it, while bit 0 reads 0, is answered busy and so sets it. A
set bit therefore tells software that a write to ``CMD`` executed nothing
since it last cleared the bit.

A set and a clear cannot meet in one ring cycle. The node takes one frame a
cycle and one write carries one address, ``CMD`` for a set and ``STATUS`` for
a clear. If they could meet, the set would win and the bit would read 1.

Dropped segments. ``DROPS`` in revision C counts the dropped segments flagged
``GAP`` or ``SHORT``, those whose record was lost included. A segment dropped
with ``NOT_READY`` is not counted, whether its record was written or lost.
Its record is written or lost, and counted in ``SEGMENTS`` or
``LOST_RECORDS``, as in revision B. A marker that fails both the gap rule and
the ready rule is flagged ``GAP`` and so is counted.

Example. After a core reset, with the configuration arrived by edge 72 and
``result_ready`` held at 0, the sample port brings markers at edges 40 and
41, a marker at edge 138 and 99 beats after it, markers at edges 334 and
335, a marker at edge 432 and 99 beats after it, and a marker at edge 628.
``sample_valid`` is 0 in all other cycles. The buffer takes the
first four records and loses the other three. Once the counter copies have
reached the ring, ``SEGMENTS`` reads 4 and ``LOST_RECORDS`` 3 in both
revisions, and ``DROPS`` reads as in the last two columns.

======== ====== ============= ======= ============== ==============
sequence marker flag          record  ``DROPS``, B   ``DROPS``, C
======== ====== ============= ======= ============== ==============
0        40     ``NOT_READY`` written 1              0
1        41     ``GAP``       written 2              1
2        138    ``SHORT``     written 3              2
3        334    ``NOT_READY`` written 4              2
4        335    ``GAP``       lost    5              3
5        432    ``SHORT``     lost    6              4
6        628    ``NOT_READY`` lost    7              4
======== ====== ============= ======= ============== ==============

Segment 0 comes before the banks are clear, segment 1 without a gap. Segments
2 and 5 are cut short after 100 beats by the markers of segments 3 and 6,
which come after a full gap and find the banks holding the cut segment's
counts. Segment 4 follows segment 3 without a gap, and the banks are clear
again before segment 5, 98 cycles after segment 3.
