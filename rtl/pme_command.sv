// Core-side execution of the commands that arrive from the register ring.
module pme_command (
  input  logic       clk,
  input  logic       rst,
  input  logic       cmd_valid,
  input  logic [1:0] cmd,           // held from cmd_valid until the next one
  input  logic       cmd_ring_ready, // the ring saw the core ready when it sent cmd
  input  logic       readout_busy,
  input  logic       seg_ready,
  output logic       cmd_taken,
  output logic       stats_clear,
  output logic       stats_snap,
  output logic       readout_start,
  output logic       core_ready
);

  localparam logic [1:0] CLEAR_STATS   = 2'd1;
  localparam logic [1:0] START_READOUT = 2'd2;

  logic held;
  logic armed;
  logic ring_saw_reset;
  logic cleared;

  // TAKE CONDITION
  // Commands that arrive before the core is ready are acknowledged and
  // dropped. The ring has withdrawn them, and the core becomes ready only
  // after a bundle shows that the ring has seen it not ready. A command that
  // is still held when the next one arrives (after a ring reset) is dropped.
  assign cmd_taken = held && !cmd_valid && (!armed || cmd != START_READOUT || !readout_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      armed <= 1'b0;
      stats_clear <= 1'b0;
      stats_snap <= 1'b0;
    end else begin
      if (cmd_valid)
        held <= 1'b1;
      else if (cmd_taken)
        held <= 1'b0;

      if (cmd_valid)
        armed <= core_ready;

      stats_clear <= cmd_taken && armed && cmd == CLEAR_STATS;
      stats_snap <= cmd_taken && armed && cmd == START_READOUT;
    end
  end

  assign readout_start = stats_snap;

  // READY FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_saw_reset <= 1'b0;
      cleared <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      ring_saw_reset <= ring_saw_reset || (cmd_valid && !cmd_ring_ready);
      cleared <= cleared || seg_ready;
      core_ready <= cleared && ring_saw_reset;
    end
  end

endmodule
