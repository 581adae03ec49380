// Segment store with the ping-pong segment buffers and the reread toward the crossing detector.
module pme_seg_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] beat_data,  // bits 15:12 of each lane are 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   beat_index,
  input  logic         beat_buffer,
  input  logic         seg_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [44:0]  seg_ctx,  // only the buffer bit is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         lev_valid,
  input  logic [79:0]  lev,
  input  logic [44:0]  lev_ctx,
  output logic         rr_valid,
  output logic [127:0] rr_data,
  output logic         rr_first,
  output logic         rr_last,
  output logic [79:0]  rr_lev,
  output logic [44:0]  rr_ctx,
  output logic         rr_overrun,
  input  logic         rr_ready,
  output logic         done_valid,
  output logic [44:0]  done_ctx,
  output logic [79:0]  done_lev,
  output logic [15:0]  done_cycles,
  output logic         done_overrun
);

  // WRITE REGISTERS
  logic        write_valid;
  logic        write_buffer;
  logic [7:0]  write_addr;
  logic [95:0] write_codes;
  logic [127:0] write_word;
  logic        write_clk;

  pme_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= beat_valid;
  end

  always_ff @(posedge write_clk) begin
    write_buffer <= beat_buffer;
    write_addr <= beat_index;
    for (int lane = 0; lane < 8; lane++)
      write_codes[12*lane +: 12] <= beat_data[16*lane +: 12];
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      write_word[16*lane +: 16] = {4'd0, write_codes[12*lane +: 12]};
  end

  // REREAD QUEUE
  // One slot per buffer, because a buffer holds at most one segment. The head
  // is the slot whose reread runs or comes next.
  logic [1:0]  slot_pending;
  logic [1:0]  slot_killed;
  logic [79:0] slot_lev [2];
  logic [44:0] slot_ctx [2];
  logic        head;
  logic        lev_slot;
  logic        kill_slot;
  logic        kill;
  logic        kill_head;

  assign lev_slot = lev_ctx[28];
  assign kill_slot = seg_ctx[28];
  assign kill = seg_start && slot_pending[kill_slot];
  assign kill_head = kill && kill_slot == head;
  assign rr_lev = slot_lev[head];
  assign rr_ctx = slot_ctx[head];

  // REREAD PIPELINE
  // A beat is read from the head buffer, waits on the macro's output, which
  // holds it until the next access, and then enters the rr_data register.
  logic [8:0]   read_addr;  // next beat to read, 256 when all are read
  logic         macro_valid;
  logic         macro_last;
  logic [127:0] macro_rdata [2];
  logic         rr_sent;
  logic         rr_take;
  logic         rr_end;
  logic         rr_load;
  logic         void_load;
  logic         issue;
  logic [95:0]  rr_codes;
  logic         rr_clk;

  assign rr_take = rr_valid && rr_ready;
  assign rr_end = rr_take && rr_last;
  assign rr_load = macro_valid && (!rr_valid || rr_ready);
  assign issue = slot_pending[head] && !slot_killed[head] && !kill_head && !read_addr[8] && (!macro_valid || rr_load);

  // At the deadline the reread stops at once, and a void last beat with
  // rr_overrun replaces whatever waits in the rr register. A last beat that
  // leaves at that very edge ends the reread normally.
  assign void_load = kill_head ? !rr_end : slot_pending[head] && slot_killed[head] && !rr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_addr <= 9'd0;
      macro_valid <= 1'b0;
      rr_valid <= 1'b0;
      rr_sent <= 1'b0;
    end else begin
      if (rr_end)
        read_addr <= 9'd0;
      else if (issue)
        read_addr <= read_addr + 9'd1;
      if (void_load)
        macro_valid <= 1'b0;
      else if (issue)
        macro_valid <= 1'b1;
      else if (rr_load)
        macro_valid <= 1'b0;
      if (void_load || rr_load)
        rr_valid <= 1'b1;
      else if (rr_take)
        rr_valid <= 1'b0;
      if (rr_end)
        rr_sent <= 1'b0;
      else if (rr_take)
        rr_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      macro_last <= read_addr[7:0] == 8'd255;
    if (void_load) begin
      rr_last <= 1'b1;
      rr_overrun <= 1'b1;
    end else if (rr_load) begin
      rr_last <= macro_last;
      rr_overrun <= 1'b0;
    end
  end

  pme_clock_gate u_reread_gate (
    .clk     (clk),
    .enable  (rr_load),
    .scan_en (scan_en),
    .gclk    (rr_clk)
  );

  always_ff @(posedge rr_clk) begin
    for (int lane = 0; lane < 8; lane++)
      rr_codes[12*lane +: 12] <= macro_rdata[head][16*lane +: 12];
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      rr_data[16*lane +: 16] = {4'd0, rr_codes[12*lane +: 12]};
  end

  assign rr_first = !rr_sent;

  // SLOTS AND HEAD
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pending <= 2'b00;
      slot_killed <= 2'b00;
      head <= 1'b0;
    end else begin
      if (rr_end) begin
        slot_pending[head] <= 1'b0;
        slot_killed[head] <= 1'b0;
      end
      if (kill && !(rr_end && kill_head))
        slot_killed[kill_slot] <= 1'b1;
      if (lev_valid) begin
        slot_pending[lev_slot] <= 1'b1;
        slot_killed[lev_slot] <= 1'b0;
      end
      if (lev_valid && !(slot_pending[!lev_slot] && !(rr_end && head != lev_slot)))
        head <= lev_slot;
      else if (rr_end)
        head <= !head;
    end
  end

  always_ff @(posedge clk) begin
    if (lev_valid) begin
      slot_lev[lev_slot] <= lev;
      slot_ctx[lev_slot] <= lev_ctx;
    end
  end

  // DONE REPORT
  // Copy of the stamp counter in pme_capture. Both leave reset at the same
  // edge, so done_cycles counts from the edge at which the marker was accepted.
  logic [15:0] stamp;

  always_ff @(posedge clk) begin
    if (rst)
      stamp <= 16'd0;
    else
      stamp <= stamp + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= rr_end;
  end

  // A reread stopped at its deadline ends when it stops reading, not when the
  // void last beat is taken, which can wait behind a held beat.
  logic [15:0] stop_stamp [2];

  always_ff @(posedge clk) begin
    if (kill && !(rr_end && kill_head))
      stop_stamp[kill_slot] <= stamp;
  end

  always_ff @(posedge clk) begin
    if (rr_end) begin
      done_ctx <= slot_ctx[head];
      done_lev <= slot_lev[head];
      done_cycles <= (rr_overrun ? stop_stamp[head] : stamp) - slot_ctx[head][44:29];
      done_overrun <= rr_overrun;
    end
  end

  // SEGMENT BUFFERS
  logic       buffer_write [2];
  logic       buffer_enable [2];
  logic [7:0] buffer_addr [2];

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_write[buffer] = write_valid && write_buffer == 1'(buffer);
      buffer_enable[buffer] = buffer_write[buffer] || (issue && head == 1'(buffer));
      buffer_addr[buffer] = buffer_write[buffer] ? write_addr : read_addr[7:0];
    end
  end

  pme_seg_buffer u_buffer_a (
    .clk   (clk),
    .ce    (buffer_enable[0]),
    .we    (buffer_write[0]),
    .addr  (buffer_addr[0]),
    .wdata (write_word),
    .rdata (macro_rdata[0])
  );

  pme_seg_buffer u_buffer_b (
    .clk   (clk),
    .ce    (buffer_enable[1]),
    .we    (buffer_write[1]),
    .addr  (buffer_addr[1]),
    .wdata (write_word),
    .rdata (macro_rdata[1])
  );

  // A SINGLE-PORT BUFFER IS NEVER READ AND WRITTEN TOGETHER
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issue && write_valid && write_buffer == head));
      assert (!(lev_valid && slot_pending[lev_slot] && !(rr_end && head == lev_slot)));
      assert (!(lev_valid && seg_start && kill_slot == lev_slot));
    end
  end

endmodule
