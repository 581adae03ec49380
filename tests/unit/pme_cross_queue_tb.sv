// Unit bench of the crossing detector and queue under a stalling reader.
`timescale 1ns/100fs

module pme_cross_queue_tb;

  localparam int N_INTERP = 3;
  localparam int LANES = 8;
  localparam int BEATS = 256;
  localparam int SAMPLES = LANES * BEATS;
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 300;
  localparam int IDLE_LIMIT = 4000;        // cycles with the reader ready and nothing moving
  localparam int CYCLE_LIMIT = 2_000_000;
  localparam int ERROR_LIMIT = 10;
  localparam int STAGES = 5;

  typedef enum int {
    SQUARE_12, PERIOD_8, EVERY_LANE, ALTERNATE, NOISE, LEVEL_NOISE, SPARSE, FLAT, TIES, EXTREME,
    CUT, VOID_RUN, VOID_ONLY
  } kind_t;
  localparam int KINDS = 13;

  typedef struct {
    logic [71:0] desc;
    int          segment;
    int          number;
  } expected_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4165 clk = ~clk;

  // DETECTOR AND QUEUE
  logic         rr_valid = 1'b0;
  logic [127:0] rr_data = '0;
  logic         rr_first = 1'b0;
  logic         rr_last = 1'b0;
  logic [79:0]  rr_lev = '0;
  logic [44:0]  rr_ctx = '0;
  logic         rr_overrun = 1'b0;
  logic         rr_ready;

  logic [5:0]          cq_valid;
  logic [71:0]         cq_desc [6];
  logic                cq_ready;
  logic [N_INTERP-1:0] iq_valid;
  logic [71:0]         iq_desc [N_INTERP];
  logic                iq_ready = 1'b0;

  pme_cross u_cross (
    .clk        (clk),
    .rst        (rst),
    .rr_valid   (rr_valid),
    .rr_data    (rr_data),
    .rr_first   (rr_first),
    .rr_last    (rr_last),
    .rr_lev     (rr_lev),
    .rr_ctx     (rr_ctx),
    .rr_overrun (rr_overrun),
    .rr_ready   (rr_ready),
    .cq_valid   (cq_valid),
    .cq_desc    (cq_desc),
    .cq_ready   (cq_ready)
  );

  pme_cross_queue #(
    .N_INTERP (N_INTERP)
  ) u_queue (
    .clk      (clk),
    .rst      (rst),
    .cq_valid (cq_valid),
    .cq_desc  (cq_desc),
    .cq_ready (cq_ready),
    .iq_valid (iq_valid),
    .iq_desc  (iq_desc),
    .iq_ready (iq_ready)
  );

  // Stage valid flags of the detector, in pipeline order. The make rule
  // compares this list with the flags that the detector's source declares.
  logic [STAGES-1:0] stage_valid;

  assign stage_valid[0] = u_cross.s0_valid;
  assign stage_valid[1] = u_cross.s1_valid;
  assign stage_valid[2] = u_cross.s2_valid;
  assign stage_valid[3] = u_cross.s3_valid;
  assign stage_valid[4] = u_cross.s4_valid;

  // RANDOM NUMBERS
  // The stimulus and the reader draw from sources of their own, so that the
  // run does not depend on the order in which a simulator wakes them.
  class random_source;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h2545_f491 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int pick(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return pick(0, 99) < percent;
    endfunction
  endclass

  random_source stimulus = new(32'h2545_f491);
  random_source reading = new(32'h9e37_79b9);

  function automatic int unsigned next_random();
    return stimulus.next();
  endfunction

  function automatic int pick(int low, int high);
    return stimulus.pick(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  // ERRORS
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= ERROR_LIMIT) $display("ERROR %s", message);
  endfunction

  function automatic string describe(logic [71:0] desc);
    string name [3] = '{"L10", "L50", "L90"};
    if (desc[1:0] == 2'd2) begin
      return $sformatf("end count %0d void %0d", desc[68:56], desc[16]);
    end
    return $sformatf("%s %s j %0d a %0d b %0d level %0d overshoot %0d kind %0d",
                     name[desc[3:2] % 3], desc[4] ? "rise" : "fall", desc[15:5], desc[27:16], desc[39:28],
                     desc[55:40], desc[71:56], desc[1:0]);
  endfunction

  // SEGMENT UNDER TEST
  logic [11:0] codes [SAMPLES];
  logic        void_beat [BEATS];
  int          beats;
  int          hysteresis;
  logic [15:0] level [3];   // L10, L50, L90 in 12.4
  logic [15:0] top;
  logic [15:0] base;
  int          gap_percent;
  int          gap_longest;

  function automatic logic [11:0] clip(int value);
    return (value < 0) ? 12'd0 : (value > 4095) ? 12'd4095 : 12'(value);
  endfunction

  function automatic void levels_between(int low, int high);
    base = 16'(16 * low);
    top = 16'(16 * high);
    level[0] = 16'(16 * low + (16 * (high - low)) / 10);
    level[1] = 16'(16 * low + (16 * (high - low)) / 2);
    level[2] = 16'(16 * low + (16 * 9 * (high - low)) / 10);
  endfunction

  function automatic void random_levels();
    int value [3];
    int swap;
    for (int index = 0; index < 3; index++) begin
      value[index] = chance(30) ? 16 * pick(0, 4095) : pick(0, 65535);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 2; index++) begin
        if (value[index] > value[index + 1]) begin
          swap = value[index];
          value[index] = value[index + 1];
          value[index + 1] = swap;
        end
      end
    end
    for (int index = 0; index < 3; index++) level[index] = 16'(value[index]);
    base = 16'(pick(0, value[0]));
    top = 16'(pick(value[2], 65535));
  endfunction

  // high for high_length samples, then low for low_length, from phase
  function automatic void square(int high_length, int low_length, int phase, int low, int high, int noise);
    for (int sample = 0; sample < SAMPLES; sample++) begin
      int value;
      value = ((sample + phase) % (high_length + low_length) < high_length) ? high : low;
      codes[sample] = clip(value + pick(-noise, noise));
    end
  endfunction

  // Each random draw is a statement of its own, since simulators differ in
  // the order in which they evaluate the arguments of one call.
  function automatic void make_segment(kind_t kind);
    int low;
    int high;
    int period;
    int start;
    int length;
    int phase;
    int noise;
    int high_length;
    int low_length;
    beats = BEATS;
    for (int beat = 0; beat < BEATS; beat++) void_beat[beat] = 1'b0;
    low = pick(100, 600);
    high = pick(3400, 3990);
    levels_between(low, high);
    hysteresis = pick(0, 24);
    gap_percent = chance(40) ? 0 : pick(1, 40);
    gap_longest = pick(1, 6);
    phase = pick(0, 23);
    noise = pick(0, 40);
    high_length = pick(2, 10);
    low_length = pick(2, 10);
    case (kind)
      SQUARE_12: square(6, 6, phase, low, high, noise);
      PERIOD_8: square(4, 4, phase, low, high, noise);
      EVERY_LANE: begin
        // odd periods walk the edges through all eight lanes
        period = 2 * pick(1, 6) + 1;
        square(period / 2, period - period / 2, phase, low, high, 0);
      end
      ALTERNATE: begin
        // codes 0 and 4095 on alternate samples, 24 crossings a beat
        square(6, 6, phase, low, high, 0);
        start = pick(0, SAMPLES - 1);
        length = pick(64, 512);
        for (int sample = start; sample < start + length && sample < SAMPLES; sample++) begin
          codes[sample] = (sample % 2 == 0) ? 12'd0 : 12'd4095;
        end
      end
      NOISE: begin
        random_levels();
        hysteresis = chance(30) ? 0 : pick(1, 200);
        for (int sample = 0; sample < SAMPLES; sample++) codes[sample] = 12'(pick(0, 4095));
      end
      LEVEL_NOISE: begin
        // noise about L50 at zero hysteresis, up to eight crossings a beat on one level
        hysteresis = 0;
        for (int sample = 0; sample < SAMPLES; sample++) codes[sample] = clip(level[1] / 16 + pick(-3, 3));
      end
      SPARSE: begin
        period = pick(150, 450);
        hysteresis = pick(8, 40);
        for (int sample = 0; sample < SAMPLES; sample++) begin
          int position;
          position = (sample + period) % (2 * period);
          position = (position < period) ? position : 2 * period - position;
          codes[sample] = clip(low + (high - low) * position / period + pick(1 - hysteresis, hysteresis - 1));
        end
      end
      FLAT: begin
        // a constant anywhere, on the top or near L50, with noise well inside the hysteresis
        hysteresis = pick(4, 40);
        if (chance(50)) begin
          low = pick(0, 4095);
        end else begin
          low = chance(50) ? high : level[1] / 16 + pick(1 - hysteresis, hysteresis - 1);
        end
        length = chance(50) ? 0 : (hysteresis - 1) / 4;
        for (int sample = 0; sample < SAMPLES; sample++) codes[sample] = clip(low + pick(-length, length));
      end
      TIES: begin
        // levels on whole codes and a ramp of single steps, so samples land on them
        low = pick(200, 3000);
        level[0] = 16'(16 * low);
        level[1] = 16'(16 * (low + 4));
        level[2] = 16'(16 * (low + 8));
        base = 16'(16 * (low - 10));
        top = 16'(16 * (low + 10));
        hysteresis = chance(50) ? 0 : 1;
        period = 2 * pick(14, 20);
        for (int sample = 0; sample < SAMPLES; sample++) begin
          int position;
          position = sample % period;
          position = (position < period / 2) ? position : period - position;
          codes[sample] = clip(low - 4 + position);
        end
      end
      EXTREME: begin
        // levels at the ends of the range, and at H = 4095 thresholds beyond it
        level[0] = chance(50) ? 16'd0 : 16'd15;
        level[1] = 16'(pick(0, 65535));
        level[2] = chance(50) ? 16'd65535 : 16'd65520;
        hysteresis = chance(50) ? 4095 : pick(0, 2);
        for (int sample = 0; sample < SAMPLES; sample++) begin
          codes[sample] = chance(50) ? 12'(pick(0, 4095)) : (chance(50) ? 12'd0 : 12'd4095);
        end
      end
      CUT: begin
        // a reread stopped at its deadline: a void last beat ends it early
        square(high_length, low_length, phase, low, high, noise / 2);
        beats = pick(2, BEATS - 1);
        void_beat[beats - 1] = 1'b1;
      end
      VOID_RUN: begin
        square(high_length, low_length, phase, low, high, noise / 2);
        start = pick(1, BEATS - 2);
        length = pick(1, 40);
        for (int beat = start; beat < start + length && beat < BEATS; beat++) void_beat[beat] = 1'b1;
        if (chance(30)) void_beat[BEATS - 1] = 1'b1;
      end
      VOID_ONLY: begin
        beats = 1;
        void_beat[0] = 1'b1;
        for (int sample = 0; sample < SAMPLES; sample++) codes[sample] = 12'(pick(0, 4095));
      end
      default: ;
    endcase

    // random codes in void beats
    for (int beat = 0; beat < beats; beat++) begin
      if (void_beat[beat]) begin
        for (int lane = 0; lane < LANES; lane++) codes[LANES * beat + lane] = 12'(pick(0, 4095));
      end
    end
  endfunction

  // REFERENCE
  expected_t expected_in [$];    // at the queue's input
  expected_t expected_out [$];   // at the queue's output
  int        segments = 0;
  int        expected_crossings = 0;
  int        lane_crossings [LANES];
  int        crossing_kinds [2][3];
  int        crowded_beats = 0;  // beats with more than six crossings
  int        void_tokens = 0;

  function automatic logic [71:0] crossing(int index, int pair, int rising, logic [15:0] excess);
    return {excess, level[index], codes[pair + 1], codes[pair], 11'(pair), 1'(rising), 2'(index), 2'd0};
  endfunction

  function automatic void expect_descriptor(logic [71:0] desc, ref int number);
    expected_t entry;
    entry.desc = desc;
    entry.segment = segments;
    entry.number = number++;
    expected_in.push_back(entry);
    expected_out.push_back(entry);
  endfunction

  // Hysteresis state per level, set above L + 16H, cleared below L - 16H,
  // started at sample 0 from 16*s > L. Void beats leave the state, the
  // latest straddling pairs and the peak as they were, and keep their place
  // in the sample count.
  function automatic void expect_segment();
    int state [3];
    int above_before [3];
    int below_before [3];
    int rise_pair [3];
    int fall_pair [3];
    int peak;
    int value;
    int count;
    int number;
    int beat_count;
    logic [2:0] rising;
    logic [2:0] falling;
    logic [15:0] excess;

    count = 0;
    number = 0;
    peak = 0;
    for (int index = 0; index < 3; index++) begin
      rise_pair[index] = -1;
      fall_pair[index] = -1;
    end
    if (void_beat[0] && beats > 1) begin
      fail($sformatf("segment %0d: a void first beat, which the reference does not model", segments));
    end

    for (int beat = 0; beat < beats; beat++) begin
      if (void_beat[beat]) continue;
      beat_count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int sample;
        sample = LANES * beat + lane;
        value = 16 * int'(codes[sample]);
        if (sample == 0) begin
          for (int index = 0; index < 3; index++) begin
            state[index] = value > level[index];
            above_before[index] = value > level[index];
            below_before[index] = value < level[index];
          end
          peak = codes[0];
          continue;
        end

        rising = '0;
        falling = '0;
        for (int index = 0; index < 3; index++) begin
          if (!above_before[index] && value > level[index]) rise_pair[index] = sample - 1;
          if (!below_before[index] && value < level[index]) fall_pair[index] = sample - 1;
          above_before[index] = value > level[index];
          below_before[index] = value < level[index];
          if (!state[index] && value > int'(level[index]) + 16 * hysteresis) begin
            state[index] = 1;
            rising[index] = 1'b1;
          end else if (state[index] && value < int'(level[index]) - 16 * hysteresis) begin
            state[index] = 0;
            falling[index] = 1'b1;
          end
        end

        // overshoot from the samples before the L90 fall
        excess = (16 * peak > int'(top)) ? 16'(16 * peak - int'(top)) : 16'd0;
        peak = rising[2] ? int'(codes[sample]) : (int'(codes[sample]) > peak ? int'(codes[sample]) : peak);

        for (int index = 0; index < 3; index++) begin
          if (rising[index]) begin
            if (rise_pair[index] < 0) fail($sformatf("segment %0d sample %0d: rise without a pair", segments, sample));
            expect_descriptor(crossing(index, rise_pair[index], 1, 16'd0), number);
            crossing_kinds[1][index]++;
          end
        end
        for (int index = 2; index >= 0; index--) begin
          if (falling[index]) begin
            if (fall_pair[index] < 0) fail($sformatf("segment %0d sample %0d: fall without a pair", segments, sample));
            expect_descriptor(crossing(index, fall_pair[index], 0, (index == 2) ? excess : 16'd0), number);
            crossing_kinds[0][index]++;
          end
        end
        if (rising != 0 && falling != 0) fail($sformatf("segment %0d sample %0d: turns both ways", segments, sample));
        count += $countones(rising) + $countones(falling);
        beat_count += $countones(rising) + $countones(falling);
        lane_crossings[lane] += $countones(rising) + $countones(falling);
      end
      if (beat_count > 6) crowded_beats++;
    end

    expect_descriptor({3'd0, 13'(count), 39'd0, void_beat[beats - 1], 14'd0, 2'd2}, number);
    expected_crossings += count;
    if (void_beat[beats - 1]) void_tokens++;
  endfunction

  // DRIVER
  int accepted_beats = 0;
  int sent_beats = 0;
  bit draining = 1'b0;
  bit driver_done = 1'b0;

  task automatic idle_cycle();
    rr_valid = 1'b0;
    for (int word = 0; word < 4; word++) rr_data[32 * word +: 32] = next_random();
    rr_first = 1'(next_random());
    rr_last = 1'(next_random());
    rr_overrun = 1'(next_random());
    @(negedge clk);
  endtask

  task automatic send_segment();
    rr_lev = {level[2], level[1], level[0], base, top};
    rr_ctx = 45'(next_random());
    rr_ctx[44:28] = 17'(next_random());
    rr_ctx[27:16] = 12'(hysteresis);
    for (int beat = 0; beat < beats; beat++) begin
      if (chance(gap_percent)) begin
        repeat (pick(1, gap_longest)) idle_cycle();
      end
      rr_valid = 1'b1;
      rr_first = beat == 0;
      rr_last = beat == beats - 1;
      rr_overrun = void_beat[beat];
      for (int lane = 0; lane < LANES; lane++) begin
        rr_data[16 * lane +: 16] = {4'(next_random()), codes[LANES * beat + lane]};
      end
      sent_beats++;
      do @(negedge clk); while (accepted_beats != sent_beats);
    end
    idle_cycle();
  endtask

  initial begin : driver
    int seed;
    int rounds;
    kind_t kind;
    rounds = 16;
    void'($value$plusargs("rounds=%d", rounds));
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus = new(32'(seed) ^ 32'h2545_f491);
      reading = new(32'(seed) ^ 32'h9e37_79b9);
    end
    @(negedge clk);
    repeat (RESET_CYCLES) idle_cycle();
    rst = 1'b0;
    repeat (4) idle_cycle();

    for (int round = 0; round < rounds; round++) begin
      for (int index = 0; index < KINDS; index++) begin
        kind = kind_t'(index);
        make_segment(kind);
        expect_segment();
        if (kind == FLAT && expected_out[$].desc[68:56] != 0) begin
          fail($sformatf("segment %0d: a flat segment with crossings", segments));
        end
        send_segment();
        segments++;
      end
    end
    driver_done = 1'b1;
  end

  // READER
  // iq_ready alternates between modes that last a few hundred to a few
  // thousand cycles: always ready, short random bursts low, and long stretches low.
  initial begin : reader
    int mode;
    int length;
    int burst;
    @(negedge clk);
    forever begin
      mode = reading.pick(0, 3);
      length = reading.pick(100, 2500);
      burst = 0;
      for (int cycle = 0; cycle < length && !draining; cycle++) begin
        case (mode)
          0: iq_ready = 1'b1;
          1: begin
            if (burst == 0) begin
              iq_ready = !iq_ready;
              burst = iq_ready ? reading.pick(1, 12) : reading.pick(1, 24);
            end
            burst--;
          end
          2: iq_ready = 1'b0;
          default: iq_ready = reading.chance(50);
        endcase
        @(negedge clk);
      end
      if (draining) begin
        iq_ready = 1'b1;
        @(negedge clk);
      end
    end
  end

  // MONITOR
  longint cycles = 0;
  int     written = 0;
  int     issued = 0;
  int     idle_cycles = 0;
  int     stalled_cycles = 0;
  int     full_cycles = 0;
  int     held_beat_cycles = 0;
  int     all_stage_cycles = 0;
  int     stage_cycles [STAGES];
  int     occupancy_next = 0;
  bit     over_depth = 1'b0;       // reported once for each time the count passes the depth

  function automatic void compare(bit at_output, logic [71:0] desc);
    string     where;
    expected_t entry;
    where = at_output ? "queue output" : "queue input";
    if ((at_output ? expected_out.size() : expected_in.size()) == 0) begin
      fail($sformatf("%s: cycle %0d, descriptor %s beyond the expected list", where, cycles, describe(desc)));
      return;
    end
    entry = at_output ? expected_out.pop_front() : expected_in.pop_front();
    if (desc !== entry.desc) begin
      fail($sformatf("%s: cycle %0d, segment %0d descriptor %0d is %s, expected %s", where, cycles,
                     entry.segment, entry.number, describe(desc), describe(entry.desc)));
    end
  endfunction

  always @(posedge clk) begin : monitor
    int writes;
    int reads;
    if (!rst) begin
      cycles++;
      writes = 0;
      reads = 0;

      // beats taken
      if (rr_valid && rr_ready) accepted_beats++;

      // detector to queue
      if ((cq_valid & (cq_valid + 6'd1)) != 6'd0) begin
        fail($sformatf("cycle %0d: cq_valid %b has a hole", cycles, cq_valid));
      end
      for (int slot = 0; slot < 6; slot++) begin
        if (cq_valid[slot] && cq_ready) begin
          compare(1'b0, cq_desc[slot]);
          writes++;
        end
      end

      // queue to reader
      if ((iq_valid & (iq_valid + 1'b1)) != '0) begin
        fail($sformatf("cycle %0d: iq_valid %b has a hole", cycles, iq_valid));
      end
      for (int slot = 0; slot < N_INTERP; slot++) begin
        if (iq_valid[slot] && iq_ready) begin
          compare(1'b1, iq_desc[slot]);
          reads++;
          for (int earlier = 0; earlier < slot; earlier++) begin
            if (iq_desc[slot][1:0] == 2'd2 && iq_desc[earlier][1:0] == 2'd2) begin
              fail($sformatf("cycle %0d: two end tokens in one group", cycles));
            end
            if (iq_desc[slot][1:0] == 2'd0 && iq_desc[earlier][1:0] == 2'd0
                && iq_desc[slot][4:2] == iq_desc[earlier][4:2] && iq_desc[slot][4:2] != 3'b100) begin
              fail($sformatf("cycle %0d: two crossings for one statistics unit in one group: %s and %s", cycles,
                             describe(iq_desc[earlier]), describe(iq_desc[slot])));
            end
          end
        end
      end
      written += writes;
      issued += reads;

      // occupancy follows the handshakes and stays within the depth
      if (u_queue.count > u_queue.DEPTH && !over_depth) begin
        fail($sformatf("cycle %0d: queue holds %0d entries, depth %0d", cycles, u_queue.count, u_queue.DEPTH));
      end
      over_depth = u_queue.count > u_queue.DEPTH;
      if (int'(u_queue.count) > occupancy_next) begin
        fail($sformatf("cycle %0d: queue holds %0d entries, %0d by the handshakes: a write landed outside %s",
                       cycles, u_queue.count, occupancy_next, "cq_valid & cq_ready"));
      end else if (int'(u_queue.count) < occupancy_next) begin
        fail($sformatf("cycle %0d: queue holds %0d entries, %0d by the handshakes", cycles, u_queue.count,
                       occupancy_next));
      end
      occupancy_next = int'(u_queue.count) + writes - reads;

      // stalls: the queue refuses writes and the detector holds its input
      if (!cq_ready && !rr_ready) begin
        stalled_cycles++;
        if (u_queue.count == u_queue.DEPTH) full_cycles++;
        if (rr_valid) held_beat_cycles++;
        if (&stage_valid) all_stage_cycles++;
        for (int stage = 0; stage < STAGES; stage++) begin
          if (stage_valid[stage]) stage_cycles[stage]++;
        end
      end

      // progress while the reader is ready
      if (iq_ready && writes == 0 && reads == 0 && !(rr_valid && rr_ready)
          && (expected_out.size() != 0 || !driver_done)) begin
        idle_cycles++;
        if (idle_cycles == IDLE_LIMIT) begin
          fail($sformatf("cycle %0d: nothing moved for %0d ready cycles", cycles, IDLE_LIMIT));
        end
      end else begin
        idle_cycles = 0;
      end
      if (cycles == CYCLE_LIMIT) fail($sformatf("the run did not end within %0d cycles", CYCLE_LIMIT));
    end
  end

  // END OF RUN
  initial begin : finish_run
    int lanes_hit;
    wait (driver_done || errors >= ERROR_LIMIT || idle_cycles >= IDLE_LIMIT || cycles >= CYCLE_LIMIT);
    draining = 1'b1;
    wait (expected_out.size() == 0 || errors >= ERROR_LIMIT || idle_cycles >= IDLE_LIMIT || cycles >= CYCLE_LIMIT);
    repeat (QUIET_CYCLES) @(negedge clk);

    if (expected_in.size() != 0) fail($sformatf("%0d descriptors never reached the queue", expected_in.size()));
    if (expected_out.size() != 0) fail($sformatf("%0d descriptors never left the queue", expected_out.size()));
    if (u_queue.count != 0) fail($sformatf("the queue still holds %0d entries", u_queue.count));
    if (stage_valid != '0) fail($sformatf("detector stages %b still valid after the run", stage_valid));

    $display("segments %0d, beats %0d, cycles %0d", segments, accepted_beats, cycles);
    $display("crossings %0d, beats with more than six %0d, end tokens with the void flag %0d",
             expected_crossings, crowded_beats, void_tokens);
    $display("descriptors written %0d, issued %0d", written, issued);
    $display("crossings rising at L10, L50, L90: %0d %0d %0d, falling: %0d %0d %0d",
             crossing_kinds[1][0], crossing_kinds[1][1], crossing_kinds[1][2],
             crossing_kinds[0][0], crossing_kinds[0][1], crossing_kinds[0][2]);
    lanes_hit = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d crossings", lane, lane_crossings[lane]);
      if (lane_crossings[lane] != 0) lanes_hit++;
    end
    if (lanes_hit != LANES) fail($sformatf("crossings at %0d of %0d lanes", lanes_hit, LANES));

    $display("stalled cycles (cq_ready and rr_ready low) %0d, with the queue at depth %0d, with a beat waiting %0d",
             stalled_cycles, full_cycles, held_beat_cycles);
    for (int stage = 0; stage < STAGES; stage++) begin
      $display("stage s%0d_valid set in %0d stalled cycles", stage, stage_cycles[stage]);
      if (stage_cycles[stage] == 0) fail($sformatf("stage s%0d_valid never held data in a stall", stage));
    end
    $display("every stage valid in %0d stalled cycles", all_stage_cycles);
    if (all_stage_cycles == 0) fail("no stall with every stage holding data");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $fatal(1, "crossing queue bench failed");
    end
  end

endmodule
