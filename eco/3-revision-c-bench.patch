diff -ruN a/tb/pme_ref_pkg.sv b/tb/pme_ref_pkg.sv
--- a/tb/pme_ref_pkg.sv	2026-12-21 05:41:07.577682829 +0000
+++ b/tb/pme_ref_pkg.sv	2026-12-21 05:41:47.748880695 +0000
@@ -36,13 +36,19 @@
   localparam bit [1:0] OP_WRITE = 2'd2;
   localparam bit [1:0] OP_RESPONSE = 2'd3;
 
-  localparam bit [31:0] ID_VALUE = 32'h504D_4502;
+  localparam bit [31:0] ID_VALUE = 32'h504D_4503;
   localparam int HYST_RESET = 8;
   localparam int CMD_CLEAR_STATS = 1;
   localparam int CMD_START_READOUT = 2;
   localparam int STATUS_EXECUTED = 1;
   localparam int STATUS_BUSY = 2;
-  localparam int STATUS_REJECTED = 4;
+  localparam int STATUS_REFUSED = 4;
+
+  // bits of the STATUS register
+  localparam bit [31:0] STATUS_BIT_READY = 32'h1;
+  localparam bit [31:0] STATUS_BIT_PENDING = 32'h2;
+  localparam bit [31:0] STATUS_BIT_ABORTED = 32'h4;
+  localparam bit [31:0] STATUS_BIT_REJECTED = 32'h8;
 
   // Crossings that found no straddling pair, which can't happen on a correct
   // model. The bench fails on any.
diff -ruN a/tb/pme_tb.sv b/tb/pme_tb.sv
--- a/tb/pme_tb.sv	2026-12-21 05:41:07.577789800 +0000
+++ b/tb/pme_tb.sv	2026-12-21 05:47:51.030278461 +0000
@@ -124,6 +124,8 @@
   int records_received;
   int drops_received;
   int drops_lost;                  // dropped segments whose record was lost
+  int not_ready_received;          // of drops_received, those flagged NOT_READY
+  int not_ready_lost;              // of drops_lost, those framed as NOT_READY
   int overruns_received;
   int last_complete_seq;
   bit allow_lost;
@@ -172,6 +174,8 @@
     records_received = 0;
     drops_received = 0;
     drops_lost = 0;
+    not_ready_received = 0;
+    not_ready_lost = 0;
     overruns_received = 0;
     last_complete_seq = -1;
     allow_lost = 0;
@@ -353,6 +357,7 @@
     // dropped record
     if (flags[2:0] != 0) begin
       drops_received++;
