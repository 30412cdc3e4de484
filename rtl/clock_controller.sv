module clock_controller #(
    parameter int CAPTURE_DELAY = 0
) (
    input  logic functional_clock,
    input  logic scan_clock,
    input  logic test_mode,
    input  logic scan_enable,
    input  logic reset_n,
    output logic clock_out
);

    logic scan_enable_synced;
    logic scan_enable_previous;
    logic capture_start;
    logic window_open;
    logic window_second;
    logic functional_mode;
    logic pulse_clock;
    logic scan_select;

    // scan_enable fall on the functional clock
    synchronizer u_scan_enable_sync (
        .clock    (functional_clock),
        .reset_n  (reset_n),
        .data_in  (scan_enable),
        .data_out (scan_enable_synced)
    );

    // later window
    // Each stage moves the pulse window one functional cycle later, so that the windows of two controllers
    // can follow one another in capture.
    logic scan_enable_late;

    if (CAPTURE_DELAY > 0) begin : g_delay
        logic [CAPTURE_DELAY-1:0] stages;

        always_ff @(posedge functional_clock or negedge reset_n) begin
            if (!reset_n) begin
                stages <= '0;
            end else begin
                stages <= CAPTURE_DELAY'({stages, scan_enable_synced});
            end
        end

        assign scan_enable_late = stages[CAPTURE_DELAY-1];
    end else begin : g_direct
        assign scan_enable_late = scan_enable_synced;
    end

    assign capture_start = scan_enable_previous & ~scan_enable_late;

    // two-cycle pulse window
    // The window has closed at most five and a half functional periods plus CAPTURE_DELAY after
    // scan_enable falls, well inside the shortest capture (180 ns).
    always_ff @(posedge functional_clock or negedge reset_n) begin
        if (!reset_n) begin
            scan_enable_previous <= 1'b0;
            window_open <= 1'b0;
            window_second <= 1'b0;
        end else begin
            scan_enable_previous <= scan_enable_late;
            window_open <= capture_start | (window_open & ~window_second);
            window_second <= window_open;
        end
    end

    // pulse gate
    // The test enable holds the gate open in functional mode, and only the window opens it in
    // test mode.
    assign functional_mode = ~test_mode;

    clock_gate u_pulse_gate (
        .clock       (functional_clock),
        .enable      (window_open),
        .test_enable (functional_mode),
        .gated_clock (pulse_clock)
    );

    // switch
    // The switch has no synchronizer, so it must move only while both inputs are low. The tester
    // holds scan_clock low from one scan_clock period before to one after every scan_enable edge,
    // keeps scan_enable low for 180 ns at least, and changes test_mode only while scan_enable is
    // low. The pulse window is closed at those times.
    assign scan_select = test_mode & scan_enable;

    clock_mux u_switch (
        .clock_0   (pulse_clock),
        .clock_1   (scan_clock),
        .select    (scan_select),
        .clock_out (clock_out)
    );

endmodule
