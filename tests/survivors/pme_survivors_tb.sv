`timescale 1ns/1ps

module pme_survivors_tb;
  import pme_ref_pkg::*;

  localparam int RING_HYST = 5;          // differs from the core's reset value of 8
  localparam int COPY_ROUND_LIMIT = 8;   // ring cycles between counter copies, the design's round
  localparam int COPY_INTERFACE_LIMIT = 16;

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

  // CLOCKS
  // The ring clock starts at an odd phase so that its edges drift against the core's.
  real period_ns;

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

  longint core_edge = 0;
  longint ring_edge = 0;

  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_ring) ring_edge <= ring_edge + 1;

  // FAILURES
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 100) $display("SURVIVORS FAIL %s", reason);
  endfunction

  // OUTPUT DIGEST
  // Every result word and ring answer, with the edge it came at, so that two
  // runs that print the same digest saw the same outputs at the same times.
  bit [63:0] digest = 64'hCBF2_9CE4_8422_2325;
  int        digest_words = 0;

  function automatic void digest_add(longint at_edge, bit [63:0] value);
    digest = (digest ^ value) * 64'h0000_0100_0000_01B3;
    digest = (digest ^ 64'(at_edge)) * 64'h0000_0100_0000_01B3;
    digest_words++;
  endfunction

  // RING ACCESS
  // A frame driven at a falling ring edge is taken at the next rising edge,
  // and its answer is on ring_out at the falling edge after that. Requests
  // go first; otherwise, while polling is on, the polled register is read at
  // every ring cycle.
  bit [47:0] ring_requests [$];
  bit [47:0] ring_answers [$];
  bit        ring_polling = 1'b0;
  bit [7:0]  poll_address = ADDR_STATUS;
  longint    poll_edges [$];
  bit [31:0] poll_values [$];
  bit        ring_sent = 1'b0;
  bit        sent_is_poll = 1'b0;
  bit [47:0] sent_frame;

  always @(negedge clk_ring) begin
    if (ring_sent) begin
      if (ring_out_valid !== 1'b1 || ring_out_data[47:32] !== {OP_RESPONSE, 6'd0, sent_frame[39:32]}
          || $isunknown(ring_out_data))
        fail($sformatf("ring frame %012x answered at ring edge %0d with valid %b, frame %012x", sent_frame,
                       ring_edge, ring_out_valid, ring_out_data));
      digest_add(ring_edge, {16'd0, ring_out_data});
      if (sent_is_poll) begin
        poll_edges.push_back(ring_edge);
        poll_values.push_back(ring_out_data[31:0]);
      end else begin
        ring_answers.push_back(ring_out_data);
      end
    end
    ring_sent = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_requests.size() != 0) begin
      sent_frame = ring_requests.pop_front();
      sent_is_poll = 1'b0;
      ring_sent = 1'b1;
    end else if (ring_polling) begin
      sent_frame = {OP_READ, 6'd0, poll_address, 32'd0};
      sent_is_poll = 1'b1;
      ring_sent = 1'b1;
    end
    if (ring_sent) begin
      ring_in_valid = 1'b1;
      ring_in_data = sent_frame;
    end
  end

  task automatic ring_access(bit [1:0] op, bit [7:0] address, bit [31:0] data, output bit [31:0] answer);
    ring_requests.push_back({op, 6'd0, address, data});
    while (ring_answers.size() == 0) @(negedge clk_ring);
    answer = ring_answers.pop_front()[31:0];
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    ring_access(OP_READ, address, 32'd0, value);
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] status;
    ring_access(OP_WRITE, address, value, status);
    if (status != 32'(STATUS_EXECUTED)) fail($sformatf("write of %02x answered %0d", address, status));
  endtask

  // STATUS.ready, read until set
  task automatic wait_ready(int limit, output int reads);
    bit [31:0] value;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      reads++;
    end while (!value[0] && reads < limit);
    if (!value[0]) fail($sformatf("STATUS.ready still 0 after %0d reads", reads));
  endtask

  // SAMPLE PORT
  // one beat, driven at the falling edge and taken at the next rising one
  task automatic drive(bit valid, bit first, bit [127:0] data);
    @(negedge clk_core);
    sample_valid = valid;
    sample_first = first;
    sample_data = data;
  endtask

  function automatic bit [127:0] pack_beat(pme_ref_segment wave, int beat);
    bit [127:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[16 * lane +: 16] = {4'd0, wave.sample[LANES * beat + lane]};
    return data;
  endfunction

  longint last_beat_edge;

  task automatic send_segment(pme_ref_segment wave);
    for (int beat = 0; beat < SEGMENT_BEATS; beat++) drive(1'b1, beat == 0, pack_beat(wave, beat));
    last_beat_edge = core_edge + 1;
    drive(1'b0, 1'b0, '0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0, '0);
  endtask

  // RESULT STREAM
  // Every record is kept whole; result_ready is held at 1 throughout.
  bit [63:0] words [3];
  int        word_count = 0;
  bit [63:0] records [$][3];
  longint    record_edges [$];

  always @(posedge clk_core) begin
    if (result_valid === 1'b1 && result_ready) begin
      if ($isunknown(result_data) || $isunknown(result_last)) fail("unknown result word while valid");
      if (result_last !== (word_count == 2)) fail($sformatf("result_last is %b on word %0d", result_last, word_count));
      digest_add(core_edge, result_data);
      words[word_count] = result_data;
      word_count++;
      if (word_count == 3) begin
        records.push_back(words);
        record_edges.push_back(core_edge);
        word_count = 0;
      end
    end
  end

  task automatic wait_records(int count, int limit);
    int waited;
    waited = 0;
    while (records.size() < count && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  // POWER-ON
  // Both pins low with both clocks running, the ring released after the core
  // has clocked its reset in, the core after the ring has.
  task automatic power_on();
    int reads;
    longint ring_rise;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    while (core_edge < 8) @(negedge clk_core);
    while (ring_edge < 6) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_rise = ring_edge;
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;
    // frames at ring edges 1 to 3 after the rise are not taken
    while (ring_edge < ring_rise + 4) @(negedge clk_ring);
    wait_ready(40, reads);
  endtask

  // LEVEL FINDER RESET
  // A core reset lands at a sweep of points in the level walk of a measured
  // segment, with the pin sampled low at 3, 4 or 5 core edges. Three edges is
  // what a pulse of the minimum 4 cycles gives when both of its edges fall in
  // the synchronizer's sampling window. The sample port is busy from the first
  // edge after the rise, with a marker at edge 4, and the ring reads STATUS at
  // every ring cycle through the reset. Every record after it is checked.
  bit     level_run = 1'b0;
  longint fall_pin_edge = -1;   // core edges before the pin fell
  longint rise_pin_edge = -1;   // core edges before the pin rose
  bit     core_pin_low = 1'b0;
  int     window_hits = 0;      // pair_valid high at the first reset edge
  int     stray_seen = 0;       // total_valid high after the first reset edge

  // result_valid and readout_valid are 0 from edge 3 after the fall to the end of the reset
  always @(negedge clk_core) begin
    if (level_run && fall_pin_edge >= 0 && core_edge - fall_pin_edge >= 3
        && (core_pin_low || core_edge - rise_pin_edge <= 3)) begin
      if (result_valid !== 1'b0)
        fail($sformatf("result_valid is %b at core edge %0d after the fall", result_valid, core_edge - fall_pin_edge));
      if (readout_valid !== 1'b0)
        fail($sformatf("readout_valid is %b at core edge %0d after the fall", readout_valid, core_edge - fall_pin_edge));
    end
  end

  // Edge 4 after the fall is the first reset edge. total_valid loads from
  // pair_valid as it stands after edge 3, and is read again after edge 4.
  // NO_PROBES leaves them out for a netlist that has lost the names.
`ifndef NO_PROBES
  always @(negedge clk_core) begin
    if (level_run && fall_pin_edge >= 0 && core_edge - fall_pin_edge == 3 && dut.u_level.pair_valid === 1'b1)
      window_hits++;
    if (level_run && fall_pin_edge >= 0 && core_edge - fall_pin_edge == 4 && dut.u_level.total_valid === 1'b1)
      stray_seen++;
  end
`endif

  task automatic level_case(int index, int offset, int low_edges, pme_ref_segment wave);
    int first_record;
    int reads;
    bit [63:0] expect_word;
    longint first_reset_edge;
    longint fall_ring;
    longint rise_ring;
    bit seen_low;
    bit seen_high;

    // a measured segment, then the reset at the chosen point of its level walk
    first_record = records.size();
    send_segment(wave);
    first_reset_edge = last_beat_edge + offset;
    while (core_edge < first_reset_edge - 4) @(negedge clk_core);
    poll_edges.delete();
    poll_values.delete();
    poll_address = ADDR_STATUS;
    ring_polling = 1'b1;
    rst_core_n = 1'b0;
    core_pin_low = 1'b1;
    fall_pin_edge = core_edge;
    fall_ring = ring_edge;
    repeat (low_edges) @(negedge clk_core);

    // beats at edges 1 to 3, the marker at edge 4 and beats behind it
    rst_core_n = 1'b1;
    rise_pin_edge = core_edge;
    rise_ring = ring_edge;
    core_pin_low = 1'b0;
    sample_valid = 1'b1;
    sample_first = 1'b0;
    sample_data = pack_beat(wave, 100);
    for (int beat = 1; beat < 3; beat++) drive(1'b1, 1'b0, pack_beat(wave, 100 + beat));
    drive(1'b1, 1'b1, pack_beat(wave, 0));
    for (int beat = 1; beat < 12; beat++) drive(1'b1, 1'b0, pack_beat(wave, beat));
    drive(1'b0, 1'b0, '0);
    if (core_edge - rise_pin_edge != 15)
      fail($sformatf("bench: the beats after the rise took %0d edges", core_edge - rise_pin_edge));

    // STATUS.ready: 0 from ring edge 3 after the fall, 1 again by ring edge 20 after the rise
    while (ring_edge < rise_ring + 24) @(negedge clk_ring);
    ring_polling = 1'b0;
    repeat (2) @(negedge clk_ring);
    seen_low = 1'b0;
    seen_high = 1'b0;
    foreach (poll_edges[i]) begin
      longint taken;
      taken = poll_edges[i];
      if (taken >= fall_ring + 4 && taken <= fall_ring + 5 && poll_values[i][0] !== 1'b0)
        fail($sformatf("case %0d: STATUS reads %08x at ring edge %0d after the fall", index, poll_values[i],
                       taken - fall_ring));
      if (taken >= fall_ring + 4 && poll_values[i][0] === 1'b0) begin
        seen_low = 1'b1;
        if (seen_high) fail($sformatf("case %0d: STATUS.ready fell again at ring edge %0d after the rise", index,
                                      taken - rise_ring));
      end
      if (seen_low && poll_values[i][0] === 1'b1) seen_high = 1'b1;
      if (taken >= rise_ring + 21 && poll_values[i][0] !== 1'b1)
        fail($sformatf("case %0d: STATUS reads %08x at ring edge %0d after the rise", index, poll_values[i],
                       taken - rise_ring));
    end
    if (!seen_low || !seen_high) fail($sformatf("case %0d: STATUS.ready did not fall and rise once", index));
    idle(100);

    // a segment after the reset is measured with the ring's hysteresis
    send_segment(wave);
    idle(96);
    wait_records(first_record + 2, 4000);
    idle(400);
    if (records.size() != first_record + 2) begin
      fail($sformatf("case %0d: %0d records after the reset, expected 2", index, records.size() - first_record));
      return;
    end

    // the marker at edge 4: sequence 0, NOT_READY, the core's value or the ring's
    expect_word = records[first_record][0];
    if (expect_word != dropped_record_word(0, 0, 1 << FLAG_NOT_READY, 0))
      fail($sformatf("case %0d: word 0 of the marker at edge 4 is %016x, expected sequence 0 and NOT_READY", index,
                     expect_word));
    if (records[first_record][1][11:0] != 12'(HYST_RESET) && records[first_record][1][11:0] != 12'(RING_HYST))
      fail($sformatf("case %0d: the dropped record states hysteresis %0d", index, records[first_record][1][11:0]));
    if (records[first_record][1][63:12] != '0 || records[first_record][2] != '0)
      fail($sformatf("case %0d: dropped record words %016x %016x", index, records[first_record][1],
                     records[first_record][2]));

    // the measured segment: sequence 1, its levels, hysteresis and crossings
    for (int w = 0; w < 2; w++) begin
      expect_word = wave.record_word(w, 1, 0, wave.crossings, 0);
      if (records[first_record + 1][w] != expect_word)
        fail($sformatf("case %0d: word %0d of the segment after the reset is %016x, expected %016x", index, w,
                       records[first_record + 1][w], expect_word));
    end
    if (records[first_record + 1][2][63:48] != 16'(wave.crossings))
      fail($sformatf("case %0d: %0d crossings counted, the model %0d", index, records[first_record + 1][2][63:48],
                     wave.crossings));
    $display("level_reset: case %2d, first reset edge %2d after the last beat, pin low at %0d edges, flags %04x then %04x",
             index, offset, low_edges, records[first_record][0][47:32], records[first_record + 1][0][47:32]);
  endtask

  task automatic run_level_reset();
    pme_ref_segment wave;
    int cases;
    int low_edges [3] = '{4, 3, 5};

    wave = new();
    wave.set_square(900, 3100, 40, 7, 0.0, 1.0);
    wave.measure(RING_HYST);
    if (wave.crossings < 100) fail($sformatf("bench: the wave has only %0d crossings", wave.crossings));

    level_run = 1'b1;
    power_on();
    reg_write(ADDR_HYST, RING_HYST);
    repeat (14) @(negedge clk_ring);
    idle(100);

    // After the last beat come seg_end at edge 2, pair_valid from edge 6 to
    // 69 for the 64 words, and the levels at edge 75. The sweep puts the first
    // reset edge from 4 to 84 edges after the last beat.
    cases = 0;
    for (int offset = 4; offset <= 84; offset += 4) begin
      level_case(cases, offset, low_edges[cases % 3], wave);
      cases++;
    end

    $display("level_reset: %0d resets, pair_valid high at the first reset edge in %0d, total_valid high after it in %0d",
             cases, window_hits, stray_seen);
`ifndef NO_PROBES
    if (window_hits < cases / 2)
      fail($sformatf("only %0d of %0d resets met the lane sum pipeline busy", window_hits, cases));
`endif
  endtask

  // STATUS COPIES
  // Markers every 24 core cycles give a record each, so SEGMENTS changes
  // between any two copies. The ring reads it at every ring cycle, and the
  // edges at which the read value changes are the copies' arrivals.
  task automatic run_status_copy();
    bit [31:0] value;
    bit [31:0] last_value;
    longint last_change;
    int intervals [int];
    int longest;
    int changes;

    power_on();
    idle(200);

    poll_edges.delete();
    poll_values.delete();
    poll_address = ADDR_SEGMENTS;
    ring_polling = 1'b1;
    repeat (240) begin
      drive(1'b1, 1'b1, '0);
      idle(23);
    end
    idle(96);
    repeat (COPY_INTERFACE_LIMIT + 4) @(negedge clk_ring);
    ring_polling = 1'b0;
    repeat (2) @(negedge clk_ring);

    last_value = poll_values[0];
    last_change = -1;
    longest = 0;
    changes = 0;
    foreach (poll_edges[i]) begin
      value = poll_values[i];
      if (value < last_value)
        fail($sformatf("SEGMENTS fell from %0d to %0d at ring edge %0d", last_value, value, poll_edges[i]));
      if (value != last_value) begin
        if (last_change >= 0) begin
          int interval;
          interval = int'(poll_edges[i] - last_change);
          intervals[interval] = intervals.exists(interval) ? intervals[interval] + 1 : 1;
          if (interval > longest) longest = interval;
          changes++;
        end
        last_change = poll_edges[i];
        last_value = value;
      end
    end

    // the last copy equals the records at the port
    if (last_value != 32'(records.size()))
      fail($sformatf("SEGMENTS reads %0d at the end, %0d records came out", last_value, records.size()));

    foreach (intervals[interval])
      $display("status_copy: %0d copies %0d ring cycles after the one before", intervals[interval], interval);
    $display("status_copy: %0d records, %0d reads, %0d copies timed, longest interval %0d ring cycles",
             records.size(), poll_edges.size(), changes, longest);
    if (records.size() != 240) fail($sformatf("%0d records for 240 markers", records.size()));
    if (changes < 20) fail($sformatf("only %0d copies timed", changes));
    if (longest > COPY_INTERFACE_LIMIT)
      fail($sformatf("a copy came %0d ring cycles after the one before, the interface allows %0d", longest,
                     COPY_INTERFACE_LIMIT));
    if (longest > COPY_ROUND_LIMIT)
      fail($sformatf("a copy came %0d ring cycles after the one before, one handshake round takes at most %0d",
                     longest, COPY_ROUND_LIMIT));
  endtask

  // KILLED REREADS
  // Dense noise at hysteresis 0 keeps every reread of a 352-cycle schedule
  // past its deadline, so both slots are stopped in turn; every fifth segment
  // is cut short. The probes time how long slot_killed[1] stays set and how
  // close a lev_valid of buffer A comes to it.
  localparam int KILL_SEGMENTS = 16;

  longint killed_since = -1;    // edge at which slot_killed[1] was last seen set
  int     killed_longest = 0;
  int     killed_run = 0;
  longint lev_a_least = 1000000;
  int     kills_b = 0;
  int     kills_b_unstarted = 0;
  bit     kill_run = 1'b0;

`ifndef NO_PROBES
  always @(negedge clk_core) begin
    if (kill_run) begin
      if (dut.u_seg_store.slot_killed[1] === 1'b1) begin
        killed_run++;
        if (killed_run > killed_longest) killed_longest = killed_run;
        killed_since = core_edge;
      end else begin
        killed_run = 0;
      end
      if (dut.u_seg_store.kill === 1'b1 && dut.u_seg_store.kill_slot === 1'b1
          && !(dut.u_seg_store.rr_end === 1'b1 && dut.u_seg_store.kill_head === 1'b1)) begin
        kills_b++;
        if (dut.u_seg_store.kill_head !== 1'b1) kills_b_unstarted++;
      end
      if (dut.u_level.lev_valid === 1'b1 && dut.u_level.lev_ctx[28] === 1'b0 && killed_since >= 0
          && core_edge - killed_since < lev_a_least)
        lev_a_least = core_edge - killed_since;
    end
  end
`endif

  task automatic run_buffer_kill();
    pme_ref_segment waves [KILL_SEGMENTS];
    pme_ref_random rng;
    bit measured [KILL_SEGMENTS];
    int seq;
    int overruns;
    int complete;

    rng = new(32'h2B1D_0C44);
    power_on();
    reg_write(ADDR_HYST, 0);
    repeat (14) @(negedge clk_ring);
    idle(200);

    kill_run = 1'b1;
    for (int s = 0; s < KILL_SEGMENTS; s++) begin
      waves[s] = new();
      waves[s].set_noise(200 + 40 * s, 3800 - 40 * s, rng);
      waves[s].measure(0);
      // the marker that cuts a segment is dropped, and its beats with it
      measured[s] = s % 5 != 4 && !(s > 0 && s % 5 == 0);
      if (s % 5 != 4) begin
        send_segment(waves[s]);
        idle(96);
      end else begin
        // 100 beats, then the next marker cuts the segment
        for (int beat = 0; beat < 100; beat++) drive(1'b1, beat == 0, pack_beat(waves[s], beat));
      end
    end
    idle(96);
    wait_records(KILL_SEGMENTS, 40000);
    idle(2000);
    kill_run = 1'b0;

    // every marker has one record
    seq = 0;
    overruns = 0;
    complete = 0;
    if (records.size() != KILL_SEGMENTS)
      fail($sformatf("%0d records for %0d markers", records.size(), KILL_SEGMENTS));
    foreach (records[r]) begin
      int flags;
      int number;
      number = int'(records[r][0][63:48]);
      flags = int'(records[r][0][47:32]);
      if (flags[FLAG_LOST]) fail($sformatf("record %0d flags LOST", number));
      if (number % 5 == 4 && flags[2:0] != 3'b010) fail($sformatf("record %0d of a cut segment has flags %04x", number, flags));
      if (number > 0 && number % 5 == 0 && flags[2:0] != 3'b001)
        fail($sformatf("record %0d of a cutting marker has flags %04x", number, flags));
      if (flags[2:0] == 0) begin
        int s;
        s = number;
        if (s >= KILL_SEGMENTS || !measured[s]) begin
          fail($sformatf("measured record with sequence %0d", number));
        end else begin
          for (int w = 0; w < 2; w++)
            if (records[r][w] != waves[s].record_word(w, number, flags, 0, 0))
              fail($sformatf("word %0d of record %0d is %016x, expected %016x", w, number, records[r][w],
                             waves[s].record_word(w, number, flags, 0, 0)));
          if (int'(records[r][2][63:48]) > waves[s].crossings)
            fail($sformatf("record %0d counts %0d crossings, the model %0d", number, records[r][2][63:48],
                           waves[s].crossings));
          if (!flags[FLAG_OVERRUN] && int'(records[r][2][63:48]) != waves[s].crossings)
            fail($sformatf("record %0d counts %0d crossings without OVERRUN, the model %0d", number,
                           records[r][2][63:48], waves[s].crossings));
          if (flags[FLAG_OVERRUN]) overruns++;
          else complete++;
        end
      end
    end

    $display("buffer_kill: %0d records, %0d stopped at their deadline, %0d complete", records.size(), overruns, complete);
`ifndef NO_PROBES
    $display("buffer_kill: %0d rereads of buffer B stopped, %0d before they started; slot_killed[1] set for at most %0d edges",
             kills_b, kills_b_unstarted, killed_longest);
    $display("buffer_kill: a lev_valid of buffer A came at least %0d edges after slot_killed[1] was last set", lev_a_least);
    if (kills_b < 4) fail($sformatf("only %0d rereads of buffer B stopped", kills_b));
`endif
    if (overruns < 8) fail($sformatf("only %0d rereads stopped at their deadline", overruns));
  endtask

  // RUN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";
    case (test)
      "level_reset": run_level_reset();
      "status_copy": run_status_copy();
      "buffer_kill": run_buffer_kill();
      default: begin
        fail($sformatf("unknown test '%s'", test));
        $fatal(1, "SURVIVORS FAIL bad settings");
      end
    endcase
    if (model_faults != 0) fail($sformatf("reference model met %0d crossings without a straddling pair", model_faults));
    $display("survivors: digest %016x of %0d result words and ring answers", digest, digest_words);
    if (failures == 0) begin
      $display("SURVIVORS %s PASS", test);
      $finish;
    end
    $display("survivors: %0d failures", failures);
    $fatal(1, "SURVIVORS FAIL");
  end

  // watchdog
  initial begin
    #400000;
    fail("watchdog expired");
    $fatal(1, "SURVIVORS FAIL watchdog");
  end

endmodule
