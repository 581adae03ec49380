// Histogram lane that merges one sample a cycle into its own bank.
module pme_hist_lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0  // names the instance only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] in_code,  // bits 3:0 lie below the bin resolution
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_active,
  input  logic [5:0]  scan_raddr,
  input  logic        scan_ren,
  input  logic [5:0]  scan_waddr,
  input  logic        scan_wen,
  output logic [63:0] rdata
);

  logic        bank_ren;
  logic [5:0]  bank_raddr;
  logic [63:0] bank_rdata;
  logic        bank_wen;
  logic [5:0]  bank_waddr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_wmask;

  // READ STAGE
  logic       read_valid;
  logic [7:0] read_bin;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    read_bin <= in_code[11:4];
  end

  assign bank_ren = scan_active ? scan_ren : read_valid;
  assign bank_raddr = scan_active ? scan_raddr : read_bin[7:2];

  // LOOP STAGE REGISTERS
  logic       loop_valid;
  logic [7:0] loop_bin;
  logic [3:0] loop_field;  // one-hot bin[1:0]

  always_ff @(posedge clk) begin
    if (rst)
      loop_valid <= 1'b0;
    else
      loop_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    loop_bin <= read_bin;
    loop_field <= 4'b0001 << read_bin[1:0];
  end

  // CLEAR WRITE REGISTERS
  logic       clear_write;
  logic [5:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst)
      clear_write <= 1'b0;
    else
      clear_write <= scan_wen;
  end

  always_ff @(posedge clk) begin
    clear_addr <= scan_waddr;
  end

  // MERGE LOOP
  // The loop cycle starts at u_bank/u_macro/rdata_out and ends at u_bank/u_macro/wdata_in,
  // wmask_in and forward_count. The compare against the in-flight bin stays inside it.
  logic        forward_valid;
  logic [7:0]  forward_bin;
  logic [15:0] forward_count;
  logic        forward_hit;
  logic [15:0] read_count;
  logic [15:0] old_count;
  logic [15:0] new_count;

  assign forward_hit = forward_valid && forward_bin == loop_bin;

  always_comb begin
    read_count = '0;
    for (int field = 0; field < 4; field++)
      read_count = read_count | (bank_rdata[16*field +: 16] & {16{loop_field[field]}});
  end

  assign old_count = forward_hit ? forward_count : read_count;
  assign new_count = old_count + 16'd1;

  always_ff @(posedge clk) begin
    if (rst)
      forward_valid <= 1'b0;
    else
      forward_valid <= loop_valid;
  end

  always_ff @(posedge clk) begin
    forward_bin <= loop_bin;
    forward_count <= new_count;
  end

  // WRITE MUX
  assign bank_wen = loop_valid | clear_write;
  assign bank_waddr = clear_write ? clear_addr : loop_bin[7:2];
  assign bank_wdata = clear_write ? 64'd0 : {4{new_count}};
  assign bank_wmask = clear_write ? {64{1'b1}} : {{16{loop_field[3]}}, {16{loop_field[2]}}, {16{loop_field[1]}}, {16{loop_field[0]}}};

  // BANK
  pme_hist_bank u_bank (
    .clk   (clk),
    .ren   (bank_ren),
    .raddr (bank_raddr),
    .rdata (bank_rdata),
    .wen   (bank_wen),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .wmask (bank_wmask)
  );

  assign rdata = bank_rdata;

  // SCAN AND MERGE NEVER MEET
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(scan_active && (in_valid || read_valid || loop_valid)));
      assert (!(clear_write && loop_valid));
    end
  end

endmodule
