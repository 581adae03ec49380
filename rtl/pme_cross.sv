// Hysteresis crossing detector for the three levels over the reread stream.
module pme_cross (
  input  logic         clk,
  input  logic         rst,
  input  logic         rr_valid,
  input  logic [127:0] rr_data,
  input  logic         rr_first,
  input  logic         rr_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]  rr_lev,   // base level unused
  input  logic [44:0]  rr_ctx,   // hysteresis only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rr_overrun,
  output logic         rr_ready,
  output logic [5:0]   cq_valid,
  output logic [71:0]  cq_desc [6],
  input  logic         cq_ready
);

  localparam int LANES = 8;
  localparam int LEVELS = 3;

  // A pair is {j, sample a, sample b}
  typedef struct packed {
    logic [10:0] index;
    logic [11:0] a;
    logic [11:0] b;
  } pair_t;

  // Top and the three levels, in lev order
  typedef struct packed {
    logic [15:0] level90;
    logic [15:0] level50;
    logic [15:0] level10;
    logic [15:0] top;
  } levels_t;

  logic advance;

  function automatic logic [15:0] level_of(logic [47:0] levels, logic [1:0] level);
    case (level)
      2'd0:    return levels[15:0];
      2'd1:    return levels[31:16];
      default: return levels[47:32];
    endcase
  endfunction

  // STAGE 0: INPUT REGISTER

  // The thresholds are formed from the reread's levels as they enter, so
  // that stage 1 compares each code against registers alone.
  logic [16:0]        entry_high [LEVELS];
  logic signed [17:0] entry_low [LEVELS];

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      entry_high[level] = {1'b0, level_of(rr_lev[79:32], 2'(level))} + {1'b0, rr_ctx[27:16], 4'b0};
      entry_low[level] = $signed({2'b0, level_of(rr_lev[79:32], 2'(level))}) - $signed({2'b0, rr_ctx[27:16], 4'b0});
    end
  end

  logic               s0_valid;
  logic               s0_first;
  logic               s0_last;
  logic               s0_void;
  logic [11:0]        s0_code [LANES];
  levels_t            s0_lev;
  logic [16:0]        s0_high [LEVELS];
  logic signed [17:0] s0_low [LEVELS];

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= rr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && rr_valid) begin
      s0_first <= rr_first;
      s0_last <= rr_last;
      s0_void <= rr_overrun;
      for (int lane = 0; lane < LANES; lane++) begin
        s0_code[lane] <= rr_data[16*lane +: 12];
      end
      if (rr_first) begin
        s0_lev <= {rr_lev[79:32], rr_lev[15:0]};
        s0_high <= entry_high;
        s0_low <= entry_low;
      end
    end
  end

  // STAGE 1: COMPARISONS

  logic [LANES-1:0] compare_set [LEVELS];
  logic [LANES-1:0] compare_clear [LEVELS];
  logic [LANES-1:0] compare_above [LEVELS];
  logic [LANES-1:0] compare_below [LEVELS];

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        compare_set[level][lane] = {1'b0, s0_code[lane], 4'b0} > s0_high[level];
        compare_clear[level][lane] = $signed({2'b0, s0_code[lane], 4'b0}) < s0_low[level];
        compare_above[level][lane] = {s0_code[lane], 4'b0} > level_of(s0_lev[63:16], 2'(level));
        compare_below[level][lane] = {s0_code[lane], 4'b0} < level_of(s0_lev[63:16], 2'(level));
      end
    end
  end

  logic             s1_valid;
  logic             s1_first;
  logic             s1_last;
  logic             s1_void;
  logic [11:0]      s1_code [LANES];
  logic [LANES-1:0] s1_set [LEVELS];
  logic [LANES-1:0] s1_clear [LEVELS];
  logic [LANES-1:0] s1_above [LEVELS];
  logic [LANES-1:0] s1_below [LEVELS];
  levels_t          s1_lev;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s0_valid) begin
      s1_first <= s0_first;
      s1_last <= s0_last;
      s1_void <= s0_void;
      s1_code <= s0_code;
      s1_set <= compare_set;
      s1_clear <= compare_clear;
      s1_above <= compare_above;
      s1_below <= compare_below;
      if (s0_first) begin
        s1_lev <= s0_lev;
      end
    end
  end

  // STAGE 2: HYSTERESIS STATE

  // The state is the only one-cycle loop here: set, clear or hold through
  // the eight lanes and back to state_high.
  logic [LEVELS-1:0] state_high;
  logic [LANES-1:0]  lane_state [LEVELS];
  logic [LANES-1:0]  turn_rise [LEVELS];
  logic [LANES-1:0]  turn_fall [LEVELS];

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      logic state;
      logic previous;
      state = state_high[level];
      for (int lane = 0; lane < LANES; lane++) begin
        previous = state;
        if (s1_first && lane == 0) begin
          state = s1_above[level][0];
        end else begin
          state = s1_set[level][lane] | (state & ~s1_clear[level][lane]);
        end
        lane_state[level][lane] = state;
        turn_rise[level][lane] = state & ~previous & ~s1_void & ~(s1_first && lane == 0);
        turn_fall[level][lane] = ~state & previous & ~s1_void & ~(s1_first && lane == 0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid && !s1_void) begin
      for (int level = 0; level < LEVELS; level++) begin
        state_high[level] <= lane_state[level][LANES-1];
      end
    end
  end

  // Straddling pairs, from the level comparisons alone
  logic [LEVELS-1:0] last_above;
  logic [LEVELS-1:0] last_below;
  logic [LANES-1:0]  straddle_rise [LEVELS];
  logic [LANES-1:0]  straddle_fall [LEVELS];

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic above_before;
        logic below_before;
        above_before = (lane == 0) ? last_above[level] : s1_above[level][(lane + LANES - 1) % LANES];
        below_before = (lane == 0) ? last_below[level] : s1_below[level][(lane + LANES - 1) % LANES];
        straddle_rise[level][lane] = ~above_before & s1_above[level][lane] & ~s1_void & ~(s1_first && lane == 0);
        straddle_fall[level][lane] = ~below_before & s1_below[level][lane] & ~s1_void & ~(s1_first && lane == 0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid && !s1_void) begin
      for (int level = 0; level < LEVELS; level++) begin
        last_above[level] <= s1_above[level][LANES-1];
        last_below[level] <= s1_below[level][LANES-1];
      end
    end
  end

  logic             s2_valid;
  logic             s2_first;
  logic             s2_last;
  logic             s2_void;
  logic [11:0]      s2_code [LANES];
  logic [11:0]      s2_code_before;   // lane 7 of the beat before
  logic [7:0]       s2_beat;
  logic [LANES-1:0] s2_rise [LEVELS];
  logic [LANES-1:0] s2_fall [LEVELS];
  logic [LANES-1:0] s2_straddle_rise [LEVELS];
  logic [LANES-1:0] s2_straddle_fall [LEVELS];
  levels_t          s2_lev;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_void <= s1_void;
      s2_code <= s1_code;
      s2_code_before <= s2_code[LANES-1];
      s2_beat <= s1_first ? 8'd0 : s2_beat + 8'd1;
      s2_rise <= turn_rise;
      s2_fall <= turn_fall;
      s2_straddle_rise <= straddle_rise;
      s2_straddle_fall <= straddle_fall;
      if (s1_first) begin
        s2_lev <= s1_lev;
      end
    end
  end

  // STAGE 3: PAIR SOURCES, BEAT PEAKS AND RANKS

  // Each crossing keeps only the source of its pair: the lane at which the
  // latest straddling pair of its level and direction ends in this beat, or
  // NONE for the pair carried from earlier beats. The pair itself is fetched
  // when the crossing leaves.
  localparam logic [3:0] NONE = 4'd8;

  logic [3:0] source_rise [LEVELS][LANES];
  logic [3:0] source_fall [LEVELS][LANES];

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      logic [3:0] rise;
      logic [3:0] fall;
      rise = NONE;
      fall = NONE;
      for (int lane = 0; lane < LANES; lane++) begin
        if (s2_straddle_rise[level][lane]) begin
          rise = 4'(lane);
        end
        if (s2_straddle_fall[level][lane]) begin
          fall = 4'(lane);
        end
        source_rise[level][lane] = rise;
        source_fall[level][lane] = fall;
      end
    end
  end

  // Peak for the L90 overshoot: a segmented running maximum that restarts
  // at each L90 turn high. The beat's own part is a log-depth scan of three
  // compare levels here; the carry from earlier beats joins it in stage 4.
  logic [LANES-1:0] scan_restart [4];
  logic [11:0]      scan_peak [4][LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scan_restart[0][lane] = s2_rise[2][lane] | (s2_first && lane == 0);
      scan_peak[0][lane] = s2_code[lane];
    end
    for (int step = 0; step < 3; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= (1 << step) && !scan_restart[step][lane]) begin
          scan_restart[step+1][lane] = scan_restart[step][lane - (1 << step)];
          scan_peak[step+1][lane] = (scan_peak[step][lane - (1 << step)] > scan_peak[step][lane])
                                    ? scan_peak[step][lane - (1 << step)] : scan_peak[step][lane];
        end else begin
          scan_restart[step+1][lane] = scan_restart[step][lane];
          scan_peak[step+1][lane] = scan_peak[step][lane];
        end
      end
    end
  end

  // Crossing order: by lane, then L10, L50, L90 rising or L90, L50, L10 falling
  logic [LEVELS-1:0] lane_cross [LANES];
  logic [LANES-1:0]  lane_rising;
  logic [4:0]        slot_rank [LEVELS][LANES];
  logic [4:0]        beat_crossings;

  always_comb begin
    logic [4:0] base;
    base = 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] ahead;
      for (int level = 0; level < LEVELS; level++) begin
        lane_cross[lane][level] = s2_rise[level][lane] | s2_fall[level][lane];
      end
      lane_rising[lane] = s2_rise[0][lane] | s2_rise[1][lane] | s2_rise[2][lane];
      for (int level = 0; level < LEVELS; level++) begin
        ahead = 5'd0;
        for (int other = 0; other < LEVELS; other++) begin
          if (lane_rising[lane] ? (other < level) : (other > level)) begin
            ahead = ahead + 5'(lane_cross[lane][other]);
          end
        end
        slot_rank[level][lane] = base + ahead;
      end
      base = base + 5'(lane_cross[lane][0]) + 5'(lane_cross[lane][1]) + 5'(lane_cross[lane][2]);
    end
    beat_crossings = base;
  end

  logic              s3_valid;
  logic              s3_first;
  logic              s3_last;
  logic              s3_void;
  logic [4:0]        s3_crossings;
  logic [LEVELS-1:0] s3_cross [LANES];
  logic [LANES-1:0]  s3_rising;
  logic [LANES-1:0]  s3_restart;
  logic [11:0]       s3_peak [LANES];     // of the beat alone
  logic [3:0]        s3_last_rise [LEVELS];
  logic [3:0]        s3_last_fall [LEVELS];
  logic [11:0]       s3_code [LANES+1];   // lane 7 of the beat before, then lanes 0 to 7
  logic [7:0]        s3_beat;
  levels_t           s3_lev;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_void <= s2_void;
      s3_crossings <= beat_crossings;
      s3_cross <= lane_cross;
      s3_rising <= lane_rising;
      s3_restart <= scan_restart[3];
      s3_peak <= scan_peak[3];
      s3_beat <= s2_beat;
      s3_code[0] <= s2_code_before;
      for (int lane = 0; lane < LANES; lane++) begin
        s3_code[lane+1] <= s2_code[lane];
      end
      for (int level = 0; level < LEVELS; level++) begin
        s3_last_rise[level] <= source_rise[level][LANES-1];
        s3_last_fall[level] <= source_fall[level][LANES-1];
      end
      if (s2_first) begin
        s3_lev <= s2_lev;
      end
    end
  end

  // STAGE 4: PEAKS, COUNT AND THE HELD BEAT

  logic [11:0] peak_carry;
  logic [11:0] peak_before [LANES];
  logic [11:0] peak_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0) begin
        peak_before[lane] = peak_carry;
      end else if (s3_restart[lane-1]) begin
        peak_before[lane] = s3_peak[lane-1];
      end else begin
        peak_before[lane] = (peak_carry > s3_peak[lane-1]) ? peak_carry : s3_peak[lane-1];
      end
    end
    if (s3_restart[LANES-1]) begin
      peak_next = s3_peak[LANES-1];
    end else begin
      peak_next = (peak_carry > s3_peak[LANES-1]) ? peak_carry : s3_peak[LANES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_valid && !s3_void) begin
      peak_carry <= peak_next;
    end
  end

  // A segment has at most 3 * 2047 crossings
  logic [12:0] segment_count;
  logic [12:0] count_next;

  assign count_next = (s3_first ? 13'd0 : segment_count) + 13'(s3_crossings);

  always_ff @(posedge clk) begin
    if (advance && s3_valid) begin
      segment_count <= count_next;
    end
  end

  logic              s4_valid;
  logic              s4_last;
  logic              s4_void;
  logic [12:0]       s4_count;
  logic [4:0]        s4_crossings;
  logic [LEVELS-1:0] s4_cross [LANES];
  logic [LANES-1:0]  s4_rising;
  logic [4:0]        s4_rank [LEVELS][LANES];     // stored in rank_held
  logic [3:0]        s4_source [LEVELS][LANES];   // stored in index_held
  logic [3:0]        s4_last_rise [LEVELS];
  logic [3:0]        s4_last_fall [LEVELS];
  logic [11:0]       s4_code [LANES+1];
  logic [7:0]        s4_beat;
  logic [11:0]       s4_peak [LANES];
  levels_t           s4_lev;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_valid) begin
      s4_last <= s3_last;
      s4_void <= s3_void;
      s4_count <= count_next;
      s4_crossings <= s3_crossings;
      s4_cross <= s3_cross;
      s4_rising <= s3_rising;
      s4_peak <= peak_before;
      s4_beat <= s3_beat;
      s4_code <= s3_code;
      s4_last_rise <= s3_last_rise;
      s4_last_fall <= s3_last_fall;
      if (s3_first) begin
        s4_lev <= s3_lev;
      end
    end
  end

  // Rank and source registers are only as wide as their lane allows: lane k
  // ranks at most 3k+2 (3k+1 for L50) and takes its pair from lanes 0 to k.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_held
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int RANK_W = $clog2(3 * lane + ((level == 1) ? 1 : 2) + 1);

      logic [RANK_W-1:0] rank_early;
      logic              carried_early;
      logic [RANK_W-1:0] rank_held;
      logic              carried_held;
      logic [3:0]        source;

      assign source = lane_rising[lane] ? source_rise[level][lane] : source_fall[level][lane];

      always_ff @(posedge clk) begin
        if (advance && s2_valid) begin
          rank_early <= RANK_W'(slot_rank[level][lane]);
          carried_early <= source == NONE;
        end
        if (advance && s3_valid) begin
          rank_held <= rank_early;
          carried_held <= carried_early;
        end
      end

      assign s4_rank[level][lane] = 5'(rank_held);
      if (lane == 0) begin : g_lane_zero
        assign s4_source[level][lane] = carried_held ? NONE : 4'd0;
      end else begin : g_lane_other
        logic [$clog2(lane + 1)-1:0] index_early;
        logic [$clog2(lane + 1)-1:0] index_held;

        always_ff @(posedge clk) begin
          if (advance && s2_valid) begin
            index_early <= $clog2(lane + 1)'(source);
          end
          if (advance && s3_valid) begin
            index_held <= index_early;
          end
        end

        assign s4_source[level][lane] = carried_held ? NONE : 4'(index_held);
      end
    end
  end

  // PAIRS

  // Pairs of the held beat, and the latest pairs of all beats before it
  pair_t beat_pair [LANES];
  pair_t carry_rise [LEVELS];
  pair_t carry_fall [LEVELS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_pair[lane].index = {s4_beat, 3'(lane)} - 11'd1;
      beat_pair[lane].a = s4_code[lane];
      beat_pair[lane].b = s4_code[lane+1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s4_valid && !s4_void) begin
      for (int level = 0; level < LEVELS; level++) begin
        if (s4_last_rise[level] != NONE) begin
          carry_rise[level] <= beat_pair[s4_last_rise[level][2:0]];
        end
        if (s4_last_fall[level] != NONE) begin
          carry_fall[level] <= beat_pair[s4_last_fall[level][2:0]];
        end
      end
    end
  end

  // OUTPUT, SIX A CYCLE

  // The held beat is sent in groups of six by rank. The end token takes the
  // rank after the last crossing of the segment's last beat.
  logic [4:1] sent;   // a multiple of six
  logic [4:0] total;
  logic [4:0] remaining;
  logic       held_done;

  assign total = s4_crossings + 5'(s4_last);
  assign remaining = total - {sent, 1'b0};
  assign held_done = !s4_valid || remaining == 5'd0 || (remaining <= 5'd6 && cq_ready);
  assign advance = held_done;
  assign rr_ready = advance && !rst;

  always_ff @(posedge clk) begin
    if (advance) begin
      sent <= 4'd0;
    end else if (cq_ready) begin
      sent <= sent + 4'd3;
    end
  end

  logic [15:0] overshoot [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      overshoot[lane] = ({s4_peak[lane], 4'b0} > s4_lev.top) ? {s4_peak[lane], 4'b0} - s4_lev.top : 16'd0;
    end
  end

  always_comb begin
    for (int out = 0; out < 6; out++) begin
      logic [4:0]  rank;
      logic [1:0]  level;
      logic        rising;
      logic [3:0]  source;
      pair_t       pair;
      logic [15:0] peak_excess;
      logic        is_end;
      rank = {sent, 1'b0} + 5'(out);
      level = 2'd0;
      rising = 1'b0;
      source = 4'd0;
      peak_excess = 16'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int level_index = 0; level_index < LEVELS; level_index++) begin
          if (s4_cross[lane][level_index] && s4_rank[level_index][lane] == rank) begin
            level = level | 2'(level_index);
            rising = rising | s4_rising[lane];
            source = source | s4_source[level_index][lane];
            if (level_index == 2 && !s4_rising[lane]) begin
              peak_excess = peak_excess | overshoot[lane];
            end
          end
        end
      end
      if (source == NONE) begin
        case ({rising, level})
          3'b100:  pair = carry_rise[0];
          3'b101:  pair = carry_rise[1];
          3'b110:  pair = carry_rise[2];
          3'b000:  pair = carry_fall[0];
          3'b001:  pair = carry_fall[1];
          default: pair = carry_fall[2];
        endcase
      end else begin
        pair = beat_pair[source[2:0]];
      end
      is_end = s4_last && rank == s4_crossings;
      cq_valid[out] = s4_valid && rank < total;
      if (is_end) begin
        cq_desc[out] = {3'd0, s4_count, 39'd0, s4_void, 14'd0, 2'd2};
      end else begin
        cq_desc[out] = {peak_excess, level_of(s4_lev[63:16], level), pair.b, pair.a, pair.index, rising, level, 2'd0};
      end
    end
  end

endmodule
