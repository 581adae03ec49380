`timescale 1ns/1ps

package pme_ref_pkg;

  localparam int SEGMENT_SAMPLES = 2048;
  localparam int SEGMENT_BEATS = 256;
  localparam int LANES = 8;
  localparam int LEVELS = 3;
  localparam int UNITS = 6;
  localparam int READOUT_WORDS = 5 * UNITS;

  localparam int UNIT_RISE = 0;
  localparam int UNIT_FALL = 1;
  localparam int UNIT_PERIOD = 2;
  localparam int UNIT_POS_WIDTH = 3;
  localparam int UNIT_NEG_WIDTH = 4;
  localparam int UNIT_OVERSHOOT = 5;

  localparam int FLAG_GAP = 0;
  localparam int FLAG_SHORT = 1;
  localparam int FLAG_NOT_READY = 2;
  localparam int FLAG_OVERRUN = 3;
  localparam int FLAG_LOST = 4;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_HYST = 8'h01;
  localparam bit [7:0] ADDR_CMD = 8'h02;
  localparam bit [7:0] ADDR_STATUS = 8'h03;
  localparam bit [7:0] ADDR_SEGMENTS = 8'h04;
  localparam bit [7:0] ADDR_DROPS = 8'h05;
  localparam bit [7:0] ADDR_OVERRUNS = 8'h06;
  localparam bit [7:0] ADDR_LOST_RECORDS = 8'h07;

  localparam bit [1:0] OP_EMPTY = 2'd0;
  localparam bit [1:0] OP_READ = 2'd1;
  localparam bit [1:0] OP_WRITE = 2'd2;
  localparam bit [1:0] OP_RESPONSE = 2'd3;

  localparam bit [31:0] ID_VALUE = 32'h504D_4503;
  localparam int HYST_RESET = 8;
  localparam int CMD_CLEAR_STATS = 1;
  localparam int CMD_START_READOUT = 2;
  localparam int STATUS_EXECUTED = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_REFUSED = 4;

  // bits of the STATUS register
  localparam bit [31:0] STATUS_BIT_READY = 32'h1;
  localparam bit [31:0] STATUS_BIT_PENDING = 32'h2;
  localparam bit [31:0] STATUS_BIT_ABORTED = 32'h4;
  localparam bit [31:0] STATUS_BIT_REJECTED = 32'h8;

  // Crossings that found no straddling pair, which can't happen on a correct
  // model. The bench fails on any.
  int model_faults = 0;

  // One queue of these per segment, because arrays of queues lose elements
  // under variable indices in the Verilator release in use.
  typedef struct {
    int unit;
    bit [19:0] value;
    int source;         // index of the crossing that formed it
  } measurement_t;

  // RANDOM NUMBERS
  // A private generator keeps the stimulus identical in every simulator and
  // under the reseeding of gate-level runs.
  class pme_ref_random;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // SEGMENT MODEL
  class pme_ref_segment;
    bit [11:0] sample [SEGMENT_SAMPLES];
    int hyst;
    int top_bin;
    int base_bin;
    int top_level;
    int base_level;
    int level [LEVELS];
    int crossings;
    int busiest_beat;
    measurement_t measurements [$];

    int r10;
    int f90;
    int r50;
    int f50;
    bit r10_valid;
    bit f90_valid;
    bit r50_valid;
    bit f50_valid;

    function void measure(int hysteresis);
      int histogram [256];
      int amplitude;
      int band;
      bit state [LEVELS];
      bit pair_seen [LEVELS][2];
      int pair_index [LEVELS][2];
      int pair_a [LEVELS][2];
      int pair_b [LEVELS][2];
      bit rise [LEVELS];
      bit fall [LEVELS];
      int peak;
      int in_beat;

      hyst = hysteresis;
      band = 16 * hysteresis;

      // histogram and levels
      foreach (histogram[k]) histogram[k] = 0;
      foreach (sample[n]) histogram[sample[n][11:4]]++;
      base_bin = 0;
      for (int k = 1; k < 128; k++) if (histogram[k] > histogram[base_bin]) base_bin = k;
      top_bin = 128;
      for (int k = 129; k < 256; k++) if (histogram[k] > histogram[top_bin]) top_bin = k;
      top_level = 256 * top_bin + 128;
      base_level = 256 * base_bin + 128;
      amplitude = top_level - base_level;
      level[0] = base_level + amplitude / 10;
      level[1] = base_level + amplitude / 2;
      level[2] = base_level + (9 * amplitude) / 10;

      // initial state
      measurements.delete();
      crossings = 0;
      r10_valid = 0;
      f90_valid = 0;
      r50_valid = 0;
      f50_valid = 0;
      busiest_beat = 0;
      in_beat = 0;
      for (int l = 0; l < LEVELS; l++) begin
        state[l] = 16 * int'(sample[0]) > level[l];
        pair_seen[l][0] = 0;
        pair_seen[l][1] = 0;
      end
      peak = 16 * int'(sample[0]);

      // crossings in sample order
      for (int n = 1; n < SEGMENT_SAMPLES; n++) begin
        int a;
        int b;
        a = 16 * int'(sample[n-1]);
        b = 16 * int'(sample[n]);
        if (n % LANES == 0) in_beat = 0;
        for (int l = 0; l < LEVELS; l++) begin
          if (a <= level[l] && level[l] < b) begin
            pair_seen[l][1] = 1;
            pair_index[l][1] = n - 1;
            pair_a[l][1] = a;
            pair_b[l][1] = b;
          end
          if (a >= level[l] && level[l] > b) begin
            pair_seen[l][0] = 1;
            pair_index[l][0] = n - 1;
            pair_a[l][0] = a;
            pair_b[l][0] = b;
          end
          rise[l] = !state[l] && b > level[l] + band;
          fall[l] = state[l] && b < level[l] - band;
        end

        for (int l = 0; l < LEVELS; l++) begin
          if (rise[l]) begin
            add_crossing(l, 1, pair_seen[l][1], pair_index[l][1], pair_a[l][1], pair_b[l][1], 0);
            in_beat++;
          end
        end
        for (int l = LEVELS - 1; l >= 0; l--) begin
          if (fall[l]) begin
            add_crossing(l, 0, pair_seen[l][0], pair_index[l][0], pair_a[l][0], pair_b[l][0],
                         (peak > top_level) ? peak - top_level : 0);
            in_beat++;
          end
        end
        if (in_beat > busiest_beat) busiest_beat = in_beat;

        // overshoot peak over the high run of L90
        if (rise[2]) peak = b;
        else if (state[2] && !fall[2] && b > peak) peak = b;
        for (int l = 0; l < LEVELS; l++) begin
          if (rise[l]) state[l] = 1;
          if (fall[l]) state[l] = 0;
        end
      end
    endfunction

    function void add_crossing(int l, bit rising, bit seen, int j, int a, int b, int overshoot);
      int fraction;
      int t;
      int index;
      index = crossings;
      crossings++;
      if (!seen) begin
        model_faults++;
        fraction = 0;
        j = 0;
      end else if (rising) begin
        fraction = (256 * (level[l] - a)) / (b - a);
      end else begin
        fraction = (256 * (a - level[l])) / (a - b);
      end
      t = 256 * j + fraction;

      case ({l[1:0], rising})
        {2'd0, 1'b1}: begin
          r10 = t;
          r10_valid = 1;
        end
        {2'd0, 1'b0}: begin
          r10_valid = 0;
          if (f90_valid) begin
            emit(UNIT_FALL, t - f90, index);
            f90_valid = 0;
          end
        end
        {2'd2, 1'b1}: begin
          if (r10_valid) begin
            emit(UNIT_RISE, t - r10, index);
            r10_valid = 0;
          end
          f90_valid = 0;
        end
        {2'd2, 1'b0}: begin
          f90 = t;
          f90_valid = 1;
          emit(UNIT_OVERSHOOT, overshoot, index);
        end
        {2'd1, 1'b1}: begin
          if (r50_valid) emit(UNIT_PERIOD, t - r50, index);
          if (f50_valid) emit(UNIT_NEG_WIDTH, t - f50, index);
          r50 = t;
          r50_valid = 1;
        end
        default: begin
          if (r50_valid) emit(UNIT_POS_WIDTH, t - r50, index);
          f50 = t;
          f50_valid = 1;
        end
      endcase
    endfunction

    function void emit(int unit, int difference, int index);
      measurement_t measurement;
      measurement.unit = unit;
      measurement.value = 20'(difference);
      measurement.source = index;
      measurements.push_back(measurement);
    endfunction

    // WAVEFORMS
    function bit [11:0] clip(real x);
      if (x < 0.0) return 12'd0;
      if (x > 4095.0) return 12'd4095;
      return 12'(int'(x));
    endfunction

    function void set_flat(int code);
      foreach (sample[n]) sample[n] = 12'(code);
    endfunction

    function void set_sine(real offset, real amplitude, real period, real phase, int noise,
                           pme_ref_random rng);
      foreach (sample[n]) begin
        real x;
        x = offset + amplitude * $sin(6.283185307179586 * (real'(n) + phase) / period);
        if (noise > 0) x = x + real'(rng.range(-noise, noise));
        sample[n] = clip(x);
      end
    endfunction

    // ringing decays by half every ring_period samples after each edge
    function void set_square(int low, int high, int period, int phase, real ring_amplitude,
                             real ring_period);
      foreach (sample[n]) begin
        int position;
        bit upper;
        real x;
        position = (n + phase) % period;
        upper = position < period / 2;
        x = upper ? real'(high) : real'(low);
        if (ring_amplitude > 0.0) begin
          real k;
          k = real'(upper ? position : position - period / 2);
          x = x + (upper ? 1.0 : -1.0) * ring_amplitude * $exp(-0.693 * k / ring_period)
                  * $cos(6.283185307179586 * k / ring_period);
        end
        sample[n] = clip(x);
      end
    endfunction

    function void set_ramp(int low, int high, int period, int phase);
      foreach (sample[n])
        sample[n] = clip(real'(low) + real'(high - low) * real'((n + phase) % period) / real'(period));
    endfunction

    function void set_triangle(int low, int high, int period, int phase);
      foreach (sample[n]) begin
        int position;
        int half;
        position = (n + phase) % period;
        half = period / 2;
        if (position < half)
          sample[n] = clip(real'(low) + real'(high - low) * real'(position) / real'(half));
        else
          sample[n] = clip(real'(high) - real'(high - low) * real'(position - half) / real'(period - half));
      end
    endfunction

    function void set_pulses(int low, int high, int width, int period, int phase);
      foreach (sample[n]) sample[n] = 12'(((n + phase) % period) < width ? high : low);
    endfunction

    function void set_noise(int low, int high, pme_ref_random rng);
      foreach (sample[n]) sample[n] = 12'(rng.range(low, high));
    endfunction

    // RECORD WORDS
    function bit [63:0] record_word(int index, int seq, int flags, int count, int cycles);
      case (index)
        0: return {16'(seq), 16'(flags), 16'(top_level), 16'(base_level)};
        1: return {16'(level[0]), 16'(level[1]), 16'(level[2]), 4'b0, 12'(hyst)};
        default: return {16'(count), 16'(cycles), 32'b0};
      endcase
    endfunction
  endclass

  function automatic bit [63:0] dropped_record_word(int index, int seq, int flags, int hyst);
    case (index)
      0: return {16'(seq), 16'(flags), 32'b0};
      1: return {48'b0, 4'b0, 12'(hyst)};
      default: return 64'b0;
    endcase
  endfunction

  // STATISTICS MODEL
  class pme_ref_stats;
    bit [47:0] count [UNITS];
    bit [63:0] sum [UNITS];
    bit [95:0] square_sum [UNITS];
    bit [19:0] minimum [UNITS];
    bit [19:0] maximum [UNITS];
    bit [2:0] overflow [UNITS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int u = 0; u < UNITS; u++) begin
        count[u] = '0;
        sum[u] = '0;
        square_sum[u] = '0;
        minimum[u] = 20'hFFFFF;
        maximum[u] = '0;
        overflow[u] = '0;
      end
    endfunction

    function void add(int unit, bit [19:0] measurement);
      bit [48:0] next_count;
      bit [64:0] next_sum;
      bit [96:0] next_square_sum;
      next_count = {1'b0, count[unit]} + 49'd1;
      next_sum = {1'b0, sum[unit]} + 65'(measurement);
      next_square_sum = {1'b0, square_sum[unit]} + 97'(measurement) * 97'(measurement);
      if (next_count[48]) begin
        count[unit] = '1;
        overflow[unit][0] = 1;
      end else begin
        count[unit] = next_count[47:0];
      end
      if (next_sum[64]) begin
        sum[unit] = '1;
        overflow[unit][1] = 1;
      end else begin
        sum[unit] = next_sum[63:0];
      end
      if (next_square_sum[96]) begin
        square_sum[unit] = '1;
        overflow[unit][2] = 1;
      end else begin
        square_sum[unit] = next_square_sum[95:0];
      end
      if (measurement < minimum[unit]) minimum[unit] = measurement;
      if (measurement > maximum[unit]) maximum[unit] = measurement;
    endfunction

    // measurements of one segment formed by its first crossings
    function void add_prefix(pme_ref_segment segment, int crossings);
      foreach (segment.measurements[i])
        if (segment.measurements[i].source < crossings)
          add(segment.measurements[i].unit, segment.measurements[i].value);
    endfunction

    function bit [63:0] word(int unit, int index);
      case (index)
        0: return {4'(unit), 9'b0, overflow[unit], count[unit]};
        1: return sum[unit];
        2: return square_sum[unit][63:0];
        3: return {32'b0, square_sum[unit][95:64]};
        default: return {24'b0, maximum[unit], minimum[unit]};
      endcase
    endfunction
  endclass

endpackage
