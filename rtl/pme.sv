// Parametric measurement engine for one channel of the acquisition ASIC.
module pme #(
  parameter int N_INTERP = 3
) (
  // SOUTH EDGE
  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic [127:0] sample_data,
  output logic         result_valid,
  output logic         result_last,
  output logic [63:0]  result_data,
  input  logic         result_ready,
  output logic         readout_valid,
  output logic         readout_last,
  output logic [63:0]  readout_data,
  input  logic         readout_ready,

  // NORTH EDGE
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,   // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // RESETS
  logic rst_core;
  logic rst_ring;

  pme_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  pme_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst       (rst_ring)
  );

  // CONFIGURATION AND COMMANDS FROM THE RING
  logic         config_req;
  logic [11:0]  config_data;
  logic         config_ack;
  logic         command_req;
  logic [2:0]   command_data;
  logic         command_ack;
  logic         status_req;
  logic [127:0] status_data;
  logic         status_ack;
  logic         cfg_valid;
  logic [11:0]  cfg_hyst;
  logic         cmd_valid;
  logic [1:0]   cmd;
  logic         cmd_ring_ready;
  logic         cmd_taken;

  pme_bundle_rx #(
    .WIDTH       (12),
    .RESET_VALUE (12'd8)
  ) u_config_rx (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .req     (config_req),
    .data    (config_data),
    .accept  (1'b1),
    .ack     (config_ack),
    .valid   (cfg_valid),
    .out     (cfg_hyst)
  );

  pme_bundle_rx #(
    .WIDTH (3)
  ) u_command_rx (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .req     (command_req),
    .data    (command_data),
    .accept  (cmd_taken),
    .ack     (command_ack),
    .valid   (cmd_valid),
    .out     ({cmd_ring_ready, cmd})
  );

  // CAPTURE
  logic         banks_ready;
  logic         seg_ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_index;
  logic         beat_buffer;
  logic         seg_start;
  logic [44:0]  seg_ctx;
  logic         seg_end;
  logic [44:0]  seg_end_ctx;
  logic         seg_cut;
  logic         drop_valid;
  logic [15:0]  drop_seq;
  logic [2:0]   drop_flags;

  pme_capture u_capture (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .banks_ready  (banks_ready),
    .cfg_valid    (cfg_valid),
    .cfg_hyst     (cfg_hyst),
    .seg_ready    (seg_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_buffer  (beat_buffer),
    .seg_start    (seg_start),
    .seg_ctx      (seg_ctx),
    .seg_end      (seg_end),
    .seg_end_ctx  (seg_end_ctx),
    .seg_cut      (seg_cut),
    .drop_valid   (drop_valid),
    .drop_seq     (drop_seq),
    .drop_flags   (drop_flags)
  );

  // HISTOGRAM LANES
  logic        scan_active;
  logic [5:0]  scan_raddr;
  logic        scan_ren;
  logic [5:0]  scan_waddr;
  logic        scan_wen;
  logic [63:0] lane_rdata [8];

  for (genvar index = 0; index < 8; index++) begin : lane
    pme_hist_lane #(
      .LANE (index)
    ) u_lane (
      .clk         (clk_core),
      .rst         (rst_core),
      .in_valid    (beat_valid),
      .in_code     (beat_data[16*index +: 12]),
      .scan_active (scan_active),
      .scan_raddr  (scan_raddr),
      .scan_ren    (scan_ren),
      .scan_waddr  (scan_waddr),
      .scan_wen    (scan_wen),
      .rdata       (lane_rdata[index])
    );
  end

  // LEVELS
  logic        lev_valid;
  logic [79:0] lev;
  logic [44:0] lev_ctx;

  pme_level u_level (
    .clk         (clk_core),
    .rst         (rst_core),
    .seg_end     (seg_end),
    .seg_end_ctx (seg_end_ctx),
    .seg_cut     (seg_cut),
    .lane_rdata  (lane_rdata),
    .scan_active (scan_active),
    .scan_raddr  (scan_raddr),
    .scan_ren    (scan_ren),
    .scan_waddr  (scan_waddr),
    .scan_wen    (scan_wen),
    .banks_ready (banks_ready),
    .lev_valid   (lev_valid),
    .lev         (lev),
    .lev_ctx     (lev_ctx)
  );

  // SEGMENT STORE AND REREAD
  logic         rr_valid;
  logic [127:0] rr_data;
  logic         rr_first;
  logic         rr_last;
  logic [79:0]  rr_lev;
  logic [44:0]  rr_ctx;
  logic         rr_overrun;
  logic         rr_ready;
  logic         done_valid;
  logic [44:0]  done_ctx;
  logic [79:0]  done_lev;
  logic [15:0]  done_cycles;
  logic         done_overrun;

  pme_seg_store u_seg_store (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_buffer  (beat_buffer),
    .seg_start    (seg_start),
    .seg_ctx      (seg_ctx),
    .lev_valid    (lev_valid),
    .lev          (lev),
    .lev_ctx      (lev_ctx),
    .rr_valid     (rr_valid),
    .rr_data      (rr_data),
    .rr_first     (rr_first),
    .rr_last      (rr_last),
    .rr_lev       (rr_lev),
    .rr_ctx       (rr_ctx),
    .rr_overrun   (rr_overrun),
    .rr_ready     (rr_ready),
    .done_valid   (done_valid),
    .done_ctx     (done_ctx),
    .done_lev     (done_lev),
    .done_cycles  (done_cycles),
    .done_overrun (done_overrun)
  );

  // CROSSINGS AND QUEUE
  logic [5:0]  cq_valid;
  logic [71:0] cq_desc [6];
  logic        cq_ready;
  logic [N_INTERP-1:0] iq_valid;
  logic [71:0] iq_desc [N_INTERP];
  logic        iq_ready;

  pme_cross u_cross (
    .clk        (clk_core),
    .rst        (rst_core),
    .rr_valid   (rr_valid),
    .rr_data    (rr_data),
    .rr_first   (rr_first),
    .rr_last    (rr_last),
    .rr_lev     (rr_lev),
    .rr_ctx     (rr_ctx),
    .rr_overrun (rr_overrun),
    .rr_ready   (rr_ready),
    .cq_valid   (cq_valid),
    .cq_desc    (cq_desc),
    .cq_ready   (cq_ready)
  );

  pme_cross_queue #(
    .N_INTERP (N_INTERP)
  ) u_queue (
    .clk      (clk_core),
    .rst      (rst_core),
    .cq_valid (cq_valid),
    .cq_desc  (cq_desc),
    .cq_ready (cq_ready),
    .iq_valid (iq_valid),
    .iq_desc  (iq_desc),
    .iq_ready (iq_ready)
  );

  // INTERPOLATORS
  logic [N_INTERP-1:0] xing_valid;
  logic [55:0]         xing [N_INTERP];

  for (genvar index = 0; index < N_INTERP; index++) begin : interp
    pme_interp u_interp (
      .clk       (clk_core),
      .rst       (rst_core),
      .scan_en   (scan_en),
      .in_valid  (iq_valid[index]),
      .in_desc   (iq_desc[index]),
      .out_valid (xing_valid[index]),
      .out_xing  (xing[index])
    );
  end

  // MEASUREMENTS
  logic [5:0]  meas_valid;
  logic [19:0] meas_value [6];
  logic        end_valid;
  logic [15:0] end_count;
  logic        end_overrun;

  pme_assemble #(
    .N_INTERP (N_INTERP)
  ) u_assemble (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .xing_valid  (xing_valid),
    .xing        (xing),
    .space       (iq_ready),
    .meas_valid  (meas_valid),
    .meas_value  (meas_value),
    .end_valid   (end_valid),
    .end_count   (end_count),
    .end_overrun (end_overrun)
  );

  // STATISTICS
  logic        stats_clear;
  logic        stats_snap;
  logic        snap_valid [6];
  logic [47:0] snap_count [6];
  logic [63:0] snap_sum   [6];
  logic [95:0] snap_sumsq [6];
  logic [19:0] snap_min   [6];
  logic [19:0] snap_max   [6];
  logic [2:0]  snap_ovf   [6];

  for (genvar index = 0; index < 6; index++) begin : stats
    pme_stats u_stats (
      .clk        (clk_core),
      .rst        (rst_core),
      .scan_en    (scan_en),
      .clear      (stats_clear),
      .meas_valid (meas_valid[index]),
      .meas_value (meas_value[index]),
      .snap_req   (stats_snap),
      .snap_valid (snap_valid[index]),
      .snap_count (snap_count[index]),
      .snap_sum   (snap_sum[index]),
      .snap_sumsq (snap_sumsq[index]),
      .snap_min   (snap_min[index]),
      .snap_max   (snap_max[index]),
      .snap_ovf   (snap_ovf[index])
    );
  end

  // COMMANDS
  logic readout_busy;
  logic readout_start;
  logic core_ready;

  pme_command u_command (
    .clk            (clk_core),
    .rst            (rst_core),
    .cmd_valid      (cmd_valid),
    .cmd            (cmd),
    .cmd_ring_ready (cmd_ring_ready),
    .readout_busy   (readout_busy),
    .seg_ready      (seg_ready),
    .cmd_taken      (cmd_taken),
    .stats_clear    (stats_clear),
    .stats_snap     (stats_snap),
    .readout_start  (readout_start),
    .core_ready     (core_ready)
  );

  // OUTPUT STREAMS
  logic [31:0] segments;
  logic [31:0] drops;
  logic [31:0] overruns;
  logic [31:0] lost_records;

  pme_result u_result (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .cfg_hyst     (cfg_hyst),
    .drop_valid   (drop_valid),
    .drop_seq     (drop_seq),
    .drop_flags   (drop_flags),
    .done_valid   (done_valid),
    .done_ctx     (done_ctx),
    .done_lev     (done_lev),
    .done_cycles  (done_cycles),
    .done_overrun (done_overrun),
    .end_valid    (end_valid),
    .end_count    (end_count),
    .end_overrun  (end_overrun),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .result_ready (result_ready),
    .segments     (segments),
    .drops        (drops),
    .overruns     (overruns),
    .lost_records (lost_records)
  );

  pme_readout u_readout (
    .clk           (clk_core),
    .rst           (rst_core),
    .readout_start (readout_start),
    .snap_valid    (snap_valid),
    .snap_count    (snap_count),
    .snap_sum      (snap_sum),
    .snap_sumsq    (snap_sumsq),
    .snap_min      (snap_min),
    .snap_max      (snap_max),
    .snap_ovf      (snap_ovf),
    .readout_valid (readout_valid),
    .readout_last  (readout_last),
    .readout_data  (readout_data),
    .readout_ready (readout_ready),
    .readout_busy  (readout_busy)
  );

  // STATUS TO THE RING
  // After a core reset the status bundle waits 127 core cycles, which covers
  // five ring cycles of up to 24 ns, before it requests again. Nothing in the
  // core waits for a status handshake.
  /* verilator lint_off PINCONNECTEMPTY */
  pme_bundle_tx #(
    .WIDTH (128),
    .GUARD (127)
  ) u_status_tx (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .send    ({lost_records, overruns, drops, segments}),
    .ack     (status_ack),
    .req     (status_req),
    .data    (status_data),
    .loaded  (),
    .done    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RING NODE AND REGISTERS
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic [2:0]  reg_write_status;

  pme_ring u_ring (
    .clk              (clk_ring),
    .rst              (rst_ring),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .reg_write_status (reg_write_status)
  );

  pme_regs u_regs (
    .clk          (clk_ring),
    .rst          (rst_ring),
    .scan_en      (scan_en),
    .write        (reg_write),
    .address      (reg_address),
    .write_data   (reg_write_data),
    .read_data    (reg_read_data),
    .write_status (reg_write_status),
    .config_req   (config_req),
    .config_data  (config_data),
    .config_ack   (config_ack),
    .command_req  (command_req),
    .command_data (command_data),
    .command_ack  (command_ack),
    .status_req   (status_req),
    .status_data  (status_data),
    .status_ack   (status_ack),
    .core_ready   (core_ready)
  );

endmodule
