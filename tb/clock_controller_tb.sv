`timescale 1ns/1ps

module clock_controller_tb;

    localparam int CONTROLLERS = 2;
    localparam int CAPTURES = 300;
    localparam int PHASE_BINS = 8;
    localparam int ERRORS_SHOWN = 10;
    localparam real SCAN_PERIOD = 40.0;
    localparam real GUARD = SCAN_PERIOD;
    localparam real GUARD_SPREAD = SCAN_PERIOD;
    localparam real CAPTURE_WAIT = 120.0;
    localparam real CAPTURE_LOW = 180.0;
    localparam int B_CAPTURE_DELAY = 2;
    localparam real RX_PERIOD = 12.475;
    localparam real CORE_INSERTION = 3.5;
    localparam real RX_INSERTION = 3.3;
    localparam real TOLERANCE = 0.002;
    localparam real WATCHDOG = 2000000.0;

    logic scan_clock = 1'b0;
    logic test_mode = 1'b0;
    logic scan_enable = 1'b0;
    logic reset_n = 1'b0;

    int seed;
    int unsigned random_state;
    int total_errors;
    real last_scan_rise = 0.0;

    always @(posedge scan_clock) begin
        last_scan_rise = $realtime;
    end

    function automatic int read_seed();
        int value;
        if (!$value$plusargs("seed=%d", value)) begin
            value = 1;
        end
        if (value < 1) begin
            $fatal(1, "seed %0d, must be positive", value);
        end
        return value;
    endfunction

    // Controller A's window must close one core period and the 3.5 ns insertion spread before B's opens, at
    // five rx_clk periods, so the core period is at most 9.8 ns.
    function automatic real read_core_period();
        real value;
        if (!$value$plusargs("core_period_ns=%f", value)) begin
            value = 8.3167;
        end
        if (!(value > 0.0 && value <= 9.8)) begin
            $fatal(1, "core period %0.4f ns, must be above 0 and at most 9.8 ns", value);
        end
        return value;
    endfunction

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // uniform in [0, limit) ns on the 1 ps grid
    function automatic real random_ns(real limit);
        int unsigned steps;
        steps = int'(limit * 1000.0);
        return real'(next_random() % steps) / 1000.0;
    endfunction

    // a quarter of the guard times at the minimum
    function automatic real guard_spread();
        if (next_random() % 4 == 0) begin
            return 0.0;
        end
        return random_ns(GUARD_SPREAD);
    endfunction

    task automatic scan_pulses(int count);
        for (int k = 0; k < count; k++) begin
            scan_clock = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clock = 1'b0;
            if (k != count - 1) begin
                #(SCAN_PERIOD / 2.0);
            end
        end
    endtask

    // controllers and their monitors
    for (genvar i = 0; i < CONTROLLERS; i++) begin : g_controller
        real period = i == 0 ? read_core_period() : RX_PERIOD;
        real half = period / 2.0;
        localparam string NAME = i == 0 ? "A" : "B";

        logic functional_clock;
        logic clock_out;

        clock_controller #(
            .CAPTURE_DELAY (i == 0 ? 0 : B_CAPTURE_DELAY)
        ) u_controller (
            .functional_clock (functional_clock),
            .scan_clock       (scan_clock),
            .test_mode        (test_mode),
            .scan_enable      (scan_enable),
            .reset_n          (reset_n),
            .clock_out        (clock_out)
        );

        // functional clock at a phase set by the seed
        initial begin
            real next_edge;
            functional_clock = 1'b0;
            next_edge = real'((longint'(read_seed()) * 7919 + i * 3571) % 10007) / 10007.0 * period;
            forever begin
                #(next_edge - $realtime);
                functional_clock = ~functional_clock;
                next_edge = next_edge + half;
            end
        end

        int errors = 0;
        real last_functional_rise = 0.0;
        real rise_time;
        real fall_time;
        bit seen_fall = 1'b0;
        bit owner_scan;
        bit in_capture = 1'b0;
        bit in_shift = 1'b0;
        int capture_pulses;
        real capture_fall_time;
        real first_pulse_time;
        real second_pulse_time;
        int captures = 0;
        int pulses_min = 1000;
        int pulses_max = 0;
        real spacing_min = 1.0e9;
        real spacing_max = 0.0;
        real delay_min = 1.0e9;
        real delay_max = 0.0;
        real narrowest_functional = 1.0e9;
        real narrowest_scan = 1.0e9;
        real narrowest_low = 1.0e9;
        int shift_passed = 0;
        int shift_expected = 0;
        int shift_passed_now;
        int shift_expected_now;
        int shift_functional = 0;
        int stray_pulses = 0;
        int functional_passed = 0;
        int functional_expected = 0;
        int functional_mismatch = 0;
        int phase_hits[2][2][PHASE_BINS] = '{default: '{default: '{default: 0}}};

        // pulses around the switches, index 0 shift to capture and 1 capture to shift
        real edge_time = 0.0;
        bit high_from_scan = 1'b0;
        bit previous_valid = 1'b0;
        bit previous_high;
        bit previous_from_scan;
        real previous_width;
        int switch_kind;
        int switch_pending = 0;
        int switches[2] = '{default: 0};
        real switch_high_functional[2] = '{default: 1.0e9};
        real switch_high_scan[2] = '{default: 1.0e9};
        real switch_low[2] = '{default: 1.0e9};

        function automatic void fail(string message);
            errors++;
            if (errors <= ERRORS_SHOWN) begin
                $display("ERROR controller %s at %0.3f ns: %s", NAME, $realtime, message);
            end
        endfunction

        function automatic string switch_name(int kind);
            return kind == 0 ? "shift to capture" : "capture to shift";
        endfunction

        function automatic void switch_pulse(int kind, bit high, bit from_scan, real width);
            real limit;
            // A low pulse at a switch lies between pulses of both clocks, so it is held to the longer
            // half period, that of scan_clock.
            limit = high && !from_scan ? half : SCAN_PERIOD / 2.0;
            if (!high && width < switch_low[kind]) begin
                switch_low[kind] = width;
            end
            if (high && from_scan && width < switch_high_scan[kind]) begin
                switch_high_scan[kind] = width;
            end
            if (high && !from_scan && width < switch_high_functional[kind]) begin
                switch_high_functional[kind] = width;
            end
            if (width < limit - TOLERANCE) begin
                fail($sformatf("%s pulse of %0.3f ns at the %s switch, limit %0.3f ns", high ? "high" : "low", width,
                    switch_name(kind), limit));
            end
        endfunction

        // take the pulse completed before the switch, then the two that end after it
        function automatic void open_switch(int kind);
            automatic real since_functional = $realtime - last_functional_rise;
            automatic real since_scan = $realtime - last_scan_rise;
            since_scan = since_scan - SCAN_PERIOD * $floor(since_scan / SCAN_PERIOD);
            phase_hits[kind][0][int'($floor(since_functional / period * PHASE_BINS)) % PHASE_BINS]++;
            phase_hits[kind][1][int'($floor(since_scan / SCAN_PERIOD * PHASE_BINS)) % PHASE_BINS]++;
            switches[kind]++;
            if (previous_valid) begin
                switch_pulse(kind, previous_high, previous_from_scan, previous_width);
            end
            switch_kind = kind;
            switch_pending = 2;
        endfunction

        always @(clock_out) begin
            automatic bit high = clock_out === 1'b0;
            automatic real width = $realtime - edge_time;
            if (switch_pending > 0) begin
                switch_pulse(switch_kind, high, high_from_scan, width);
                switch_pending--;
            end
            previous_valid = 1'b1;
            previous_high = high;
            previous_from_scan = high_from_scan;
            previous_width = width;
            edge_time = $realtime;
            if (clock_out === 1'b1) begin
                high_from_scan = test_mode && scan_enable;
            end
        end

        always @(posedge functional_clock) begin
            last_functional_rise = $realtime;
            if (!test_mode) begin
                functional_expected++;
            end
        end

        // functional mode: the output is the functional clock
        always @(functional_clock) begin
            automatic bit functional_at_edge = !test_mode;
            #0.001;
            if (functional_at_edge && !test_mode && clock_out !== functional_clock) begin
                functional_mismatch++;
                fail($sformatf("functional mode, output %b while the functional clock is %b", clock_out, functional_clock));
            end
        end

        always @(posedge scan_clock) begin
            if (test_mode && scan_enable) begin
                shift_expected++;
                shift_expected_now++;
            end
        end

        // switch output, rising edge
        always @(posedge clock_out) begin
            owner_scan = test_mode && scan_enable;
            if (seen_fall) begin
                if ($realtime - fall_time < narrowest_low) begin
                    narrowest_low = $realtime - fall_time;
                end
                if ($realtime - fall_time < half - TOLERANCE) begin
                    fail($sformatf("output low for only %0.3f ns", $realtime - fall_time));
                end
            end
            if (owner_scan && !scan_clock) begin
                shift_functional++;
                fail("output rises in shift while scan_clock is low");
            end
            if (!owner_scan && !functional_clock) begin
                fail("output rises off shift while the functional clock is low");
            end
            rise_time = $realtime;

            if (!test_mode) begin
                functional_passed++;
            end else if (scan_enable) begin
                shift_passed++;
                shift_passed_now++;
            end else if (in_capture) begin
                capture_pulses++;
                if (capture_pulses == 1) begin
                    first_pulse_time = $realtime;
                    if (i == 1) begin
                        check_order();
                    end
                    if ($realtime - capture_fall_time < delay_min) begin
                        delay_min = $realtime - capture_fall_time;
                    end
                    if ($realtime - capture_fall_time > delay_max) begin
                        delay_max = $realtime - capture_fall_time;
                    end
                end
                if (capture_pulses == 2) begin
                    second_pulse_time = $realtime;
                    if ($realtime - first_pulse_time < spacing_min) begin
                        spacing_min = $realtime - first_pulse_time;
                    end
                    if ($realtime - first_pulse_time > spacing_max) begin
                        spacing_max = $realtime - first_pulse_time;
                    end
                    if ($realtime - first_pulse_time > period + TOLERANCE || $realtime - first_pulse_time < period - TOLERANCE) begin
                        fail($sformatf("capture pulses %0.3f ns apart, not one period", $realtime - first_pulse_time));
                    end
                end
            end else begin
                stray_pulses++;
                fail("output pulse in test mode outside shift and capture");
            end
        end

        // switch output, falling edge
        always @(negedge clock_out) begin
            automatic real width = $realtime - rise_time;
            if (owner_scan) begin
                if (width < narrowest_scan) begin
                    narrowest_scan = width;
                end
                if (width < SCAN_PERIOD / 2.0 - TOLERANCE) begin
                    fail($sformatf("scan pulse of %0.3f ns at the output", width));
                end
                if (scan_clock) begin
                    fail("output falls while scan_clock is high");
                end
            end else begin
                if (width < narrowest_functional) begin
                    narrowest_functional = width;
                end
                if (width < half - TOLERANCE) begin
                    fail($sformatf("functional pulse of %0.3f ns at the output, half period %0.3f ns", width, half));
                end
                if (functional_clock) begin
                    fail("output falls while the functional clock is high");
                end
            end
            fall_time = $realtime;
            seen_fall = 1'b1;
        end

        // pulse gate output: closed in shift
        always @(posedge u_controller.pulse_clock) begin
            if (test_mode && scan_enable) begin
                shift_functional++;
                fail("functional pulse through the pulse gate in shift");
            end
        end

        // capture bookkeeping
        task automatic close_capture();
            captures++;
            if (capture_pulses < pulses_min) begin
                pulses_min = capture_pulses;
            end
            if (capture_pulses > pulses_max) begin
                pulses_max = capture_pulses;
            end
            if (capture_pulses != 2) begin
                fail($sformatf("%0d functional pulses in capture %0d, expected 2", capture_pulses, captures));
            end
            in_capture = 1'b0;
        endtask

        always @(negedge scan_enable) begin
            if (test_mode) begin
                if (in_shift && shift_passed_now != shift_expected_now) begin
                    fail($sformatf("shift passed %0d of %0d scan_clock pulses", shift_passed_now, shift_expected_now));
                end
                in_shift = 1'b0;
                in_capture = 1'b1;
                capture_pulses = 0;
                capture_fall_time = $realtime;
                open_switch(0);
            end
        end

        always @(posedge scan_enable) begin
            if (test_mode) begin
                if (in_capture) begin
                    close_capture();
                end
                in_shift = 1'b1;
                shift_passed_now = 0;
                shift_expected_now = 0;
                open_switch(1);
            end
        end

        always @(negedge test_mode) begin
            if (in_capture) begin
                close_capture();
            end
        end

        task automatic report();
            int bins_hit;
            bins_hit = 0;
            foreach (phase_hits[kind, clock, bin]) begin
                if (phase_hits[kind][clock][bin] > 0) begin
                    bins_hit++;
                end
            end
            if (captures != CAPTURES) begin
                fail($sformatf("%0d captures seen, %0d applied", captures, CAPTURES));
            end
            if (shift_passed != shift_expected) begin
                fail($sformatf("%0d of %0d scan_clock pulses passed in shift", shift_passed, shift_expected));
            end
            if (functional_passed != functional_expected || functional_expected == 0) begin
                fail($sformatf("functional mode passed %0d of %0d pulses", functional_passed, functional_expected));
            end
            if (bins_hit != 4 * PHASE_BINS) begin
                fail($sformatf("scan_enable moved in %0d of %0d phase bins", bins_hit, 4 * PHASE_BINS));
            end
            for (int kind = 0; kind < 2; kind++) begin
                if (switches[kind] < CAPTURES || switch_low[kind] > 1.0e8 || switch_high_scan[kind] > 1.0e8
                        || switch_high_functional[kind] > 1.0e8) begin
                    fail($sformatf("%0d %s switches, some pulses around them not seen", switches[kind], switch_name(kind)));
                end
            end
            $display("RESULT controller=%s seed=%0d period_ns=%0.4f captures=%0d pulses_min=%0d pulses_max=%0d spacing_ns=%0.3f..%0.3f first_pulse_ns=%0.3f..%0.3f narrowest_ns=%0.3f half_ns=%0.3f narrowest_scan_ns=%0.3f narrowest_low_ns=%0.3f shift_passed=%0d shift_expected=%0d shift_functional=%0d stray=%0d functional_passed=%0d functional_expected=%0d functional_mismatch=%0d phase_bins=%0d/%0d shift_capture_switches=%0d shift_capture_high_ns=%0.3f shift_capture_scan_high_ns=%0.3f shift_capture_low_ns=%0.3f capture_shift_switches=%0d capture_shift_high_ns=%0.3f capture_shift_scan_high_ns=%0.3f capture_shift_low_ns=%0.3f scan_half_ns=%0.3f errors=%0d",
                NAME, seed, period, captures, pulses_min, pulses_max, spacing_min, spacing_max, delay_min, delay_max,
                narrowest_functional, half, narrowest_scan, narrowest_low, shift_passed, shift_expected, shift_functional,
                stray_pulses, functional_passed, functional_expected, functional_mismatch, bins_hit, 4 * PHASE_BINS,
                switches[0], switch_high_functional[0], switch_high_scan[0], switch_low[0],
                switches[1], switch_high_functional[1], switch_high_scan[1], switch_low[1], SCAN_PERIOD / 2.0, errors);
        endtask
    end

    // window order in capture
    // B's first pulse must follow A's second by more than the capture crossing bound of one core period plus the
    // insertion spread, and a scan_clk pulse in capture must follow B's second by the bound plus rx_clk insertion.
    int order_errors = 0;
    int order_checks = 0;
    int scan_checks = 0;
    real order_gap_min = 1.0e9;
    real scan_gap_min = 1.0e9;

    function automatic void order_fail(string message);
        order_errors++;
        if (order_errors <= ERRORS_SHOWN) begin
            $display("ERROR window order at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    function automatic real order_limit();
        return g_controller[0].period + CORE_INSERTION;
    endfunction

    function automatic real scan_limit();
        return g_controller[0].period + RX_INSERTION;
    endfunction

    function automatic void check_order();
        automatic real gap;
        order_checks++;
        if (g_controller[0].capture_pulses < 2) begin
            order_fail($sformatf("controller B pulses after %0d of controller A's capture pulses", g_controller[0].capture_pulses));
            order_gap_min = -1.0;
            return;
        end
        gap = $realtime - g_controller[0].second_pulse_time;
        if (gap < order_gap_min) begin
            order_gap_min = gap;
        end
        if (gap <= order_limit()) begin
            order_fail($sformatf("controller B pulses %0.3f ns after controller A's last pulse, limit %0.3f ns", gap,
                order_limit()));
        end
    endfunction

    always @(posedge scan_clock) begin
        automatic real gap;
        if (test_mode && !scan_enable) begin
            scan_checks++;
            if (g_controller[1].capture_pulses < 2) begin
                order_fail($sformatf("scan_clk pulse after %0d of controller B's capture pulses", g_controller[1].capture_pulses));
                scan_gap_min = -1.0;
            end else begin
                gap = $realtime - g_controller[1].second_pulse_time;
                if (gap < scan_gap_min) begin
                    scan_gap_min = gap;
                end
                if (gap <= scan_limit()) begin
                    order_fail($sformatf("scan_clk pulse %0.3f ns after controller B's last pulse, limit %0.3f ns", gap,
                        scan_limit()));
                end
            end
        end
    end

    task automatic order_report();
        if (order_checks != CAPTURES || scan_checks == 0) begin
            order_fail($sformatf("%0d order checks in %0d captures, %0d scan_clk pulses in capture", order_checks, CAPTURES,
                scan_checks));
        end
        $display("ORDER seed=%0d period_ns=%0.4f checks=%0d gap_min_ns=%0.3f gap_limit_ns=%0.3f scan_checks=%0d scan_gap_min_ns=%0.3f scan_limit_ns=%0.3f errors=%0d",
            seed, g_controller[0].period, order_checks, order_gap_min, order_limit(), scan_checks, scan_gap_min,
            scan_limit(), order_errors);
    endtask

    // functional mode with scan inputs moving, reset first
    task automatic functional_phase(real duration);
        real stop;
        stop = $realtime + duration;
        while ($realtime < stop) begin
            #(random_ns(30.0) + 0.001);
            case (next_random() % 3)
                0: scan_enable = ~scan_enable;
                1: scan_clock = ~scan_clock;
                default: ;
            endcase
        end
        scan_enable = 1'b0;
        scan_clock = 1'b0;
    endtask

    initial begin
        #(WATCHDOG);
        $display("ERROR watchdog at %0.3f ns", $realtime);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    // tester
    initial begin
        seed = read_seed();
        $display("seed %0d", seed);
        $display("core period %0.4f ns", read_core_period());
        random_state = 32'h9e37_79b9 ^ seed;
        total_errors = 0;

        functional_phase(200.0);
        reset_n = 1'b1;
        functional_phase(1000.0);

        #(100.0 + random_ns(GUARD_SPREAD));
        test_mode = 1'b1;
        #(100.0 + random_ns(GUARD_SPREAD));

        for (int c = 0; c < CAPTURES; c++) begin
            scan_enable = 1'b1;
            #(GUARD + guard_spread());
            scan_pulses(1 + int'(next_random() % 24));
            #(GUARD + guard_spread());

            // capture, with the scan_clk pulses no earlier than the tester rule allows
            scan_enable = 1'b0;
            if (next_random() % 3 == 0) begin
                #(CAPTURE_LOW + guard_spread());
            end else begin
                #(CAPTURE_WAIT + guard_spread());
                scan_pulses(1 + int'(next_random() % 2));
                #(GUARD + guard_spread());
            end
        end

        #(100.0 + random_ns(GUARD_SPREAD));
        test_mode = 1'b0;
        functional_phase(1000.0);
        #100.0;

        g_controller[0].report();
        g_controller[1].report();
        order_report();
        total_errors = g_controller[0].errors + g_controller[1].errors + order_errors;
        if (total_errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d errors", total_errors);
        end
    end

endmodule