+      if (flags[FLAG_NOT_READY]) not_ready_received++;
       if (!entry.may_drop)
         fail($sformatf("record %0d dropped with flags %03b, expected a complete record", seq, flags[2:0]));
       else if (flags[2:0] != 3'(1 << entry.drop_flag))
@@ -498,6 +503,7 @@
   longint ring_fall_edge;
   longint ring_rise_edge;
   bit [31:0] ring_responses_checked;
+  bit rejected_expected;           // STATUS.rejected after the answers so far
 
   initial begin
     ring_sent_pending = 0;
@@ -505,6 +511,7 @@
     ring_fall_edge = 0;
     ring_rise_edge = 0;
     ring_responses_checked = 0;
+    rejected_expected = 0;
   end
 
   function automatic bit ring_out_quiet(longint edge_number);
@@ -517,6 +524,8 @@
 
   // ring_edge counts edges up to now, so a frame driven here is taken at ring_edge + 1
   always @(negedge clk_ring) begin
+    if (ring_in_reset) rejected_expected = 0;
+
     // check what the node made of the last frame
     if (ring_sent_pending) begin
       longint taken_edge;
@@ -546,6 +555,7 @@
             ring_responses_checked++;
             if (ring_out_data[47:32] !== {OP_RESPONSE, 6'd0, ring_sent.data[39:32]} || $isunknown(ring_out_data))
               fail($sformatf("ring request %012x answered with %012x", ring_sent.data, ring_out_data));
+            track_rejected(ring_sent.data, ring_out_data, taken_edge);
           end
         end
       end else if ($isunknown(ring_out_valid)) begin
@@ -566,6 +576,20 @@
     ring_in_data = ring_sent.data;
   end
 
+  // STATUS.rejected is set by a busy CMD write and cleared by a STATUS write
+  // with bit 3 at 1. Every STATUS read is checked against it.
+  function automatic void track_rejected(bit [47:0] request, bit [47:0] response, longint edge_number);
+    bit [7:0] address;
+    address = request[39:32];
+    if (request[47:46] == OP_READ && address == ADDR_STATUS && response[3] !== rejected_expected)
+      fail($sformatf("STATUS reads %08x at ring edge %0d, expected rejected %0b", response[31:0], edge_number,
+                     rejected_expected));
+    if (request[47:46] == OP_WRITE && address == ADDR_CMD && response[31:0] == 32'(STATUS_BUSY))
+      rejected_expected = 1;
+    if (request[47:46] == OP_WRITE && address == ADDR_STATUS && request[3])
+      rejected_expected = 0;
+  endfunction
+
   // one frame, answered one ring cycle later
   task automatic ring_transfer(bit [47:0] frame, longint at_edge, output ring_answer_t answer);
     ring_frame_t entry;
@@ -667,6 +691,8 @@
     records_received = 0;
     drops_received = 0;
     drops_lost = 0;
+    not_ready_received = 0;
+    not_ready_lost = 0;
     overruns_received = 0;
     last_complete_seq = -1;
   endtask
@@ -814,13 +840,18 @@
     if (value != 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
   endtask
 
+  // DROPS leaves out NOT_READY drops, whether their record arrived or was lost
+  function automatic int counted_drops();
+    return drops_received + drops_lost - not_ready_received - not_ready_lost;
+  endfunction
+
   // the counters reach the ring within 16 ring cycles
   task automatic check_counters(int lost, string label = "");
     string prefix;
     prefix = (label == "") ? "" : {label, ": "};
     repeat (20) @(negedge clk_ring);
     check_counter(ADDR_SEGMENTS, {prefix, "SEGMENTS"}, records_received);
-    check_counter(ADDR_DROPS, {prefix, "DROPS"}, drops_received + drops_lost);
+    check_counter(ADDR_DROPS, {prefix, "DROPS"}, counted_drops());
     check_counter(ADDR_OVERRUNS, {prefix, "OVERRUNS"}, overruns_received);
     check_counter(ADDR_LOST_RECORDS, {prefix, "LOST_RECORDS"}, lost);
   endtask
@@ -1203,6 +1234,7 @@
     int seq;
     int drops_before;
     int drops_after;
+    int drops_expected;
     after.measure(HYST_RESET);
     if (after.base_bin != base_bin || after.top_bin != top_bin)
       fail($sformatf("bench: %s: the clean segment has bins %0d and %0d", label, after.base_bin, after.top_bin));
@@ -1218,8 +1250,9 @@
     expect_drop(seq + 1, cutter_flag, {label, ", cutting marker"});
     expect_levels(seq + 2, base_bin, top_bin, {label, ", next segment"});
     read_drops(drops_after);
-    if (drops_after - drops_before != 2)
-      fail($sformatf("%s: DROPS rose by %0d, expected 2", label, drops_after - drops_before));
+    drops_expected = (cutter_flag == FLAG_NOT_READY) ? 1 : 2;
+    if (drops_after - drops_before != drops_expected)
+      fail($sformatf("%s: DROPS rose by %0d, expected %0d", label, drops_after - drops_before, drops_expected));
   endtask
 
   task automatic run_framing();
@@ -1322,6 +1355,7 @@
           foreach (entry.segment.measurements[m]) stream.push_back(entry.segment.measurements[m]);
         end else begin
           drops_lost++;
+          if (entry.drop_flag == FLAG_NOT_READY) not_ready_lost++;
         end
       end
     end
@@ -1481,6 +1515,7 @@
     longint start;
     int values [] = '{40, 8, 64, 0, 24, 16, 48, 4};
     int offsets [] = '{0, -3, 150, 2, -40, 200, 5, 90};
+    bit [31:0] keeping [3] = '{32'h0, STATUS_BIT_ABORTED, ~STATUS_BIT_REJECTED};
 
     // identity, pass-through and answers
     reg_read(ADDR_ID, value);
@@ -1517,18 +1552,18 @@
       reg_read(unmapped[i], value);
       expect_value(value, 0, $sformatf("unmapped address %02x", unmapped[i]));
       reg_write(unmapped[i], rng.next(), status);
-      expect_status(status, STATUS_REJECTED, $sformatf("write to unmapped address %02x", unmapped[i]));
+      expect_status(status, STATUS_REFUSED, $sformatf("write to unmapped address %02x", unmapped[i]));
     end
     foreach (read_only[i]) begin
       reg_write(read_only[i], 32'h55, status);
-      expect_status(status, STATUS_REJECTED, $sformatf("write to read-only address %02x", read_only[i]));
+      expect_status(status, STATUS_REFUSED, $sformatf("write to read-only address %02x", read_only[i]));
     end
     reg_read(ADDR_ID, value);
     expect_value(value, ID_VALUE, "ID after a write");
     command(0, status);
-    expect_status(status, STATUS_REJECTED, "command 0");
+    expect_status(status, STATUS_REFUSED, "command 0");
     command(3, status);
-    expect_status(status, STATUS_REJECTED, "command 3");
+    expect_status(status, STATUS_REFUSED, "command 3");
     reg_write(ADDR_STATUS, 32'h4, status);
     expect_status(status, STATUS_EXECUTED, "STATUS write");
     reg_write(ADDR_HYST, 32'hFFFF_F07B, status);
@@ -1588,6 +1623,63 @@
     if (answers[0].frame[31:0] == STATUS_EXECUTED) readouts_requested++;
     if (answers[1].frame[31:0] == STATUS_EXECUTED) readouts_requested++;
     wait_readouts(readouts_requested);
+
+    // REJECTED FLAG
+    // The busy START_READOUT above set it, and writes that leave bit 3 at 0 keep it.
+    wait_not_pending();
+    reg_read(ADDR_STATUS, value);
+    expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, "STATUS after a busy START_READOUT");
+    foreach (keeping[i]) begin
+      reg_write(ADDR_STATUS, keeping[i], status);
+      expect_status(status, STATUS_EXECUTED, $sformatf("STATUS write of %08x", keeping[i]));
+      reg_read(ADDR_STATUS, value);
+      expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, $sformatf("STATUS after writing %08x", keeping[i]));
+    end
+    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);
+    reg_read(ADDR_STATUS, value);
+    expect_value(value, STATUS_BIT_READY, "STATUS after writing 1 to bit 3");
+
+    // a pending START_READOUT, then CMD writes that are not busy
+    readout_hold = 1;
+    command_wait(CMD_START_READOUT);
+    command(CMD_START_READOUT, status);
+    expect_status(status, STATUS_EXECUTED, "START_READOUT behind a stalled readout");
+    command(3, status);
+    expect_status(status, STATUS_REFUSED, "command 3 while START_READOUT is pending");
+    ring_transfer({OP_WRITE, 6'd1, ADDR_CMD, 32'(CMD_CLEAR_STATS)}, 0, answer);
+    reg_read(ADDR_CMD, value);
+    expect_value(value, CMD_START_READOUT, "CMD while START_READOUT waits");
+    reg_read(ADDR_STATUS, value);
+    expect_value(value, STATUS_BIT_READY | STATUS_BIT_PENDING, "STATUS after CMD writes that were not busy");
+
+    // busy writes and clears in consecutive ring cycles, the command still pending
+    begin
+      bit [31:0] pending;
+      bit [31:0] expected [9];
+      string what [9];
+      pending = STATUS_BIT_READY | STATUS_BIT_PENDING;
+      frames = '{{OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
+                 {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_REJECTED}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
+                 {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)}, {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_ABORTED},
+                 {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
+                 {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_ABORTED | STATUS_BIT_REJECTED},
+                 {OP_READ, 6'd0, ADDR_STATUS, 32'h0}};
+      expected = '{STATUS_BUSY, pending | STATUS_BIT_REJECTED, STATUS_EXECUTED, pending, STATUS_BUSY, STATUS_EXECUTED,
+                   pending | STATUS_BIT_REJECTED, STATUS_EXECUTED, pending};
+      what = '{"CLEAR_STATS while START_READOUT is pending", "STATUS right after the busy CLEAR_STATS",
+               "STATUS write of 8", "STATUS right after writing 8", "START_READOUT while one is pending",
+               "STATUS write of 4", "STATUS right after writing 4", "STATUS write of C", "STATUS right after writing C"};
+      ring_burst(frames, answers);
+      foreach (answers[i]) begin
+        if (!answers[i].taken) fail($sformatf("%s was not answered", what[i]));
+        else expect_value(answers[i].frame[31:0], expected[i], what[i]);
+      end
+    end
+    readout_hold = 0;
+    wait_not_pending();
+    wait_readouts(readouts_requested);
+    reg_read(ADDR_STATUS, value);
+    expect_value(value, STATUS_BIT_READY, "STATUS after the pending START_READOUT");
     drive_idle(500);
     end_run(0);
   endtask
@@ -1737,6 +1829,128 @@
     end
   endfunction
 
+  // A core reset of 120 cycles released between two ring edges, with the
+  // frames taken from the first ring edge after the release on
+  task automatic core_reset_frames(bit [47:0] frames [], string label, output ring_answer_t answers []);
+    ring_frame_t frame;
+    longint first_edge;
+    core_reset_fall();
+    repeat (120) @(negedge clk_core);
+    @(negedge clk_ring);
+    first_edge = ring_edge + 2;
+    foreach (frames[i]) begin
+      frame.valid = 1;
+      frame.data = frames[i];
+      frame.at_edge = first_edge + i;
+      ring_queue.push_back(frame);
+    end
+    @(posedge clk_ring);
+    @(negedge clk_core);
+    core_reset_rise();
+    answers = new[frames.size()];
+    foreach (answers[i]) begin
+      while (ring_answers.size() == 0) @(posedge clk_ring);
+      answers[i] = ring_answers.pop_front();
+      if (!answers[i].taken || answers[i].edge_number != first_edge + i)
+        fail($sformatf("%s: frame for ring edge %0d after the release taken %0b at edge %0d", label, i + 1,
+                       answers[i].taken, answers[i].edge_number - first_edge + 1));
+    end
+  endtask
+
+  // DROPS ACROSS A CORE RESET
+  // The reset cuts a capture while a reread is in flight. result_ready stays 0
+  // from the reset until the complete segment after it has ended, so the
+  // buffer takes the first four records after the release and loses the next
+  // four, with SHORT, GAP and NOT_READY drops among both.
+  task automatic drops_across_reset();
+    pme_ref_segment wave [6];
+    string label;
+    longint rise;
+    int lost;
+    label = "drops across a core reset";
+    foreach (wave[k]) begin
+      wave[k] = new();
+      marker_sine(wave[k], k + 8);
+    end
+    allow_lost = 1;
+
+    // SHORT, NOT_READY and GAP before the reset
+    send_segment(wave[0], 96, 0);
+    send_partial(wave[1], 100, 96);
+    drive_beat(1, 1, pack_beat(wave[2], 0));
+    drive_beat(1, 1, pack_beat(wave[2], 0));
+    drive_idle(96);
+    send_segment(wave[3], 96, 0);
+    wait_records(3000);
+    if (counted_drops() != 2 || not_ready_received != 1)
+      fail($sformatf("bench: %s: %0d counted and %0d NOT_READY drops before the reset, expected 2 and 1", label,
+                     counted_drops(), not_ready_received));
+    check_counters(0, {label, ", before the reset"});
+
+    // reset in mid-traffic
+    fork
+      begin
+        send_segment(wave[4], 96, 0);
+        send_partial(wave[5], 200, 1);
+      end
+      begin
+        repeat (452) @(negedge clk_core);
+        result_hold = 1;
+        core_reset_fall();
+      end
+    join
+    repeat (10) @(negedge clk_core);
+    @(negedge clk_core);
+    rise = core_edge;
+    fork
+      core_reset_rise();
+      begin
+        // NOT_READY at edge 40 and GAP at edge 41, written
+        idle_until(rise + 40);
+        drive_beat(1, 1, pack_beat(wave[0], 0));
+        drive_beat(1, 1, pack_beat(wave[0], 0));
+        drive_idle(96);
+        while (config_wait) drive_idle(1);
+
+        // SHORT and NOT_READY written, GAP lost
+        send_partial(wave[1], 100, 96);
+        drive_beat(1, 1, pack_beat(wave[2], 0));
+        drive_beat(1, 1, pack_beat(wave[2], 0));
+        drive_idle(96);
+
+        // SHORT, NOT_READY and a complete segment lost
+        send_partial(wave[3], 100, 96);
+        drive_beat(1, 1, pack_beat(wave[2], 0));
+        drive_idle(96);
+        send_segment(wave[4], 96, 0);
+
+        // The stall ends well after the complete segment's reread, so that its record is lost too.
+        drive_idle(600);
+        result_hold = 0;
+        send_segment(wave[5], 96, 0);
+      end
+    join
+    begin
+      int waited;
+      waited = 0;
+      while (!entries[next_seq - 1].received && waited < 3000) begin
+        @(negedge clk_core);
+        waited++;
+      end
+    end
+
+    lost = 0;
+    check_lost_records(0, 1, label, lost);
+    if (lost != 4 || counted_drops() != 4 || not_ready_received != 2 || not_ready_lost != 1)
+      fail($sformatf("bench: %s: %0d lost, %0d counted drops, %0d and %0d NOT_READY written and lost, expected 4, 4, 2, 1",
+                     label, lost, counted_drops(), not_ready_received, not_ready_lost));
+    $display("%s: %0d records, %0d lost, %0d drops counted of %0d", label, records_received, lost, counted_drops(),
+             drops_received + drops_lost);
+    check_counters(lost, label);
+    readout_exact(label);
+    allow_lost = 0;
+  endtask
+
   task automatic run_core_reset();
     pme_ref_segment wave [8];
     int status;
@@ -1758,7 +1972,12 @@
         command(CMD_START_READOUT, status);
         expect_status(status, STATUS_EXECUTED, "START_READOUT behind a stalled readout");
         reg_read(ADDR_STATUS, value);
-        if (!value[1]) fail("command not pending before the core reset");
+        expect_value(value, STATUS_BIT_READY | STATUS_BIT_PENDING, "STATUS with a command pending before the core reset");
+        command(CMD_CLEAR_STATS, status);
+        expect_status(status, STATUS_BUSY, "CLEAR_STATS while START_READOUT is pending");
+        reg_read(ADDR_STATUS, value);
+        expect_value(value, STATUS_BIT_READY | STATUS_BIT_PENDING | STATUS_BIT_REJECTED,
+                     "STATUS after a busy CLEAR_STATS before the core reset");
       end
     join
 
@@ -1772,9 +1991,14 @@
     join
     repeat (5) @(negedge clk_ring);
     reg_read(ADDR_STATUS, value);
-    if (value[0]) fail("STATUS.ready is 1 during the core reset");
+    expect_value(value, STATUS_BIT_ABORTED | STATUS_BIT_REJECTED, "STATUS during the core reset");
+    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);
+    reg_read(ADDR_STATUS, value);
+    expect_value(value, STATUS_BIT_ABORTED, "STATUS during the core reset after writing 8");
     command(CMD_CLEAR_STATS, status);
     expect_status(status, STATUS_BUSY, "CLEAR_STATS during the core reset");
