// Sample capture with input registers, segment framing and the beat port.
module pme_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sample_valid,
  input  logic         sample_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] sample_data,  // bits 15:12 of each lane are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         banks_ready,
  input  logic         cfg_valid,
  input  logic [11:0]  cfg_hyst,
  output logic         seg_ready,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_index,
  output logic         beat_buffer,
  output logic         seg_start,
  output logic [44:0]  seg_ctx,
  output logic         seg_end,
  output logic [44:0]  seg_end_ctx,
  output logic         seg_cut,
  output logic         drop_valid,
  output logic [15:0]  drop_seq,
  output logic [2:0]   drop_flags
);

  localparam logic [6:0] GAP_CYCLES = 7'd96;
  localparam logic [2:0] FLAG_GAP = 3'b001;
  localparam logic [2:0] FLAG_SHORT = 3'b010;
  localparam logic [2:0] FLAG_NOT_READY = 3'b100;

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_first;
  logic [95:0] in_codes;
  logic        input_clk;

  pme_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (sample_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= sample_valid;
  end

  always_ff @(posedge input_clk) begin
    in_first <= sample_first;
    for (int lane = 0; lane < 8; lane++)
      in_codes[12*lane +: 12] <= sample_data[16*lane +: 12];
  end

  // READY FLAG
  // After a reset no marker is taken before the ring's configuration has
  // crossed, since the core's reset value may differ from the ring's.
  logic configured;

  always_ff @(posedge clk) begin
    if (rst)
      configured <= 1'b0;
    else if (cfg_valid)
      configured <= 1'b1;
  end

  assign seg_ready = banks_ready && configured;

  // FRAMING
  logic        active;
  logic [7:0]  beat_count;
  logic [6:0]  idle_cycles;  // saturates at GAP_CYCLES, full after reset
  logic [15:0] seq_next;
  logic        buffer_next;
  logic [15:0] stamp;
  logic        marker;
  logic        gap_ok;
  logic        cut;
  logic        accept;
  logic        take;
  logic        marker_drop;
  logic [2:0]  marker_flags;

  assign marker = in_valid && in_first;
  assign gap_ok = idle_cycles == GAP_CYCLES;
  assign cut = marker && active;
  assign accept = marker && !active && gap_ok && seg_ready;
  assign take = accept || (in_valid && !in_first && active);
  assign marker_drop = marker && !accept;

  // A marker that cuts a segment finds its banks dirty, so it is not ready either.
  assign marker_flags = gap_ok ? FLAG_NOT_READY : FLAG_GAP;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      beat_count <= 8'd0;
      idle_cycles <= GAP_CYCLES;
      seq_next <= 16'd0;
      buffer_next <= 1'b0;
      stamp <= 16'd0;
    end else begin
      stamp <= stamp + 16'd1;
      if (in_valid)
        idle_cycles <= 7'd0;
      else if (!gap_ok)
        idle_cycles <= idle_cycles + 7'd1;
      if (marker)
        seq_next <= seq_next + 16'd1;
      if (accept)
        buffer_next <= !buffer_next;
      if (cut) begin
        active <= 1'b0;
        beat_count <= 8'd0;
      end else if (take) begin
        active <= beat_count != 8'd255;
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // BEAT PORT
  logic [95:0] beat_codes;
  logic        beat_clk;

  pme_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= take;
  end

  always_ff @(posedge beat_clk) begin
    beat_codes <= in_codes;
    beat_index <= beat_count;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      beat_data[16*lane +: 16] = {4'd0, beat_codes[12*lane +: 12]};
  end

  assign beat_buffer = seg_ctx[28];

  // SEGMENT EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_start <= 1'b0;
      seg_end <= 1'b0;
      seg_cut <= 1'b0;
    end else begin
      seg_start <= accept;
      seg_end <= beat_valid && beat_index == 8'd255;
      seg_cut <= cut;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      seg_ctx <= {stamp, buffer_next, cfg_hyst, seq_next};
  end

  assign seg_end_ctx = seg_ctx;

  // DROP RECORDS
  // A cut reports two drops in one cycle, the cut segment and the marker that
  // cut it, so the marker's drop waits in the held register. Another cut needs
  // a segment accepted after a full gap, by which time the register is empty.
  logic        held_valid;
  logic [15:0] held_seq;
  logic [2:0]  held_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      drop_valid <= cut || held_valid || marker_drop;
      held_valid <= (cut || held_valid) && marker_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (cut) begin
      drop_seq <= seg_ctx[15:0];
      drop_flags <= FLAG_SHORT;
    end else if (held_valid) begin
      drop_seq <= held_seq;
      drop_flags <= held_flags;
    end else begin
      drop_seq <= seq_next;
      drop_flags <= marker_flags;
    end
    held_seq <= seq_next;
    held_flags <= marker_flags;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(cut && held_valid));
  end

endmodule
