// Four-state check of a netlist's control outputs through each reset order, chosen by +order=.
`timescale 1ps/1ps

module pme_xcheck_tb;

  localparam int VALID_EDGE = 3;     // the valid outputs follow the internal reset
  localparam int REGISTER_EDGE = 4;  // the other outputs are registers it clears
  localparam int RELEASE_EDGES = 3;  // the internal reset holds for 3 edges after the pin rises
  localparam int RESET_EDGES = 4;    // shortest reset pulse, and the power-on bound between the pins
  localparam int LATE_EDGES = 40;    // ring edge after which the later pin rises
  localparam longint EXCLUDED_TIME = 10_000_000;  // ps of traffic after the excluded order
  localparam longint LIMIT = 400_000_000;  // ps
  localparam int CORE_PERIOD = 833;  // ps, the 1.2 GHz grade

  // ORDER
  string order;
  bit excluded;
  int bound;  // edges of the other clock that core_first and core_clock_late wait for, +bound= to change
  int core_period;  // ps, +core_period_ps= to change

  // CLOCKS
  // Each clock waits for its own flag, so that an order can start it late.
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  bit core_running = 1'b0;
  bit ring_running = 1'b0;

  initial begin
    wait (core_running);
    forever begin
      #(core_period - core_period / 2) clk_core = 1'b1;
      #(core_period / 2) clk_core = 1'b0;
    end
  end

  initial begin
    wait (ring_running);
    forever begin
      #10000 clk_ring = 1'b1;
      #10000 clk_ring = 1'b0;
    end
  end

  // DESIGN
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic         sample_first = 1'bx;
  logic [127:0] sample_data = 'x;
  logic         result_ready = 1'b0;
  logic         readout_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = 'x;
  wire          result_valid;
  wire          result_last;
  wire  [63:0]  result_data;
  wire          readout_valid;
  wire          readout_last;
  wire  [63:0]  readout_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [7:0]   scan_out;

  pme dut (
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_data    (sample_data),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .readout_valid  (readout_valid),
    .readout_last   (readout_last),
    .readout_data   (readout_data),
    .readout_ready  (readout_ready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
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
  // Both pins are low from time 0, as at power-on. Pins change only between
  // rising edges of their own clock.
  int core_edge;
  int ring_edge;
  int core_fall_edge;
  int core_rise_edge;
  int ring_fall_edge;
  int ring_rise_edge;

  always @(posedge clk_core)
    core_edge++;

  always @(posedge clk_ring)
    ring_edge++;

  function automatic string when_core();
    if (rst_core_n === 1'b0)
      return $sformatf("core edge %0d, %0d after rst_core_n fell", core_edge, core_edge - core_fall_edge);
    return $sformatf("core edge %0d, %0d after rst_core_n rose", core_edge, core_edge - core_rise_edge);
  endfunction

  function automatic string when_ring();
    if (rst_ring_n === 1'b0)
      return $sformatf("ring edge %0d, %0d after rst_ring_n fell", ring_edge, ring_edge - ring_fall_edge);
    return $sformatf("ring edge %0d, %0d after rst_ring_n rose", ring_edge, ring_edge - ring_rise_edge);
  endfunction

  // PIN CHANGES
  task automatic set_core_pin(bit value);
    rst_core_n = value;
    if (value)
      core_rise_edge = core_edge;
    else
      core_fall_edge = core_edge;
    $display("%0t ps: rst_core_n %s at core edge %0d, ring edge %0d", $realtime, value ? "rises" : "falls",
             core_edge, ring_edge);
  endtask

  task automatic set_ring_pin(bit value);
    rst_ring_n = value;
    if (value)
      ring_rise_edge = ring_edge;
    else
      ring_fall_edge = ring_edge;
    $display("%0t ps: rst_ring_n %s at ring edge %0d, core edge %0d", $realtime, value ? "rises" : "falls",
             ring_edge, core_edge);
  endtask

  // RANDOM NUMBERS
  // Each generator draws from its own sequence, so that the stimulus of one
  // domain does not depend on the timing of the other.
  function automatic int unsigned shift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned sample_state = 32'h1234_5678;
  int unsigned ready_state = 32'h9abc_def1;
  int unsigned ring_state = 32'h0f1e_2d3c;

  function automatic int sample_draw(int low, int high);
    sample_state = shift(sample_state);
    return low + int'(sample_state % (high - low + 1));
  endfunction

  function automatic int ready_draw(int low, int high);
    ready_state = shift(ready_state);
    return low + int'(ready_state % (high - low + 1));
  endfunction

  function automatic logic [31:0] ring_word();
    ring_state = shift(ring_state);
    return ring_state;
  endfunction

  function automatic int ring_draw(int low, int high);
    ring_state = shift(ring_state);
    return low + int'(ring_state % (high - low + 1));
  endfunction

  // TRAFFIC COUNTS
  int result_words;
  int records;
  int measured;  // records of segments that were not dropped
  int readout_words;
  int readouts;
  int responses;
  int commands_executed;
  int readout_commands;
  int markers;

  // SAMPLE SEGMENTS
  // Segments of 256 beats carry a pulse train with three-sample edges and a
  // little noise. Some are cut short or follow the last beat too closely, and
  // beats have holes. Data is unknown whenever sample_valid is 0.
  int beat = -1;  // beat of the open segment, -1 between segments
  int segment_beats;
  int idle_left = 20;
  int pulse_period;
  int pulse_phase;
  int low_code;
  int high_code;

  function automatic logic [11:0] pulse_code(int sample);
    int position;
    int code;
    position = (sample + pulse_phase) % pulse_period;
    if (position < 3)
      code = low_code + (high_code - low_code) * (position + 1) / 4;
    else if (position < pulse_period / 2)
      code = high_code;
    else if (position < pulse_period / 2 + 3)
      code = high_code - (high_code - low_code) * (position - pulse_period / 2 + 1) / 4;
    else
      code = low_code;
    code += sample_draw(-20, 20);
    return code < 0 ? 12'd0 : code > 4095 ? 12'd4095 : 12'(code);
  endfunction

  function automatic logic [127:0] beat_data(int number);
    logic [127:0] data;
    for (int lane = 0; lane < 8; lane++)
      data[16*lane +: 16] = {4'(sample_draw(0, 15)), pulse_code(8 * number + lane)};
    return data;
  endfunction

  task automatic drive_samples();
    sample_valid = 1'b0;
    sample_first = 1'bx;
    sample_data = 'x;
    if (beat < 0) begin
      if (idle_left > 0) begin
        idle_left--;
        return;
      end
      beat = 0;
      segment_beats = sample_draw(0, 7) == 0 ? sample_draw(40, 240) : 256;
      pulse_period = sample_draw(16, 80);
      pulse_phase = sample_draw(0, 79);
      low_code = sample_draw(200, 900);
      high_code = sample_draw(2900, 3900);
      markers++;
    end else if (sample_draw(0, 15) == 0) begin
      return;
    end
    sample_valid = 1'b1;
    sample_first = beat == 0;
    sample_data = beat_data(beat);
    beat++;
    if (beat == segment_beats) begin
      beat = -1;
      if (segment_beats < 256)
        idle_left = 0;
      else if (sample_draw(0, 9) == 0)
        idle_left = sample_draw(10, 90);
      else
        idle_left = sample_draw(100, 250);
    end
  endtask

  // READY INPUTS
  // Mostly high, with random single-cycle gaps and occasional long stalls.
  int stall [2];  // result, readout

  function automatic logic next_ready(int stream);
    if (stall[stream] > 0) begin
      stall[stream]--;
      return 1'b0;
    end
    if (ready_draw(0, 199) == 0) begin
      stall[stream] = ready_draw(20, 300);
      return 1'b0;
    end
    return ready_draw(0, 3) != 0;
  endfunction

  // RING FRAMES
  // About a third of the cycles carry an access to this node from a fixed
  // rotation, and some carry frames for other nodes. An empty cycle has
  // unknown data.
  localparam logic [1:0] OP_EMPTY = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  address;
    logic [31:0] data;
  } access_t;

  access_t rotation [16] = '{
    '{OP_READ,  8'h00, 32'd0},  // ID
    '{OP_WRITE, 8'h01, 32'd0},  // HYST, random value
    '{OP_READ,  8'h03, 32'd0},  // STATUS
    '{OP_WRITE, 8'h02, 32'd2},  // START_READOUT
    '{OP_READ,  8'h04, 32'd0},  // SEGMENTS
    '{OP_READ,  8'h05, 32'd0},  // DROPS
    '{OP_WRITE, 8'h02, 32'd1},  // CLEAR_STATS
    '{OP_READ,  8'h06, 32'd0},  // OVERRUNS
    '{OP_READ,  8'h07, 32'd0},  // LOST_RECORDS
    '{OP_WRITE, 8'h03, 32'd4},  // clear STATUS.aborted
    '{OP_READ,  8'h02, 32'd0},  // CMD
    '{OP_READ,  8'h01, 32'd0},  // HYST
    '{OP_WRITE, 8'h02, 32'd3},  // unknown command
    '{OP_READ,  8'h20, 32'd0},  // no register
    '{OP_WRITE, 8'h02, 32'd2},  // START_READOUT
    '{OP_READ,  8'h03, 32'd0}   // STATUS
  };

  int access_index;
  bit access_sent;
  access_t last_access;
  event readout_executed;

  task automatic drive_ring();
    int choice;
    access_t access;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    access_sent = 1'b0;
    choice = ring_draw(0, 99);
    if (choice < 35) begin
      access = rotation[access_index];
      access_index = (access_index + 1) % 16;
      if (access.op == OP_WRITE && access.address == 8'h01)
        access.data = ring_draw(0, 60);
      ring_in_valid = 1'b1;
      ring_in_data = {access.op, 6'd0, access.address, access.data};
      access_sent = 1'b1;
      last_access = access;
    end else if (choice < 50) begin
      ring_in_valid = 1'b1;
      ring_in_data = {2'(ring_draw(0, 3)), 6'(ring_draw(1, 63)), 8'(ring_draw(0, 255)),
                      ring_word()};
    end else if (choice < 55) begin
      ring_in_valid = 1'b1;
      ring_in_data = {OP_EMPTY, 46'(ring_word())};
    end
  endtask

  // The answer to an access leaves one ring cycle after it was driven.
  task automatic take_response();
    if (!access_sent || ring_out_valid !== 1'b1 || ring_out_data[47:46] !== OP_RESPONSE)
      return;
    responses++;
    if (last_access.op == OP_WRITE && last_access.address == 8'h02 && ring_out_data[31:0] === 32'd1) begin
      commands_executed++;
      if (last_access.data == 32'd2) begin
        readout_commands++;
        -> readout_executed;
      end
    end
  endtask

  // CHECKS
  // A control output is checked at every sample once its own domain has
  // clocked in the first reset, and must be low from the third edge (valid
  // outputs) or the fourth (registers) after its reset pin falls until the
  // third edge after it rises. A data output is checked whenever its valid is
  // 1. Outputs are read half a period after the rising edges of their clock.
  // The interface marks no bit of ring_out_data as control, so the whole
  // frame, operation field included, is checked as data.
  int control_checks;
  int data_checks;
  int errors;
  int bad_count [string];
  string first_bad [string];
  string last_bad [string];
  bit core_armed;
  bit ring_armed;

  function automatic void expect_known(string name, logic [63:0] value, bit must_be_low, string where,
                                       bit data);
    if (data)
      data_checks++;
    else
      control_checks++;
    if ($isunknown(value) || (must_be_low && value !== '0)) begin
      errors++;
      if (!bad_count.exists(name)) begin
        bad_count[name] = 0;
        first_bad[name] = $sformatf("%s (%0t ps)", where, $realtime);
        $display("%s is %h at %s (%0t ps)%s", name, value, where, $realtime, must_be_low ? " in reset" : "");
      end
      bad_count[name]++;
      last_bad[name] = $sformatf("%s (%0t ps)", where, $realtime);
    end
  endfunction

  // A pin that rises after the third edge still clears the registers at the fourth.
  function automatic bit clocked_in(logic pin, int edge_count, int fall_edge, int rise_edge);
    if (edge_count - fall_edge < REGISTER_EDGE)
      return 1'b0;
    return pin === 1'b0 || rise_edge - fall_edge >= VALID_EDGE;
  endfunction

  function automatic bit in_reset(logic pin, int edge_count, int fall_edge, int rise_edge, int from_edge);
    if (pin === 1'b0)
      return edge_count - fall_edge >= from_edge;
    return edge_count - rise_edge <= RELEASE_EDGES;
  endfunction

  always @(negedge clk_core) begin
    bit quiet_valid;
    bit quiet_register;
    string where;

    if (clocked_in(rst_core_n, core_edge, core_fall_edge, core_rise_edge))
      core_armed = 1'b1;
    where = when_core();
    quiet_valid = in_reset(rst_core_n, core_edge, core_fall_edge, core_rise_edge, VALID_EDGE);
    quiet_register = in_reset(rst_core_n, core_edge, core_fall_edge, core_rise_edge, REGISTER_EDGE);
    if (core_armed || quiet_valid) begin
      expect_known("result_valid", result_valid, quiet_valid, where, 1'b0);
      expect_known("readout_valid", readout_valid, quiet_valid, where, 1'b0);
    end
    if (core_armed) begin
      expect_known("result_last", result_last, quiet_register, where, 1'b0);
      expect_known("readout_last", readout_last, quiet_register, where, 1'b0);
      if (result_valid === 1'b1)
        expect_known("result_data", result_data, 1'b0, where, 1'b1);
      if (readout_valid === 1'b1)
        expect_known("readout_data", readout_data, 1'b0, where, 1'b1);
    end

    // transfers at the coming edge
    result_ready = next_ready(0);
    readout_ready = next_ready(1);
    if (result_valid === 1'b1 && result_ready) begin
      if (result_words % 3 == 0 && result_data[34:32] === 3'd0)
        measured++;
      result_words++;
      if (result_last === 1'b1)
        records++;
    end
    if (readout_valid === 1'b1 && readout_ready) begin
      readout_words++;
      if (readout_last === 1'b1)
        readouts++;
    end
    drive_samples();
  end

  // The scan outputs carry the last flop of each chain, which is data, and
  // are read only in shift mode, so they are not held to this check.
  always @(negedge clk_ring) begin
    bit quiet;
    string where;

    if (clocked_in(rst_ring_n, ring_edge, ring_fall_edge, ring_rise_edge))
      ring_armed = 1'b1;
    where = when_ring();
    quiet = in_reset(rst_ring_n, ring_edge, ring_fall_edge, ring_rise_edge, VALID_EDGE);
    if (ring_armed || quiet) begin
      expect_known("ring_out_valid", ring_out_valid, quiet, where, 1'b0);
      if (ring_out_valid === 1'b1)
        expect_known("ring_out_data", ring_out_data, 1'b0, where, 1'b1);
    end
    take_response();
    drive_ring();
  end

  // TRAFFIC GOAL
  // After each reset that an order applies, the records, a readout and the
  // register answers must come through again before the run goes on.
  localparam int GOAL_RECORDS = 20;
  localparam int GOAL_READOUTS = 2;
  localparam int GOAL_RESPONSES = 40;
  localparam longint GOAL_TIME = 60_000_000;  // ps

  int goals_missed;

  task automatic wait_traffic(string stage);
    int first_records = records;
    int first_readouts = readouts;
    int first_responses = responses;
    longint deadline = longint'($realtime) + GOAL_TIME;
    while ((records - first_records < GOAL_RECORDS || readouts - first_readouts < GOAL_READOUTS
            || responses - first_responses < GOAL_RESPONSES) && $realtime < deadline)
      @(negedge clk_core);
    $display("%0t ps: %s: %0d records, %0d readouts, %0d ring answers", $realtime, stage,
             records - first_records, readouts - first_readouts, responses - first_responses);
    if ($realtime >= deadline) begin
      goals_missed++;
      $display("traffic did not come through %s within %0d ns", stage, GOAL_TIME / 1000);
    end
  endtask

  task automatic wait_core_edges(int count);
    repeat (count) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic wait_ring_edges(int count);
    repeat (count) @(posedge clk_ring);
    @(negedge clk_ring);
  endtask

  // ORDERS
  // Power-on orders count edges from time 0, where both pins are already low.
  // The single resets follow a power-on with the ring one core edge ahead.
  task automatic ring_then_core();
    wait_ring_edges(RESET_EDGES);
    set_ring_pin(1'b1);
    wait_core_edges(1);
    set_core_pin(1'b1);
  endtask

  task automatic run_order();
    case (order)
      // The ring rises after its 4th edge and runs alone until the core rises.
      "ring_first": begin
        core_running = 1'b1;
        ring_running = 1'b1;
        wait_ring_edges(RESET_EDGES);
        set_ring_pin(1'b1);
        wait (ring_edge >= LATE_EDGES);
        @(negedge clk_core);
        set_core_pin(1'b1);
        wait_traffic("after both resets");
      end

      // The core rises after the ring's 4th edge, the earliest that the rule allows.
      "core_first": begin
        core_running = 1'b1;
        ring_running = 1'b1;
        wait (ring_edge >= bound);
        @(negedge clk_core);
        set_core_pin(1'b1);
        wait (ring_edge >= LATE_EDGES);
        @(negedge clk_ring);
        set_ring_pin(1'b1);
        wait_traffic("after both resets");
      end

      // clk_core starts at the ring's 4th edge, and the ring rises after the
      // core's 4th edge, the earliest that the rule allows.
      "core_clock_late": begin
        ring_running = 1'b1;
        wait (ring_edge >= RESET_EDGES);
        core_running = 1'b1;
        wait_core_edges(bound);
        set_ring_pin(1'b1);
        wait_core_edges(1);
        set_core_pin(1'b1);
        wait_traffic("after both resets");
      end

      // A core negedge just after a ring negedge lies far from every rising edge of either clock.
      "together": begin
        core_running = 1'b1;
        ring_running = 1'b1;
        wait_ring_edges(RESET_EDGES);
        @(negedge clk_core);
        set_ring_pin(1'b1);
        set_core_pin(1'b1);
        wait_traffic("after both resets");
      end

      // The ring falls just after a START_READOUT was answered, so that the
      // command is crossing to the core.
      "ring_reset": begin
        core_running = 1'b1;
        ring_running = 1'b1;
        ring_then_core();
        wait_traffic("before the ring reset");
        @(readout_executed);
        set_ring_pin(1'b0);
        wait_ring_edges(RESET_EDGES);
        set_ring_pin(1'b1);
        wait_traffic("after the ring reset");
      end

      // The core falls while a readout is streaming.
      "core_reset": begin
        core_running = 1'b1;
        ring_running = 1'b1;
        ring_then_core();
        wait_traffic("before the core reset");
        do
          @(negedge clk_core);
        while (readout_valid !== 1'b1);
        set_core_pin(1'b0);
        wait_core_edges(RESET_EDGES);
        set_core_pin(1'b1);
        wait_traffic("after the core reset");
      end

      // Outside the rule: clk_ring starts only after the core is out of reset,
      // so the core leaves reset with every ring register unknown.
      "core_early": begin
        core_running = 1'b1;
        wait_core_edges(2 * RESET_EDGES);
        set_core_pin(1'b1);
        wait_core_edges(200);
        $display("%0t ps: clk_ring starts at core edge %0d", $realtime, core_edge);
        ring_running = 1'b1;
        wait_ring_edges(RESET_EDGES);
        set_ring_pin(1'b1);
        #(EXCLUDED_TIME);
      end

      default:
        $fatal(1, "unknown order %s", order);
    endcase
  endtask

  // REPORT
  initial begin
    if (!$value$plusargs("order=%s", order))
      $fatal(1, "no +order= given");
    if (!$value$plusargs("bound=%d", bound))
      bound = RESET_EDGES;
    if (!$value$plusargs("core_period_ps=%d", core_period))
      core_period = CORE_PERIOD;
    if (core_period < 2)
      $fatal(1, "core period of %0d ps", core_period);
    excluded = order == "core_early";
    $display("order %s%s", order, excluded ? ", outside the power-on rule" : "");
    if (bound != RESET_EDGES)
      $display("bound of %0d edges in place of %0d", bound, RESET_EDGES);
    $display("core clock %0d ps", core_period);
    run_order();
    wait_core_edges(100);
    foreach (bad_count[name])
      $display("%s: %0d samples unknown or wrong, first at %s, last at %s", name, bad_count[name],
               first_bad[name], last_bad[name]);
    $display("%0d control and %0d data samples checked, %0d unknown or wrong", control_checks, data_checks, errors);
    $display("traffic: %0d markers, %0d records (%0d measured, %0d words), %0d readouts (%0d words), %0d ring answers, %0d commands executed (%0d readouts)",
             markers, records, measured, result_words, readouts, readout_words, responses, commands_executed,
             readout_commands);
    $display("at the end: result_valid %b, result_last %b, readout_valid %b, readout_last %b, ring_out_valid %b",
             result_valid, result_last, readout_valid, readout_last, ring_out_valid);
    if (excluded) begin
      if (errors == 0)
        $display("no output went unknown");
      $display("XCHECK %s DONE, outside the rule, not judged", order);
      $finish;
    end
    if (errors == 0 && goals_missed == 0 && control_checks > 0 && data_checks > 0) begin
      $display("XCHECK %s PASS", order);
      $finish;
    end
    $display("XCHECK %s FAIL", order);
    $fatal(1, "%0d samples unknown or wrong, %0d traffic goals missed", errors, goals_missed);
  end

  initial begin
    #(LIMIT);
    $display("XCHECK %s FAIL", order);
    $fatal(1, "the run did not finish within %0d ns", LIMIT / 1000);
  end

endmodule
