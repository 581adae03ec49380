// Two-flop synchronizer for signals that enter a clock domain.
module pme_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;  // first stage, drives only the second

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
