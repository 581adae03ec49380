// Register ring node that passes or answers one frame a ring cycle.
module pme_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic [2:0]  reg_write_status
);

  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_WRITE    = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  // FRAME FIELDS
  logic [1:0] op;
  logic [5:0] hop;
  logic       access;
  logic       addressed;

  assign op = ring_in_data[47:46];
  assign hop = ring_in_data[45:40];
  assign reg_address = ring_in_data[39:32];
  assign reg_write_data = ring_in_data[31:0];

  assign access = ring_in_valid && !rst && (op == OP_READ || op == OP_WRITE);
  assign addressed = access && hop == 6'd0;
  assign reg_write = addressed && op == OP_WRITE;

  // NEXT FRAME
  logic [47:0] next_frame;

  always_comb begin
    next_frame = ring_in_data;
    if (addressed) begin
      next_frame[47:46] = OP_RESPONSE;
      next_frame[45:40] = 6'd0;
      if (op == OP_READ)
        next_frame[31:0] = reg_read_data;
      else
        next_frame[31:0] = {29'd0, reg_write_status};
    end else if (access) begin
      next_frame[45:40] = hop - 6'd1;
    end
  end

  // NODE REGISTER
  logic out_valid;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    ring_out_data <= next_frame;
  end

  // The output valid drops with the reset itself, one edge before the node
  // register clears, so that no frame leaves while the node is in reset.
  assign ring_out_valid = out_valid && !rst;

endmodule
