// Measurement assembler, pairing interpolated crossings in time order.
module pme_assemble #(
  parameter int N_INTERP = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [N_INTERP-1:0] xing_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]         xing [N_INTERP],   // bits 55:41 are 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                space,
  output logic [5:0]          meas_valid,
  output logic [19:0]         meas_value [6],
  output logic                end_valid,
  output logic [15:0]         end_count,
  output logic                end_overrun
);

  localparam int RISE = 0;
  localparam int FALL = 1;
  localparam int PERIOD = 2;
  localparam int WIDTH_HIGH = 3;
  localparam int WIDTH_LOW = 4;
  localparam int OVERSHOOT = 5;

  // The queue issues no group in which two crossings feed one unit, so every
  // group is taken whole in its cycle and nothing waits here. space only
  // holds the queue back while the assembler is in reset.
  always_ff @(posedge clk) begin
    space <= !rst;
  end

  // REFERENCE TIMES

  logic [18:0] rise10;
  logic [18:0] fall90;
  logic [18:0] rise50;
  logic [18:0] fall50;
  logic        rise10_valid;
  logic        fall90_valid;
  logic        rise50_valid;
  logic        fall50_valid;

  // ONE GROUP IN ORDER

  // The reference state runs through the group as a prefix. Each crossing
  // takes at most two differences, against the reference of its kind and,
  // for an L50 rising crossing, against f50.
  logic [18:0] rise10_next;
  logic [18:0] fall90_next;
  logic [18:0] rise50_next;
  logic [18:0] fall50_next;
  logic        rise10_valid_next;
  logic        fall90_valid_next;
  logic        rise50_valid_next;
  logic        fall50_valid_next;
  logic [5:0]  found;
  logic [19:0] value [6];
  logic        end_found;
  logic [15:0] end_count_next;
  logic        end_overrun_next;
  logic        clash;

  always_comb begin
    rise10_next = rise10;
    fall90_next = fall90;
    rise50_next = rise50;
    fall50_next = fall50;
    rise10_valid_next = rise10_valid;
    fall90_valid_next = fall90_valid;
    rise50_valid_next = rise50_valid;
    fall50_valid_next = fall50_valid;
    found = '0;
    for (int unit = 0; unit < 6; unit++) begin
      value[unit] = '0;
    end
    end_found = 1'b0;
    end_count_next = '0;
    end_overrun_next = 1'b0;
    clash = 1'b0;

    for (int slot = 0; slot < N_INTERP; slot++) begin
      logic        is_end;
      logic [1:0]  level;
      logic        rising;
      logic [18:0] time_now;
      logic [15:0] tag;
      logic [18:0] reference;
      logic [19:0] difference;
      logic [19:0] difference_low;

      is_end = xing[slot][1:0] == 2'd2;
      level = xing[slot][3:2];
      rising = xing[slot][4];
      time_now = xing[slot][23:5];
      tag = xing[slot][39:24];

      case ({level, rising})
        3'b000:  reference = fall90_next;
        3'b101:  reference = rise10_next;
        default: reference = rise50_next;
      endcase
      difference = {1'b0, time_now} - {1'b0, reference};
      difference_low = {1'b0, time_now} - {1'b0, fall50_next};

      if (xing_valid[slot]) begin
        if (is_end) begin
          clash = clash | end_found;
          end_found = 1'b1;
          end_count_next = tag;
          end_overrun_next = xing[slot][40];
          rise10_valid_next = 1'b0;
          fall90_valid_next = 1'b0;
          rise50_valid_next = 1'b0;
          fall50_valid_next = 1'b0;
        end else begin
          case ({level, rising})
            3'b001: begin
              rise10_next = time_now;
              rise10_valid_next = 1'b1;
            end
            3'b000: begin
              if (fall90_valid_next) begin
                clash = clash | found[FALL];
                found[FALL] = 1'b1;
                value[FALL] = difference;
              end
              fall90_valid_next = 1'b0;
              rise10_valid_next = 1'b0;
            end
            3'b011: begin
              if (rise50_valid_next) begin
                clash = clash | found[PERIOD];
                found[PERIOD] = 1'b1;
                value[PERIOD] = difference;
              end
              if (fall50_valid_next) begin
                clash = clash | found[WIDTH_LOW];
                found[WIDTH_LOW] = 1'b1;
                value[WIDTH_LOW] = difference_low;
              end
              rise50_next = time_now;
              rise50_valid_next = 1'b1;
            end
            3'b010: begin
              if (rise50_valid_next) begin
                clash = clash | found[WIDTH_HIGH];
                found[WIDTH_HIGH] = 1'b1;
                value[WIDTH_HIGH] = difference;
              end
              fall50_next = time_now;
              fall50_valid_next = 1'b1;
            end
            3'b101: begin
              if (rise10_valid_next) begin
                clash = clash | found[RISE];
                found[RISE] = 1'b1;
                value[RISE] = difference;
              end
              rise10_valid_next = 1'b0;
              fall90_valid_next = 1'b0;
            end
            3'b100: begin
              clash = clash | found[OVERSHOOT];
              found[OVERSHOOT] = 1'b1;
              value[OVERSHOOT] = {4'd0, tag};
              fall90_next = time_now;
              fall90_valid_next = 1'b1;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // REGISTERS

  logic gclk;

  pme_clock_gate gate (
    .clk     (clk),
    .enable  ((|xing_valid) | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      rise10_valid <= 1'b0;
      fall90_valid <= 1'b0;
      rise50_valid <= 1'b0;
      fall50_valid <= 1'b0;
    end else begin
      rise10_valid <= rise10_valid_next;
      fall90_valid <= fall90_valid_next;
      rise50_valid <= rise50_valid_next;
      fall50_valid <= fall50_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    rise10 <= rise10_next;
    fall90 <= fall90_next;
    rise50 <= rise50_next;
    fall50 <= fall50_next;
    meas_value <= value;
    end_count <= end_count_next;
    end_overrun <= end_overrun_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meas_valid <= '0;
      end_valid <= 1'b0;
    end else begin
      meas_valid <= found;
      end_valid <= end_found;
    end
  end

  // A unit never gets two measurements in a cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!clash);
    end
  end

endmodule
