// Test clock mux

module dpd_test_clock_mux (
    input  wire functional_clock,
    input  wire scan_clock,
    input  wire test_mode,
    output wire selected_clock
);

    wire functional_mode;

    // Invert the select, which is static in every mode
    INVx1_ASAP7_75t_L u_select (
        .A (test_mode),
        .Y (functional_mode)
    );

    // Pick scan_clock in test mode
    AO22x2_ASAP7_75t_L u_mux (
        .A1 (test_mode),
        .A2 (scan_clock),
        .B1 (functional_mode),
        .B2 (functional_clock),
        .Y  (selected_clock)
    );

endmodule