+    reg_read(ADDR_STATUS, value);
+    expect_value(value, STATUS_BIT_ABORTED | STATUS_BIT_REJECTED, "STATUS after a CLEAR_STATS during the core reset");
     readout_hold = 0;
     repeat (3) @(negedge clk_ring);
 
@@ -1794,15 +2018,48 @@
     join
     wait_records(3000);
     reg_read(ADDR_STATUS, value);
-    expect_value(value, 32'h5, "STATUS after the withdrawn command");
-    reg_write(ADDR_STATUS, 32'h4, status);
+    expect_value(value, STATUS_BIT_READY | STATUS_BIT_ABORTED | STATUS_BIT_REJECTED, "STATUS after the withdrawn command");
+    reg_write(ADDR_STATUS, STATUS_BIT_ABORTED, status);
     reg_read(ADDR_STATUS, value);
-    expect_value(value, 32'h1, "STATUS after clearing aborted");
+    expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, "STATUS after clearing aborted");
+    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);
+    reg_read(ADDR_STATUS, value);
+    expect_value(value, STATUS_BIT_READY, "STATUS after clearing rejected");
     reg_read(ADDR_HYST, value);
     expect_value(value, 24, "HYST after the core reset");
     if (!entries.exists(0) || entries[0].accept_edge != rise + 4 || entries[0].drop_flag != FLAG_NOT_READY)
       fail("bench: the marker at edge 4 was not framed as NOT_READY");
 
+    // CMD AND STATUS AT THE FIRST RING EDGE AFTER A CORE RESET
+    // The core is not ready before edge 72 after the release, so the ring's
+    // copy of its ready flag reads 0 for the first four ring edges at least.
+    begin
+      bit [47:0] frames [];
+      ring_answer_t answers [];
+      frames = '{{OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0}};
+      core_reset_frames(frames, "CMD first", answers);
+      expect_value(answers[0].frame[31:0], STATUS_BUSY, "START_READOUT at ring edge 1 after a core reset");
+      expect_value(answers[1].frame[31:0], STATUS_BIT_REJECTED, "STATUS at ring edge 2 after a core reset");
+
+      frames = '{{OP_READ, 6'd0, ADDR_STATUS, 32'h0}, {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_REJECTED},
+                 {OP_READ, 6'd0, ADDR_STATUS, 32'h0}, {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)}};
+      core_reset_frames(frames, "STATUS first", answers);
+      expect_value(answers[0].frame[31:0], STATUS_BIT_REJECTED, "STATUS at ring edge 1 after a core reset");
+      expect_value(answers[1].frame[31:0], STATUS_EXECUTED, "STATUS write at ring edge 2 after a core reset");
+      expect_value(answers[2].frame[31:0], 32'h0, "STATUS at ring edge 3 after a core reset");
+      expect_value(answers[3].frame[31:0], STATUS_BUSY, "CLEAR_STATS at ring edge 4 after a core reset");
+    end
+    begin
+      int tries;
+      tries = 0;
+      do begin
+        reg_read(ADDR_STATUS, value);
+        tries++;
+      end while (!value[0] && tries < 40);
+      expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, "STATUS once the core is ready again");
+    end
+    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);
+
     // marker at edge 71 dropped
     core_reset_pulse(8);
     rise = core_rise_edge;
