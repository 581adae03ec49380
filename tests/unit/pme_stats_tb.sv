`timescale 1ns/1ps

module pme_stats_tb;

    // WIDTH SETS
    // Each set lets every accumulator saturate alone within its count range. The second
    // set puts the sum and the sum of squares across a 32-bit boundary.
    localparam int SETS = 2;
    localparam int VALUE_WIDTH [SETS] = '{8, 20};
    localparam int COUNT_WIDTH [SETS] = '{10, 18};
    localparam int SUM_WIDTH [SETS] = '{12, 34};
    localparam int SQUARES_WIDTH [SETS] = '{16, 52};

    localparam int SNAP_TIMEOUT = 64;
    localparam int WATCHDOG_CYCLES = 1_000_000;
    localparam int RANDOM_CYCLES = 12_000;

    typedef struct packed {
        logic [127:0] count;
        logic [127:0] sum;
        logic [127:0] squares;
        logic [31:0] minimum;
        logic [31:0] maximum;
        logic [2:0] overflow;
    } stats_t;

    logic clk = 1'b0;
    int errors = 0;
    int finished = 0;

    always #0.4705 clk = ~clk;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL %s", message);
        $error("%s", message);
    endfunction

    function automatic string show(stats_t value);
        return $sformatf("count %0d sum %0d sumsq %0d min %0d max %0d ovf %b",
                         value.count, value.sum, value.squares, value.minimum, value.maximum, value.overflow);
    endfunction

    // PER WIDTH SET
    for (genvar s = 0; s < SETS; s++) begin : set
        localparam int VW = VALUE_WIDTH[s];
        localparam int CW = COUNT_WIDTH[s];
        localparam int SW = SUM_WIDTH[s];
        localparam int QW = SQUARES_WIDTH[s];
        localparam logic [127:0] VALUE_MAX = (128'd1 << VW) - 1;
        localparam logic [127:0] COUNT_MAX = (128'd1 << CW) - 1;
        localparam logic [127:0] SUM_MAX = (128'd1 << SW) - 1;
        localparam logic [127:0] SQUARES_MAX = (128'd1 << QW) - 1;

        // sum alone: SUM_RUNS values of SUM_VALUE reach 2^SW while the squares reach only 2^(QW-1)
        localparam logic [127:0] SUM_VALUE = 128'd1 << (QW - SW - 1);
        localparam logic [127:0] SUM_RUNS = 128'd1 << (2 * SW - QW + 1);

        // squares alone: the largest value until the sum of squares passes its range
        localparam logic [127:0] SQUARES_RUNS = SQUARES_MAX / (VALUE_MAX * VALUE_MAX) + 1;

        logic rst = 1'b1;
        logic clear = 1'b0;
        logic meas_valid = 1'b0;
        logic [VW-1:0] meas_value = '0;
        logic snap_req = 1'b0;
        logic snap_valid;
        logic [CW-1:0] snap_count;
        logic [SW-1:0] snap_sum;
        logic [QW-1:0] snap_sumsq;
        logic [VW-1:0] snap_min;
        logic [VW-1:0] snap_max;
        logic [2:0] snap_ovf;

        pme_stats #(
            .VALUE_W(VW),
            .COUNT_W(CW),
            .SUM_W(SW),
            .SQ_W(QW)
        ) dut (
            .clk(clk),
            .rst(rst),
            .scan_en(1'b0),
            .clear(clear),
            .meas_valid(meas_valid),
            .meas_value(meas_value),
            .snap_req(snap_req),
            .snap_valid(snap_valid),
            .snap_count(snap_count),
            .snap_sum(snap_sum),
            .snap_sumsq(snap_sumsq),
            .snap_min(snap_min),
            .snap_max(snap_max),
            .snap_ovf(snap_ovf)
        );

        // REFERENCE
        stats_t reference;
        stats_t history [$];            // state after n measurements since the clear, at index n
        stats_t held;
        stats_t answer;
        stats_t expected;
        int unsigned answer_n;
        logic held_valid = 1'b0;
        logic pending = 1'b0;
        int pending_age;
        int unsigned pending_n;
        int requests = 0;
        int answers = 0;
        int prefix_checks = 0;
        logic out_of_reset = 1'b0;
        logic [31:0] random_state = 32'h1234_5678 + s;

        function automatic stats_t empty();
            stats_t value;
            value.count = '0;
            value.sum = '0;
            value.squares = '0;
            value.minimum = 32'(VALUE_MAX);
            value.maximum = '0;
            value.overflow = '0;
            return value;
        endfunction

        function automatic stats_t add(stats_t value, logic [127:0] sample);
            if (value.count + 1 > COUNT_MAX) begin
                value.count = COUNT_MAX;
                value.overflow[0] = 1'b1;
            end else begin
                value.count = value.count + 1;
            end
            if (value.sum + sample > SUM_MAX) begin
                value.sum = SUM_MAX;
                value.overflow[1] = 1'b1;
            end else begin
                value.sum = value.sum + sample;
            end
            if (value.squares + sample * sample > SQUARES_MAX) begin
                value.squares = SQUARES_MAX;
                value.overflow[2] = 1'b1;
            end else begin
                value.squares = value.squares + sample * sample;
            end
            if (sample < 128'(value.minimum)) value.minimum = 32'(sample);
            if (sample > 128'(value.maximum)) value.maximum = 32'(sample);
            return value;
        endfunction

        function automatic stats_t outputs();
            stats_t value;
            value.count = 128'(snap_count);
            value.sum = 128'(snap_sum);
            value.squares = 128'(snap_sumsq);
            value.minimum = 32'(snap_min);
            value.maximum = 32'(snap_max);
            value.overflow = snap_ovf;
            return value;
        endfunction

        function automatic void restart();
            reference = empty();
            history.delete();
            history.push_back(reference);
        endfunction

        function automatic logic [31:0] draw();
            random_state ^= random_state << 13;
            random_state ^= random_state >> 17;
            random_state ^= random_state << 5;
            return random_state;
        endfunction

        // MONITOR
        // The monitor sees the ports as the unit samples them at each rising edge.
        always @(posedge clk) begin
            if (rst) begin
                restart();
                pending = 1'b0;
                held_valid = 1'b0;
                out_of_reset = 1'b1;
            end else if (out_of_reset) begin
                if ($isunknown(snap_valid)) begin
                    fail($sformatf("set %0d: snap_valid unknown after reset", s));
                end else if (snap_valid) begin
                    answer = outputs();
                    answers++;
                    if (!pending) begin
                        fail($sformatf("set %0d: snap_valid without a request", s));
                    end else if ($isunknown({snap_count, snap_sum, snap_sumsq, snap_min, snap_max, snap_ovf})) begin
                        fail($sformatf("set %0d: unknown bits in the snapshot", s));
                    end else begin
                        // A snapshot must hold exactly its first snap_count measurements, in every accumulator.
                        if (answer.count < COUNT_MAX && answer.count < 128'(history.size())) begin
                            prefix_checks++;
                            answer_n = answer.count[31:0];
                            expected = history[answer_n];
                            if (answer !== expected) begin
                                fail($sformatf("set %0d: snapshot %s is not the statistics of its first %0d measurements (%s)",
                                               s, show(answer), answer.count, show(expected)));
                            end
                        end
                        expected = history[pending_n];
                        if (answer !== expected) begin
                            fail($sformatf("set %0d: snapshot %s, expected the %0d measurements before the request: %s",
                                           s, show(answer), pending_n, show(expected)));
                        end
                    end
                    pending = 1'b0;
                    held = answer;
                    held_valid = 1'b1;
                end else if (held_valid && outputs() !== held) begin
                    fail($sformatf("set %0d: snapshot outputs changed without snap_valid: %s", s, show(outputs())));
                    held = outputs();
                end

                if (pending) begin
                    pending_age++;
                    if (pending_age > SNAP_TIMEOUT) begin
                        fail($sformatf("set %0d: no snap_valid within %0d cycles of snap_req", s, SNAP_TIMEOUT));
                        pending = 1'b0;
                        answers++;
                    end
                end
                if (snap_req) begin
                    if (pending) fail($sformatf("set %0d: second request while one is pending", s));
                    pending = 1'b1;
                    pending_age = 0;
                    pending_n = history.size() - 1;
                end
                if (clear) begin
                    restart();
                end else if (meas_valid) begin
                    reference = add(reference, 128'(meas_value));
                    history.push_back(reference);
                end
            end
        end

        // STIMULUS
        // Inputs change on the falling edge, so that the monitor and the unit see them alike.
        task automatic step(input logic valid, input logic [127:0] value, input logic clear_now, input logic snap_now);
            meas_valid = valid;
            meas_value = VW'(value);
            clear = clear_now;
            snap_req = snap_now;
            if (snap_now) requests++;
            @(negedge clk);
        endtask

        task automatic idle(input int cycles);
            repeat (cycles) step(1'b0, '0, 1'b0, 1'b0);
        endtask

        task automatic measure(input logic [127:0] value, input logic [127:0] runs);
            for (logic [127:0] run = 0; run < runs; run++) begin
                step(1'b1, value, 1'b0, 1'b0);
            end
        endtask

        task automatic settle_and_snap();
            idle(8);
            step(1'b0, '0, 1'b0, 1'b1);
            while (answers != requests) idle(1);
        endtask

        task automatic expect_state(input string phase, input stats_t wanted);
            settle_and_snap();
            if (held !== wanted) begin
                fail($sformatf("set %0d %s: %s, expected %s", s, phase, show(held), show(wanted)));
            end
        endtask

        task automatic clear_all();
            idle(2);
            step(1'b0, '0, 1'b1, 1'b0);
            idle(2);
        endtask

        function automatic stats_t state(input logic [127:0] count, input logic [127:0] sum, input logic [127:0] squares,
                                         input logic [127:0] minimum, input logic [127:0] maximum, input logic [2:0] overflow);
            stats_t value;
            value.count = count;
            value.sum = sum;
            value.squares = squares;
            value.minimum = 32'(minimum);
            value.maximum = 32'(maximum);
            value.overflow = overflow;
            return value;
        endfunction

        task automatic random_traffic(input int cycles, input int snap_one_in, input int clear_one_in);
            int burst = 0;
            logic [127:0] value;
            logic snap_now;
            logic clear_now;
            logic [31:0] start_draw;
            logic [31:0] length_draw;
            logic [31:0] kind_draw;
            logic [31:0] value_draw;
            logic [31:0] snap_draw;
            logic [31:0] clear_draw;
            // Every draw is taken in each cycle, so the sequence does not depend on the simulator's evaluation order.
            for (int cycle = 0; cycle < cycles; cycle++) begin
                start_draw = draw();
                length_draw = draw();
                kind_draw = draw();
                value_draw = draw();
                snap_draw = draw();
                clear_draw = draw();
                if (burst == 0 && start_draw % 4 == 0) burst = int'(length_draw % 40) + 1;
                case (kind_draw % 4)
                    0: value = '0;
                    1: value = VALUE_MAX;
                    default: value = 128'(value_draw) & VALUE_MAX;
                endcase
                snap_now = answers == requests && !pending && snap_draw % snap_one_in == 0;
                clear_now = !snap_now && answers == requests && !pending && clear_draw % clear_one_in == 0;
                step(burst > 0, value, clear_now, snap_now);
                if (burst > 0) burst--;
            end
            while (answers != requests) idle(1);
        endtask

        initial begin : sequence_of_phases
            if (QW <= SW || SUM_VALUE > VALUE_MAX || SUM_RUNS + 4 >= COUNT_MAX
                    || SQUARES_RUNS * VALUE_MAX > SUM_MAX || SQUARES_RUNS + 4 >= COUNT_MAX) begin
                fail($sformatf("set %0d: widths do not let each accumulator saturate alone", s));
            end

            // RESET VALUES
            rst = 1'b1;
            @(negedge clk);
            idle(4);
            rst = 1'b0;
            expect_state("after reset", state(0, 0, 0, VALUE_MAX, 0, 3'b000));

            // COUNT ALONE
            clear_all();
            measure(0, COUNT_MAX);
            expect_state("count at its largest value", state(COUNT_MAX, 0, 0, 0, 0, 3'b000));
            measure(0, 2);
            expect_state("count saturated", state(COUNT_MAX, 0, 0, 0, 0, 3'b001));
            measure(VALUE_MAX, 1);
            expect_state("count sticky", state(COUNT_MAX, VALUE_MAX, VALUE_MAX * VALUE_MAX, 0, VALUE_MAX, 3'b001));
            $display("set %0d: count saturation checked", s);

            // SUM ALONE
            clear_all();
            measure(SUM_VALUE, SUM_RUNS - 1);
            measure(SUM_VALUE - 1, 1);
            expect_state("sum at its largest value",
                         state(SUM_RUNS, SUM_MAX,
                               (SUM_RUNS - 1) * SUM_VALUE * SUM_VALUE + (SUM_VALUE - 1) * (SUM_VALUE - 1),
                               SUM_VALUE - 1, SUM_VALUE, 3'b000));
            measure(0, 1);
            measure(1, 1);
            measure(SUM_VALUE, 2);
            expect_state("sum saturated",
                         state(SUM_RUNS + 4, SUM_MAX,
                               (SUM_RUNS + 1) * SUM_VALUE * SUM_VALUE + (SUM_VALUE - 1) * (SUM_VALUE - 1) + 1,
                               0, SUM_VALUE, 3'b010));
            $display("set %0d: sum saturation checked", s);

            // SQUARES ALONE
            clear_all();
            measure(VALUE_MAX, SQUARES_RUNS - 1);
            expect_state("squares below their range",
                         state(SQUARES_RUNS - 1, (SQUARES_RUNS - 1) * VALUE_MAX,
                               (SQUARES_RUNS - 1) * VALUE_MAX * VALUE_MAX, VALUE_MAX, VALUE_MAX, 3'b000));
            measure(VALUE_MAX, 1);
            measure(3, 1);
            expect_state("squares saturated",
                         state(SQUARES_RUNS + 1, (SQUARES_RUNS) * VALUE_MAX + 3, SQUARES_MAX, 3, VALUE_MAX, 3'b100));
            $display("set %0d: sum of squares saturation checked", s);

            // CLEAR
            clear_all();
            expect_state("after clear", state(0, 0, 0, VALUE_MAX, 0, 3'b000));
            // A burst runs through the clear: the values before it and in its cycle go, those after it count.
            measure(VALUE_MAX, 6);
            step(1'b1, 5, 1'b1, 1'b0);
            measure(7, 1);
            measure(2, 1);
            expect_state("burst through a clear", state(2, 9, 53, 2, 7, 3'b000));
            // The values still in flight at the clear must not reach a snapshot taken right after it.
            measure(VALUE_MAX, 4);
            step(1'b0, '0, 1'b1, 1'b0);
            step(1'b1, 9, 1'b0, 1'b1);
            while (answers != requests) idle(1);
            if (held !== state(0, 0, 0, VALUE_MAX, 0, 3'b000)) begin
                fail($sformatf("set %0d snapshot right after a clear: %s", s, show(held)));
            end
            expect_state("after the snapshot", state(1, 9, 81, 9, 9, 3'b000));

            // SNAPSHOTS INSIDE BURSTS
            clear_all();
            measure(VALUE_MAX, 3);
            step(1'b1, 11, 1'b0, 1'b1);
            measure(13, 5);
            while (answers != requests) idle(1);
            random_traffic(RANDOM_CYCLES, 12, 700);
            $display("set %0d: %0d snapshots checked, %0d against their own count", s, answers, prefix_checks);

            // RESET IN MID-TRAFFIC
            measure(VALUE_MAX, 3);
            rst = 1'b1;
            measure(VALUE_MAX, 4);
            rst = 1'b0;
            measure(6, 1);
            idle(1);
            measure(4, 1);
            expect_state("first cycle after reset", state(2, 10, 52, 4, 6, 3'b000));
            random_traffic(2000, 10, 300);

            finished++;
        end
    end

    // END OF RUN
    initial begin : finish_run
        wait (finished == SETS);
        repeat (4) @(posedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin : watchdog
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
        $finish;
    end

endmodule
