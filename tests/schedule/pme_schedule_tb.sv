`timescale 1ns/1ps

// Schedule run of the full block: segments of a 12-sample period square wave,
// about 1,024 crossings each, at the minimum spacing of 352 cycles (256 beats
// and 96 idle cycles). The bench measures, through hierarchical references,
// how far each segment's reread ends before its deadline and how far each
// bank clear ends before the next segment's first merge.
//
// Edge numbers count rising clk_core edges from time 0. A signal read at an
// edge holds its value from the cycle that the edge ends, so an event "at edge
// E" is a register update, a buffer read or a bank write made by edge E.
//
// Reread deadline, as tb/pme_tb.sv (check_deadlines) takes it: the marker of
// segment s is accepted at edge A(s), the edge at which the core registers
// its beat, and the reread of s finishes at A(s) + the reread cycles of its
// record. The deadline is A(s + 2), and the slack is deadline - finish. A
// slack of 0 or less is a miss. (pme_seg_store itself stops a reread only
// at edge A(s + 2) + 2, so its rule lets the finish come two edges later; the
// bench keeps the locked bench's stricter rule.) pme_seg_store reports the reread cycles from
// the stamp of the cycle in which the last beat leaves toward pme_cross
// (rr_end), so the finish is the edge that starts that cycle; the bench takes
// it from rr_end and checks it against the record.
//
// Re-arm: after a segment's levels are found pme_level clears the banks and
// raises banks_ready two edges after the last zero word is written
// (pme_hist_lane, clear_write). pme_capture accepts a marker only while
// banks_ready is 1, so a clear that ends late drops the next segment
// (NOT_READY) before any of its samples could merge into a dirty bank. The
// re-arm margin is therefore A(s + 1) less the edge at which banks_ready rose:
// at 0 the marker is still accepted, below 0 it is dropped. The bench also
// measures the data path behind that gate, from the last zero write to the
// first merge read of the next segment (read_valid, the read that must see the
// cleared word), where 0 or less would be a read meeting the last clear write.
//
// Plusargs: +segments=N (default 14, at least 12 judged with a deadline),
// +spacing=N (default 352; the figures are for 352, other values exist to see
// the run fail), +period_ns=F (default 0.833, the 1.2 GHz clock).
module pme_schedule_tb;
  import pme_ref_pkg::*;

  localparam int SCHEDULE_SPACING = 352;
  localparam int WARN_MARGIN = 8;
  localparam int RECORD_WAIT = 4000;
  localparam int MAX_SEGMENTS = 64;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic         sample_first = 1'b0;
  logic [127:0] sample_data = '0;
  logic         result_valid;
  logic         result_last;
  logic [63:0]  result_data;
  logic         result_ready = 1'b1;
  logic         readout_valid;
  logic         readout_last;
  logic [63:0]  readout_data;
  logic         readout_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pme dut (.*);

  // SETTINGS
  int segments;
  int spacing;
  real period_ns;

  // CLOCKS
  // The ring clock starts at an odd phase so that its edges drift against the core's.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(period_ns - high_ns);
    end
  end

  initial begin
    #7.3;
    forever begin
      clk_ring = 1'b1;
      #10;
      clk_ring = 1'b0;
      #10;
    end
  end

  longint core_edge = 0;   // rising clk_core edges so far
  longint ring_edge = 0;   // rising clk_ring edges so far

  always @(posedge clk_ring) ring_edge <= ring_edge + 1;

  // FAILURES
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 200) $display("SCHEDULE FAIL %s", reason);
  endfunction

  // PROBES
  // Every lane sees the same walker, but each lane's own bank is watched.
  logic [7:0] lane_clear_write;
  logic [7:0] lane_merge_read;

  for (genvar lane = 0; lane < 8; lane++) begin : probe
    assign lane_clear_write[lane] = dut.lane[lane].u_lane.clear_write;
    assign lane_merge_read[lane] = dut.lane[lane].u_lane.read_valid;
  end

  // PER SEGMENT RECORDS, by sequence number
  longint port_marker [MAX_SEGMENTS];   // edge at which the port took the marker beat
  longint accept_edge [MAX_SEGMENTS];   // A(s), from pme_capture's accept
  longint rr_start [MAX_SEGMENTS];      // first buffer read of the reread
  longint rr_end_edge [MAX_SEGMENTS];   // edge at which the last beat left toward pme_cross
  bit     rr_stopped [MAX_SEGMENTS];    // the reread ended on a void beat at its deadline
  longint rr_stop_edge [MAX_SEGMENTS];  // edge at which pme_seg_store stopped it
  longint clear_end [MAX_SEGMENTS];     // last clear write before the segment's first merge
  longint first_merge [MAX_SEGMENTS];
  longint ready_edge [MAX_SEGMENTS];    // banks_ready rose, ending the clear before the segment
  bit     received [MAX_SEGMENTS];
  int     rec_flags [MAX_SEGMENTS];
  int     rec_crossings [MAX_SEGMENTS];
  int     rec_reread [MAX_SEGMENTS];
  int     model_crossings [MAX_SEGMENTS];
  int     phase_of [MAX_SEGMENTS];

  int     markers_sent = 0;
  int     accepted = 0;
  int     drops_seen = 0;
  int     kills_seen = 0;
  int     records = 0;

  // the port's framing as measured: marker spacing, beats and idle cycles
  longint last_marker_edge = -1;
  longint last_beat_edge = -1;
  int     beats_in_segment = 0;
  int     spacing_min = 1000000;
  int     spacing_max = -1;
  int     idle_min = 1000000;
  int     beats_bad = 0;

  longint last_clear_write = -1;
  longint last_ready_rise = -1;
  longint ready_rises [$];                // edges at which banks_ready rose
  int     merge_pending = -1;             // segment waiting for its first merge
  bit     banks_ready_was = 1'b0;

  bit observe = 1'b0;
  bit [63:0] words [3];
  int word_count = 0;

  // MONITOR
  always @(posedge clk_core) begin
    longint e;
    core_edge = core_edge + 1;
    e = core_edge;
    if (observe) begin
      // the port
      if (sample_valid) begin
        if (sample_first) begin
          if (last_marker_edge >= 0) begin
            int gap;
            gap = int'(e - last_marker_edge);
            if (gap < spacing_min) spacing_min = gap;
            if (gap > spacing_max) spacing_max = gap;
            if (beats_in_segment != SEGMENT_BEATS) beats_bad++;
          end
          if (last_beat_edge >= 0 && int'(e - last_beat_edge - 1) < idle_min)
            idle_min = int'(e - last_beat_edge - 1);
          if (markers_sent < MAX_SEGMENTS) port_marker[markers_sent] = e;
          markers_sent++;
          last_marker_edge = e;
          beats_in_segment = 0;
        end
        beats_in_segment++;
        last_beat_edge = e;
      end

      // acceptance and drops in pme_capture; accept is formed from the
      // registered marker, so the marker was taken at the edge before
      if (dut.u_capture.accept) begin
        int seq;
        seq = int'(dut.u_capture.seq_next);
        if (seq < MAX_SEGMENTS) begin
          accept_edge[seq] = e - 1;
          merge_pending = seq;
        end
        accepted++;
      end
      if (dut.u_capture.marker_drop) begin
        drops_seen++;
        fail($sformatf("marker of segment %0d dropped at edge %0d (not accepted by pme_capture)",
                       int'(dut.u_capture.seq_next), e - 1));
      end
      if (dut.u_capture.cut) fail($sformatf("a segment was cut short at edge %0d", e - 1));

      // the reread in pme_seg_store
      if (dut.u_seg_store.issue && dut.u_seg_store.read_addr == 9'd0) begin
        int seq;
        seq = int'(dut.u_seg_store.rr_ctx[15:0]);
        if (seq < MAX_SEGMENTS && rr_start[seq] < 0) rr_start[seq] = e;
      end
      if (dut.u_seg_store.rr_end) begin
        int seq;
        seq = int'(dut.u_seg_store.rr_ctx[15:0]);
        if (seq < MAX_SEGMENTS) begin
          rr_end_edge[seq] = e;
          rr_stopped[seq] = dut.u_seg_store.rr_overrun;
        end
      end
      if (dut.u_seg_store.kill && !(dut.u_seg_store.rr_end && dut.u_seg_store.kill_head)) begin
        int seq;
        seq = int'(dut.u_seg_store.slot_ctx[dut.u_seg_store.kill_slot][15:0]);
        if (seq < MAX_SEGMENTS) rr_stop_edge[seq] = e;
        kills_seen++;
        fail($sformatf("pme_seg_store stopped the reread of segment %0d at its deadline at edge %0d", seq, e));
      end

      // the clear and the merges of the histogram lanes
      if (lane_clear_write != 8'd0) last_clear_write = e;
      if (merge_pending >= 0 && lane_merge_read != 8'd0) begin
        first_merge[merge_pending] = e;
        clear_end[merge_pending] = last_clear_write;
        merge_pending = -1;
      end
      if (lane_merge_read != 8'd0 && lane_clear_write != 8'd0)
        fail($sformatf("a clear write and a merge read at the same edge %0d", e));
      // banks_ready is a register: first seen at 1 here, it rose at the edge before
      if (dut.u_level.banks_ready && !banks_ready_was) begin
        last_ready_rise = e - 1;
        ready_rises.push_back(e - 1);
      end
      banks_ready_was = dut.u_level.banks_ready;

      // the result stream, result_ready held at 1
      if (result_valid === 1'b1 && result_ready) begin
        words[word_count] = result_data;
        if (result_last !== (word_count == 2)) fail($sformatf("result_last is %b on word %0d", result_last, word_count));
        word_count++;
        if (word_count == 3) begin
          int seq;
          word_count = 0;
          seq = int'(words[0][63:48]);
          records++;
          if (seq >= MAX_SEGMENTS) fail($sformatf("record with sequence number %0d", seq));
          else if (received[seq]) fail($sformatf("second record for segment %0d", seq));
          else begin
            received[seq] = 1;
            rec_flags[seq] = int'(words[0][47:32]);
            rec_crossings[seq] = int'(words[2][63:48]);
            rec_reread[seq] = int'(words[2][47:32]);
          end
        end
      end
    end
  end

  // STIMULUS
  pme_ref_segment waves [MAX_SEGMENTS];

  // one beat, driven at the falling edge and taken at the next rising one
  task automatic drive(bit valid, bit first, bit [127:0] data);
    @(negedge clk_core);
    sample_valid = valid;
    sample_first = first;
    sample_data = data;
  endtask

  task automatic send_segment(pme_ref_segment wave);
    for (int beat = 0; beat < SEGMENT_BEATS; beat++) begin
      bit [127:0] data;
      for (int lane = 0; lane < LANES; lane++)
        data[16 * lane +: 16] = {4'd0, wave.sample[LANES * beat + lane]};
      drive(1'b1, beat == 0, data);
    end
    repeat (spacing - SEGMENT_BEATS) drive(1'b0, 1'b0, '0);
  endtask

  // Power-on as the interface orders it: both pins low with both clocks
  // running, the ring released after the core has clocked its reset in, the
  // core after the ring has. The ring is left idle, so HYST stays at 8.
  task automatic power_on();
    longint rise_edge;
    longint rise_ring;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    while (core_edge < 8) @(negedge clk_core);
    while (ring_edge < 6) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;
    rise_edge = core_edge;
    rise_ring = ring_edge;
    observe = 1'b1;
    // markers are taken from edge 72 on, once the configuration has crossed
    // by the 17th ring edge after the rise; the bench waits a little past both
    while (core_edge < rise_edge + 72 || ring_edge < rise_ring + 17) @(negedge clk_core);
    repeat (8) @(negedge clk_core);
    if (dut.u_capture.seg_ready !== 1'b1)
      fail($sformatf("core not ready %0d edges after the reset", core_edge - rise_edge));
    $display("schedule: core reset released at edge %0d, banks ready from edge %0d after it, configuration %s by edge %0d",
             rise_edge, last_ready_rise - rise_edge, dut.u_capture.configured ? "crossed" : "not crossed",
             core_edge - rise_edge);
    // the interface clears the banks from edge 72 on, which checks the bench's reading of banks_ready
    if (last_ready_rise - rise_edge != 72)
      fail($sformatf("banks ready at edge %0d after the core reset, the interface says 72", last_ready_rise - rise_edge));
  endtask

  // RESULTS
  function automatic string edge_text(longint value);
    return value < 0 ? "-" : $sformatf("%0d", value);
  endfunction

  task automatic report();
    int reread_least;
    int rearm_least;
    int reread_judged;
    int rearm_judged;
    int merge_least;
    merge_least = 1000000;
    reread_least = 1000000;
    rearm_least = 1000000;
    reread_judged = 0;
    rearm_judged = 0;

    $display("schedule: %0d segments at %0d-cycle spacing, N_INTERP %0d, clk_core %0.3f ns",
             segments, spacing, dut.N_INTERP, period_ns);
    $display("schedule: port measured: marker spacing %0d to %0d cycles, at least %0d idle cycles before a marker, %0d segments not of 256 beats",
             spacing_min, spacing_max, idle_min, beats_bad);
    $display("  seg phase crossings model  accept  rr_start rr_end  finish  deadline slack ready  rearm clear_end merge  margin");

    for (int s = 0; s < segments; s++) begin
      longint finish;
      longint deadline;
      string slack_text;
      string rearm_text;
      string merge_text;
      finish = -1;
      deadline = -1;
      slack_text = "-";
      rearm_text = "-";
      merge_text = "-";

      if (!received[s]) fail($sformatf("no record for segment %0d", s));
      else if (rec_flags[s][2:0] != 0) begin
        fail($sformatf("segment %0d dropped, record flags %s%s%s", s, rec_flags[s][FLAG_GAP] ? "GAP" : "",
                       rec_flags[s][FLAG_SHORT] ? "SHORT" : "", rec_flags[s][FLAG_NOT_READY] ? "NOT_READY" : ""));
      end else begin
        if (rec_flags[s][FLAG_OVERRUN]) fail($sformatf("record %0d reports OVERRUN", s));
        if (rec_flags[s][FLAG_LOST]) fail($sformatf("record %0d reports LOST", s));
        if (rec_crossings[s] != model_crossings[s])
          fail($sformatf("record %0d counts %0d crossings, the model %0d", s, rec_crossings[s], model_crossings[s]));
        if (accept_edge[s] < 0) fail($sformatf("segment %0d has a complete record but was not seen accepted", s));
        else if (accept_edge[s] != port_marker[s])
          fail($sformatf("segment %0d accepted at edge %0d, its marker came at edge %0d", s, accept_edge[s],
                         port_marker[s]));
        if (rr_start[s] < 0 || rr_end_edge[s] < 0) fail($sformatf("reread of segment %0d not seen", s));
      end

      // a reread stopped at its deadline ends where it stopped reading, as its record says
      if (accept_edge[s] >= 0 && rr_end_edge[s] >= 0) begin
        finish = (rr_stopped[s] && rr_stop_edge[s] >= 0 ? rr_stop_edge[s] : rr_end_edge[s]) - 1;
        if (received[s] && finish != accept_edge[s] + rec_reread[s])
          fail($sformatf("reread of %0d seen to finish at edge %0d, the record says %0d + %0d = %0d", s, finish,
                         accept_edge[s], rec_reread[s], accept_edge[s] + rec_reread[s]));
      end
      if (s + 2 < segments && accept_edge[s + 2] >= 0 && finish >= 0) begin
        int slack;
        deadline = accept_edge[s + 2];
        slack = int'(deadline - finish);
        slack_text = $sformatf("%0d", slack);
        reread_judged++;
        if (slack < reread_least) reread_least = slack;
        if (slack <= 0) fail($sformatf("reread of %0d finishes at edge %0d, its deadline is edge %0d", s, finish, deadline));
      end
      // The clear's end against the marker that it must let in. The clear
      // before segment s is the first to end after the marker of s - 1
      // (segment 0: the clear of the core reset), taken against the port's
      // marker, so that a marker dropped by a late clear shows below 0.
      ready_edge[s] = -1;
      foreach (ready_rises[r]) begin
        if (s == 0 ? ready_rises[r] <= port_marker[0] : ready_rises[r] > port_marker[s - 1] && ready_edge[s] < 0)
          ready_edge[s] = ready_rises[r];
      end
      if (ready_edge[s] >= 0 && port_marker[s] >= 0) begin
        int margin;
        margin = int'(port_marker[s] - ready_edge[s]);
        rearm_text = $sformatf("%0d", margin);
        if (margin < 0)
          fail($sformatf("banks ready at edge %0d, after the marker of segment %0d at edge %0d", ready_edge[s], s,
                         port_marker[s]));
        // segment 0 follows the clear of the core reset, not of a segment
        if (s > 0) begin
          rearm_judged++;
          if (margin < rearm_least) rearm_least = margin;
        end
      end else if (accept_edge[s] >= 0) fail($sformatf("no end of a clear seen before segment %0d", s));
      // the last zero word against the first merge read
      if (first_merge[s] >= 0 && clear_end[s] >= 0) begin
        int margin;
        margin = int'(first_merge[s] - clear_end[s]);
        merge_text = $sformatf("%0d", margin);
        if (margin <= 0)
          fail($sformatf("clear before segment %0d ends at edge %0d, its first merge reads at edge %0d", s,
                         clear_end[s], first_merge[s]));
        if (s > 0 && margin < merge_least) merge_least = margin;
      end else if (accept_edge[s] >= 0) fail($sformatf("no clear end or first merge seen for segment %0d", s));

      $display("  %3d %5d %9d %5d %7s %8s %7s %7s %8s %5s %6s %5s %9s %6s %6s", s, phase_of[s], rec_crossings[s],
               model_crossings[s], edge_text(accept_edge[s]), edge_text(rr_start[s]), edge_text(rr_end_edge[s]),
               edge_text(finish), edge_text(deadline), slack_text, edge_text(ready_edge[s]), rearm_text,
               edge_text(clear_end[s]), edge_text(first_merge[s]), merge_text);
    end

    $display("schedule: %0d markers sent, %0d accepted, %0d dropped, %0d records, %0d rereads stopped at a deadline",
             markers_sent, accepted, drops_seen, records, kills_seen);
    $display("schedule: finish = accept + the record's reread cycles = rr_end edge - 1 (stop edge - 1 when stopped); slack = deadline - finish, a miss at 0 or less");
    $display("schedule: ready = banks_ready rise ending the clear before the segment; rearm = marker - ready, the marker still accepted at 0, dropped below 0");
    $display("schedule: clear_end = last zero write into a bank; merge = first merge read of the segment; margin = merge - clear_end, a miss at 0 or less");

    if (markers_sent != segments) fail($sformatf("%0d markers sent, %0d meant", markers_sent, segments));
    if (records < markers_sent) fail($sformatf("%0d records for %0d segments sent", records, markers_sent));
    if (spacing_min != spacing || spacing_max != spacing)
      fail($sformatf("marker spacing measured %0d to %0d, driven at %0d", spacing_min, spacing_max, spacing));
    if (idle_min != spacing - SEGMENT_BEATS)
      fail($sformatf("%0d idle cycles measured before a marker, %0d meant", idle_min, spacing - SEGMENT_BEATS));
    if (beats_bad != 0) fail($sformatf("%0d segments of other than 256 beats", beats_bad));
    if (spacing != SCHEDULE_SPACING)
      $display("schedule: the spacing is %0d, not the schedule's %0d: the figures are not the schedule's",
               spacing, SCHEDULE_SPACING);
    if (reread_judged < 12) fail($sformatf("only %0d rereads with a deadline, at least 12 needed", reread_judged));

    if (reread_judged > 0) $display("FIGURE reread_margin %0d", reread_least);
    if (rearm_judged > 0) $display("FIGURE rearm_margin %0d", rearm_least);
    if (merge_least < 1000000) $display("schedule: last clear write to first merge read at least %0d cycles", merge_least);
    if (reread_judged > 0 && reread_least > 0 && reread_least < WARN_MARGIN)
      $display("SCHEDULE WARNING reread margin %0d below %0d cycles", reread_least, WARN_MARGIN);
    if (rearm_judged > 0 && rearm_least > 0 && rearm_least < WARN_MARGIN)
      $display("SCHEDULE WARNING rearm margin %0d below %0d cycles", rearm_least, WARN_MARGIN);
  endtask

  function automatic bit all_received();
    for (int s = 0; s < segments; s++)
      if (!received[s]) return 0;
    return 1;
  endfunction

  // RUN
  initial begin
    int waited;
    int step;
    if (!$value$plusargs("segments=%d", segments)) segments = 14;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = SCHEDULE_SPACING;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      port_marker[s] = -1;
      accept_edge[s] = -1;
      rr_start[s] = -1;
      rr_end_edge[s] = -1;
      rr_stop_edge[s] = -1;
      clear_end[s] = -1;
      first_merge[s] = -1;
      ready_edge[s] = -1;
    end
    if (segments < 14 || segments > MAX_SEGMENTS) begin
      fail($sformatf("+segments=%0d: 14 to %0d segments give at least 12 deadlines", segments, MAX_SEGMENTS));
      $fatal(1, "SCHEDULE FAIL bad settings");
    end
    if (spacing < SEGMENT_BEATS) begin
      fail($sformatf("+spacing=%0d is shorter than a segment", spacing));
      $fatal(1, "SCHEDULE FAIL bad settings");
    end

    // Six samples low and six high, the phase moved by five samples a
    // segment, so that the edges fall in other lanes from one segment to
    // the next. The model counts the crossings at the reset hysteresis.
    // Phases 5 and 11 put 1,026 crossings in a segment and are passed over,
    // so every segment sent has 1,023 crossings and at most six in a beat.
    step = 0;
    for (int s = 0; s < segments; s++) begin
      waves[s] = new();
      do begin
        phase_of[s] = (5 * step) % 12;
        step++;
        waves[s].set_square(800, 3300, 12, phase_of[s], 0.0, 1.0);
        waves[s].measure(HYST_RESET);
      end while ((waves[s].crossings > 1024 || waves[s].busiest_beat > 6) && step < 1000);
      model_crossings[s] = waves[s].crossings;
      if (waves[s].busiest_beat > 6 || waves[s].crossings > 1024 || waves[s].crossings < 1000)
        fail($sformatf("bench: segment %0d has %0d crossings, %0d in one beat", s, waves[s].crossings,
                       waves[s].busiest_beat));
    end

    power_on();
    for (int s = 0; s < segments; s++) send_segment(waves[s]);

    waited = 0;
    while (!all_received() && waited < RECORD_WAIT) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (8) @(negedge clk_core);
    report();
    if (model_faults != 0) fail($sformatf("reference model met %0d crossings without a straddling pair", model_faults));
    if (failures == 0) begin
      $display("SCHEDULE PASS");
      $finish;
    end
    $display("schedule: %0d failures", failures);
    $fatal(1, "SCHEDULE FAIL");
  end

  // watchdog
  initial begin
    #2000000;
    fail("watchdog expired");
    $fatal(1, "SCHEDULE FAIL watchdog");
  end

endmodule
