// Behavioural model of the 64x64 register file macro with a bit-masked write port.
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg  [63:0] mem [0:63];
  wire [63:0] collision;

  // A read and a write of one word at the same edge give X in the written bits.
  // The written bits are returned inverted in place of X, because the bench runs
  // two-state in Verilator, so a missing forward fails there too. The check
  // assumes that rclk and wclk are the same clock, as they are in this block.
  assign collision = (wen_in && waddr_in == raddr_in) ? wmask_in : 64'd0;

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (mem[raddr_in] & ~collision) | (~wdata_in & collision);
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
