// Clocks and resets

module dpd_clock_reset (
    input  wire core_clk,
    input  wire scan_clk,
    input  wire orx_clk,
    input  wire test_mode,
    input  wire core_rst_n,
    input  wire orx_rst_n,
    input  wire mode_request,

    output wire core_clock,
    output wire ref_clock,
    output wire orx_clock,
    output reg  core_reset,
    output wire port_enable,
    output reg  ref_reset,
    output wire orx_reset,
    output wire orx_reset_core,
    output wire ref_mode_f2
);

    wire [1:0] count;
    wire       divided_clock;
    wire       core_reset_synced;
    reg        port_enable_registered;
    reg  [2:0] ref_delay;

    // Core clock
    dpd_test_clock_mux u_core_test_mux (
        .functional_clock (core_clk),
        .scan_clock       (scan_clk),
        .test_mode        (test_mode),
        .selected_clock   (core_clock)
    );

    dpd_reset_sync u_core_reset_sync (
        .clock    (core_clock),
        .reset_in (~core_rst_n),
        .reset    (core_reset_synced)
    );

    // Register the reset twice, once for the logic and once for the stream
    // ports. The port copy has few loads, so the gates at the stream pins stay
    // off the long buffer tree of the logic reset. Its polarity differs so
    // that synthesis does not merge the two registers.
    always @(posedge core_clock) begin
        core_reset <= core_reset_synced;
        port_enable_registered <= ~core_reset_synced;
    end

    // Close the stream ports one edge ahead of the logic reset. The
    // synchronizer output is high after the second edge at which core_rst_n
    // is sampled low, so no beat is transferred at the third edge, after
    // which the reset clears the registers behind the ports. The registered
    // copy keeps them closed until the third edge at which core_rst_n is
    // sampled high.
    assign port_enable = port_enable_registered & ~core_reset_synced;

    // Reference clock
    dpd_clock_divider u_divider (
        .clock (core_clock),
        .reset (core_reset),
        .count (count)
    );

    dpd_clock_mux u_mux (
        .clock            (core_clock),
        .reset            (core_reset),
        .select_quarter   (mode_request),
        .leg_half         (count[0]),
        .leg_quarter      (count[1]),
        .mux_clock        (divided_clock),
        .selected_quarter (ref_mode_f2)
    );

    dpd_test_clock_mux u_ref_test_mux (
        .functional_clock (divided_clock),
        .scan_clock       (scan_clk),
        .test_mode        (test_mode),
        .selected_clock   (ref_clock)
    );

    // Hold the reference reset for eight core cycles after the core reset.
    // The divider restarts in F1, so ref_clock rises four times meanwhile.
    always @(posedge core_clock) begin
        if (core_reset) begin
            ref_delay <= 3'd0;
            ref_reset <= 1'b1;
        end else begin
            if (ref_delay != 3'd7) begin
                ref_delay <= ref_delay + 3'd1;
            end
            ref_reset <= (ref_delay != 3'd7);
        end
    end

    // Observation clock
    dpd_test_clock_mux u_orx_test_mux (
        .functional_clock (orx_clk),
        .scan_clock       (scan_clk),
        .test_mode        (test_mode),
        .selected_clock   (orx_clock)
    );

    // Clear the observation side on either reset
    dpd_reset_sync u_orx_reset_sync (
        .clock    (orx_clock),
        .reset_in (~orx_rst_n | core_reset),
        .reset    (orx_reset)
    );

    dpd_reset_sync u_orx_reset_core_sync (
        .clock    (core_clock),
        .reset_in (~orx_rst_n),
        .reset    (orx_reset_core)
    );

endmodule
