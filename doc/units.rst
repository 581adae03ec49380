Units and their connections
===========================

This note fixes the ports between the units of ``pme`` so that each can be
written and tested on its own. Every unit is in ``clk_core`` unless stated,
with a synchronous active-high reset ``rst`` from the reset synchronizer, and
takes ``scan_en`` where it has a clock gate. All ports are rising-edge
registered or combinational as noted; a "pulse" is one cycle high.

Common encodings
----------------

Segment context (``ctx``, 45 bits), formed by ``pme_capture`` at an accepted
marker and carried with the segment::

    ctx[15:0]   sequence number
    ctx[27:16]  hysteresis in force, codes
    ctx[28]     segment buffer (0 = A, 1 = B)
    ctx[44:29]  stamp: the free-running 16-bit cycle count at the marker's acceptance

Levels (``lev``, 80 bits)::

    lev[15:0] top  lev[31:16] base  lev[47:32] L10  lev[63:48] L50  lev[79:64] L90

Crossing descriptor (``desc``, 72 bits), in the queue and the interpolators::

    desc[1:0]    kind: 0 crossing, 2 end of segment
    desc[3:2]    level: 0 L10, 1 L50, 2 L90
    desc[4]      direction: 1 rising, 0 falling
    desc[15:5]   index j of sample a in the segment
    desc[27:16]  sample a (code)
    desc[39:28]  sample b (code)
    desc[55:40]  the level L (12.4)
    desc[71:56]  overshoot max(0, P - T) for an L90 falling crossing, else 0

For an end token, ``desc[71:56]`` holds the segment's crossing count and
``desc[16]`` is 1 when the reread stopped at its deadline. Every other bit but
the kind is 0.

Interpolated crossing (``xing``, 56 bits), out of ``pme_interp``::

    xing[1:0]   kind     xing[3:2]  level     xing[4]  direction
    xing[23:5]  time 256*j + f (19 bits)
    xing[39:24] overshoot, or for an end token the crossing count
    xing[40]    overrun, end tokens only
    xing[55:41] 0

Units
-----

``pme_reset_sync`` (two instances, one a domain)
    ``clk``, ``rst_n`` (pin), ``test_mode`` → ``rst``. Two-flop synchronizer
    (``pme_sync``) and one distribution register. With ``test_mode`` at 1,
    ``rst`` is ``!rst_n`` directly. ``rst`` rises by the third edge after the
    pin falls and falls after edge 3 once the pin has risen.

``pme_sync`` (``WIDTH`` parameter)
    ``clk``, ``d`` → ``q``. Two flops per bit, no reset.

``pme_clock_gate``
    ``clk``, ``enable``, ``scan_en`` → ``gclk``. Instantiates
    ``ICGx1_ASAP7_75t_R`` (``CLK``, ``ENA``, ``SE``, ``GCLK``).

``pme_capture``
    in: ``sample_valid``, ``sample_first``, ``sample_data[127:0]`` (pins),
    ``banks_ready`` (from ``pme_level``), ``cfg_valid`` (pulse, a new
    ``HYST`` has crossed), ``cfg_hyst[11:0]`` (core copy of ``HYST``).
    out: ``seg_ready``, 1 once the banks are clear and a configuration has
    crossed since the reset; a marker is accepted only while it is 1.
    out to lanes and buffers: ``beat_valid``, ``beat_data[127:0]``,
    ``beat_index[7:0]``, ``beat_buffer``; every beat of an accepted segment,
    once, in order.
    out: ``seg_start`` (pulse with beat 0) and ``seg_ctx[44:0]``, valid from
    that pulse until the next ``seg_start``; ``seg_end`` (pulse one cycle after
    beat 255 leaves) with ``seg_end_ctx``; ``seg_cut`` (pulse: the segment in
    progress was cut short, its banks need clearing).
    out to ``pme_result``: ``drop_valid`` (pulse), ``drop_seq[15:0]``,
    ``drop_flags[2:0]`` (bit 0 GAP, 1 SHORT, 2 NOT_READY).
    Owns the marker rules, the sequence number and the stamp counter.

``pme_hist_lane`` (eight instances, ``LANE`` parameter unused in logic)
    in: ``in_valid``, ``in_code[11:0]``; scan port ``scan_active``,
    ``scan_raddr[5:0]``, ``scan_ren``, ``scan_waddr[5:0]``, ``scan_wen``
    (writes zero to all 64 bits).
    out: ``rdata[63:0]`` (bank read data, valid the cycle after ``scan_ren``).
    Merges one sample a cycle with forwarding; the merge latency from
    ``in_valid`` to the bank write is at most 5 cycles.

``pme_hist_bank``
    Wrapper of ``fakeregfile_64x64``: ``clk`` (to ``rclk`` and ``wclk``),
    ``ren``, ``raddr[5:0]``, ``rdata[63:0]``, ``wen``, ``waddr[5:0]``,
    ``wdata[63:0]``, ``wmask[63:0]``.

