// Crossing interpolator, a restoring divider with one quotient bit a stage.
module pme_interp #(
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 10   // for the level above
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [71:0] in_desc,
  output logic        out_valid,
  output logic [55:0] out_xing
);

  localparam int STEPS = 8;

  // Fields that ride along unchanged
  typedef struct packed {
    logic        is_end;
    logic [1:0]  level;
    logic        flag;     // direction, or overrun for an end token
    logic [10:0] index;
    logic [15:0] tag;      // overshoot, or crossing count for an end token
  } pass_t;

  logic [STEPS:0] valid;
  logic [STEPS:0] gclk;
  pass_t          pass [STEPS+1];
  logic [11:0]    divisor [STEPS];
  logic [11:0]    remainder [STEPS];

  // DESCRIPTOR REGISTER

  // The queue's issue rotation ends here, so the subtractions below start
  // from a register.
  logic        held_valid;
  logic [71:0] held_desc;
  logic        held_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid;
    end
  end

  pme_clock_gate gate_held (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_desc <= in_desc;
  end

  // NUMERATOR AND DIVISOR

  // f = floor(256 * num / (16 * d)) = floor(16 * num / d), so the divisor is
  // the 12-bit code difference d and the four low numerator bits enter the
  // remainder one a stage.
  logic        is_end;
  logic        rising;
  logic [11:0] sample_a;
  logic [11:0] sample_b;
  logic [15:0] level;
  logic [15:0] numerator;
  logic [11:0] difference;
  logic [3:0]  numerator_low;

  assign is_end = held_desc[1:0] == 2'd2;
  assign rising = held_desc[4];
  assign sample_a = held_desc[27:16];
  assign sample_b = held_desc[39:28];
  assign level = held_desc[55:40];
  assign numerator = rising ? level - {sample_a, 4'b0} : {sample_a, 4'b0} - level;
  assign difference = rising ? sample_b - sample_a : sample_a - sample_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STEPS-1:0], held_valid};
    end
  end

  pme_clock_gate gate_input (
    .clk     (clk),
    .enable  (held_valid),
    .scan_en (scan_en),
    .gclk    (gclk[0])
  );

  pass_t       pass_input;
  logic [11:0] divisor_input;
  logic [11:0] remainder_input;

  always_ff @(posedge gclk[0]) begin
    pass_input.is_end <= is_end;
    pass_input.level <= held_desc[3:2];
    pass_input.flag <= is_end ? held_desc[16] : rising;
    pass_input.index <= held_desc[15:5];
    pass_input.tag <= held_desc[71:56];
    divisor_input <= difference;
    remainder_input <= numerator[15:4];
    numerator_low <= numerator[3:0];
  end

  assign pass[0] = pass_input;
  assign divisor[0] = divisor_input;
  assign remainder[0] = remainder_input;

  // QUOTIENT STAGES

  // Each stage register holds the numerator bits still to enter, followed by
  // the quotient bits found so far.
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    localparam int IN_W = (step > 4) ? step : 4;
    localparam int OUT_W = (step + 1 > 4) ? step + 1 : 4;

    logic [IN_W-1:0]  bits_in;
    logic [OUT_W-1:0] bits;
    logic             next_bit;
    logic [12:0]      trial;
    logic             quotient_bit;

    if (step == 0) begin : g_first
      assign bits_in = numerator_low;
    end else begin : g_next
      assign bits_in = g_step[step-1].bits;
    end

    if (step < 4) begin : g_feed
      assign next_bit = bits_in[3];
    end else begin : g_zero
      assign next_bit = 1'b0;
    end

    assign trial = {remainder[step], next_bit};
    assign quotient_bit = trial >= {1'b0, divisor[step]};

    pme_clock_gate gate_step (
      .clk     (clk),
      .enable  (valid[step]),
      .scan_en (scan_en),
      .gclk    (gclk[step+1])
    );

    pass_t pass_stage;

    always_ff @(posedge gclk[step+1]) begin
      pass_stage <= pass[step];
      if (step + 1 < 4) begin
        bits <= OUT_W'({bits_in[IN_W-2:0], quotient_bit});
      end else begin
        bits <= OUT_W'({bits_in, quotient_bit});
      end
    end

    assign pass[step+1] = pass_stage;

    if (step + 1 < STEPS) begin : g_carry
      logic [11:0] divisor_stage;
      logic [11:0] remainder_stage;

      always_ff @(posedge gclk[step+1]) begin
        divisor_stage <= divisor[step];
        remainder_stage <= quotient_bit ? 12'(trial - {1'b0, divisor[step]}) : trial[11:0];
      end

      assign divisor[step+1] = divisor_stage;
      assign remainder[step+1] = remainder_stage;
    end
  end

  // OUTPUT

  pass_t      last;
  logic [7:0] fraction;

  assign last = pass[STEPS];
  assign fraction = g_step[STEPS-1].bits;
  assign out_valid = valid[STEPS];

  always_comb begin
    if (last.is_end) begin
      out_xing = {15'd0, last.flag, last.tag, 19'd0, 5'd2};
    end else begin
      out_xing = {15'd0, 1'b0, last.tag, last.index, fraction, last.flag, last.level, 2'd0};
    end
  end

endmodule
