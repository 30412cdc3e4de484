module reset_synchronizer (
    input  logic clock,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset_n_out
);

    logic released;

    synchronizer u_release (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (1'b1),
        .data_out (released)
    );

    // test mode bypass, a kit mux so that synthesis keeps it whole for case analysis
    sg13g2_mux2_2 u_bypass (
        .A0 (released),
        .A1 (reset_n),
        .S  (test_mode),
        .X  (reset_n_out)
    );

endmodule