``pme_level``
    in: ``seg_end``, ``seg_end_ctx``, ``seg_cut``, ``lane_rdata[8][63:0]``.
    out: the scan port to all lanes (shared), ``banks_ready`` (0 from reset
    until the 64-word clear has ended, and while a scan or a clear after
    ``seg_cut`` runs), ``lev_valid`` (pulse), ``lev[79:0]``, ``lev_ctx[44:0]``.
    After reset and after ``seg_cut`` it clears the banks; after ``seg_end``
    it waits for the merges to drain, reads all 64 words of all banks in step,
    clearing each behind the read, finds the modes and works out the levels.

``pme_seg_store``
    in: the beat port of ``pme_capture``, ``seg_start`` with ``seg_ctx``
    (marks the deadline of the buffer's previous segment), ``lev_valid`` with
    ``lev`` and ``lev_ctx`` (queues a reread, at most two waiting).
    out to ``pme_cross``: ``rr_valid``, ``rr_data[127:0]``, ``rr_first``,
    ``rr_last``, ``rr_lev[79:0]`` and ``rr_ctx[44:0]`` (held for the whole
    segment), ``rr_overrun`` (with ``rr_last``: the reread stopped at its
    deadline and ``rr_data`` is void); in: ``rr_ready``.
    out to ``pme_result``: ``done_valid`` (pulse at the reread's end),
    ``done_ctx[44:0]``, ``done_lev[79:0]``, ``done_cycles[15:0]``,
    ``done_overrun``.
    Two ``pme_seg_buffer`` instances, written one beat a cycle, reread one
    beat a cycle when ``rr_ready`` allows.

``pme_seg_buffer``
    Wrapper of ``fakeram_256x128``: ``clk``, ``ce``, ``we``, ``addr[7:0]``,
    ``wdata[127:0]``, ``rdata[127:0]``.

``pme_cross``
    in: the reread stream above. out: ``cq_valid[5:0]`` (contiguous from bit
    0), ``cq_desc[6][71:0]`` in crossing order; in: ``cq_ready`` (room for six).
    Holds a beat with more than six crossings and passes them six a cycle,
    stalling the reread. After the last beat (or an overrun) it sends one end
    token.

``pme_cross_queue`` (``N_INTERP``)
    in: the ``cq_*`` port. out: ``iq_valid[N_INTERP-1:0]`` (contiguous from
    bit 0), ``iq_desc[N_INTERP][71:0]`` in order; in: ``iq_ready``.

``pme_interp``
    in: ``in_valid``, ``in_desc[71:0]``; out: ``out_valid``,
    ``out_xing[55:0]``, a fixed 10 cycles later (``LATENCY``, a local
    parameter), one a cycle, never stalled.

``pme_assemble`` (``N_INTERP``)
    in: ``xing_valid[N_INTERP-1:0]`` and ``xing[N_INTERP]``, the interpolator
    outputs of a cycle, in order from index 0.
    out: ``space`` (the queue may issue), ``meas_valid[5:0]``,
    ``meas_value[6][19:0]``, at most one a unit a cycle; ``end_valid`` (pulse),
    ``end_count[15:0]``, ``end_overrun``. The queue issues only groups in which
    no two crossings can feed one unit, so the assembler takes every group
    whole and needs no buffer.

``pme_stats`` (six instances; parameters ``VALUE_W`` = 20, ``COUNT_W`` = 48,
``SUM_W`` = 64, ``SQ_W`` = 96)
    in: ``clear`` (pulse), ``meas_valid``, ``meas_value[VALUE_W-1:0]``,
    ``snap_req`` (pulse).
    out: ``snap_valid`` (pulse when the snapshot registers are loaded),
    ``snap_count``, ``snap_sum``, ``snap_sumsq``, ``snap_min``, ``snap_max``,
    ``snap_ovf[2:0]`` (sum of squares, sum, count).
    A measurement at ``meas_valid`` before or in the cycle of ``clear`` is
    cleared; one at or after ``snap_req`` is not in that snapshot. Snapshot
    registers hold until the next ``snap_valid``.

``pme_command``
    in: ``cmd_valid`` (pulse from the command crossing), ``cmd[1:0]``,
    ``readout_busy``, ``seg_ready``; out: ``cmd_taken`` (pulse),
    ``stats_clear``, ``stats_snap`` (pulses), ``readout_start``,
    ``core_ready``. Commands cross in a handshake of their own, apart from
    ``HYST``, so that a readout waiting on a stalled stream never holds up the
    configuration.

``pme_readout``
    in: ``readout_start``, the six units' snapshot outputs;
    out: ``readout_valid``, ``readout_last``, ``readout_data[63:0]``,
    ``readout_busy``; in: ``readout_ready``.

``pme_result``
    in: ``drop_*`` from ``pme_capture``, ``done_*`` from ``pme_seg_store``,
    ``end_*`` from ``pme_assemble`` (pairs in order with ``done_*``).
    out: ``result_valid``, ``result_last``, ``result_data[63:0]``; in:
    ``result_ready``. Owns the four counters.

``pme_bundle_tx`` / ``pme_bundle_rx`` (``WIDTH``)
    Four-phase request and acknowledge carrying a bundle across clocks,
    restarted as soon as it completes. ``pme_bundle_rx`` gives ``valid`` (pulse)
    with ``data`` once the bundle is stable in its domain.

``pme_regs`` (``clk_ring``) and ``pme_ring`` (``clk_ring``)
    The register file with the command register and the ring node. The ring
    domain's side of both bundles.
