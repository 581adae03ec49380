// Receiving end of a four-phase request and acknowledge bundle crossing.
module pme_bundle_rx #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             req,     // sending domain
  input  logic [WIDTH-1:0] data,    // sending domain, held while req is high
  input  logic             accept,  // the bundle may be acknowledged
  output logic             ack,
  output logic             valid,   // pulse, out has just been loaded
  output logic [WIDTH-1:0] out
);

  logic req_sync;
  logic capture;
  logic waiting;

  pme_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // HANDSHAKE
  // A reset keeps a given acknowledge until the request falls, so the sender
  // never sees one request acknowledged twice. A request that falls before
  // it is acknowledged was dropped by a reset of the sender, so it is
  // abandoned without an acknowledge.
  assign capture = !rst && req_sync && !ack && !waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= ack && req_sync;
      waiting <= 1'b0;
      valid <= 1'b0;
    end else begin
      valid <= capture;
      if (capture) begin
        waiting <= 1'b1;
      end else if (waiting && !req_sync) begin
        waiting <= 1'b0;
      end else if (waiting && accept) begin
        waiting <= 1'b0;
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // CAPTURE REGISTER
  // The bundle is sampled only behind the synchronized request.
  logic capture_clk;

  pme_clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst)
      out <= RESET_VALUE;
    else
      out <= data;
  end

endmodule