@@ -1836,6 +2093,7 @@
       if (!entries.exists(s) || !entries[s].complete)
         fail($sformatf("segment %0d after the core reset, past the configuration bound, gave no complete record", s));
     readout_exact("readout after the core reset");
+    drops_across_reset();
 
     // the ring shows the cleared counters 12 ring cycles after a core reset
     core_reset_pulse(8);
@@ -1900,14 +2158,59 @@
   endtask
 
   // RUN 10: RING RESET
-  task automatic run_ring_reset();
-    ring_answer_t answer;
+  // A ring reset of eight ring cycles, with frames at ring edges counted from
+  // the fall. The pin rises at edge 8, so edge 12 is the first that is taken.
+  task automatic ring_reset_frames(bit [47:0] frames [], int edges [], output ring_answer_t answers []);
     ring_frame_t frame;
     longint fall;
-    longint rise;
-    longint at [7];
-    bit [7:0] address [7] = '{ADDR_ID, ADDR_HYST, ADDR_ID, ADDR_ID, ADDR_ID, ADDR_HYST, ADDR_ID};
+    @(negedge clk_ring);
+    rst_ring_n = 0;
+    fall = ring_edge;
+    ring_fall_edge = fall;
+    ring_in_reset = 1;
+    hyst_allowed_b = HYST_RESET;
+    foreach (frames[i]) begin
+      frame.valid = 1;
+      frame.data = frames[i];
+      frame.at_edge = fall + edges[i];
+      ring_queue.push_back(frame);
+    end
+    repeat (8) @(negedge clk_ring);
+    rst_ring_n = 1;
+    ring_rise_edge = fall + 8;
+    ring_in_reset = 0;
+    settle_hyst(HYST_RESET, fall + 8 + 16);
+    answers = new[frames.size()];
+    foreach (answers[i]) begin
+      while (ring_answers.size() == 0) @(posedge clk_ring);
+      answers[i] = ring_answers.pop_front();
+      if (answers[i].taken != (edges[i] >= 12))
+        fail($sformatf("frame at ring edge %0d after the ring reset: taken %0b", edges[i] - 8, answers[i].taken));
+    end
+  endtask
+
+  // START_READOUT and a busy CLEAR_STATS in consecutive ring cycles
+  task automatic reject_command(string label);
+    bit [47:0] frames [];
+    ring_answer_t answers [];
     bit [31:0] value;
