// Result records, their four-record buffer and the core's segment counters.
module pme_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [11:0] cfg_hyst,

  // DROPPED SEGMENTS
  input  logic        drop_valid,
  input  logic [15:0] drop_seq,
  input  logic [2:0]  drop_flags,

  // REREAD ENDS
  input  logic        done_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [44:0] done_ctx,      // buffer and stamp are not reported
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [79:0] done_lev,
  input  logic [15:0] done_cycles,
  input  logic        done_overrun,

  // END TOKENS
  input  logic        end_valid,
  input  logic [15:0] end_count,
  input  logic        end_overrun,

  // RESULT STREAM
  output logic        result_valid,
  output logic        result_last,
  output logic [63:0] result_data,
  input  logic        result_ready,

  // COUNTERS
  output logic [31:0] segments,
  output logic [31:0] drops,
  output logic [31:0] overruns,
  output logic [31:0] lost_records
);

  localparam logic [3:0] BUFFER_WORDS = 4'd12;
  localparam int NOT_READY = 2;  // drop_flags bit of FLAG_NOT_READY in pme_capture

  // ROOM CHECK
  // Room is counted in words, including the two output registers, and a
  // transfer at the same edge does not yet free its word. A reread end is
  // placed ahead of a drop reported in the same cycle.
  logic       out_valid;
  logic       skid_valid;
  logic [3:0] slot_words;  // words in the slots not yet moved to the output
  logic [3:0] held;
  logic       done_admit;
  logic       drop_admit;

  assign held = slot_words + {3'd0, out_valid} + {3'd0, skid_valid};
  assign done_admit = done_valid && held <= BUFFER_WORDS - 4'd3;
  assign drop_admit = drop_valid && held + (done_admit ? 4'd3 : 4'd0) <= BUFFER_WORDS - 4'd3;

  // LOST FLAG
  logic lost_pending;
  logic done_lost_flag;
  logic drop_lost_flag;
  logic lost_after;

  assign done_lost_flag = lost_pending;
  assign drop_lost_flag = done_valid ? !done_admit : lost_pending;
  assign lost_after = drop_valid ? !drop_admit : drop_lost_flag;

  // SLOT POINTERS
  logic [1:0] write_pointer;
  logic [1:0] drop_pointer;
  logic [1:0] read_pointer;
  logic [1:0] word;
  logic [3:0] full;
  logic [3:0] complete;
  logic       in_valid;
  logic       in_last;
  logic       push;

  assign drop_pointer = write_pointer + {1'b0, done_admit};
  assign in_valid = full[read_pointer] && complete[read_pointer];
  assign in_last = word == 2'd2;
  assign push = in_valid && !skid_valid;

  // PAIRING OF REREAD ENDS WITH END TOKENS
  // One reread end at most waits for its end token, because the token trails
  // it by the interpolator pipeline and the next reread takes 256 cycles.
  logic       await;
  logic       await_kept;
  logic [1:0] await_slot;
  logic       await_overrun;
  logic       finish;

  assign finish = end_valid && await && await_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      await <= 1'b0;
      await_kept <= 1'b0;
      await_slot <= 2'd0;
      await_overrun <= 1'b0;
    end else if (done_valid) begin
      await <= 1'b1;
      await_kept <= done_admit;
      await_slot <= write_pointer;
      await_overrun <= done_overrun;
    end else if (end_valid) begin
      await <= 1'b0;
    end
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      word <= 2'd0;
      full <= 4'd0;
      complete <= 4'd0;
      slot_words <= 4'd0;
      lost_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, done_admit} + {1'b0, drop_admit};
      slot_words <= slot_words + (done_admit ? 4'd3 : 4'd0) + (drop_admit ? 4'd3 : 4'd0)
                    - {3'd0, push};
      lost_pending <= lost_after;

      if (done_admit) begin
        full[write_pointer] <= 1'b1;
        complete[write_pointer] <= 1'b0;
      end
      if (drop_admit) begin
        full[drop_pointer] <= 1'b1;
        complete[drop_pointer] <= 1'b1;
      end
      if (finish)
        complete[await_slot] <= 1'b1;

      if (push) begin
        word <= in_last ? 2'd0 : word + 2'd1;
        if (in_last) begin
          full[read_pointer] <= 1'b0;
          read_pointer <= read_pointer + 2'd1;
        end
      end
    end
  end

  // SLOT STORAGE
  logic [63:0] slot_word0 [4];
  logic [63:0] slot_word1 [4];
  logic [31:0] slot_word2 [4];

  for (genvar slot = 0; slot < 4; slot++) begin : store
    logic        done_write;
    logic        drop_write;
    logic        finish_write;
    logic        slot_clk;
    logic [15:0] seq;
    logic [4:0]  flags;
    logic [79:0] lev;
    logic [11:0] hyst;
    logic [15:0] count;
    logic [15:0] cycles;

    assign done_write = done_admit && write_pointer == slot;
    assign drop_write = drop_admit && drop_pointer == slot;
    assign finish_write = finish && await_slot == slot;

    pme_clock_gate u_gate (
      .clk     (clk),
      .enable  (done_write || drop_write || finish_write),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (done_write) begin
        seq <= done_ctx[15:0];
        flags <= {done_lost_flag, done_overrun, 3'd0};
        lev <= done_lev;
        hyst <= done_ctx[27:16];
        count <= 16'd0;
        cycles <= done_cycles;
      end else if (drop_write) begin
        seq <= drop_seq;
        flags <= {drop_lost_flag, 1'b0, drop_flags};
        lev <= 80'd0;
        hyst <= cfg_hyst;
        count <= 16'd0;
        cycles <= 16'd0;
      end else begin
        flags[3] <= flags[3] || end_overrun;
        count <= end_count;
      end
    end

    assign slot_word0[slot] = {seq, 11'd0, flags, lev[15:0], lev[31:16]};
    assign slot_word1[slot] = {lev[47:32], lev[63:48], lev[79:64], 4'd0, hyst};
    assign slot_word2[slot] = {count, cycles};
  end

  // WORD SELECT
  logic [63:0] in_data;

  always_comb begin
    case (word)
      2'd0:    in_data = slot_word0[read_pointer];
      2'd1:    in_data = slot_word1[read_pointer];
      default: in_data = {slot_word2[read_pointer], 32'd0};
    endcase
  end

  // OUTPUT AND SKID REGISTERS
  // result_ready only selects what these registers load, so the port reaches
  // plain registers through one gate and a select tree. A clock gate here
  // would take its clock early in the tree, and the port's budget with it.
  logic        out_load;
  logic        skid_last;
  logic [63:0] skid_data;

  assign out_load = !out_valid || result_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (skid_valid || push)) begin
      result_data <= skid_valid ? skid_data : in_data;
    end
  end

  // The last flag is a control output, so it leaves reset known.
  always_ff @(posedge clk) begin
    if (rst)
      result_last <= 1'b0;
    else if (out_load && (skid_valid || push))
      result_last <= skid_valid ? skid_last : in_last;
  end

  always_ff @(posedge clk) begin
    if (!out_load && push) begin
      skid_last <= in_last;
      skid_data <= in_data;
    end
  end

  // The valid output drops with the reset itself, one edge before the
  // output register clears.
  assign result_valid = out_valid && !rst;

  // COUNTERS
  // DROPS leaves out segments dropped with NOT_READY, also when their record
  // was lost, and counts every other drop.
  always_ff @(posedge clk) begin
    if (rst) begin
      segments <= 32'd0;
      drops <= 32'd0;
      overruns <= 32'd0;
      lost_records <= 32'd0;
    end else begin
      segments <= segments + {31'd0, done_admit} + {31'd0, drop_admit};
      drops <= drops + {31'd0, drop_valid && !drop_flags[NOT_READY]};
      overruns <= overruns + {31'd0, end_valid && ((await && await_overrun) || end_overrun)};
      lost_records <= lost_records + {31'd0, done_valid && !done_admit}
                      + {31'd0, drop_valid && !drop_admit};
    end
  end

endmodule
