`timescale 1ns/1ps

module pme_tb;
  import pme_ref_pkg::*;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         sample_valid;
  logic         sample_first;
  logic [127:0] sample_data;
  logic         result_valid;
  logic         result_last;
  logic [63:0]  result_data;
  logic         result_ready;
  logic         readout_valid;
  logic         readout_last;
  logic [63:0]  readout_data;
  logic         readout_ready;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pme dut (.*);

  // ERRORS
  int errors = 0;
  longint core_edge = 0;  // rising clk_core edges so far
  longint ring_edge = 0;  // rising clk_ring edges so far
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns core edge %0d: %s", $realtime, core_edge, message);
  endfunction

  // CLOCKS
  real period_ns;
  real core_high_ns;
  real core_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    #0.3;
    forever begin
      clk_core = 1;
      #(core_high_ns);
      clk_core = 0;
      #(core_low_ns);
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against the core's.
  initial begin
    #7.3;
    forever begin
      clk_ring = 1;
      #10;
      clk_ring = 0;
      #10;
    end
  end

  always @(posedge clk_core) core_edge <= core_edge + 1;

  always @(posedge clk_ring) ring_edge <= ring_edge + 1;

  // BOOKKEEPING
  class record_entry;
    int seq;
    bit may_complete;
    bit may_drop;
    int drop_flag;
    int hyst_a;
    int hyst_b;
    bit ring_hyst_only;   // accepted after a core reset, so only the ring's value
    int ring_hyst;
    bit allow_overrun;
    longint accept_edge;
    longint end_edge;     // edge at which a dropped segment ends
    pme_ref_segment segment;
    int beats;
    bit received;
    bit lost;
    bit complete;
    bit overrun;
    int crossings;
    int reread;
    int stated_hyst;
    bit lost_flag;
    bit [63:0] words [3];

    function new(int number);
      seq = number;
      segment = new();
    endfunction
  endclass

  typedef bit [63:0] snapshot_t [READOUT_WORDS];

  pme_ref_random rng;              // stimulus
  pme_ref_random ready_rng;        // stream stalls
  record_entry entries [int];
  int next_seq;
  int arrival_order [$];
  longint record_edges [$];
  measurement_t stream [$];        // measurements of complete records since the core reset
  int clear_mark;                  // stream position of the last clear
  bit stream_exact;                // no overrun since the last clear
  snapshot_t snapshots [$];
  int readouts_requested;
  int clear_generation;            // executed CLEAR_STATS since the core reset
  int readout_generation [$];      // clear_generation of every executed START_READOUT
  int records_received;
  int drops_received;
  int drops_lost;                  // dropped segments whose record was lost
  int not_ready_received;          // of drops_received, those flagged NOT_READY
  int not_ready_lost;              // of drops_lost, those framed as NOT_READY
  int overruns_received;
  int last_complete_seq;
  bit allow_lost;
  bit allow_overrun;

  // framing model of the sample port
  int idle_count;
  record_entry open_entry;
  record_entry no_entry;           // stands for no open segment
  bit core_in_reset;
  longint core_rise_edge;
  longint ready_edge;
  bit config_wait;                 // after a core reset, until the configuration must have crossed
  int config_epoch;

  // hysteresis that a marker accepted now may use
  int hyst_ring;
  int hyst_allowed_a;
  int hyst_allowed_b;

  // stream stall policy
  int result_ready_percent;
  int readout_ready_percent;
  bit result_hold;
  bit readout_hold;

  // monitor state
  bit core_monitor_on;
  bit core_quiet;
  bit [63:0] record_words [3];
  int record_count;
  snapshot_t readout_words;
  int readout_count;
  bit held_result_valid;
  bit held_result_last;
  bit [63:0] held_result_data;
  bit held_readout_valid;
  bit held_readout_last;
  bit [63:0] held_readout_data;

  initial begin
    rng = new(32'h5EED_0001);
    ready_rng = new(32'h5EED_0002);
    next_seq = 0;
    readouts_requested = 0;
    records_received = 0;
    drops_received = 0;
    drops_lost = 0;
    not_ready_received = 0;
    not_ready_lost = 0;
    overruns_received = 0;
    last_complete_seq = -1;
    allow_lost = 0;
    allow_overrun = 0;
    stream_exact = 1;
    clear_mark = 0;
    idle_count = 1000000;

    // A closed entry stands in for null, because a coverage build of the
    // simulator evaluated both sides of "open_entry != null && open_entry.beats"
    // and read through the null handle.
    no_entry = new(-1);
    no_entry.beats = SEGMENT_BEATS;
    open_entry = no_entry;

    core_in_reset = 1;
    core_rise_edge = 0;
    ready_edge = 0;
    config_wait = 1;
    config_epoch = 0;
    hyst_ring = HYST_RESET;
    hyst_allowed_a = HYST_RESET;
    hyst_allowed_b = HYST_RESET;
    result_ready_percent = 100;
    readout_ready_percent = 100;
    result_hold = 0;
    readout_hold = 0;
    core_monitor_on = 0;
    core_quiet = 0;
    record_count = 0;
    readout_count = 0;
    held_result_valid = 0;
    held_result_last = 0;
    held_result_data = '0;
    held_readout_valid = 0;
    held_readout_last = 0;
    held_readout_data = '0;
  end

  // SAMPLE PORT
  function automatic record_entry new_entry(longint edge_number);
    record_entry entry;
    entry = new(next_seq);
    next_seq++;
    entry.accept_edge = edge_number;
    entry.hyst_a = hyst_allowed_a;
    entry.hyst_b = hyst_allowed_b;
    entry.ring_hyst_only = config_wait;
    entry.ring_hyst = hyst_ring;
    entry.end_edge = edge_number;
    entry.allow_overrun = allow_overrun;
    entries[entry.seq] = entry;
    return entry;
  endfunction

  function automatic void drop_entry(record_entry entry, int flag);
    entry.may_complete = 0;
    entry.may_drop = 1;
    entry.drop_flag = flag;
  endfunction

  // Marker rules for the beat taken at edge_number. The banks are taken to be
  // clear 72 edges after a cut segment, the figure given for a core reset.
  // After a core reset a marker from edge 72 on may still find the core
  // waiting for its configuration, so it may be dropped NOT_READY until the
  // 16 ring cycles have passed.
  function automatic void frame_beat(longint edge_number, bit valid, bit first, bit [127:0] data);
    if (core_in_reset || edge_number <= core_rise_edge + 3) return;
    if (!valid) begin
      if (idle_count < 1000000) idle_count++;
      return;
    end
    if (first) begin
      record_entry entry;
      bit cut;
      cut = 0;
      if (open_entry.beats < SEGMENT_BEATS) begin
        drop_entry(open_entry, FLAG_SHORT);
        open_entry.end_edge = edge_number;
        cut = 1;
        ready_edge = edge_number + 72;
      end
      open_entry = no_entry;
      entry = new_entry(edge_number);
      if (idle_count < 96) drop_entry(entry, FLAG_GAP);
      else if (edge_number < ready_edge) drop_entry(entry, FLAG_NOT_READY);
      else begin
        entry.may_complete = 1;
        open_entry = entry;
        if (config_wait) begin
          entry.may_drop = 1;
          entry.drop_flag = FLAG_NOT_READY;
        end
      end
    end
    if (open_entry.beats < SEGMENT_BEATS) begin
      for (int lane = 0; lane < LANES; lane++)
        open_entry.segment.sample[LANES * open_entry.beats + lane] = data[16 * lane +: 12];
      open_entry.beats++;
    end
    idle_count = 0;
  endfunction

  task automatic drive_beat(bit valid, bit first, bit [127:0] data);
    @(negedge clk_core);
    sample_valid = valid;
    sample_first = first;
    sample_data = data;
    frame_beat(core_edge + 1, valid, first, data);
  endtask

  // Idle cycles carry random data and a random sample_first, which the port must ignore.
  task automatic drive_idle(int cycles);
    repeat (cycles) drive_beat(0, rng.chance(20), {rng.next(), rng.next(), rng.next(), rng.next()});
  endtask

  function automatic bit [127:0] pack_beat(pme_ref_segment segment, int beat);
    bit [127:0] data;
    bit [31:0] junk;
    junk = rng.next();
    for (int lane = 0; lane < LANES; lane++)
      data[16 * lane +: 16] = {junk[4 * lane +: 4], segment.sample[LANES * beat + lane]};
    return data;
  endfunction

  // 256 beats with optional holes, then idle cycles
  task automatic send_segment(pme_ref_segment segment, int idle_after, int hole_percent);
    for (int beat = 0; beat < SEGMENT_BEATS; beat++) begin
      if (beat > 0)
        while (hole_percent > 0 && rng.chance(hole_percent)) drive_idle(1);
      drive_beat(1, beat == 0, pack_beat(segment, beat));
    end
    drive_idle(idle_after);
  endtask

  // only the first beats of a segment
  task automatic send_partial(pme_ref_segment segment, int beats, int idle_after);
    for (int beat = 0; beat < beats; beat++) drive_beat(1, beat == 0, pack_beat(segment, beat));
    drive_idle(idle_after);
  endtask

  task automatic send_stray(int beats, int idle_after);
    repeat (beats) drive_beat(1, 0, {rng.next(), rng.next(), rng.next(), rng.next()});
    drive_idle(idle_after);
  endtask

  // RECORD CHECKS
  function automatic bit hyst_allowed(record_entry entry, int hyst);
    return hyst == entry.hyst_a || hyst == entry.hyst_b;
  endfunction

  function automatic void check_record(longint edge_number);
    int seq;
    int flags;
    int hyst;
    record_entry entry;
    seq = int'(record_words[0][63:48]);
    flags = int'(record_words[0][47:32]);
    hyst = int'(record_words[1][11:0]);
    if (!entries.exists(seq)) begin
      fail($sformatf("record with unknown sequence number %0d", seq));
      return;
    end
    entry = entries[seq];
    if (entry.received) begin
      fail($sformatf("second record for sequence number %0d", seq));
      return;
    end
    entry.received = 1;
    entry.words = record_words;
    entry.lost_flag = flags[FLAG_LOST];
    entry.stated_hyst = hyst;
    arrival_order.push_back(seq);
    record_edges.push_back(edge_number);
    records_received++;
    if (flags[FLAG_LOST] && !allow_lost) fail($sformatf("record %0d flags LOST", seq));
    if (flags[15:5] != 0) fail($sformatf("record %0d has unknown flags %04x", seq, flags));

    // dropped record
    if (flags[2:0] != 0) begin
      drops_received++;
      if (flags[FLAG_NOT_READY]) not_ready_received++;
      if (!entry.may_drop)
        fail($sformatf("record %0d dropped with flags %03b, expected a complete record", seq, flags[2:0]));
      else if (flags[2:0] != 3'(1 << entry.drop_flag))
        fail($sformatf("record %0d has drop flags %03b, expected %03b", seq, flags[2:0], 3'(1 << entry.drop_flag)));
      if (flags[FLAG_OVERRUN]) fail($sformatf("dropped record %0d flags OVERRUN", seq));
      if (record_words[0][31:0] != 0 || record_words[1][63:12] != 0 || record_words[2] != 0)
        fail($sformatf("dropped record %0d carries nonzero fields %016x %016x %016x", seq,
                       record_words[0], record_words[1], record_words[2]));
      if (!hyst_allowed(entry, hyst))
        fail($sformatf("dropped record %0d states hysteresis %0d, expected %0d or %0d", seq, hyst,
                       entry.hyst_a, entry.hyst_b));
      return;
    end

    // complete record
    if (!entry.may_complete) begin
      fail($sformatf("record %0d is complete, expected drop flag %0d", seq, entry.drop_flag));
      return;
    end
    if (entry.beats != SEGMENT_BEATS) begin
      fail($sformatf("record %0d arrived before the bench sent its 256 beats", seq));
      return;
    end
    entry.complete = 1;
    entry.overrun = flags[FLAG_OVERRUN];
    entry.crossings = int'(record_words[2][63:48]);
    entry.reread = int'(record_words[2][47:32]);
    if (!hyst_allowed(entry, hyst)) begin
      fail($sformatf("record %0d states hysteresis %0d, expected %0d or %0d", seq, hyst,
                     entry.hyst_a, entry.hyst_b));
      return;
    end
    if (entry.ring_hyst_only && hyst != entry.ring_hyst)
      fail($sformatf("record %0d, marker at edge %0d after the core reset, states hysteresis %0d, the ring holds %0d",
                     seq, entry.accept_edge - core_rise_edge, hyst, entry.ring_hyst));
    entry.segment.measure(hyst);
    if (seq <= last_complete_seq) fail($sformatf("record %0d arrived after record %0d", seq, last_complete_seq));
    last_complete_seq = seq;
    if (record_words[0][31:0] != entry.segment.record_word(0, 0, 0, 0, 0) ||
        record_words[1] != entry.segment.record_word(1, 0, 0, 0, 0))
      fail($sformatf("record %0d levels %016x %016x, model %016x %016x", seq, record_words[0],
                     record_words[1], entry.segment.record_word(0, seq, flags, 0, 0),
                     entry.segment.record_word(1, 0, 0, 0, 0)));
    if (record_words[2][31:0] != 0) fail($sformatf("record %0d word 2 bits 31:0 are %08x", seq, record_words[2][31:0]));
    if (entry.reread < SEGMENT_BEATS)
      fail($sformatf("record %0d states %0d reread cycles, fewer than the 256 beats", seq, entry.reread));
    if (entry.overrun) begin
      overruns_received++;
      stream_exact = 0;
      if (!entry.allow_overrun) fail($sformatf("record %0d flags OVERRUN (%0d crossings, model %0d)", seq,
                                               entry.crossings, entry.segment.crossings));
      if (entry.crossings > entry.segment.crossings)
        fail($sformatf("overrun record %0d counts %0d crossings, more than the model's %0d", seq,
                       entry.crossings, entry.segment.crossings));
    end else begin
      if (entry.crossings != entry.segment.crossings)
        fail($sformatf("record %0d counts %0d crossings, model %0d", seq, entry.crossings, entry.segment.crossings));
      foreach (entry.segment.measurements[i]) stream.push_back(entry.segment.measurements[i]);
    end
  endfunction

  // STREAM MONITOR
  function automatic void check_snapshot_format(const ref snapshot_t words);
    for (int u = 0; u < UNITS; u++) begin
      if (words[5 * u][63:60] != 4'(u) || words[5 * u][59:51] != 0)
        fail($sformatf("readout word %0d is %016x, expected unit %0d and zero bits 59:51", 5 * u, words[5 * u], u));
      if (words[5 * u + 3][63:32] != 0 || words[5 * u + 4][63:40] != 0)
        fail($sformatf("readout of unit %0d has nonzero spare bits", u));
    end
  endfunction

  // Inputs are driven and outputs sampled at the falling clk_core edge, so a
  // word is transferred at the next rising edge when valid and ready are both 1.
  always @(negedge clk_core) begin
    result_ready = !result_hold && ready_rng.chance(result_ready_percent);
    readout_ready = !readout_hold && ready_rng.chance(readout_ready_percent);
    if (core_quiet) begin
      if (result_valid !== 1'b0) fail("result_valid is not 0 during the core reset");
      if (readout_valid !== 1'b0) fail("readout_valid is not 0 during the core reset");
    end else if (core_monitor_on) begin
      if ($isunknown({result_valid, readout_valid})) fail("result_valid or readout_valid unknown");
      if (held_result_valid && (result_valid !== 1'b1 || result_data !== held_result_data ||
                                result_last !== held_result_last))
        fail("result word changed or withdrawn before its transfer");
      if (held_readout_valid && (readout_valid !== 1'b1 || readout_data !== held_readout_data ||
                                 readout_last !== held_readout_last))
        fail("readout word changed or withdrawn before its transfer");

      // result words
      if (result_valid === 1'b1 && result_ready) begin
        if ($isunknown({result_last, result_data})) fail("result word unknown");
        if (result_last !== (record_count == 2)) fail($sformatf("result_last is %b on word %0d", result_last, record_count));
        record_words[record_count] = result_data;
        record_count++;
        if (record_count == 3) begin
          record_count = 0;
          check_record(core_edge + 1);
        end
      end

      // readout words
      if (readout_valid === 1'b1 && readout_ready) begin
        if ($isunknown({readout_last, readout_data})) fail("readout word unknown");
        if (readout_last !== (readout_count == READOUT_WORDS - 1))
          fail($sformatf("readout_last is %b on word %0d", readout_last, readout_count));
        readout_words[readout_count] = readout_data;
        readout_count++;
        if (readout_count == READOUT_WORDS) begin
          readout_count = 0;
          check_snapshot_format(readout_words);
          snapshots.push_back(readout_words);
          if (snapshots.size() > readouts_requested)
            fail($sformatf("readout %0d arrived without an executed START_READOUT", snapshots.size()));
        end
      end
    end
    held_result_valid = core_monitor_on && !core_quiet && result_valid === 1'b1 && !result_ready;
    held_result_last = result_last;
    held_result_data = result_data;
    held_readout_valid = core_monitor_on && !core_quiet && readout_valid === 1'b1 && !readout_ready;
    held_readout_last = readout_last;
    held_readout_data = readout_data;
  end

  // RING
  typedef struct {
    bit valid;
    bit [47:0] data;
    longint at_edge;    // taken at this ring edge or later, 0 for the next one
  } ring_frame_t;

  typedef struct {
    bit taken;
    bit [47:0] frame;
    longint edge_number;
  } ring_answer_t;

  ring_frame_t ring_queue [$];
  ring_answer_t ring_answers [$];
  ring_frame_t ring_sent;
  bit ring_sent_pending;
  bit ring_in_reset;
  longint ring_fall_edge;
  longint ring_rise_edge;
  bit [31:0] ring_responses_checked;
  bit rejected_expected;           // STATUS.rejected after the answers so far

  initial begin
    ring_sent_pending = 0;
    ring_in_reset = 1;
    ring_fall_edge = 0;
    ring_rise_edge = 0;
    ring_responses_checked = 0;
    rejected_expected = 0;
  end

  function automatic bit ring_out_quiet(longint edge_number);
    return edge_number >= ring_fall_edge + 3 && (ring_in_reset || edge_number <= ring_rise_edge + 3);
  endfunction

  function automatic bit ring_out_unknown_window(longint edge_number);
    return edge_number > ring_fall_edge && edge_number < ring_fall_edge + 3;
  endfunction

  // ring_edge counts edges up to now, so a frame driven here is taken at ring_edge + 1
  always @(negedge clk_ring) begin
    if (ring_in_reset) rejected_expected = 0;

    // check what the node made of the last frame
    if (ring_sent_pending) begin
      longint taken_edge;
      ring_answer_t answer;
      taken_edge = ring_edge;
      answer.taken = 0;
      answer.frame = ring_out_data;
      answer.edge_number = taken_edge;
      if (ring_out_quiet(taken_edge)) begin
        if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is %b at ring edge %0d of the ring reset", ring_out_valid, taken_edge));
      end else if (!ring_out_unknown_window(taken_edge)) begin
        if (ring_out_valid !== ring_sent.valid) begin
          fail($sformatf("ring_out_valid is %b one cycle after a frame with valid %b", ring_out_valid, ring_sent.valid));
        end else if (ring_sent.valid) begin
          bit [1:0] op;
          bit [5:0] hop;
          op = ring_sent.data[47:46];
          hop = ring_sent.data[45:40];
          answer.taken = 1;
          if (op == OP_EMPTY || op == OP_RESPONSE) begin
            if (ring_out_data !== ring_sent.data)
              fail($sformatf("ring frame %012x left as %012x, expected unchanged", ring_sent.data, ring_out_data));
          end else if (hop != 0) begin
            if (ring_out_data !== {op, hop - 6'd1, ring_sent.data[39:0]})
              fail($sformatf("ring frame %012x left as %012x, expected the hop count one lower", ring_sent.data, ring_out_data));
          end else begin
            ring_responses_checked++;
            if (ring_out_data[47:32] !== {OP_RESPONSE, 6'd0, ring_sent.data[39:32]} || $isunknown(ring_out_data))
              fail($sformatf("ring request %012x answered with %012x", ring_sent.data, ring_out_data));
            track_rejected(ring_sent.data, ring_out_data, taken_edge);
          end
        end
      end else if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end
      if (ring_sent.valid) ring_answers.push_back(answer);
    end

    // drive the next frame
    if (ring_queue.size() != 0 && ring_queue[0].at_edge <= ring_edge + 1) begin
      ring_sent = ring_queue.pop_front();
    end else begin
      ring_sent.valid = 0;
      ring_sent.data = {ready_rng.next(), ready_rng.next()} >> 16;
    end
    ring_sent_pending = 1;
    ring_in_valid = ring_sent.valid;
    ring_in_data = ring_sent.data;
  end

  // STATUS.rejected is set by a busy CMD write and cleared by a STATUS write
  // with bit 3 at 1. Every STATUS read is checked against it.
  function automatic void track_rejected(bit [47:0] request, bit [47:0] response, longint edge_number);
    bit [7:0] address;
    address = request[39:32];
    if (request[47:46] == OP_READ && address == ADDR_STATUS && response[3] !== rejected_expected)
      fail($sformatf("STATUS reads %08x at ring edge %0d, expected rejected %0b", response[31:0], edge_number,
                     rejected_expected));
    if (request[47:46] == OP_WRITE && address == ADDR_CMD && response[31:0] == 32'(STATUS_BUSY))
      rejected_expected = 1;
    if (request[47:46] == OP_WRITE && address == ADDR_STATUS && request[3])
      rejected_expected = 0;
  endfunction

  // one frame, answered one ring cycle later
  task automatic ring_transfer(bit [47:0] frame, longint at_edge, output ring_answer_t answer);
    ring_frame_t entry;
    entry.valid = 1;
    entry.data = frame;
    entry.at_edge = at_edge;
    ring_queue.push_back(entry);
    while (ring_answers.size() == 0) @(posedge clk_ring);
    answer = ring_answers.pop_front();
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    ring_answer_t answer;
    ring_transfer({OP_READ, 6'd0, address, rng.next()}, 0, answer);
    if (!answer.taken) fail($sformatf("read of register %02x was not answered", address));
    value = answer.frame[31:0];
  endtask

  // A HYST write may reach the core as soon as the frame is taken, and must
  // have reached it 12 ring cycles after the response leaves.
  task automatic reg_write(bit [7:0] address, bit [31:0] value, output int status);
    ring_answer_t answer;
    if (address == ADDR_HYST) hyst_allowed_b = int'(value[11:0]);
    ring_transfer({OP_WRITE, 6'd0, address, value}, 0, answer);
    if (!answer.taken) fail($sformatf("write of register %02x was not answered", address));
    status = int'(answer.frame[31:0]);
    if (address == ADDR_HYST) begin
      if (status == STATUS_EXECUTED) settle_hyst(int'(value[11:0]), answer.edge_number + 12);
      else fail($sformatf("HYST write answered %0d", status));
    end
  endtask

  task automatic settle_hyst(int value, longint settle_edge);
    hyst_ring = value;
    fork
      begin
        while (ring_edge < settle_edge) @(negedge clk_ring);
        hyst_allowed_a = value;
        hyst_allowed_b = value;
      end
    join_none
  endtask

  task automatic set_hyst(int value);
    int status;
    reg_write(ADDR_HYST, value, status);
    repeat (13) @(negedge clk_ring);
  endtask

  task automatic command(int code, output int status);
    reg_write(ADDR_CMD, code, status);
    if (status == STATUS_EXECUTED && code == CMD_START_READOUT) begin
      readouts_requested++;
      readout_generation.push_back(clear_generation);
    end
    if (status == STATUS_EXECUTED && code == CMD_CLEAR_STATS) clear_generation++;
  endtask

  task automatic wait_not_pending();
    bit [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      tries++;
    end while (value[1] && tries < 400);
    if (value[1]) fail("command still pending after 400 ring reads");
  endtask

  // retried while busy, then waited for until the core has taken it
  task automatic command_wait(int code);
    int status;
    int tries;
    tries = 0;
    do begin
      command(code, status);
      tries++;
    end while (status == STATUS_BUSY && tries < 400);
    if (status != STATUS_EXECUTED) fail($sformatf("command %0d answered %0d", code, status));
    wait_not_pending();
  endtask

  // RESETS
  task automatic start_core_epoch();
    core_quiet = 1;
    record_count = 0;
    readout_count = 0;
    entries.delete();
    next_seq = 0;
    arrival_order.delete();
    record_edges.delete();
    stream.delete();
    clear_mark = 0;
    stream_exact = 1;
    snapshots.delete();
    readouts_requested = 0;
    clear_generation = 0;
    readout_generation.delete();
    records_received = 0;
    drops_received = 0;
    drops_lost = 0;
    not_ready_received = 0;
    not_ready_lost = 0;
    overruns_received = 0;
    last_complete_seq = -1;
  endtask

  // The 17th ring edge after the rise is the first that lies 16 whole ring
  // cycles after it.
  task automatic end_config_wait(int epoch, longint settle_edge);
    fork
      begin
        while (ring_edge < settle_edge) @(negedge clk_ring);
        if (epoch == config_epoch) config_wait = 0;
      end
    join_none
  endtask

  task automatic core_reset_rise();
    rst_core_n = 1;
    core_rise_edge = core_edge;
    core_in_reset = 0;
    idle_count = 1000000;
    ready_edge = core_rise_edge + 72;
    config_wait = 1;
    config_epoch++;
    end_config_wait(config_epoch, ring_edge + 17);
    // a dropped record may state the reset value until the ring's value has crossed
    hyst_allowed_a = HYST_RESET;
    hyst_allowed_b = hyst_ring;
    settle_hyst(hyst_ring, ring_edge + 17);
    repeat (3) @(negedge clk_core);
    core_quiet = 0;
    core_monitor_on = 1;
  endtask

  // the pin falls between edges; outputs are judged from the third edge on
  task automatic core_reset_fall();
    @(negedge clk_core);
    rst_core_n = 0;
    core_monitor_on = 0;
    core_in_reset = 1;
    config_wait = 1;
    config_epoch++;
    open_entry = no_entry;
    hyst_allowed_a = HYST_RESET;
    hyst_allowed_b = hyst_ring;
    repeat (3) @(negedge clk_core);
    start_core_epoch();
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_fall();
    repeat (low_cycles - 3) @(negedge clk_core);
    core_reset_rise();
  endtask

  // both resets from time 0; outputs are judged from the third edge on
  task automatic power_on();
    rst_core_n = 0;
    rst_ring_n = 0;
    sample_valid = 0;
    sample_first = 0;
    sample_data = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    result_ready = 0;
    readout_ready = 0;
    while (core_edge < 3) @(negedge clk_core);
    start_core_epoch();
    repeat (6) @(negedge clk_ring);
    rst_ring_n = 1;
    ring_rise_edge = ring_edge;
    ring_in_reset = 0;
    repeat (5) @(negedge clk_core);
    core_reset_rise();
    repeat (80) @(negedge clk_core);
    repeat (4) @(negedge clk_ring);
    while (config_wait) @(negedge clk_core);
  endtask

  // DRAIN AND CHECK
  function automatic bit all_received();
    foreach (entries[s])
      if (!entries[s].received && (entries[s].may_drop || entries[s].beats == SEGMENT_BEATS)) return 0;
    return 1;
  endfunction

  task automatic wait_records(int limit);
    int waited;
    waited = 0;
    while (!all_received() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!all_received())
      foreach (entries[s])
        if (!entries[s].received) fail($sformatf("no record for sequence number %0d after %0d cycles", s, limit));
  endtask

  task automatic wait_readouts(int count);
    int waited;
    waited = 0;
    while (snapshots.size() < count && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (snapshots.size() < count) fail($sformatf("readout %0d did not arrive", count));
  endtask

  function automatic void model_stats(pme_ref_stats stats);
    stats.clear();
    for (int i = clear_mark; i < stream.size(); i++) stats.add(stream[i].unit, stream[i].value);
  endfunction

  function automatic void compare_snapshot(int index, pme_ref_stats stats, string label);
    for (int w = 0; w < READOUT_WORDS; w++)
      if (snapshots[index][w] != stats.word(w / 5, w % 5))
        fail($sformatf("%s: readout word %0d (unit %0d) is %016x, model %016x", label, w, w / 5,
                       snapshots[index][w], stats.word(w / 5, w % 5)));
  endfunction

  // statistics of every measurement since the last clear, with no measurement in flight
  task automatic readout_exact(string label);
    pme_ref_stats stats;
    int index;
    stats = new();
    index = snapshots.size();
    if (!stream_exact) fail("bench: exact readout requested after an overrun");
    command_wait(CMD_START_READOUT);
    wait_readouts(index + 1);
    model_stats(stats);
    if (snapshots.size() > index) compare_snapshot(index, stats, label);
  endtask

  task automatic clear_exact();
    command_wait(CMD_CLEAR_STATS);
    clear_mark = stream.size();
    stream_exact = 1;
  endtask

  task automatic check_counter(bit [7:0] address, string name, int expected);
    bit [31:0] value;
    reg_read(address, value);
    if (value != 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // DROPS leaves out NOT_READY drops, whether their record arrived or was lost
  function automatic int counted_drops();
    return drops_received + drops_lost - not_ready_received - not_ready_lost;
  endfunction

  // the counters reach the ring within 16 ring cycles
  task automatic check_counters(int lost, string label = "");
    string prefix;
    prefix = (label == "") ? "" : {label, ": "};
    repeat (20) @(negedge clk_ring);
    check_counter(ADDR_SEGMENTS, {prefix, "SEGMENTS"}, records_received);
    check_counter(ADDR_DROPS, {prefix, "DROPS"}, counted_drops());
    check_counter(ADDR_OVERRUNS, {prefix, "OVERRUNS"}, overruns_received);
    check_counter(ADDR_LOST_RECORDS, {prefix, "LOST_RECORDS"}, lost);
  endtask

  // A complete reread must end before the marker two segments later is accepted.
  // One that overruns stops one cycle after that acceptance.
  function automatic int check_deadlines();
    int least;
    least = 1000000;
    foreach (entries[s]) begin
      record_entry entry;
      longint finish;
      longint deadline;
      entry = entries[s];
      if (!entry.complete || !entries.exists(s + 2)) continue;
      if (!entries[s + 1].complete || !entries[s + 2].complete) continue;
      finish = entry.accept_edge + entry.reread;
      deadline = entries[s + 2].accept_edge;
      if (entry.overrun ? finish > deadline + 1 : finish >= deadline)
        fail($sformatf("reread of %0d ends at edge %0d, its deadline is edge %0d", s, finish, deadline));
      if (deadline - finish < least) least = int'(deadline - finish);
    end
    return least;
  endfunction

  task automatic end_run(int lost);
    wait_records(3000);
    void'(check_deadlines());
    check_counters(lost);
    if (snapshots.size() != readouts_requested)
      fail($sformatf("%0d readouts executed, %0d arrived", readouts_requested, snapshots.size()));
    finish_bench();
  endtask

  // STIMULUS
  // the next beat is taken at edge_number; call only at a falling edge
  task automatic idle_until(longint edge_number);
    while (core_edge + 2 < edge_number) drive_idle(1);
  endtask

  // mixed waveforms at most six crossings a beat and 1,024 a segment at the reset value of HYST
  function automatic pme_ref_segment mixed_wave(int kind);
    pme_ref_segment segment;
    int phase;
    segment = new();
    phase = rng.range(0, 499);
    case (kind % 8)
      0: segment.set_sine(2048.0, 1800.0, 64.7, real'(phase), 6, rng);
      1: segment.set_square(800, 3300, 12, phase, 0.0, 1.0);
      2: segment.set_square(1000, 3000, 100, phase, 150.0, 6.0);
      3: segment.set_ramp(300, 3800, 256, phase);
      4: segment.set_triangle(500, 3500, 90, phase);
      5: segment.set_pulses(400, 3600, 5, 41, phase);
      6: segment.set_sine(1500.0, 600.0, 173.3, real'(phase), 10, rng);
      default: random_levels(segment);
    endcase
    return segment;
  endfunction

  // random two-level signal with runs of 6 to 40 samples and small noise
  function automatic void random_levels(pme_ref_segment segment);
    int run;
    bit upper;
    run = 0;
    upper = 0;
    foreach (segment.sample[n]) begin
      if (run == 0) begin
        run = rng.range(6, 40);
        upper = !upper;
      end
      run--;
      segment.sample[n] = 12'((upper ? 3200 : 900) + rng.range(-8, 8));
    end
  endfunction

  function automatic void check_legal_load(pme_ref_segment segment, string label);
    segment.measure(HYST_RESET);
    if (segment.crossings > 1024 || segment.busiest_beat > 6)
      fail($sformatf("bench: %s has %0d crossings, %0d in one beat", label, segment.crossings, segment.busiest_beat));
  endfunction

  function automatic void print_interval(string figure);
    real interval;
    int count;
    count = record_edges.size();
    if (count < 2) begin
      fail("fewer than two records for the interval figure");
      return;
    end
    interval = real'(record_edges[count - 1] - record_edges[0]) / real'(count - 1);
    $display("FIGURE %s %0.2f", figure, interval);
  endfunction

  // RUN 1: WORKLOAD
  task automatic run_workload();
    pme_ref_segment first;
    pme_ref_segment segment;
    int slack;
    first = mixed_wave(0);
    check_legal_load(first, "workload segment 0");
    result_ready_percent = 97;
    for (int k = 0; k < 32; k++) begin
      if (k == 0 || k == 31) segment = first;
      else begin
        segment = mixed_wave(k);
        check_legal_load(segment, $sformatf("workload segment %0d", k));
      end
      send_segment(segment, 96, 0);
    end
    wait_records(3000);
    print_interval("segment_interval");
    slack = check_deadlines();
    $display("FIGURE reread_slack %0d", slack);
    readout_exact("workload readout");
    end_run(0);
  endtask

  // RUN 2: FLAT
  task automatic run_flat();
    int codes [] = '{0, 2047, 2048, 4095, 15, 16, 4080, 4079, 2032, 2063, 1000, 3000, 8, 4088,
                     255, 256, 3839, 3840, 2047, 0, 4095, 1234, 2900, 2048};
    pme_ref_segment segment;
    int slack;
    foreach (codes[k]) begin
      segment = new();
      segment.set_flat(codes[k]);
      send_segment(segment, 96, 0);
    end
    wait_records(3000);
    print_interval("flat_segment_interval");
    slack = check_deadlines();
    $display("FIGURE reread_slack %0d", slack);
    readout_exact("flat readout");
    end_run(0);
  endtask

  // RUN 3: EDGE CASES
  bit [127:0] golden_samples [0:256 * 64 - 1];
  bit [15:0] golden_config [0:64];
  bit [63:0] golden_expect [0:33 * 64 - 1];

  // segments of a case folder, named with its trailing slash
  function automatic int load_cases(string folder);
    int segments;
    foreach (golden_config[k]) golden_config[k] = '0;
    $readmemh({folder, "config.hex"}, golden_config);
    $readmemh({folder, "samples.hex"}, golden_samples);
    $readmemh({folder, "expect.hex"}, golden_expect);
    segments = 0;
    while (segments < 64 && golden_config[segments][15]) segments++;
    if (segments == 0) fail($sformatf("no golden cases in %s", folder));
    return segments;
  endfunction

  // golden segment k at the hysteresis in force
  task automatic measure_case(int k, string label);
    pme_ref_segment segment;
    pme_ref_stats stats;
    record_entry entry;
    bit [63:0] dut_word;
    bit [63:0] model_word;
    bit [63:0] golden_word;
    int seq;
    clear_exact();
    segment = new();
    for (int n = 0; n < SEGMENT_SAMPLES; n++) segment.sample[n] = golden_samples[256 * k + n / 8][16 * (n % 8) +: 12];
    seq = next_seq;
    send_segment(segment, 96, 0);
    wait_records(3000);
    if (!entries.exists(seq) || !entries[seq].complete) begin
      fail($sformatf("%s gave no complete record", label));
      return;
    end
    entry = entries[seq];

    // The SV model takes the golden hysteresis, not the one the record states,
    // so a wrong HYST shows as DUT errors alone.
    entry.segment.measure(int'(golden_config[k][11:0]));

    // record against both models
    for (int w = 0; w < 3; w++) begin
      dut_word = entry.words[w];
      if (w == 0) dut_word[63:48] = '0;
      if (w == 2) dut_word[47:32] = '0;
      model_word = entry.segment.record_word(w, 0, 0, entry.segment.crossings, 0);
      golden_word = golden_expect[33 * k + w];
      if (model_word != golden_word)
        fail($sformatf("%s: record word %0d of the SV model %016x, golden %016x", label, w, model_word, golden_word));
      if (dut_word != golden_word)
        fail($sformatf("%s: record word %0d of the DUT %016x, golden %016x", label, w, dut_word, golden_word));
    end

    // statistics of this segment alone against both models
    readout_exact(label);
    stats = new();
    stats.add_prefix(entry.segment, entry.segment.crossings);
    for (int w = 0; w < READOUT_WORDS; w++) begin
      golden_word = golden_expect[33 * k + 3 + w];
      if (stats.word(w / 5, w % 5) != golden_word)
        fail($sformatf("%s: readout word %0d of the SV model %016x, golden %016x", label, w,
                       stats.word(w / 5, w % 5), golden_word));
      if (snapshots.size() != 0 && snapshots[snapshots.size() - 1][w] != golden_word)
        fail($sformatf("%s: readout word %0d of the DUT %016x, golden %016x", label, w,
                       snapshots[snapshots.size() - 1][w], golden_word));
    end
  endtask

  task automatic run_edge();
    int segments;
    int hyst;
    segments = load_cases("tests/cases/edge/");
    $display("edge cases: %0d segments", segments);
    hyst = HYST_RESET;
    for (int k = 0; k < segments; k++) begin
      if (int'(golden_config[k][11:0]) != hyst) begin
        hyst = int'(golden_config[k][11:0]);
        set_hyst(hyst);
      end
      measure_case(k, $sformatf("edge case %0d", k));
    end
    end_run(0);
  endtask

  // RUN 4: OVERLOAD
  // The snapshot after an overload segment must hold exactly the measurements
  // of its first crossings, for some count no larger than the record's. A
  // crossing that forms no measurement makes several counts match.
  task automatic check_prefix(record_entry entry, string label);
    pme_ref_stats stats;
    bit match;
    int lowest;
    int highest;
    int next;
    stats = new();
    lowest = -1;
    highest = -1;
    next = 0;
    for (int m = 0; m <= entry.segment.crossings; m++) begin
      while (next < entry.segment.measurements.size() && entry.segment.measurements[next].source < m) begin
        stats.add(entry.segment.measurements[next].unit, entry.segment.measurements[next].value);
        next++;
      end
      match = 1;
      for (int w = 0; w < READOUT_WORDS && match; w++)
        if (snapshots[snapshots.size() - 1][w] != stats.word(w / 5, w % 5)) match = 0;
      if (match) begin
        if (lowest < 0) lowest = m;
        highest = m;
      end
    end
    if (lowest < 0) fail($sformatf("%s: statistics match no prefix of the model's crossings", label));
    else if (!entry.overrun && highest != entry.segment.crossings)
      fail($sformatf("%s: statistics hold %0d to %0d of %0d crossings without OVERRUN", label, lowest, highest,
                     entry.segment.crossings));
    else if (lowest > entry.crossings)
      fail($sformatf("%s: statistics hold %0d crossings, the record counts %0d", label, lowest, entry.crossings));
    else
      $display("%s: %0d of %0d crossings counted, %0d to %0d measured, overrun %0b", label, entry.crossings,
               entry.segment.crossings, lowest, highest, entry.overrun);
  endtask

  task automatic run_overload();
    pme_ref_segment flat;
    flat = new();
    flat.set_flat(2500);
    set_hyst(0);
    for (int group = 0; group < 8; group++) begin
      pme_ref_segment heavy;
      pme_ref_segment second;
      int seq;
      heavy = new();
      second = null;
      case (group)
        0: heavy.set_square(0, 4095, 2, 0, 0.0, 1.0);
        1: heavy.set_square(0, 4095, 4, 1, 0.0, 1.0);
        2: heavy.set_square(0, 4095, 8, 3, 0.0, 1.0);
        3: heavy.set_noise(0, 4095, rng);
        4: heavy.set_square(500, 3500, 12, 5, 0.0, 1.0);
        5: heavy.set_sine(2048.0, 1900.0, 37.3, 0.0, 0, rng);
        6: heavy.set_noise(1200, 2900, rng);
        default: begin
          heavy.set_square(0, 4095, 4, 0, 0.0, 1.0);
          second = new();
          second.set_noise(0, 4095, rng);
        end
      endcase
      heavy.measure(0);
      allow_overrun = heavy.busiest_beat > 6 || heavy.crossings > 1024;
      clear_exact();
      seq = next_seq;
      send_segment(heavy, 96, 0);
      if (second != null) send_segment(second, 96, 0);
      allow_overrun = 0;
      send_segment(flat, 96, 0);
      send_segment(flat, 96, 0);
      wait_records(6000);
      command_wait(CMD_START_READOUT);
      wait_readouts(readouts_requested);
      if (second == null && entries.exists(seq) && entries[seq].complete)
        check_prefix(entries[seq], $sformatf("overload group %0d", group));
    end
    end_run(0);
  endtask

  // RUN 5: FRAMING
  // 1,000 samples on each of two bins and three on every edge between them
  function automatic pme_ref_segment two_bin_wave(int low_bin, int high_bin);
    pme_ref_segment segment;
    int low;
    int high;
    segment = new();
    low = 16 * low_bin + 8;
    high = 16 * high_bin + 8;
    foreach (segment.sample[n]) begin
      int position;
      int low_run;
      position = n % 128;
      low_run = (n < 1024) ? 63 : 62;
      if (position < low_run) segment.sample[n] = 12'(low);
      else if (position == low_run) segment.sample[n] = 12'(low + (high - low) * 55 / 100);
      else if (position < 126) segment.sample[n] = 12'(high);
      else if (position == 126) segment.sample[n] = 12'(low + (high - low) * 80 / 100);
      else segment.sample[n] = 12'(low + (high - low) * 30 / 100);
    end
    return segment;
  endfunction

  // Bins 0 to 3 hold one sample fewer than the base bin 5, so a single stale
  // count in the lowest bank word moves the base level.
  function automatic pme_ref_segment near_tie_wave();
    pme_ref_segment segment;
    int low [5] = '{8, 24, 40, 56, 88};
    segment = new();
    foreach (segment.sample[n]) begin
      int position;
      position = n % 64;
      segment.sample[n] = (position < 60) ? 12'(low[position % 5]) : 12'd2888;
    end
    for (int k = 0; k < 4; k++) segment.sample[k] = 12'd168;
    return segment;
  endfunction

  // 200 beats in bins 0 to 3, every lane moving through the four bins
  function automatic pme_ref_segment lowest_word_wave();
    pme_ref_segment segment;
    segment = new();
    foreach (segment.sample[n]) segment.sample[n] = 12'(16 * ((n / 8 + n % 8) % 4) + (5 * n) % 16);
    return segment;
  endfunction

  task automatic read_drops(output int value);
    bit [31:0] word;
    repeat (20) @(negedge clk_ring);
    reg_read(ADDR_DROPS, word);
    value = int'(word);
  endtask

  function automatic void expect_drop(int seq, int flag, string label);
    if (!entries.exists(seq) || !entries[seq].received)
      fail($sformatf("%s: no record for sequence number %0d", label, seq));
    else if (entries[seq].words[0][47:32] != 16'(1 << flag))
      fail($sformatf("%s: record %0d has flags %05b, expected %05b", label, seq, entries[seq].words[0][36:32],
                     5'(1 << flag)));
  endfunction

  function automatic void expect_levels(int seq, int base_bin, int top_bin, string label);
    if (!entries.exists(seq) || !entries[seq].complete) begin
      fail($sformatf("%s: no complete record for sequence number %0d", label, seq));
      return;
    end
    if (entries[seq].words[0][15:0] != 16'(256 * base_bin + 128) || entries[seq].words[0][31:16] != 16'(256 * top_bin + 128))
      fail($sformatf("%s: record %0d gives B = %0d and T = %0d, expected %0d and %0d", label, seq,
                     entries[seq].words[0][15:0], entries[seq].words[0][31:16], 256 * base_bin + 128, 256 * top_bin + 128));
  endfunction

  // A segment P cut after 200 beats, the marker Q that cuts it, and a clean
  // segment R that must hold no count of P
  task automatic cut_and_measure(pme_ref_segment cut, pme_ref_segment after, int idle_before_cut, int cutter_beats,
                                 int cutter_flag, int base_bin, int top_bin, string label);
    int seq;
    int drops_before;
    int drops_after;
    int drops_expected;
    after.measure(HYST_RESET);
    if (after.base_bin != base_bin || after.top_bin != top_bin)
      fail($sformatf("bench: %s: the clean segment has bins %0d and %0d", label, after.base_bin, after.top_bin));
    read_drops(drops_before);

    seq = next_seq;
    send_partial(cut, 200, idle_before_cut);
    send_partial(after, cutter_beats, 96);
    send_segment(after, 96, 0);
    wait_records(3000);

    expect_drop(seq, FLAG_SHORT, {label, ", cut segment"});
    expect_drop(seq + 1, cutter_flag, {label, ", cutting marker"});
    expect_levels(seq + 2, base_bin, top_bin, {label, ", next segment"});
    read_drops(drops_after);
    drops_expected = (cutter_flag == FLAG_NOT_READY) ? 1 : 2;
    if (drops_after - drops_before != drops_expected)
      fail($sformatf("%s: DROPS rose by %0d, expected %0d", label, drops_after - drops_before, drops_expected));
  endtask

  task automatic run_framing();
    pme_ref_segment wave [14];
    foreach (wave[k]) begin
      wave[k] = new();
      wave[k].set_sine(2000.0, 1500.0, 50.0 + 7.3 * k, real'(k), 4, rng);
    end
    send_segment(wave[0], 96, 10);
    send_segment(wave[1], 95, 0);
    send_segment(wave[2], 96, 0);
    send_segment(wave[3], 0, 5);
    send_stray(20, 96);
    send_segment(wave[4], 96, 0);
    send_partial(wave[5], 100, 96);
    send_segment(wave[6], 96, 0);
    send_segment(wave[7], 96, 0);
    send_partial(wave[8], 50, 30);
    send_segment(wave[9], 96, 0);
    send_segment(wave[10], 96, 0);
    send_stray(1, 95);
    send_segment(wave[11], 96, 0);
    send_stray(1, 96);
    send_segment(wave[12], 96, 20);
    send_segment(wave[13], 200, 0);
    wait_records(3000);

    // P in bin 40 and Q after 150 idle cycles, so Q meets the gap rule but finds the banks dirty
    begin
      pme_ref_segment interrupted;
      interrupted = new();
      foreach (interrupted.sample[n]) interrupted.sample[n] = 12'(640 + (7 * n) % 16);
      cut_and_measure(interrupted, two_bin_wave(20, 200), 150, 256, FLAG_NOT_READY, 20, 200, "interrupted segment");
    end

    // P in the lowest bank word and Q in the next cycle, while the last counts of P are in flight
    cut_and_measure(lowest_word_wave(), near_tie_wave(), 0, 1, FLAG_GAP, 5, 180, "cut with counts in flight");

    $display("framing: %0d records, %0d dropped", records_received, drops_received);
    readout_exact("framing readout");
    end_run(0);
  endtask

  // RUN 6: BACKPRESSURE
  // Records leave in the order in which their segments end. A dropped segment
  // ends at its marker or at the marker that cuts it, a complete one when its
  // reread ends. A lost complete record is placed at the earliest end that its
  // reread allows, 256 beats and then 256 reread cycles after its marker.
  function automatic longint segment_end(record_entry entry);
    if (entry.complete) return entry.accept_edge + longint'(entry.reread);
    if (!entry.may_complete) return entry.end_edge;
    return entry.accept_edge + 511;
  endfunction

  // Arrival order, LOST flags and losses of the records from sequence number
  // first on. Lost records are counted, and lost complete segments join the
  // measurement stream.
  function automatic void check_lost_records(int first, bit from_empty, string label, inout int lost);
    int order [$];
    int expected [$];
    int arrived [$];
    bit pending;

    // end order, ties in sequence order
    for (int s = first; s < next_seq; s++) begin
      int position;
      position = order.size();
      while (position > 0 && segment_end(entries[order[position - 1]]) > segment_end(entries[s])) position--;
      order.insert(position, s);
    end
    foreach (order[i]) if (entries[order[i]].received) expected.push_back(order[i]);
    foreach (arrival_order[i]) if (arrival_order[i] >= first) arrived.push_back(arrival_order[i]);
    foreach (arrived[i])
      if (arrived[i] != expected[i]) begin
        fail($sformatf("%s: record %0d arrived in place of record %0d", label, arrived[i], expected[i]));
        break;
      end

    // The buffer was empty, so the first four records written must fit.
    if (from_empty)
      for (int i = 0; i < 4 && i < order.size(); i++)
        if (!entries[order[i]].received)
          fail($sformatf("%s: record %0d lost although the buffer holds four", label, order[i]));

    pending = 0;
    foreach (order[i]) begin
      record_entry entry;
      entry = entries[order[i]];
      if (entry.received) begin
        if (entry.lost_flag != pending)
          fail($sformatf("%s: record %0d has LOST %0b, expected %0b", label, entry.seq, entry.lost_flag, pending));
        pending = 0;
      end else begin
        pending = 1;
        lost++;
        entry.lost = 1;
        entry.received = 1;
        if (entry.may_complete) begin
          entry.segment.measure(entry.hyst_a);
          foreach (entry.segment.measurements[m]) stream.push_back(entry.segment.measurements[m]);
        end else begin
          drops_lost++;
          if (entry.drop_flag == FLAG_NOT_READY) not_ready_lost++;
        end
      end
    end
  endfunction

  // A clean segment, then sample_first held at 1 for a number of beats while
  // its reread runs, then clean segments at the marker spacing, or 96 idle
  // cycles after a burst longer than a segment. With stall set, result_ready
  // stays 0 from the burst until the next segment is half captured.
  task automatic marker_burst(int markers, bit stall, string label, inout int lost);
    int first;
    int lost_before;
    int received_before;
    int drops_predicted;
    int waited;
    wait_records(6000);
    clear_exact();
    first = next_seq;
    lost_before = lost;
    received_before = records_received;
    send_segment(mixed_wave(0), 96, 0);
    if (stall) result_hold = 1;
    repeat (markers) drive_beat(1, 1, {rng.next(), rng.next(), rng.next(), rng.next()});
    drive_idle((markers < SEGMENT_BEATS) ? 352 - markers : 96);
    fork
      for (int k = 0; k < 3; k++) send_segment(mixed_wave(k), 96, 0);
      if (stall) begin
        repeat (128) @(negedge clk_core);
        result_hold = 0;
      end
    join
    waited = 0;
    while (!entries[next_seq - 1].received && waited < 3000) begin
      @(negedge clk_core);
      waited++;
    end
    drive_idle(100);
    if (record_count != 0) fail($sformatf("%s: the stream stopped %0d words into a record", label, record_count));

    drops_predicted = 0;
    for (int s = first; s < next_seq; s++) if (!entries[s].may_complete) drops_predicted++;
    if (drops_predicted != markers)
      fail($sformatf("bench: %s: %0d of %0d markers framed as dropped", label, drops_predicted, markers));

    check_lost_records(first, 1, label, lost);
    $display("%s: %0d records received, %0d lost", label, records_received - received_before, lost - lost_before);
    if (lost == lost_before) fail($sformatf("%s: %0d markers on consecutive beats lost no record", label, markers));
    if (stall && !entries[first].lost)
      fail($sformatf("%s: the record of complete segment %0d found room in a full buffer", label, first));
    for (int s = first; s < next_seq; s++)
      if (entries[s].may_complete && !entries[s].complete && !entries[s].lost)
        fail($sformatf("%s: segment %0d gave no complete record", label, s));
    readout_exact(label);
    check_counters(lost, label);
  endtask

  task automatic run_backpressure();
    int first_stalled;
    int previous;
    int lost;
    result_ready_percent = 45;
    readout_ready_percent = 35;
    for (int k = 0; k < 10; k++) send_segment(mixed_wave(k), 96, 0);
    wait_records(6000);
    readout_exact("readout under stalls");

    // a long stall fills the four-record buffer
    result_ready_percent = 100;
    allow_lost = 1;
    first_stalled = next_seq;
    result_hold = 1;
    for (int k = 0; k < 9; k++) send_segment(mixed_wave(k), 96, 0);
    drive_idle(700);
    result_hold = 0;
    for (int k = 0; k < 3; k++) send_segment(mixed_wave(k), 96, 0);
    drive_idle(1500);

    for (int s = first_stalled; s < first_stalled + 4; s++)
      if (!entries[s].received) fail($sformatf("record %0d lost although the buffer holds four", s));
    lost = 0;
    previous = first_stalled - 1;
    foreach (arrival_order[i]) begin
      int seq;
      bit gap;
      seq = arrival_order[i];
      if (seq < first_stalled) continue;
      gap = 0;
      for (int s = previous + 1; s < seq; s++) if (!entries[s].received) gap = 1;
      if (entries[seq].lost_flag != gap)
        fail($sformatf("record %0d has LOST %0b, expected %0b", seq, entries[seq].lost_flag, gap));
      previous = seq;
    end

    // lost records still measured, so their measurements join the model's stream
    for (int s = first_stalled; s < next_seq; s++)
      if (!entries[s].received) begin
        pme_ref_segment segment;
        lost++;
        entries[s].received = 1;
        segment = entries[s].segment;
        segment.measure(entries[s].hyst_a);
        foreach (segment.measurements[i]) stream.push_back(segment.measurements[i]);
      end
    $display("backpressure: %0d records lost in the long stall", lost);
    if (lost == 0) fail("the long result stall lost no record");
    readout_exact("readout after lost records");

    for (int stall = 0; stall < 2; stall++)
      marker_burst(40, stall[0], stall[0] ? "marker burst under a stall" : "marker burst", lost);

    // SEGMENTS past bit 13
    // About one record in three beats is written during the burst, so 27,000
    // markers take the counter some 10% past 8,192.
    marker_burst(27000, 0, "long marker burst", lost);
    if (records_received <= 8192)
      fail($sformatf("bench: long marker burst leaves %0d records, SEGMENTS bit 13 is never set", records_received));
    $display("long marker burst: %0d records received in the run, %0d dropped, %0d lost, at %0.1f us", records_received,
             drops_received + drops_lost, lost, $realtime / 1000.0);
    end_run(lost);
  endtask

  // RUN 7: RING
  task automatic expect_status(int status, int expected, string what);
    if (status != expected) fail($sformatf("%s answered %0d, expected %0d", what, status, expected));
  endtask

  task automatic expect_value(bit [31:0] value, bit [31:0] expected, string what);
    if (value != expected) fail($sformatf("%s reads %08x, expected %08x", what, value, expected));
  endtask

  // frames for consecutive ring edges, answers in order
  task automatic ring_burst(bit [47:0] frames [], output ring_answer_t answers []);
    longint base;
    ring_frame_t entry;
    base = ring_edge + 3;
    answers = new[frames.size()];
    foreach (frames[i]) begin
      entry.valid = 1;
      entry.data = frames[i];
      entry.at_edge = base + i;
      ring_queue.push_back(entry);
    end
    foreach (answers[i]) begin
      while (ring_answers.size() == 0) @(posedge clk_ring);
      answers[i] = ring_answers.pop_front();
    end
  endtask

  task automatic run_ring();
    bit [31:0] value;
    int status;
    ring_answer_t answer;
    ring_answer_t answers [];
    bit [47:0] frames [];
    bit [7:0] unmapped [] = '{8'h08, 8'h09, 8'h3F, 8'h80, 8'hFF};
    bit [7:0] read_only [] = '{ADDR_ID, ADDR_SEGMENTS, ADDR_DROPS, ADDR_OVERRUNS, ADDR_LOST_RECORDS};
    longint start;
    int values [] = '{40, 8, 64, 0, 24, 16, 48, 4};
    int offsets [] = '{0, -3, 150, 2, -40, 200, 5, 90};
    bit [31:0] keeping [3] = '{32'h0, STATUS_BIT_ABORTED, ~STATUS_BIT_REJECTED};

    // identity, pass-through and answers
    reg_read(ADDR_ID, value);
    expect_value(value, ID_VALUE, "ID");
    for (int hop = 1; hop <= 3; hop++) begin
      ring_transfer({OP_READ, 6'(hop), ADDR_ID, rng.next()}, 0, answer);
      ring_transfer({OP_WRITE, 6'(hop), ADDR_HYST, 32'd99}, 0, answer);
      ring_transfer({OP_WRITE, 6'(hop), ADDR_CMD, 32'(CMD_START_READOUT)}, 0, answer);
    end
    ring_transfer({OP_READ, 6'd63, ADDR_STATUS, rng.next()}, 0, answer);
    ring_transfer({OP_EMPTY, 6'd0, ADDR_HYST, rng.next()}, 0, answer);
    ring_transfer({OP_EMPTY, 6'd7, ADDR_CMD, rng.next()}, 0, answer);
    ring_transfer({OP_RESPONSE, 6'd0, ADDR_HYST, rng.next()}, 0, answer);
    ring_transfer({OP_RESPONSE, 6'd2, ADDR_ID, rng.next()}, 0, answer);
    reg_read(ADDR_HYST, value);
    expect_value(value, 32'(HYST_RESET), "HYST after writes for other nodes");
    reg_read(ADDR_CMD, value);
    expect_value(value, 0, "CMD with no command pending");
    reg_read(ADDR_STATUS, value);
    expect_value(value, 32'h1, "STATUS");

    // back-to-back frames
    frames = '{{OP_READ, 6'd0, ADDR_ID, 32'h0}, {OP_READ, 6'd2, ADDR_ID, 32'h5}, {OP_EMPTY, 6'd0, 8'h11, 32'h1234},
               {OP_READ, 6'd0, ADDR_HYST, 32'h0}, {OP_RESPONSE, 6'd0, ADDR_ID, 32'h7}, {OP_READ, 6'd0, 8'h40, 32'h9},
               {OP_WRITE, 6'd1, ADDR_HYST, 32'h3}, {OP_READ, 6'd0, ADDR_ID, 32'h0}};
    ring_burst(frames, answers);
    expect_value(answers[0].frame[31:0], ID_VALUE, "ID in a burst");
    expect_value(answers[3].frame[31:0], 32'(HYST_RESET), "HYST in a burst");
    expect_value(answers[5].frame[31:0], 0, "unmapped address in a burst");
    expect_value(answers[7].frame[31:0], ID_VALUE, "ID at the end of a burst");

    // unmapped, read-only and unknown commands
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      expect_value(value, 0, $sformatf("unmapped address %02x", unmapped[i]));
      reg_write(unmapped[i], rng.next(), status);
      expect_status(status, STATUS_REFUSED, $sformatf("write to unmapped address %02x", unmapped[i]));
    end
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'h55, status);
      expect_status(status, STATUS_REFUSED, $sformatf("write to read-only address %02x", read_only[i]));
    end
    reg_read(ADDR_ID, value);
    expect_value(value, ID_VALUE, "ID after a write");
    command(0, status);
    expect_status(status, STATUS_REFUSED, "command 0");
    command(3, status);
    expect_status(status, STATUS_REFUSED, "command 3");
    reg_write(ADDR_STATUS, 32'h4, status);
    expect_status(status, STATUS_EXECUTED, "STATUS write");
    reg_write(ADDR_HYST, 32'hFFFF_F07B, status);
    expect_status(status, STATUS_EXECUTED, "HYST write");
    reg_read(ADDR_HYST, value);
    expect_value(value, 32'h07B, "HYST after writing FFFFF07B");
    set_hyst(HYST_RESET);

    // HYST written around markers and inside rereads
    start = core_edge + 2;
    fork
      for (int k = 0; k < 18; k++) begin
        pme_ref_segment segment;
        segment = new();
        segment.set_sine(2048.0, 1800.0, 60.0 + 3.1 * k, real'(k), 3, rng);
        send_segment(segment, 96, 0);
      end
      foreach (values[i]) begin
        while (core_edge < start + 352 * (2 * i + 1) + offsets[i] - 30) @(negedge clk_core);
        reg_write(ADDR_HYST, values[i], status);
        expect_status(status, STATUS_EXECUTED, "HYST write");
      end
    join
    wait_records(3000);
    begin
      int window;
      int took_new;
      window = 0;
      took_new = 0;
      foreach (entries[s])
        if (entries[s].hyst_a != entries[s].hyst_b) begin
          window++;
          if (entries[s].stated_hyst == entries[s].hyst_b) took_new++;
        end
      $display("ring: %0d markers inside a HYST change window, %0d of them took the new value", window, took_new);
    end
    repeat (14) @(negedge clk_ring);

    // CLEAR then START in consecutive ring cycles: the second is busy
    frames = new[2];
    frames[0] = {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)};
    frames[1] = {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)};
    ring_burst(frames, answers);
    expect_status(int'(answers[0].frame[31:0]), STATUS_EXECUTED, "CLEAR_STATS");
    expect_status(int'(answers[1].frame[31:0]), STATUS_BUSY, "START_READOUT right after CLEAR_STATS");
    if (answers[0].frame[31:0] == STATUS_EXECUTED) clear_generation++;
    if (answers[1].frame[31:0] == STATUS_EXECUTED) readouts_requested++;
    wait_not_pending();
    clear_mark = stream.size();
    readout_exact("readout after CLEAR_STATS");

    // START twice in consecutive ring cycles: one readout
    frames[0] = {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)};
    ring_burst(frames, answers);
    expect_status(int'(answers[0].frame[31:0]), STATUS_EXECUTED, "START_READOUT");
    expect_status(int'(answers[1].frame[31:0]), STATUS_BUSY, "second START_READOUT");
    if (answers[0].frame[31:0] == STATUS_EXECUTED) readouts_requested++;
    if (answers[1].frame[31:0] == STATUS_EXECUTED) readouts_requested++;
    wait_readouts(readouts_requested);

    // REJECTED FLAG
    // The busy START_READOUT above set it, and writes that leave bit 3 at 0 keep it.
    wait_not_pending();
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, "STATUS after a busy START_READOUT");
    foreach (keeping[i]) begin
      reg_write(ADDR_STATUS, keeping[i], status);
      expect_status(status, STATUS_EXECUTED, $sformatf("STATUS write of %08x", keeping[i]));
      reg_read(ADDR_STATUS, value);
      expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, $sformatf("STATUS after writing %08x", keeping[i]));
    end
    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_READY, "STATUS after writing 1 to bit 3");

    // a pending START_READOUT, then CMD writes that are not busy
    readout_hold = 1;
    command_wait(CMD_START_READOUT);
    command(CMD_START_READOUT, status);
    expect_status(status, STATUS_EXECUTED, "START_READOUT behind a stalled readout");
    command(3, status);
    expect_status(status, STATUS_REFUSED, "command 3 while START_READOUT is pending");
    ring_transfer({OP_WRITE, 6'd1, ADDR_CMD, 32'(CMD_CLEAR_STATS)}, 0, answer);
    reg_read(ADDR_CMD, value);
    expect_value(value, CMD_START_READOUT, "CMD while START_READOUT waits");
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_READY | STATUS_BIT_PENDING, "STATUS after CMD writes that were not busy");

    // busy writes and clears in consecutive ring cycles, the command still pending
    begin
      bit [31:0] pending;
      bit [31:0] expected [9];
      string what [9];
      pending = STATUS_BIT_READY | STATUS_BIT_PENDING;
      frames = '{{OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
                 {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_REJECTED}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
                 {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)}, {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_ABORTED},
                 {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
                 {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_ABORTED | STATUS_BIT_REJECTED},
                 {OP_READ, 6'd0, ADDR_STATUS, 32'h0}};
      expected = '{STATUS_BUSY, pending | STATUS_BIT_REJECTED, STATUS_EXECUTED, pending, STATUS_BUSY, STATUS_EXECUTED,
                   pending | STATUS_BIT_REJECTED, STATUS_EXECUTED, pending};
      what = '{"CLEAR_STATS while START_READOUT is pending", "STATUS right after the busy CLEAR_STATS",
               "STATUS write of 8", "STATUS right after writing 8", "START_READOUT while one is pending",
               "STATUS write of 4", "STATUS right after writing 4", "STATUS write of C", "STATUS right after writing C"};
      ring_burst(frames, answers);
      foreach (answers[i]) begin
        if (!answers[i].taken) fail($sformatf("%s was not answered", what[i]));
        else expect_value(answers[i].frame[31:0], expected[i], what[i]);
      end
    end
    readout_hold = 0;
    wait_not_pending();
    wait_readouts(readouts_requested);
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_READY, "STATUS after the pending START_READOUT");
    drive_idle(500);
    end_run(0);
  endtask

  // RUN 8: STATISTICS
  // Every snapshot must equal the statistics of a contiguous run of the
  // unit's measurement stream that starts at the last clear, which is only
  // known to lie after the previous snapshot. The last snapshot covers all.
  function automatic void check_snapshot_runs();
    for (int u = 0; u < UNITS; u++) begin
      bit [19:0] values [$];
      longint partial_sum [$];
      longint partial_square [$];
      int candidates [$];
      int generation;
      int last_end;
      int size;
      values.delete();
      partial_sum.delete();
      partial_square.delete();
      candidates.delete();
      foreach (stream[i]) if (stream[i].unit == u) values.push_back(stream[i].value);
      size = values.size();
      partial_sum.push_back(0);
      partial_square.push_back(0);
      foreach (values[i]) begin
        partial_sum.push_back(partial_sum[i] + longint'(values[i]));
        partial_square.push_back(partial_square[i] + longint'(values[i]) * longint'(values[i]));
      end
      generation = -1;
      last_end = 0;
      foreach (snapshots[j]) begin
        int kept [$];
        int count;
        int least_end;
        bit [63:0] sum;
        bit [95:0] square;
        bit [19:0] maximum;
        bit [19:0] minimum;
        kept.delete();
        count = int'(snapshots[j][5 * u][47:0]);
        sum = snapshots[j][5 * u + 1];
        square = {snapshots[j][5 * u + 3][31:0], snapshots[j][5 * u + 2]};
        maximum = snapshots[j][5 * u + 4][39:20];
        minimum = snapshots[j][5 * u + 4][19:0];
        if (snapshots[j][5 * u][50:48] != 0) fail($sformatf("snapshot %0d unit %0d has overflow bits set", j, u));
        if (readout_generation[j] != generation) begin
          generation = readout_generation[j];
          candidates.delete();
          if (generation == 0) candidates.push_back(0);
          else for (int c = last_end; c <= size; c++) candidates.push_back(c);
        end
        least_end = size + 1;
        foreach (candidates[i]) begin
          int c;
          int k;
          bit [19:0] low;
          bit [19:0] high;
          c = candidates[i];
          k = c + count;
          if (k > size || k < last_end) continue;
          if (j == snapshots.size() - 1 && k != size) continue;
          if (sum != 64'(partial_sum[k] - partial_sum[c]) || square != 96'(partial_square[k] - partial_square[c])) continue;
          low = 20'hFFFFF;
          high = 0;
          for (int i2 = c; i2 < k; i2++) begin
            if (values[i2] < low) low = values[i2];
            if (values[i2] > high) high = values[i2];
          end
          if (low != minimum || high != maximum) continue;
          kept.push_back(c);
          if (k < least_end) least_end = k;
        end
        if (kept.size() == 0) begin
          fail($sformatf("snapshot %0d unit %0d (count %0d, sum %0d) matches no run of the %0d measurements after clear %0d",
                         j, u, count, sum, size, generation));
          return;
        end
        candidates = kept;
        last_end = least_end;
      end
    end
  endfunction

  task automatic run_stats();
    int status;
    bit [31:0] value;
    fork
      for (int k = 0; k < 22; k++) begin
        pme_ref_segment segment;
        segment = new();
        segment.set_sine(2048.0 + 20.0 * k, 1500.0 + 25.0 * k, 21.0 + 1.37 * k, real'(k), 5, rng);
        send_segment(segment, 96, 0);
      end
      begin
        for (int step = 0; step < 7; step++) begin
          repeat (rng.range(40, 400)) @(negedge clk_core);
          if (step == 2 || step == 5) command_wait(CMD_CLEAR_STATS);
          else command_wait(CMD_START_READOUT);
        end

        // a START_READOUT while a readout is sent waits, and a third command is busy
        wait_readouts(readouts_requested);
        readout_hold = 1;
        command_wait(CMD_START_READOUT);
        command(CMD_START_READOUT, status);
        expect_status(status, STATUS_EXECUTED, "START_READOUT behind a stalled readout");
        repeat (6) @(negedge clk_ring);
        reg_read(ADDR_STATUS, value);
        if (!value[1]) fail("START_READOUT behind a stalled readout is not pending");
        reg_read(ADDR_CMD, value);
        expect_value(value, CMD_START_READOUT, "CMD while START_READOUT waits");
        command(CMD_START_READOUT, status);
        expect_status(status, STATUS_BUSY, "START_READOUT while one is pending");
        command(CMD_CLEAR_STATS, status);
        expect_status(status, STATUS_BUSY, "CLEAR_STATS while START_READOUT is pending");
        readout_hold = 0;
        wait_not_pending();
        repeat (rng.range(40, 200)) @(negedge clk_core);
        command_wait(CMD_START_READOUT);
      end
    join
    wait_records(3000);
    drive_idle(100);
    command_wait(CMD_START_READOUT);
    wait_readouts(readouts_requested);
    $display("stats: %0d snapshots, %0d clears", snapshots.size(), clear_generation);
    check_snapshot_runs();
    end_run(0);
  endtask

  // RUN 9: CORE RESET
  task automatic marker_sine(pme_ref_segment segment, int k);
    segment.set_sine(1800.0, 1400.0, 70.0 + 9.1 * k, real'(k), 4, rng);
  endtask

  // Square wave between bins 20 and 220 (L50 at code 1928) with one-sample
  // runts to 28 codes past L50 on both plateaus. They turn the L50 state at
  // the reset value of HYST but not at H = 40.
  function automatic void runt_wave(pme_ref_segment segment);
    foreach (segment.sample[n]) begin
      case (n % 64)
        16: segment.sample[n] = 12'd1956;
        48: segment.sample[n] = 12'd1900;
        default: segment.sample[n] = (n % 64 < 32) ? 12'd328 : 12'd3528;
      endcase
    end
  endfunction

  // A core reset of 120 cycles released between two ring edges, with the
  // frames taken from the first ring edge after the release on
  task automatic core_reset_frames(bit [47:0] frames [], string label, output ring_answer_t answers []);
    ring_frame_t frame;
    longint first_edge;
    core_reset_fall();
    repeat (120) @(negedge clk_core);
    @(negedge clk_ring);
    first_edge = ring_edge + 2;
    foreach (frames[i]) begin
      frame.valid = 1;
      frame.data = frames[i];
      frame.at_edge = first_edge + i;
      ring_queue.push_back(frame);
    end
    @(posedge clk_ring);
    @(negedge clk_core);
    core_reset_rise();
    answers = new[frames.size()];
    foreach (answers[i]) begin
      while (ring_answers.size() == 0) @(posedge clk_ring);
      answers[i] = ring_answers.pop_front();
      if (!answers[i].taken || answers[i].edge_number != first_edge + i)
        fail($sformatf("%s: frame for ring edge %0d after the release taken %0b at edge %0d", label, i + 1,
                       answers[i].taken, answers[i].edge_number - first_edge + 1));
    end
  endtask

  // DROPS ACROSS A CORE RESET
  // The reset cuts a capture while a reread is in flight. result_ready stays 0
  // from the reset until the complete segment after it has ended, so the
  // buffer takes the first four records after the release and loses the next
  // four, with SHORT, GAP and NOT_READY drops among both.
  task automatic drops_across_reset();
    pme_ref_segment wave [6];
    string label;
    longint rise;
    int lost;
    label = "drops across a core reset";
    foreach (wave[k]) begin
      wave[k] = new();
      marker_sine(wave[k], k + 8);
    end
    allow_lost = 1;

    // SHORT, NOT_READY and GAP before the reset
    send_segment(wave[0], 96, 0);
    send_partial(wave[1], 100, 96);
    drive_beat(1, 1, pack_beat(wave[2], 0));
    drive_beat(1, 1, pack_beat(wave[2], 0));
    drive_idle(96);
    send_segment(wave[3], 96, 0);
    wait_records(3000);
    if (counted_drops() != 2 || not_ready_received != 1)
      fail($sformatf("bench: %s: %0d counted and %0d NOT_READY drops before the reset, expected 2 and 1", label,
                     counted_drops(), not_ready_received));
    check_counters(0, {label, ", before the reset"});

    // reset in mid-traffic
    fork
      begin
        send_segment(wave[4], 96, 0);
        send_partial(wave[5], 200, 1);
      end
      begin
        repeat (452) @(negedge clk_core);
        result_hold = 1;
        core_reset_fall();
      end
    join
    repeat (10) @(negedge clk_core);
    @(negedge clk_core);
    rise = core_edge;
    fork
      core_reset_rise();
      begin
        // NOT_READY at edge 40 and GAP at edge 41, written
        idle_until(rise + 40);
        drive_beat(1, 1, pack_beat(wave[0], 0));
        drive_beat(1, 1, pack_beat(wave[0], 0));
        drive_idle(96);
        while (config_wait) drive_idle(1);

        // SHORT and NOT_READY written, GAP lost
        send_partial(wave[1], 100, 96);
        drive_beat(1, 1, pack_beat(wave[2], 0));
        drive_beat(1, 1, pack_beat(wave[2], 0));
        drive_idle(96);

        // SHORT, NOT_READY and a complete segment lost
        send_partial(wave[3], 100, 96);
        drive_beat(1, 1, pack_beat(wave[2], 0));
        drive_idle(96);
        send_segment(wave[4], 96, 0);

        // The stall ends well after the complete segment's reread, so that its record is lost too.
        drive_idle(600);
        result_hold = 0;
        send_segment(wave[5], 96, 0);
      end
    join
    begin
      int waited;
      waited = 0;
      while (!entries[next_seq - 1].received && waited < 3000) begin
        @(negedge clk_core);
        waited++;
      end
    end

    lost = 0;
    check_lost_records(0, 1, label, lost);
    if (lost != 4 || counted_drops() != 4 || not_ready_received != 2 || not_ready_lost != 1)
      fail($sformatf("bench: %s: %0d lost, %0d counted drops, %0d and %0d NOT_READY written and lost, expected 4, 4, 2, 1",
                     label, lost, counted_drops(), not_ready_received, not_ready_lost));
    $display("%s: %0d records, %0d lost, %0d drops counted of %0d", label, records_received, lost, counted_drops(),
             drops_received + drops_lost);
    check_counters(lost, label);
    readout_exact(label);
    allow_lost = 0;
  endtask

  task automatic run_core_reset();
    pme_ref_segment wave [8];
    int status;
    bit [31:0] value;
    longint rise;
    foreach (wave[k]) begin
      wave[k] = new();
      marker_sine(wave[k], k);
    end
    set_hyst(24);

    // traffic with a stalled readout and a command waiting behind it
    fork
      for (int k = 0; k < 6; k++) send_segment(wave[k], 96, 0);
      begin
        while (records_received < 1) @(negedge clk_core);
        readout_hold = 1;
        command_wait(CMD_START_READOUT);
        command(CMD_START_READOUT, status);
        expect_status(status, STATUS_EXECUTED, "START_READOUT behind a stalled readout");
        reg_read(ADDR_STATUS, value);
        expect_value(value, STATUS_BIT_READY | STATUS_BIT_PENDING, "STATUS with a command pending before the core reset");
        command(CMD_CLEAR_STATS, status);
        expect_status(status, STATUS_BUSY, "CLEAR_STATS while START_READOUT is pending");
        reg_read(ADDR_STATUS, value);
        expect_value(value, STATUS_BIT_READY | STATUS_BIT_PENDING | STATUS_BIT_REJECTED,
                     "STATUS after a busy CLEAR_STATS before the core reset");
      end
    join

    // reset during a capture, with rereads and the readout in flight
    fork
      send_partial(wave[6], 200, 1);
      begin
        repeat (100) @(negedge clk_core);
        core_reset_fall();
      end
    join
    repeat (5) @(negedge clk_ring);
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_ABORTED | STATUS_BIT_REJECTED, "STATUS during the core reset");
    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_ABORTED, "STATUS during the core reset after writing 8");
    command(CMD_CLEAR_STATS, status);
    expect_status(status, STATUS_BUSY, "CLEAR_STATS during the core reset");
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_ABORTED | STATUS_BIT_REJECTED, "STATUS after a CLEAR_STATS during the core reset");
    readout_hold = 0;
    repeat (3) @(negedge clk_ring);

    // a marker at edge 3 is ignored, one at edge 4 is NOT_READY, the next is measured
    @(negedge clk_core);
    rise = core_edge;
    fork
      core_reset_rise();
      begin
        idle_until(rise + 3);
        drive_beat(1, 1, pack_beat(wave[7], 0));
        drive_beat(1, 1, pack_beat(wave[7], 0));
        drive_idle(96);
        send_segment(wave[0], 96, 0);
        send_segment(wave[1], 96, 0);
      end
    join
    wait_records(3000);
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_READY | STATUS_BIT_ABORTED | STATUS_BIT_REJECTED, "STATUS after the withdrawn command");
    reg_write(ADDR_STATUS, STATUS_BIT_ABORTED, status);
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, "STATUS after clearing aborted");
    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_READY, "STATUS after clearing rejected");
    reg_read(ADDR_HYST, value);
    expect_value(value, 24, "HYST after the core reset");
    if (!entries.exists(0) || entries[0].accept_edge != rise + 4 || entries[0].drop_flag != FLAG_NOT_READY)
      fail("bench: the marker at edge 4 was not framed as NOT_READY");

    // CMD AND STATUS AT THE FIRST RING EDGE AFTER A CORE RESET
    // The core is not ready before edge 72 after the release, so the ring's
    // copy of its ready flag reads 0 for the first four ring edges at least.
    begin
      bit [47:0] frames [];
      ring_answer_t answers [];
      frames = '{{OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0}};
      core_reset_frames(frames, "CMD first", answers);
      expect_value(answers[0].frame[31:0], STATUS_BUSY, "START_READOUT at ring edge 1 after a core reset");
      expect_value(answers[1].frame[31:0], STATUS_BIT_REJECTED, "STATUS at ring edge 2 after a core reset");

      frames = '{{OP_READ, 6'd0, ADDR_STATUS, 32'h0}, {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_REJECTED},
                 {OP_READ, 6'd0, ADDR_STATUS, 32'h0}, {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)}};
      core_reset_frames(frames, "STATUS first", answers);
      expect_value(answers[0].frame[31:0], STATUS_BIT_REJECTED, "STATUS at ring edge 1 after a core reset");
      expect_value(answers[1].frame[31:0], STATUS_EXECUTED, "STATUS write at ring edge 2 after a core reset");
      expect_value(answers[2].frame[31:0], 32'h0, "STATUS at ring edge 3 after a core reset");
      expect_value(answers[3].frame[31:0], STATUS_BUSY, "CLEAR_STATS at ring edge 4 after a core reset");
    end
    begin
      int tries;
      tries = 0;
      do begin
        reg_read(ADDR_STATUS, value);
        tries++;
      end while (!value[0] && tries < 40);
      expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, "STATUS once the core is ready again");
    end
    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);

    // marker at edge 71 dropped
    core_reset_pulse(8);
    rise = core_rise_edge;
    idle_until(rise + 71);
    drive_beat(1, 1, pack_beat(wave[2], 0));
    drive_idle(96);
    send_segment(wave[2], 96, 0);
    wait_records(3000);

    // marker at edge 72 measured or NOT_READY, after a reset during a capture
    fork
      send_partial(wave[3], 150, 1);
      begin
        repeat (60) @(negedge clk_core);
        core_reset_fall();
      end
    join
    @(negedge clk_core);
    rise = core_edge;
    fork
      core_reset_rise();
      begin
        idle_until(rise + 72);
        for (int k = 3; k < 7; k++) send_segment(wave[k], 96, 0);
      end
    join
    wait_records(3000);
    if (!entries.exists(0) || entries[0].accept_edge != rise + 72 || !entries[0].received)
      fail("marker at edge 72 after the core reset gave no record");
    for (int s = 1; s < 4; s++)
      if (!entries.exists(s) || !entries[s].complete)
        fail($sformatf("segment %0d after the core reset, past the configuration bound, gave no complete record", s));
    readout_exact("readout after the core reset");
    drops_across_reset();

    // the ring shows the cleared counters 12 ring cycles after a core reset
    core_reset_pulse(8);
    begin
      longint ring_rise;
      ring_rise = ring_edge;
      while (ring_edge < ring_rise + 12) @(negedge clk_ring);
    end
    reg_read(ADDR_SEGMENTS, value);
    expect_value(value, 0, "SEGMENTS 12 ring cycles after a core reset");
    drive_idle(300);

    // SHORT RESETS WITH HYST 40
    // Pulses at shifting phases against the ring clock, so that some land
    // while a configuration transfer is in flight. A segment measured with
    // the reset value of HYST counts other crossings on the runts of this wave.
    begin
      pme_ref_segment runts;
      int taken;
      int taken_ring;
      runts = new();
      runt_wave(runts);
      runts.measure(40);
      begin
        int crossings_40;
        crossings_40 = runts.crossings;
        runts.measure(HYST_RESET);
        if (runts.crossings == crossings_40)
          fail($sformatf("bench: the runt wave counts as many crossings at H = %0d as at H = 40", HYST_RESET));
      end
      check_legal_load(runts, "runt wave");
      set_hyst(40);
      taken = 0;
      taken_ring = 0;
      for (int pulse = 0; pulse < 10; pulse++) begin
        @(negedge clk_ring);
        repeat (11 * pulse) @(negedge clk_core);
        core_reset_pulse(4 + pulse % 4);
        rise = core_rise_edge;
        idle_until(rise + 72);
        repeat (2) send_segment(runts, 96, 0);
        wait_records(3000);
        if (!entries.exists(0) || entries[0].accept_edge != rise + 72 || !entries[0].received) begin
          fail($sformatf("core reset %0d with HYST 40: marker at edge 72 gave no record", pulse));
        end else if (entries[0].complete) begin
          taken++;
          if (entries[0].stated_hyst == 40) taken_ring++;
          else fail($sformatf("core reset %0d with HYST 40: segment at edge 72 measured with hysteresis %0d",
                              pulse, entries[0].stated_hyst));
        end
        if (!entries.exists(1) || entries[1].accept_edge != rise + 72 + 352 || !entries[1].complete)
          fail($sformatf("core reset %0d with HYST 40: marker at edge %0d, past the configuration bound, gave no complete record",
                         pulse, 72 + 352));
        else if (entries[1].stated_hyst != 40)
          fail($sformatf("core reset %0d with HYST 40: segment at edge %0d measured with hysteresis %0d",
                         pulse, 72 + 352, entries[1].stated_hyst));
      end
      $display("core resets with HYST 40: %0d of 10 markers at edge 72 measured, %0d of them with 40", taken, taken_ring);
    end
    readout_exact("readout after the short core resets");
    end_run(0);
  endtask

  // RUN 10: RING RESET
  // A ring reset of eight ring cycles, with frames at ring edges counted from
  // the fall. The pin rises at edge 8, so edge 12 is the first that is taken.
  task automatic ring_reset_frames(bit [47:0] frames [], int edges [], output ring_answer_t answers []);
    ring_frame_t frame;
    longint fall;
    @(negedge clk_ring);
    rst_ring_n = 0;
    fall = ring_edge;
    ring_fall_edge = fall;
    ring_in_reset = 1;
    hyst_allowed_b = HYST_RESET;
    foreach (frames[i]) begin
      frame.valid = 1;
      frame.data = frames[i];
      frame.at_edge = fall + edges[i];
      ring_queue.push_back(frame);
    end
    repeat (8) @(negedge clk_ring);
    rst_ring_n = 1;
    ring_rise_edge = fall + 8;
    ring_in_reset = 0;
    settle_hyst(HYST_RESET, fall + 8 + 16);
    answers = new[frames.size()];
    foreach (answers[i]) begin
      while (ring_answers.size() == 0) @(posedge clk_ring);
      answers[i] = ring_answers.pop_front();
      if (answers[i].taken != (edges[i] >= 12))
        fail($sformatf("frame at ring edge %0d after the ring reset: taken %0b", edges[i] - 8, answers[i].taken));
    end
  endtask

  // START_READOUT and a busy CLEAR_STATS in consecutive ring cycles
  task automatic reject_command(string label);
    bit [47:0] frames [];
    ring_answer_t answers [];
    bit [31:0] value;
    frames = '{{OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)}, {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)}};
    ring_burst(frames, answers);
    expect_status(int'(answers[0].frame[31:0]), STATUS_EXECUTED, {label, ": START_READOUT"});
    expect_status(int'(answers[1].frame[31:0]), STATUS_BUSY, {label, ": CLEAR_STATS right after START_READOUT"});
    if (answers[0].frame[31:0] == STATUS_EXECUTED) readouts_requested++;
    wait_not_pending();
    wait_readouts(readouts_requested);
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, {label, ": STATUS after the busy CLEAR_STATS"});
  endtask

  task automatic run_ring_reset();
    bit [47:0] frames [];
    int edges [];
    ring_answer_t answers [];
    bit [31:0] value;
    int status;
    set_hyst(40);
    fork
      for (int k = 0; k < 14; k++) begin
        pme_ref_segment segment;
        segment = new();
        marker_sine(segment, k);
        send_segment(segment, 96, 0);
      end
      begin
        while (records_received < 3) @(negedge clk_core);
        reject_command("before the ring reset");

        // STATUS at the first ring edge after the release
        frames = '{{OP_READ, 6'd0, ADDR_ID, 32'h0}, {OP_READ, 6'd0, ADDR_HYST, 32'h0}, {OP_READ, 6'd0, ADDR_ID, 32'h0},
                   {OP_READ, 6'd0, ADDR_ID, 32'h0}, {OP_READ, 6'd0, ADDR_ID, 32'h0}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
                   {OP_READ, 6'd0, ADDR_HYST, 32'h0}, {OP_READ, 6'd0, ADDR_ID, 32'h0}};
        edges = '{3, 5, 9, 10, 11, 12, 13, 14};
        ring_reset_frames(frames, edges, answers);
        expect_value(answers[5].frame[31:0], STATUS_BIT_READY, "STATUS at edge 4 after the ring reset");
        expect_value(answers[6].frame[31:0], 32'(HYST_RESET), "HYST at edge 5 after the ring reset");
        expect_value(answers[7].frame[31:0], ID_VALUE, "ID at edge 6 after the ring reset");
        reg_read(ADDR_STATUS, value);
        expect_value(value, STATUS_BIT_READY, "STATUS after the ring reset");
        reg_read(ADDR_HYST, value);
        expect_value(value, 32'(HYST_RESET), "HYST after the ring reset");
      end
    join
    wait_records(3000);
    if (!entries[next_seq - 1].complete || entries[next_seq - 1].stated_hyst != HYST_RESET)
      fail($sformatf("the last segment after the ring reset states hysteresis %0d, expected %0d",
                     entries[next_seq - 1].stated_hyst, HYST_RESET));
    readout_exact("readout after the ring reset");

    // CMD at the first ring edge after the release
    reject_command("before the second ring reset");
    frames = '{{OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
               {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0}};
    edges = '{12, 13, 14, 15};
    ring_reset_frames(frames, edges, answers);
    expect_value(answers[0].frame[31:0], STATUS_EXECUTED, "START_READOUT at edge 4 after the ring reset");
    expect_value(answers[1].frame[31:0], STATUS_BIT_READY | STATUS_BIT_PENDING, "STATUS at edge 5 after the ring reset");
    expect_value(answers[2].frame[31:0], STATUS_BUSY, "CLEAR_STATS at edge 6 after the ring reset");
    expect_value(answers[3].frame[31:0], STATUS_BIT_READY | STATUS_BIT_PENDING | STATUS_BIT_REJECTED,
                 "STATUS at edge 7 after the ring reset");
    if (answers[0].frame[31:0] == STATUS_EXECUTED) readouts_requested++;
    wait_not_pending();
    wait_readouts(readouts_requested);
    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);

    // TEST MODE
    // With test_mode at 1 both resets follow their pins, so with the pins high
    // the core must measure and the ring must answer as in functional use.
    @(negedge clk_core);
    test_mode = 1;
    begin
      pme_ref_segment segment;
      segment = new();
      marker_sine(segment, 14);
      send_segment(segment, 96, 0);
    end
    wait_records(3000);
    reg_read(ADDR_STATUS, value);
    expect_value(value, STATUS_BIT_READY, "STATUS in test mode");
    readout_exact("readout in test mode");
    @(negedge clk_core);
    test_mode = 0;
    end_run(0);
  endtask

  // RUN 11: CONFIGURATION WAIT
  // The configuration crosses in a four-phase handshake that restarts as soon
  // as it completes, one round in six ring cycles. During a long core reset
  // the ring's request waits for the core, so the round restarts at the
  // release. With the release just after a ring edge, the request rises again
  // at the sixth ring edge after it and at every sixth edge from there. The
  // third such edge is returned, past the 17 edges of the release's own wait.
  task automatic align_config_round(output longint request_edge);
    longint release_edge;
    core_reset_fall();
    repeat (300) @(negedge clk_core);
    @(posedge clk_ring);
    @(negedge clk_core);
    release_edge = ring_edge;
    core_reset_rise();
    request_edge = release_edge + 18;
  endtask

  // The command round runs in step with the configuration round, so a short
  // reset finds both at the same point and the core's ready flag cannot rise
  // ahead of the configuration. A START_READOUT held behind a stalled readout
  // stops the command round alone. The stall is released just after the
  // second ring edge past a configuration request, and the core takes the
  // command when the 30 words have left, between the third and the fourth
  // edge. From then on the command round requests three ring edges after the
  // configuration round. STATUS shows the command retired two edges before
  // its next request, which gives the new phase. request_edge moves on to a
  // configuration request after the shift.
  localparam int SHIFT_FRAMES = 24;

  task automatic shift_command_round(string label, inout longint request_edge);
    bit [31:0] value;
    int status;
    int tries;
    int phase;
    longint first_request;
    longint release_edge;
    longint retired_edge;
    ring_frame_t frame;
    ring_answer_t answer;
    first_request = request_edge;

    // one readout stalled, one START_READOUT held behind it
    tries = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      tries++;
    end while (!value[0] && tries < 40);
    if (!value[0]) fail($sformatf("%s: STATUS.ready still 0 after the long reset", label));
    readout_hold = 1;
    command_wait(CMD_START_READOUT);
    command(CMD_START_READOUT, status);
    expect_status(status, STATUS_EXECUTED, {label, ": START_READOUT behind a stalled readout"});

    // release, with the held command surely in the core
    release_edge = ring_edge + 8;
    while ((release_edge - first_request) % 6 != 2) release_edge++;
    while (ring_edge < release_edge - 1) @(negedge clk_ring);
    for (int j = 0; j < SHIFT_FRAMES; j++) begin
      frame.valid = 1;
      frame.data = {OP_READ, 6'd0, ADDR_STATUS, 32'h0};
      frame.at_edge = release_edge + 1 + j;
      ring_queue.push_back(frame);
    end
    @(posedge clk_ring);
    @(negedge clk_core);
    readout_hold = 0;

    // phase of the command round
    retired_edge = 0;
    for (int j = 0; j < SHIFT_FRAMES; j++) begin
      while (ring_answers.size() == 0) @(posedge clk_ring);
      answer = ring_answers.pop_front();
      if (!answer.taken) fail($sformatf("%s: STATUS read at ring edge %0d was not answered", label, answer.edge_number));
      else if (retired_edge == 0 && !answer.frame[1]) retired_edge = answer.edge_number;
    end
    if (retired_edge == 0) begin
      fail($sformatf("%s: START_READOUT still pending %0d ring edges after the readout stall ended", label, SHIFT_FRAMES));
      phase = -1;
    end else begin
      phase = int'((retired_edge + 2 - first_request) % 6);
      if (phase != 3)
        fail($sformatf("bench: %s: the command round requests %0d ring edges after the configuration round, not 3",
                       label, phase));
    end
    wait_readouts(readouts_requested);
    $display("%s: START_READOUT retired at ring edge %0d after the stall ended, command round %0d edges behind",
             label, retired_edge - release_edge, phase);

    request_edge = ring_edge + 3;
    while ((request_edge - first_request) % 6 != 0) request_edge++;
  endtask

  localparam int WAIT_FRAMES = 26;

  // A short core reset that starts after the core has acknowledged the round
  // of request_edge keeps that acknowledge, so the core takes no configuration
  // before the next round, six ring cycles after request_edge. The banks are
  // clear long before, and a marker in between must be dropped NOT_READY.
  // STATUS is read at every ring edge from request_edge on, with one
  // CLEAR_STATS write in the wait. The first frame clears STATUS.rejected
  // instead, and the busy CLEAR_STATS sets it again.
  task automatic config_window_trial(int trial, int delay, int low_cycles, int marker_edge, bit shifted,
                                     int command_frame, pme_ref_segment runts, inout int reached);
    longint request_edge;
    longint rise;
    longint ring_rise;
    longint marker_ring_edge;
    longint command_edge;
    realtime request_time;
    realtime rise_time;
    ring_frame_t frame;
    ring_answer_t answers [WAIT_FRAMES];
    int ready_from;
    string outcome;
    string label;
    label = $sformatf("configuration window %0d", trial);

    align_config_round(request_edge);
    if (shifted) shift_command_round(label, request_edge);
    while (ring_edge < request_edge - 1) @(negedge clk_ring);
    command_edge = request_edge + 1 + command_frame;
    for (int j = 0; j < WAIT_FRAMES; j++) begin
      frame.valid = 1;
      if (j == 0) frame.data = {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_REJECTED};
      else if (j == command_frame) frame.data = {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)};
      else frame.data = {OP_READ, 6'd0, ADDR_STATUS, 32'h0};
      frame.at_edge = request_edge + 1 + j;
      ring_queue.push_back(frame);
    end

    // short reset, then a marker in the wait and one past the bound
    @(posedge clk_ring);
    request_time = $realtime;
    @(negedge clk_ring);
    repeat (delay) @(negedge clk_core);
    core_reset_fall();
    repeat (low_cycles - 3) @(negedge clk_core);
    ring_rise = ring_edge;
    rise_time = $realtime;
    core_reset_rise();
    rise = core_rise_edge;
    marker_ring_edge = 0;
    fork
      begin
        // With the command round shifted the marker comes at the falling ring
        // edge after ring edge 5 of the request. A ready flag that skipped the
        // configuration is in the ring's sample at edge 5, which the frame at
        // edge 7 reads.
        if (shifted) begin
          while (ring_edge < request_edge + 5 || clk_ring) drive_idle(1);
          marker_edge = int'(core_edge + 2 - rise);
        end
        idle_until(rise + marker_edge);
        marker_ring_edge = ring_edge + 1;
        repeat (2) send_segment(runts, 96, 0);
      end
      foreach (answers[j]) begin
        while (ring_answers.size() == 0) @(posedge clk_ring);
        answers[j] = ring_answers.pop_front();
      end
    join
    wait_records(3000);

    // markers
    if (!entries.exists(0) || entries[0].accept_edge != rise + marker_edge || !entries[0].received) begin
      fail($sformatf("%s: marker at edge %0d gave no record", label, marker_edge));
    end else if (!entries[0].complete) begin
      reached++;
    end else if (entries[0].stated_hyst != hyst_ring) begin
      reached++;
    end else begin
      fail($sformatf("%s: marker at edge %0d measured with %0d, so the reset missed the configuration round",
                     label, marker_edge, entries[0].stated_hyst));
    end
    if (!entries.exists(1) || entries[1].accept_edge != rise + marker_edge + 352 || !entries[1].complete)
      fail($sformatf("%s: marker at edge %0d, past the configuration bound, gave no complete record", label,
                     marker_edge + 352));
    else if (entries[1].stated_hyst != hyst_ring)
      fail($sformatf("%s: segment at edge %0d measured with hysteresis %0d", label, marker_edge + 352,
                     entries[1].stated_hyst));

    // STATUS and the CMD write
    // The interface gives STATUS.ready no latency. In the design a frame taken
    // at ring edge e finds the core's ready flag as the ring's synchronizer
    // sampled it at edge e - 2. From ring edge 3 after the rise that sample
    // lies after the reset, and up to one edge past the first ring edge after
    // a marker dropped NOT_READY it lies before that marker, so STATUS reads 0
    // and a command is busy. It reads 1 once the configuration bound (ring
    // edge 17) has passed the synchronizer, and ready rises once in between.
    if (command_edge < ring_rise + 3 || command_edge > marker_ring_edge + 1)
      fail($sformatf("bench: %s: the CMD write at ring edge %0d lies outside the wait", label, command_edge - ring_rise));
    ready_from = 0;
    foreach (answers[j]) begin
      longint edge_number;
      bit [31:0] value;
      edge_number = answers[j].edge_number;
      value = answers[j].frame[31:0];
      if (!answers[j].taken) begin
        fail($sformatf("%s: frame at ring edge %0d after the rise was not answered", label, edge_number - ring_rise));
      end else if (j == 0) begin
        if (value != STATUS_EXECUTED)
          fail($sformatf("%s: STATUS write at ring edge %0d after the rise answered %0d", label, edge_number - ring_rise,
                         value));
      end else if (edge_number == command_edge) begin
        if (value != STATUS_BUSY)
          fail($sformatf("%s: CLEAR_STATS at ring edge %0d after the rise, in the configuration wait, answered %0d",
                         label, edge_number - ring_rise, value));
      end else if (edge_number >= ring_rise + 3) begin
        bit in_wait;
        bit settled;
        bit [31:0] rejected;
        in_wait = entries.exists(0) && !entries[0].complete && edge_number <= marker_ring_edge + 1;
        settled = edge_number >= ring_rise + 20;
        rejected = (edge_number > command_edge) ? STATUS_BIT_REJECTED : 32'h0;
        if (in_wait && value != rejected)
          fail($sformatf("%s: STATUS reads %08x at ring edge %0d after the rise, before the dropped marker", label, value,
                         edge_number - ring_rise));
        if (settled && value != (STATUS_BIT_READY | rejected))
          fail($sformatf("%s: STATUS reads %08x at ring edge %0d after the rise, past the configuration bound", label,
                         value, edge_number - ring_rise));
        if (value[0] && ready_from == 0) ready_from = int'(edge_number - ring_rise);
        if (!value[0] && ready_from != 0)
          fail($sformatf("%s: STATUS.ready fell again at ring edge %0d after the rise", label, edge_number - ring_rise));
      end
    end
    if (answers[WAIT_FRAMES - 1].edge_number < ring_rise + 20)
      fail($sformatf("bench: %s: the STATUS reads end before ring edge 20 after the rise", label));
    if (entries.exists(0) && !entries[0].complete) outcome = "NOT_READY";
    else outcome = "measured";
    $display("%s: reset released %0.1f ns after the request edge, marker at edge %0d %s, STATUS.ready from ring edge %0d",
             label, rise_time - request_time, marker_edge, outcome, ready_from);
    check_counters(0, label);
  endtask

  task automatic run_config_wait();
    pme_ref_segment runts;
    // releases 14 to 29 ns after the request edge, and one marker late in the wait
    int delays [] = '{0, 0, 6, 12, 0, 0};
    int lows [] = '{4, 4, 6, 8, 4, 4};
    int markers [] = '{72, 96, 72, 72, 0, 0};
    // the last two with the command round three edges behind and the marker
    // placed by the ring clock, one reading STATUS and one writing CMD at ring
    // edge 7 after the request edge
    bit shifts [] = '{0, 0, 0, 0, 1, 1};
    int command_frames [] = '{4, 4, 4, 4, 4, 6};
    int reached;
    runts = new();
    runt_wave(runts);
    check_legal_load(runts, "runt wave");
    set_hyst(40);
    reached = 0;
    foreach (delays[t])
      config_window_trial(t, delays[t], lows[t], markers[t], shifts[t], command_frames[t], runts, reached);
    $display("configuration wait: %0d of %0d resets reached the configuration round", reached, delays.size());
    readout_exact("readout after the configuration waits");
    end_run(0);
  endtask

  // RUN 12: RESET HYSTERESIS
  // HYST is never written, so every segment must be measured with its reset
  // value. The case folder lies under the root of the sources in use.
  string root;

  task automatic run_reset_hysteresis();
    bit [31:0] value;
    int segments;
    reg_read(ADDR_ID, value);
    expect_value(value, ID_VALUE, "ID after power-on");
    reg_read(ADDR_HYST, value);
    expect_value(value, 32'(HYST_RESET), "HYST after power-on");
    segments = load_cases({root, "tests/cases/reset_hysteresis/"});
    $display("reset hysteresis cases: %0d segments", segments);
    for (int k = 0; k < segments; k++) begin
      if (int'(golden_config[k][11:0]) != HYST_RESET)
        fail($sformatf("bench: reset case %0d is at hysteresis %0d", k, golden_config[k][11:0]));
      measure_case(k, $sformatf("reset case %0d", k));
    end
    reg_read(ADDR_HYST, value);
    expect_value(value, 32'(HYST_RESET), "HYST after the reset cases");
    end_run(0);
  endtask

  // END OF RUN
  function automatic void finish_bench();
    $display("%0d records, %0d dropped, %0d with OVERRUN, %0d readouts, %0d ring answers checked, %0.1f us simulated",
             records_received, drops_received, overruns_received, snapshots.size(), ring_responses_checked,
             $realtime / 1000.0);
    if (model_faults != 0) fail($sformatf("reference model met %0d crossings without a straddling pair", model_faults));
    if (errors == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // watchdog, three times the longest run
  initial begin
    #150000;
    fail("watchdog expired");
    finish_bench();
  end

  // RUN DISPATCH
  // Every run starts from a process of its own, because Verilator builds a
  // process as one function and a single one for all runs takes minutes to
  // compile.
  bit powered = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("root=%s", root)) root = "";
    case (test_name)
      "workload", "flat", "edge", "overload", "framing", "backpressure", "ring", "stats", "core_reset", "ring_reset",
      "config_wait", "reset_hysteresis": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
    power_on();
    powered = 1;
  end

  initial begin
    wait (powered);
    if (test_name == "workload") run_workload();
  end

  initial begin
    wait (powered);
    if (test_name == "flat") run_flat();
  end

  initial begin
    wait (powered);
    if (test_name == "edge") run_edge();
  end

  initial begin
    wait (powered);
    if (test_name == "overload") run_overload();
  end

  initial begin
    wait (powered);
    if (test_name == "framing") run_framing();
  end

  initial begin
    wait (powered);
    if (test_name == "backpressure") run_backpressure();
  end

  initial begin
    wait (powered);
    if (test_name == "ring") run_ring();
  end

  initial begin
    wait (powered);
    if (test_name == "stats") run_stats();
  end

  initial begin
    wait (powered);
    if (test_name == "core_reset") run_core_reset();
  end

  initial begin
    wait (powered);
    if (test_name == "ring_reset") run_ring_reset();
  end

  initial begin
    wait (powered);
    if (test_name == "config_wait") run_config_wait();
  end

  initial begin
    wait (powered);
    if (test_name == "reset_hysteresis") run_reset_hysteresis();
  end
endmodule
