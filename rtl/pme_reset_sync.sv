// Reset synchronizer with one distribution register and a test-mode bypass.
module pme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic released;
  logic rst_q;

  pme_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  always_ff @(posedge clk) begin
    rst_q <= !released;
  end

  // The tester drives the internal reset from the pin in test mode. The bypass
  // keeps a net of its own, so that holding test_mode at 0 cuts the pin from
  // the registers in functional timing and in the crossing check.
  logic bypass;

  assign bypass = test_mode && !rst_n;
  assign rst = bypass || (!test_mode && rst_q);

endmodule