+    frames = '{{OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)}, {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)}};
+    ring_burst(frames, answers);
+    expect_status(int'(answers[0].frame[31:0]), STATUS_EXECUTED, {label, ": START_READOUT"});
+    expect_status(int'(answers[1].frame[31:0]), STATUS_BUSY, {label, ": CLEAR_STATS right after START_READOUT"});
+    if (answers[0].frame[31:0] == STATUS_EXECUTED) readouts_requested++;
+    wait_not_pending();
+    wait_readouts(readouts_requested);
+    reg_read(ADDR_STATUS, value);
+    expect_value(value, STATUS_BIT_READY | STATUS_BIT_REJECTED, {label, ": STATUS after the busy CLEAR_STATS"});
+  endtask
+
+  task automatic run_ring_reset();
+    bit [47:0] frames [];
+    int edges [];
+    ring_answer_t answers [];
+    bit [31:0] value;
+    int status;
     set_hyst(40);
     fork
       for (int k = 0; k < 14; k++) begin
@@ -1918,38 +2221,19 @@
       end
       begin
         while (records_received < 3) @(negedge clk_core);
-        @(negedge clk_ring);
-        rst_ring_n = 0;
-        fall = ring_edge;
-        ring_fall_edge = fall;
-        ring_in_reset = 1;
-        hyst_allowed_b = HYST_RESET;
-        rise = fall + 8;
-        at = '{fall + 3, fall + 5, rise + 1, rise + 2, rise + 3, rise + 4, rise + 5};
-        foreach (at[i]) begin
-          frame.valid = 1;
-          frame.data = {OP_READ, 6'd0, address[i], 32'h0};
-          frame.at_edge = at[i];
-          ring_queue.push_back(frame);
-        end
-        repeat (8) @(negedge clk_ring);
-        rst_ring_n = 1;
-        ring_rise_edge = rise;
-        ring_in_reset = 0;
-        settle_hyst(HYST_RESET, rise + 16);
-        foreach (at[i]) begin
-          while (ring_answers.size() == 0) @(posedge clk_ring);
-          answer = ring_answers.pop_front();
-          if (answer.taken != (i >= 5)) fail($sformatf("frame at ring edge %0d: taken %0b", at[i] - fall, answer.taken));
-          if (i == 5) begin
-            expect_value(answer.frame[31:0], 32'(HYST_RESET), "HYST at edge 4 after the ring reset");
-            $display("ring reset: HYST reads %0d at ring edge %0d after the release", answer.frame[31:0],
-                     answer.edge_number - rise);
-          end
-          if (i == 6) expect_value(answer.frame[31:0], ID_VALUE, "ID at edge 5 after the ring reset");
-        end
+        reject_command("before the ring reset");
+
+        // STATUS at the first ring edge after the release
+        frames = '{{OP_READ, 6'd0, ADDR_ID, 32'h0}, {OP_READ, 6'd0, ADDR_HYST, 32'h0}, {OP_READ, 6'd0, ADDR_ID, 32'h0},
+                   {OP_READ, 6'd0, ADDR_ID, 32'h0}, {OP_READ, 6'd0, ADDR_ID, 32'h0}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
+                   {OP_READ, 6'd0, ADDR_HYST, 32'h0}, {OP_READ, 6'd0, ADDR_ID, 32'h0}};
+        edges = '{3, 5, 9, 10, 11, 12, 13, 14};
+        ring_reset_frames(frames, edges, answers);
+        expect_value(answers[5].frame[31:0], STATUS_BIT_READY, "STATUS at edge 4 after the ring reset");
+        expect_value(answers[6].frame[31:0], 32'(HYST_RESET), "HYST at edge 5 after the ring reset");
+        expect_value(answers[7].frame[31:0], ID_VALUE, "ID at edge 6 after the ring reset");
         reg_read(ADDR_STATUS, value);
-        expect_value(value, 32'h1, "STATUS after the ring reset");
+        expect_value(value, STATUS_BIT_READY, "STATUS after the ring reset");
         reg_read(ADDR_HYST, value);
         expect_value(value, 32'(HYST_RESET), "HYST after the ring reset");
       end
@@ -1960,6 +2244,22 @@
                      entries[next_seq - 1].stated_hyst, HYST_RESET));
     readout_exact("readout after the ring reset");
 
+    // CMD at the first ring edge after the release
+    reject_command("before the second ring reset");
+    frames = '{{OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_START_READOUT)}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0},
+               {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)}, {OP_READ, 6'd0, ADDR_STATUS, 32'h0}};
+    edges = '{12, 13, 14, 15};
+    ring_reset_frames(frames, edges, answers);
+    expect_value(answers[0].frame[31:0], STATUS_EXECUTED, "START_READOUT at edge 4 after the ring reset");
+    expect_value(answers[1].frame[31:0], STATUS_BIT_READY | STATUS_BIT_PENDING, "STATUS at edge 5 after the ring reset");
+    expect_value(answers[2].frame[31:0], STATUS_BUSY, "CLEAR_STATS at edge 6 after the ring reset");
+    expect_value(answers[3].frame[31:0], STATUS_BIT_READY | STATUS_BIT_PENDING | STATUS_BIT_REJECTED,
+                 "STATUS at edge 7 after the ring reset");
+    if (answers[0].frame[31:0] == STATUS_EXECUTED) readouts_requested++;
+    wait_not_pending();
+    wait_readouts(readouts_requested);
+    reg_write(ADDR_STATUS, STATUS_BIT_REJECTED, status);
+
     // TEST MODE
     // With test_mode at 1 both resets follow their pins, so with the pins high
     // the core must measure and the ring must answer as in functional use.
@@ -1973,7 +2273,7 @@
     end
     wait_records(3000);
     reg_read(ADDR_STATUS, value);
-    expect_value(value, 32'h1, "STATUS in test mode");
+    expect_value(value, STATUS_BIT_READY, "STATUS in test mode");
     readout_exact("readout in test mode");
     @(negedge clk_core);
     test_mode = 0;
@@ -2080,7 +2380,8 @@
   // before the next round, six ring cycles after request_edge. The banks are
   // clear long before, and a marker in between must be dropped NOT_READY.
   // STATUS is read at every ring edge from request_edge on, with one
-  // CLEAR_STATS write in the wait.
+  // CLEAR_STATS write in the wait. The first frame clears STATUS.rejected
+  // instead, and the busy CLEAR_STATS sets it again.
   task automatic config_window_trial(int trial, int delay, int low_cycles, int marker_edge, bit shifted,
                                      int command_frame, pme_ref_segment runts, inout int reached);
     longint request_edge;
@@ -2103,7 +2404,8 @@
     command_edge = request_edge + 1 + command_frame;
     for (int j = 0; j < WAIT_FRAMES; j++) begin
       frame.valid = 1;
-      if (j == command_frame) frame.data = {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)};
+      if (j == 0) frame.data = {OP_WRITE, 6'd0, ADDR_STATUS, STATUS_BIT_REJECTED};
+      else if (j == command_frame) frame.data = {OP_WRITE, 6'd0, ADDR_CMD, 32'(CMD_CLEAR_STATS)};
       else frame.data = {OP_READ, 6'd0, ADDR_STATUS, 32'h0};
       frame.at_edge = request_edge + 1 + j;
       ring_queue.push_back(frame);
@@ -2178,6 +2480,10 @@
       value = answers[j].frame[31:0];
       if (!answers[j].taken) begin
         fail($sformatf("%s: frame at ring edge %0d after the rise was not answered", label, edge_number - ring_rise));
+      end else if (j == 0) begin
+        if (value != STATUS_EXECUTED)
+          fail($sformatf("%s: STATUS write at ring edge %0d after the rise answered %0d", label, edge_number - ring_rise,
+                         value));
       end else if (edge_number == command_edge) begin
         if (value != STATUS_BUSY)
           fail($sformatf("%s: CLEAR_STATS at ring edge %0d after the rise, in the configuration wait, answered %0d",
@@ -2185,12 +2491,14 @@
       end else if (edge_number >= ring_rise + 3) begin
         bit in_wait;
         bit settled;
+        bit [31:0] rejected;
         in_wait = entries.exists(0) && !entries[0].complete && edge_number <= marker_ring_edge + 1;
         settled = edge_number >= ring_rise + 20;
-        if (in_wait && value != 32'h0)
+        rejected = (edge_number > command_edge) ? STATUS_BIT_REJECTED : 32'h0;
+        if (in_wait && value != rejected)
           fail($sformatf("%s: STATUS reads %08x at ring edge %0d after the rise, before the dropped marker", label, value,
                          edge_number - ring_rise));
-        if (settled && value != 32'h1)
+        if (settled && value != (STATUS_BIT_READY | rejected))
           fail($sformatf("%s: STATUS reads %08x at ring edge %0d after the rise, past the configuration bound", label,
                          value, edge_number - ring_rise));
         if (value[0] && ready_from == 0) ready_from = int'(edge_number - ring_rise);
