// Four-state check that no control output of a netlist is unknown after reset.
`timescale 1ps/1ps

module pme_xcheck_tb;

  localparam int FALL_TIME = 45000;  // ps, away from every clock edge
  localparam int RESET_CYCLES = 6;
  localparam int VALID_EDGE = 3;
  localparam int REGISTER_EDGE = 4;
  localparam int CORE_AFTER = 400;
  localparam int RING_AFTER = 100;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always begin
    #471 clk_core = 1'b1;
    #470 clk_core = 1'b0;
  end

  always begin
    #10000 clk_ring = 1'b1;
    #10000 clk_ring = 1'b0;
  end

  // DESIGN
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        ring_in_valid = 1'b1;
  wire         result_valid;
  wire         result_last;
  wire  [63:0] result_data;
  wire         readout_valid;
  wire         readout_last;
  wire  [63:0] readout_data;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  wire  [7:0]  scan_out;

  pme dut (
    .sample_valid   (1'b0),
    .sample_first   (1'b0),
    .sample_data    (128'd0),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_data    (result_data),
    .result_ready   (1'b1),
    .readout_valid  (readout_valid),
    .readout_last   (readout_last),
    .readout_data   (readout_data),
    .readout_ready  (1'b1),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // EDGE COUNTS
  int core_edges;  // rising edges since the reset pin fell
  int ring_edges;
  int core_released;  // rising edges since the reset pin rose
  int ring_released;

  always @(posedge clk_core) begin
    if ($realtime > FALL_TIME)
      core_edges++;
    if (core_edges > RESET_CYCLES && rst_core_n === 1'b1)
      core_released++;
  end

  always @(posedge clk_ring) begin
    if ($realtime > FALL_TIME)
      ring_edges++;
    if (ring_edges > RESET_CYCLES && rst_ring_n === 1'b1)
      ring_released++;
  end

  // RESETS
  // Both pins fall together as at power-on. The ring pin rises after
  // RESET_CYCLES ring edges and the core pin at the next core edge. A core
  // released while the ring's registers are still unknown takes an unknown
  // request through the command crossing, and this simulation cannot show
  // that such a command is dropped, so the power-on order keeps the ring
  // first. Ring frames arrive until the ring reset pin rises, so that only
  // the reset holds ring_out_valid low.
  initial begin
    #(FALL_TIME);
    rst_core_n = 1'b0;
    wait (rst_ring_n === 1'b1 && ring_edges > RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    #(FALL_TIME);
    rst_ring_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_in_valid = 1'b0;
  end

  // CHECKS
  // Each output is read half a period after the rising edges of its clock. The
  // internal reset rises at the third edge and gates the valid outputs at once,
  // so they are checked from there. The other outputs come straight from
  // registers, which the reset can clear at the fourth edge at the earliest.
  // The valid outputs must also stay 0, because no segment or command is
  // offered and no frame after the ring reset.
  int checks;
  int errors;
  int bad_count [string];
  int first_bad [string];
  int last_bad [string];

  function automatic void expect_known(string name, logic value, int edge_count, bit must_be_low);
    checks++;
    if ($isunknown(value) || (must_be_low && value !== 1'b0)) begin
      errors++;
      if (!bad_count.exists(name)) begin
        bad_count[name] = 0;
        first_bad[name] = edge_count;
        $display("%s is %b at edge %0d after the reset fell (%0t ps)", name, value, edge_count, $realtime);
      end
      bad_count[name]++;
      last_bad[name] = edge_count;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_edges >= VALID_EDGE && core_released <= CORE_AFTER) begin
      expect_known("result_valid", result_valid, core_edges, 1'b1);
      expect_known("readout_valid", readout_valid, core_edges, 1'b1);
    end
    if (core_edges >= REGISTER_EDGE && core_released <= CORE_AFTER) begin
      expect_known("result_last", result_last, core_edges, 1'b0);
      expect_known("readout_last", readout_last, core_edges, 1'b0);
    end
  end

  // The scan outputs carry the last flop of each chain, which is data, and
  // are read only in shift mode, so they are not held to this check.
  always @(negedge clk_ring) begin
    if (ring_edges >= VALID_EDGE && ring_released <= RING_AFTER)
      expect_known("ring_out_valid", ring_out_valid, ring_edges, 1'b1);
  end

  // REPORT
  initial begin
    wait (core_released > CORE_AFTER && ring_released > RING_AFTER);
    @(negedge clk_ring);
    foreach (bad_count[name])
      $display("%s: %0d samples unknown or asserted, edges %0d to %0d", name, bad_count[name],
               first_bad[name], last_bad[name]);
    $display("%0d output samples checked, %0d unknown or asserted", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1, "%0d outputs unknown or asserted after reset", errors);
  end

  initial begin
    #(FALL_TIME + 20000 * (RESET_CYCLES + RING_AFTER + 10));
    $fatal(1, "reset check did not finish");
  end

endmodule
