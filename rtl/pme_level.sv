// Level finder that scans and clears the histogram banks and derives the levels.
module pme_level (
  input  logic        clk,
  input  logic        rst,
  input  logic        seg_end,
  input  logic [44:0] seg_end_ctx,
  input  logic        seg_cut,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] lane_rdata [8],  // bits 15:9 of each count are always 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_active,
  output logic [5:0]  scan_raddr,
  output logic        scan_ren,
  output logic [5:0]  scan_waddr,
  output logic        scan_wen,
  output logic        banks_ready,
  output logic        lev_valid,
  output logic [79:0] lev,   // holds until the next seg_end
  output logic [44:0] lev_ctx
);

  // WALKER
  // A walk issues the 64 words in order and writes zero to each word one cycle
  // behind its read, so a word is never read and written at the same edge.
  // The tail lets banks_ready rise at the 72nd edge after a core reset, as the
  // interface requires. The last clear write reaches the banks at edge 70.
  localparam logic [2:0] TAIL_LAST = 3'd4;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_WORDS,
    WALK_TAIL
  } walk_state_t;

  walk_state_t walk_state;
  logic [5:0]  walk_word;
  logic [2:0]  walk_tail;
  logic        walk_measure;  // read and find levels, else clear only
  logic        walk_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_WORDS;
      walk_word <= 6'd0;
      walk_tail <= 3'd0;
      walk_measure <= 1'b0;
      walk_issue <= 1'b0;
      scan_active <= 1'b0;
      scan_ren <= 1'b0;
      scan_wen <= 1'b0;
      banks_ready <= 1'b0;
    end else begin
      scan_wen <= walk_issue;
      case (walk_state)
        WALK_IDLE: begin
          walk_issue <= 1'b0;
          scan_ren <= 1'b0;
          if (seg_end || seg_cut) begin
            walk_state <= WALK_WORDS;
            walk_word <= 6'd0;
            walk_measure <= seg_end;
            banks_ready <= 1'b0;
          end
        end
        WALK_WORDS: begin
          walk_issue <= 1'b1;
          scan_active <= 1'b1;
          scan_ren <= walk_measure;
          walk_word <= walk_word + 6'd1;
          if (walk_word == 6'd63) begin
            walk_state <= WALK_TAIL;
            walk_tail <= 3'd0;
          end
        end
        default: begin
          walk_issue <= 1'b0;
          scan_ren <= 1'b0;
          walk_tail <= walk_tail + 3'd1;
          if (walk_tail == TAIL_LAST) begin
            walk_state <= WALK_IDLE;
            scan_active <= 1'b0;
            banks_ready <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    scan_raddr <= walk_word;
    scan_waddr <= scan_raddr;
  end

  always_ff @(posedge clk) begin
    if (seg_end)
      lev_ctx <= seg_end_ctx;
  end

  // LANE SUM PIPELINE
  // Only the low nine bits of a count are summed, because a lane takes at most
  // 256 samples a segment and the banks are cleared between segments.
  logic       rdata_valid;
  logic [5:0] rdata_word;
  logic       pair_valid;
  logic [5:0] pair_word;
  logic [9:0] pair_sum [4][4];  // field, lane pair
  logic       total_valid;
  logic [5:0] total_word;
  logic [11:0] bin_total [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_valid <= 1'b0;
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      rdata_valid <= scan_ren;
      pair_valid <= rdata_valid;
      total_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    rdata_word <= scan_raddr;
    pair_word <= rdata_word;
    total_word <= pair_word;
    for (int field = 0; field < 4; field++) begin
      for (int pair = 0; pair < 4; pair++)
        pair_sum[field][pair] <= {1'b0, lane_rdata[2*pair][16*field +: 9]} + {1'b0, lane_rdata[2*pair+1][16*field +: 9]};
      bin_total[field] <= 12'(pair_sum[field][0]) + 12'(pair_sum[field][1]) + 12'(pair_sum[field][2]) + 12'(pair_sum[field][3]);
    end
  end

  // MODES
  // Every comparison is strict, so ties go to the lower bin.
  logic        word_valid;
  logic [11:0] word_count;
  logic [7:0]  word_bin;
  logic [1:0]  low_pick;
  logic [1:0]  high_pick;
  logic [1:0]  word_pick;
  logic [11:0] base_count;
  logic [7:0]  base_bin;
  logic [11:0] top_count;
  logic [7:0]  top_bin;

  assign low_pick = bin_total[1] > bin_total[0] ? 2'd1 : 2'd0;
  assign high_pick = bin_total[3] > bin_total[2] ? 2'd3 : 2'd2;
  assign word_pick = bin_total[high_pick] > bin_total[low_pick] ? high_pick : low_pick;

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= total_valid;
  end

  always_ff @(posedge clk) begin
    word_count <= bin_total[word_pick];
    word_bin <= {total_word, word_pick};
  end

  always_ff @(posedge clk) begin
    if (seg_end) begin
      base_count <= 12'd0;
      base_bin <= 8'd0;
      top_count <= 12'd0;
      top_bin <= 8'd128;
    end else if (word_valid) begin
      if (!word_bin[7] && word_count > base_count) begin
        base_count <= word_count;
        base_bin <= word_bin;
      end
      if (word_bin[7] && word_count > top_count) begin
        top_count <= word_count;
        top_bin <= word_bin;
      end
    end
  end

  // LEVEL ARITHMETIC
  // With d = top_bin - base_bin the amplitude is A = 256*d, so
  //   floor(A/10)   = 25*d  + floor(3*d/5)
  //   floor(9*A/10) = 230*d + floor(2*d/5)
  // and floor(y/5) = (205*y) >> 10 is exact for every y below 1024.
  logic        math_start;
  logic        modes_valid;
  logic        diff_valid;
  logic [7:0]  level_diff;
  logic        product_valid;
  logic [7:0]  fraction_low;   // floor(3*d/5)
  logic [6:0]  fraction_high;  // floor(2*d/5)
  logic [15:0] base_level;
  logic [15:0] level_10;
  logic [15:0] level_50;
  logic [15:0] level_90;

  assign math_start = word_valid && word_bin[7:2] == 6'd63;
  assign base_level = {base_bin, 8'h80};

  always_ff @(posedge clk) begin
    if (rst) begin
      modes_valid <= 1'b0;
      diff_valid <= 1'b0;
      product_valid <= 1'b0;
      lev_valid <= 1'b0;
    end else begin
      modes_valid <= math_start;
      diff_valid <= modes_valid;
      product_valid <= diff_valid;
      lev_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_diff <= top_bin - base_bin;
    fraction_low <= 8'((18'(level_diff) * 18'd615) >> 10);
    fraction_high <= 7'((17'(level_diff) * 17'd410) >> 10);
    level_10 <= base_level + 16'(level_diff) * 16'd25 + 16'(fraction_low);
    level_50 <= base_level + {1'b0, level_diff, 7'd0};
    level_90 <= base_level + 16'(level_diff) * 16'd230 + 16'(fraction_high);
  end

  assign lev = {level_90, level_50, level_10, base_level, top_bin, 8'h80};

  // SEGMENT EVENTS ONLY WHILE IDLE
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!((seg_end || seg_cut) && walk_state != WALK_IDLE));
  end

endmodule
