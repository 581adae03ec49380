// Ring-side register file and the ring ends of the core crossings.
module pme_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ACCESS FROM THE RING NODE
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,
  output logic [2:0]   write_status,

  // CROSSINGS WITH THE CORE
  output logic         config_req,
  output logic [11:0]  config_data,
  input  logic         config_ack,
  output logic         command_req,
  output logic [2:0]   command_data,
  input  logic         command_ack,
  input  logic         status_req,
  input  logic [127:0] status_data,
  output logic         status_ack,
  input  logic         core_ready
);

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_HYST         = 8'h01;
  localparam logic [7:0]  ADDR_CMD          = 8'h02;
  localparam logic [7:0]  ADDR_STATUS       = 8'h03;
  localparam logic [7:0]  ADDR_SEGMENTS     = 8'h04;
  localparam logic [7:0]  ADDR_DROPS        = 8'h05;
  localparam logic [7:0]  ADDR_OVERRUNS     = 8'h06;
  localparam logic [7:0]  ADDR_LOST_RECORDS = 8'h07;

  localparam logic [31:0] ID_VALUE     = 32'h504D4503;
  localparam logic [11:0] HYST_DEFAULT = 12'd8;

  localparam logic [2:0]  WRITE_EXECUTED = 3'd1;
  localparam logic [2:0]  WRITE_BUSY     = 3'd2;
  localparam logic [2:0]  WRITE_REFUSED  = 3'd4;

  // CORE READY FLAG
  logic ready;

  pme_sync u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (ready)
  );

  // WRITE DECODE
  logic [1:0] command;  // pending command, 0 when none
  logic       aborted;
  logic       rejected;
  logic       known_command;
  logic       command_free;
  logic       hyst_write;
  logic       command_write;
  logic       aborted_clear;
  logic       rejected_set;
  logic       rejected_clear;

  assign known_command = write_data == 32'd1 || write_data == 32'd2;
  assign command_free = command == 2'd0 && ready;

  always_comb begin
    write_status = WRITE_REFUSED;
    case (address)
      ADDR_HYST,
      ADDR_STATUS:
        write_status = WRITE_EXECUTED;
      ADDR_CMD:
        if (known_command)
          write_status = command_free ? WRITE_EXECUTED : WRITE_BUSY;
      default:
        ;
    endcase
  end

  assign hyst_write = write && address == ADDR_HYST;
  assign command_write = write && address == ADDR_CMD && known_command && command_free;
  assign aborted_clear = write && address == ADDR_STATUS && write_data[2];

  // A write to CMD answered busy sets rejected. One write carries one address,
  // so a set and a clear never meet; if they did, the set would win.
  assign rejected_set = write && address == ADDR_CMD && known_command && !command_free;
  assign rejected_clear = write && address == ADDR_STATUS && write_data[3];

  // HYSTERESIS
  logic [11:0] hyst;
  logic        hyst_clk;

  pme_clock_gate u_hyst_gate (
    .clk     (clk),
    .enable  (rst || hyst_write),
    .scan_en (scan_en),
    .gclk    (hyst_clk)
  );

  always_ff @(posedge hyst_clk) begin
    if (rst)
      hyst <= HYST_DEFAULT;
    else
      hyst <= write_data[11:0];
  end

  // COMMAND REGISTER
  // A pending command is withdrawn when the core's ready flag falls, and only
  // the bundle that was loaded while it was pending can retire it. The
  // command bundle also carries the ready flag, which tells the core when the
  // ring has seen it in reset.
  logic carried;
  logic withdraw;
  logic command_loaded;
  logic command_done;

  assign withdraw = command != 2'd0 && !ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      command <= 2'd0;
      carried <= 1'b0;
      aborted <= 1'b0;
      rejected <= 1'b0;
    end else begin
      if (withdraw)
        command <= 2'd0;
      else if (command_done && carried)
        command <= 2'd0;
      else if (command_write)
        command <= write_data[1:0];

      if (withdraw || command_done)
        carried <= 1'b0;
      else if (command_loaded)
        carried <= command != 2'd0;

      if (withdraw)
        aborted <= 1'b1;
      else if (aborted_clear)
        aborted <= 1'b0;

      if (rejected_set)
        rejected <= 1'b1;
      else if (rejected_clear)
        rejected <= 1'b0;
    end
  end

  // BUNDLES
  // Only the command bundle reports its handshakes, and the counter copies
  // need no update pulse.
  /* verilator lint_off PINCONNECTEMPTY */
  pme_bundle_tx #(
    .WIDTH (12)
  ) u_config_tx (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .send    (hyst),
    .ack     (config_ack),
    .req     (config_req),
    .data    (config_data),
    .loaded  (),
    .done    ()
  );

  pme_bundle_tx #(
    .WIDTH (3)
  ) u_command_tx (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .send    ({ready, command}),
    .ack     (command_ack),
    .req     (command_req),
    .data    (command_data),
    .loaded  (command_loaded),
    .done    (command_done)
  );

  logic [127:0] counters;

  pme_bundle_rx #(
    .WIDTH (128)
  ) u_status_rx (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (status_req),
    .data    (status_data),
    .accept  (1'b1),
    .ack     (status_ack),
    .valid   (),
    .out     (counters)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // READ MUX
  always_comb begin
    case (address)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_HYST:         read_data = {20'd0, hyst};
      ADDR_CMD:          read_data = {30'd0, command};
      ADDR_STATUS:       read_data = {28'd0, rejected, aborted, command != 2'd0, ready};
      ADDR_SEGMENTS:     read_data = counters[31:0];
      ADDR_DROPS:        read_data = counters[63:32];
      ADDR_OVERRUNS:     read_data = counters[95:64];
      ADDR_LOST_RECORDS: read_data = counters[127:96];
      default:           read_data = 32'd0;
    endcase
  end

endmodule
