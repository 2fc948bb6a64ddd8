// Reset synchronizer

module dpd_reset_sync (
    input  wire clock,
    input  wire reset_in,
    output wire reset
);

    // Sample both edges of the reset through two flops
    dpd_sync #(
        .WIDTH (1)
    ) u_sync (
        .clock    (clock),
        .data_in  (reset_in),
        .data_out (reset)
    );

endmodule
