// Statistics of one measurement: count, sum, sum of squares, minimum and maximum.
module pme_stats #(
  parameter int VALUE_W = 20,
  parameter int COUNT_W = 48,
  parameter int SUM_W = 64,
  parameter int SQ_W = 96
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               meas_valid,
  input  logic [VALUE_W-1:0] meas_value,
  input  logic               snap_req,
  output logic               snap_valid,
  output logic [COUNT_W-1:0] snap_count,
  output logic [SUM_W-1:0]   snap_sum,
  output logic [SQ_W-1:0]    snap_sumsq,
  output logic [VALUE_W-1:0] snap_min,
  output logic [VALUE_W-1:0] snap_max,
  output logic [2:0]         snap_ovf
);

  localparam int DIGITS = (VALUE_W + 4) / 5;
  localparam int TERMS = DIGITS * (DIGITS + 1) / 2;
  localparam int PARTIALS = (TERMS + 3) / 4;
  localparam int SQUARE_W = 2 * VALUE_W;

  function automatic int slices_of(int width);
    return (width + 31) / 32;
  endfunction

  // SQUARER STAGE 1: DIGIT PRODUCTS

  // The value is split into 5-bit digits and the square is the sum of the
  // digit products, added over the next two stages. Term t = h(h+1)/2 + l is
  // the product of digits h and l, doubled when they differ.
  function automatic int digit_width(int digit);
    return (VALUE_W - 5 * digit < 5) ? VALUE_W - 5 * digit : 5;
  endfunction

  function automatic int term_high(int term);
    int high;
    high = 0;
    while ((high + 1) * (high + 2) / 2 <= term) begin
      high = high + 1;
    end
    return high;
  endfunction

  function automatic int term_low(int term);
    return term - term_high(term) * (term_high(term) + 1) / 2;
  endfunction

  function automatic int term_shift(int term);
    return 5 * (term_high(term) + term_low(term)) + ((term_high(term) != term_low(term)) ? 1 : 0);
  endfunction

  function automatic longint term_max(int term);
    longint high_max;
    longint low_max;
    high_max = (longint'(1) << digit_width(term_high(term))) - 1;
    low_max = (longint'(1) << digit_width(term_low(term))) - 1;
    return (high_max * low_max) << term_shift(term);
  endfunction

  // Partial p holds terms 4p to 4p+3
  function automatic int partial_low(int partial);
    int low;
    low = SQUARE_W;
    for (int term = 4 * partial; term < 4 * partial + 4 && term < TERMS; term++) begin
      if (term_shift(term) < low) begin
        low = term_shift(term);
      end
    end
    return low;
  endfunction

  function automatic int partial_high(int partial);
    longint bound;
    int width;
    bound = 0;
    for (int term = 4 * partial; term < 4 * partial + 4 && term < TERMS; term++) begin
      bound = bound + term_max(term);
    end
    width = 0;
    while (width < SQUARE_W && (bound >> width) != 0) begin
      width = width + 1;
    end
    return width;
  endfunction

  logic                p1_valid;
  logic                p1_snap;
  logic                p1_clear;
  logic [VALUE_W-1:0]  p1_value;
  logic [9:0]          p1_product [TERMS];
  logic                gclk_p1;

  // A measurement in the cycle of clear is cleared with the rest
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_snap <= 1'b0;
      p1_clear <= 1'b0;
    end else begin
      p1_valid <= meas_valid && !clear;
      p1_snap <= snap_req;
      p1_clear <= clear;
    end
  end

  pme_clock_gate gate_p1 (
    .clk     (clk),
    .enable  (meas_valid),
    .scan_en (scan_en),
    .gclk    (gclk_p1)
  );

  always_ff @(posedge gclk_p1) begin
    p1_value <= meas_value;
  end

  // Bit 1 of a square is always 0 and is not stored
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    localparam int HIGH = term_high(term);
    localparam int LOW = term_low(term);
    localparam int HIGH_W = digit_width(HIGH);
    localparam int LOW_W = digit_width(LOW);
    localparam int PRODUCT_W = HIGH_W + LOW_W;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [PRODUCT_W-1:0] product;   // bit 1 unused in a square
    /* verilator lint_on UNUSEDSIGNAL */

    assign product = PRODUCT_W'(meas_value[5*HIGH +: HIGH_W]) * PRODUCT_W'(meas_value[5*LOW +: LOW_W]);

    if (HIGH == LOW && PRODUCT_W > 2) begin : g_square
      logic [PRODUCT_W-2:0] stored;

      always_ff @(posedge gclk_p1) begin
        stored <= {product[PRODUCT_W-1:2], product[0]};
      end

      assign p1_product[term] = 10'({stored[PRODUCT_W-2:1], 1'b0, stored[0]});
    end else if (HIGH == LOW) begin : g_bit
      logic stored;

      always_ff @(posedge gclk_p1) begin
        stored <= product[0];
      end

      assign p1_product[term] = 10'(stored);
    end else begin : g_cross
      logic [PRODUCT_W-1:0] stored;

      always_ff @(posedge gclk_p1) begin
        stored <= product;
      end

      assign p1_product[term] = 10'(stored);
    end
  end

  // SQUARER STAGE 2: TWO LEVELS OF PAIRWISE SUMS

  logic [SQUARE_W-1:0] shifted [TERMS];
  logic [SQUARE_W-1:0] level_one [(TERMS + 1) / 2];
  logic [SQUARE_W-1:0] level_two [PARTIALS];

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      shifted[term] = SQUARE_W'(p1_product[term]) << term_shift(term);
    end
    for (int index = 0; index < (TERMS + 1) / 2; index++) begin
      level_one[index] = shifted[2*index];
      if (2*index + 1 < TERMS) begin
        level_one[index] = level_one[index] + shifted[2*index+1];
      end
    end
    for (int index = 0; index < PARTIALS; index++) begin
      level_two[index] = level_one[2*index];
      if (2*index + 1 < (TERMS + 1) / 2) begin
        level_two[index] = level_two[index] + level_one[2*index+1];
      end
    end
  end

  logic                p2_valid;
  logic                p2_snap;
  logic                p2_clear;
  logic [VALUE_W-1:0]  p2_value;
  logic [SQUARE_W-1:0] p2_partial [PARTIALS];
  logic                gclk_p2;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_snap <= 1'b0;
      p2_clear <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_snap <= p1_snap;
      p2_clear <= p1_clear;
    end
  end

  pme_clock_gate gate_p2 (
    .clk     (clk),
    .enable  (p1_valid),
    .scan_en (scan_en),
    .gclk    (gclk_p2)
  );

  always_ff @(posedge gclk_p2) begin
    p2_value <= p1_value;
  end

  // Only the bits a partial can reach are stored
  for (genvar partial = 0; partial < PARTIALS; partial++) begin : g_partial
    localparam int LOW = partial_low(partial);
    localparam int HIGH = partial_high(partial);

    logic [HIGH-1:LOW] stored;

    always_ff @(posedge gclk_p2) begin
      stored <= level_two[partial][HIGH-1:LOW];
    end

    assign p2_partial[partial] = SQUARE_W'(stored) << LOW;
  end

  // SQUARER STAGE 3: FINAL SUM

  logic [SQUARE_W-1:0] square;

  always_comb begin
    square = p2_partial[0];
    for (int index = 1; index < PARTIALS; index++) begin
      square = square + p2_partial[index];
    end
  end

  logic                p3_valid;
  logic                p3_snap;
  logic                p3_clear;
  logic [VALUE_W-1:0]  p3_value;
  logic [SQUARE_W-1:0] p3_square;
  logic                gclk_p3;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
      p3_snap <= 1'b0;
      p3_clear <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_snap <= p2_snap;
      p3_clear <= p2_clear;
    end
  end

  pme_clock_gate gate_p3 (
    .clk     (clk),
    .enable  (p2_valid),
    .scan_en (scan_en),
    .gclk    (gclk_p3)
  );

  always_ff @(posedge gclk_p3) begin
    p3_value <= p2_value;
    p3_square <= square;
  end

  // SNAPSHOT PULSE

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= p3_snap;
    end
  end

  // The accumulators run only with a measurement or a clear, and in reset.
  // A carry left between slices is kept and still counts in a snapshot.
  logic gclk_acc;
  logic gclk_snap;

  pme_clock_gate gate_acc (
    .clk     (clk),
    .enable  (p3_valid | p3_clear | rst),
    .scan_en (scan_en),
    .gclk    (gclk_acc)
  );

  pme_clock_gate gate_snap (
    .clk     (clk),
    .enable  (p3_snap),
    .scan_en (scan_en),
    .gclk    (gclk_snap)
  );

  // MINIMUM AND MAXIMUM

  logic [VALUE_W-1:0] minimum;
  logic [VALUE_W-1:0] maximum;
  logic [VALUE_W-1:0] minimum_base;
  logic [VALUE_W-1:0] maximum_base;

  assign minimum_base = p3_clear ? '1 : minimum;
  assign maximum_base = p3_clear ? '0 : maximum;

  always_ff @(posedge gclk_acc) begin
    if (rst) begin
      minimum <= '1;
      maximum <= '0;
    end else if (p3_valid) begin
      minimum <= (p3_value < minimum_base) ? p3_value : minimum_base;
      maximum <= (p3_value > maximum_base) ? p3_value : maximum_base;
    end else begin
      minimum <= minimum_base;
      maximum <= maximum_base;
    end
  end

  always_ff @(posedge gclk_snap) begin
    snap_min <= minimum;
    snap_max <= maximum;
  end

  // SATURATING ACCUMULATORS

  // Each accumulator is cut into 32-bit slices that add their part of the
  // operand in the same cycle, with the carry that the slice below
  // registered. Its value is the slices plus the carries still waiting, and
  // a snapshot adds them in before loading. A carry out of the top slice, or
  // operand bits above the width, set saturated, which holds every slice at
  // all ones from the next cycle; a snapshot reads saturated first.
  for (genvar acc = 0; acc < 3; acc++) begin : g_acc
    localparam int ACC_W = (acc == 0) ? COUNT_W : (acc == 1) ? SUM_W : SQ_W;
    localparam int OP_W = (acc == 0) ? 1 : (acc == 1) ? VALUE_W : SQUARE_W;
    localparam int SLICES = slices_of(ACC_W);
    localparam int TOP = SLICES - 1;

    logic [OP_W-1:0]  operand;
    logic [TOP:0]     carry;
    logic [ACC_W-1:0] total;
    logic [ACC_W-1:0] waiting;
    logic [ACC_W:0]   settled;
    logic             saturated;
    logic             holding;
    logic             overflow;
    logic             excess;
    logic [ACC_W-1:0] snapshot;

    if (acc == 0) begin : g_count
      assign operand = p3_valid;
    end else if (acc == 1) begin : g_sum
      assign operand = p3_valid ? p3_value : '0;
    end else begin : g_square
      assign operand = p3_valid ? p3_square : '0;
    end

    if (OP_W > ACC_W) begin : g_excess
      assign excess = |operand[OP_W-1:ACC_W];
    end else begin : g_fits
      assign excess = 1'b0;
    end

    assign holding = saturated && !p3_clear;
    assign carry[0] = 1'b0;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW = 32 * slice;
      localparam int W = (slice == TOP) ? ACC_W - LOW : 32;
      localparam int OP_BITS = (OP_W <= LOW) ? 0 : (OP_W - LOW < W) ? OP_W - LOW : W;

      logic [W-1:0] addend;
      logic [W-1:0] base;
      logic         carry_in;
      logic [W:0]   result;

      if (OP_BITS == 0) begin : g_none
        assign addend = '0;
      end else begin : g_part
        assign addend = W'(operand[LOW +: OP_BITS]);
      end

      // A clear drops the slices and the carries waiting between them
      assign base = p3_clear ? '0 : total[LOW +: W];
      assign carry_in = carry[slice] && !p3_clear;
      assign result = {1'b0, base} + {1'b0, addend} + (W+1)'(carry_in);

      always_ff @(posedge gclk_acc) begin
        if (rst) begin
          total[LOW +: W] <= '0;
        end else if (holding) begin
          total[LOW +: W] <= '1;
        end else begin
          total[LOW +: W] <= result[W-1:0];
        end
      end

      if (slice == TOP) begin : g_top
        assign overflow = !holding && (result[W] || excess);
      end else begin : g_lower
        logic carry_out;

        always_ff @(posedge gclk_acc) begin
          if (rst || holding) begin
            carry_out <= 1'b0;
          end else begin
            carry_out <= result[W];
          end
        end

        assign carry[slice+1] = carry_out;
      end

      if (slice == 0) begin : g_no_wait
        assign waiting[W-1:0] = '0;
      end else begin : g_wait
        assign waiting[LOW +: W] = W'(carry[slice]);
      end
    end

    always_ff @(posedge gclk_acc) begin
      if (rst) begin
        saturated <= 1'b0;
      end else begin
        saturated <= overflow || holding;
      end
    end

    // Snapshot of the settled value; one that would pass the top saturates
    assign settled = {1'b0, total} + {1'b0, waiting};

    always_ff @(posedge gclk_snap) begin
      if (saturated || settled[ACC_W]) begin
        snapshot <= '1;
        snap_ovf[acc] <= 1'b1;
      end else begin
        snapshot <= settled[ACC_W-1:0];
        snap_ovf[acc] <= 1'b0;
      end
    end
  end

  assign snap_count = g_acc[0].snapshot;
  assign snap_sum = g_acc[1].snapshot;
  assign snap_sumsq = g_acc[2].snapshot;

endmodule
