// Readout stream of a statistics snapshot, five words a unit in unit order.
module pme_readout (
  input  logic        clk,
  input  logic        rst,
  input  logic        readout_start,

  // SNAPSHOTS OF THE SIX UNITS
  input  logic        snap_valid [6],
  input  logic [47:0] snap_count [6],
  input  logic [63:0] snap_sum   [6],
  input  logic [95:0] snap_sumsq [6],
  input  logic [19:0] snap_min   [6],
  input  logic [19:0] snap_max   [6],
  input  logic [2:0]  snap_ovf   [6],

  // READOUT STREAM
  output logic        readout_valid,
  output logic        readout_last,
  output logic [63:0] readout_data,
  input  logic        readout_ready,
  output logic        readout_busy
);

  // SNAPSHOT WAIT
  logic [5:0] seen;
  logic       waiting;
  logic       streaming;
  logic [2:0] unit;
  logic [2:0] word;
  logic       skid_valid;
  logic       push;
  logic       in_last;

  assign push = streaming && !skid_valid;
  assign in_last = unit == 3'd5 && word == 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 6'd0;
      waiting <= 1'b0;
      streaming <= 1'b0;
      unit <= 3'd0;
      word <= 3'd0;
    end else begin
      for (int index = 0; index < 6; index++)
        seen[index] <= !readout_start && (seen[index] || snap_valid[index]);

      if (readout_start)
        waiting <= 1'b1;
      else if (waiting && &seen)
        waiting <= 1'b0;

      if (waiting && &seen)
        streaming <= 1'b1;
      else if (push && in_last)
        streaming <= 1'b0;

      if (push) begin
        word <= word == 3'd4 ? 3'd0 : word + 3'd1;
        if (word == 3'd4)
          unit <= in_last ? 3'd0 : unit + 3'd1;
      end
    end
  end

  // WORD SELECT
  logic [63:0] in_data;

  always_comb begin
    case (word)
      3'd0:    in_data = {1'b0, unit, 9'd0, snap_ovf[unit], snap_count[unit]};
      3'd1:    in_data = snap_sum[unit];
      3'd2:    in_data = snap_sumsq[unit][63:0];
      3'd3:    in_data = {32'd0, snap_sumsq[unit][95:64]};
      default: in_data = {24'd0, snap_max[unit], snap_min[unit]};
    endcase
  end

  // OUTPUT AND SKID REGISTERS
  // readout_ready only selects what these registers load, so the port reaches
  // plain registers through one gate and a select tree. A clock gate here
  // would take its clock early in the tree, and the port's budget with it.
  logic        out_valid;
  logic        out_load;
  logic        skid_last;
  logic [63:0] skid_data;

  assign out_load = !out_valid || readout_ready;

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
      readout_data <= skid_valid ? skid_data : in_data;
    end
  end

  // The last flag is a control output, so it leaves reset known.
  always_ff @(posedge clk) begin
    if (rst)
      readout_last <= 1'b0;
    else if (out_load && (skid_valid || push))
      readout_last <= skid_valid ? skid_last : in_last;
  end

  always_ff @(posedge clk) begin
    if (!out_load && push) begin
      skid_last <= in_last;
      skid_data <= in_data;
    end
  end

  // The valid output drops with the reset itself, one edge before the
  // output register clears.
  assign readout_valid = out_valid && !rst;

  // BUSY FLAG
  always_ff @(posedge clk) begin
    if (rst)
      readout_busy <= 1'b0;
    else if (readout_start)
      readout_busy <= 1'b1;
    else if (out_valid && readout_last && readout_ready)
      readout_busy <= 1'b0;
  end

endmodule
