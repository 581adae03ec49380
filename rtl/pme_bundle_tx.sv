// Sending end of a four-phase request and acknowledge bundle crossing.
module pme_bundle_tx #(
  parameter int WIDTH = 8,
  parameter int GUARD = 0   // extra idle cycles after a reset, see below
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] send,
  input  logic             ack,     // receiving domain
  output logic             req,
  output logic [WIDTH-1:0] data,
  output logic             loaded,  // a new bundle starts at this edge
  output logic             done     // the receiver has taken the bundle
);

  logic ack_sync;
  logic settled;

  pme_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // SETTLING AFTER A RESET
  // A reset can drop the request while it is still in the receiver's
  // synchronizer. The data then stays as it was, and no new request starts
  // until the receiver has settled and any late acknowledge has fallen
  // again. The reset itself covers a receiver that is faster than this
  // clock. A slower receiver needs GUARD cycles of this clock, about five of
  // its own cycles.
  localparam int SETTLE_W = $clog2(GUARD + 2);

  logic [SETTLE_W-1:0] settle;

  always_ff @(posedge clk) begin
    if (rst)
      settle <= SETTLE_W'(GUARD);
    else if (settle != '0)
      settle <= settle - 1'b1;
  end

  assign settled = settle == '0;

  // HANDSHAKE
  assign loaded = !rst && settled && !req && !ack_sync;
  assign done = !rst && req && ack_sync;

  always_ff @(posedge clk) begin
    if (rst)
      req <= 1'b0;
    else if (loaded)
      req <= 1'b1;
    else if (done)
      req <= 1'b0;
  end

  // HELD DATA
  logic data_clk;

  pme_clock_gate u_gate (
    .clk     (clk),
    .enable  (loaded),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= send;
  end

endmodule
