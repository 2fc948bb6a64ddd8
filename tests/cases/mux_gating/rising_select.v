// Clock mux with a rising-edge select

module mux_gating_case (
    input  wire core_clk,
    input  wire mode_request,
    output wire divided_clock
);

    wire count0_n;
    wire count1_n;
    wire count1_next;
    wire leg_half;
    wire leg_quarter;
    wire select_n;
    wire enable_half;
    wire enable_quarter;

    // Count core_clk cycles, bit 0 divides by 2 and bit 1 by 4
    DFFHQNx1_ASAP7_75t_R \u_clock_reset.u_divider.count[0]$_DFF_P_  (
        .CLK (core_clk),
        .D   (count0_n),
        .QN  (count0_n)
    );
    XOR2xp5_ASAP7_75t_R u_count_carry (
        .A (count0_n),
        .B (count1_n),
        .Y (count1_next)
    );
    DFFHQNx1_ASAP7_75t_R \u_clock_reset.u_divider.count[1]$_DFF_P_  (
        .CLK (core_clk),
        .D   (count1_next),
        .QN  (count1_n)
    );

    // Restore the leg polarity
    INVx1_ASAP7_75t_R u_leg_half (
        .A (count0_n),
        .Y (leg_half)
    );
    INVx1_ASAP7_75t_R u_leg_quarter (
        .A (count1_n),
        .Y (leg_quarter)
    );

    // Register the select on the rising edge, on which the legs also move,
    // and drive both enables from it
    DFFHQNx1_ASAP7_75t_R \u_clock_reset.u_mux.select$_DFF_P_  (
        .CLK (core_clk),
        .D   (mode_request),
        .QN  (select_n)
    );
    BUFx2_ASAP7_75t_R u_enable_half (
        .A (select_n),
        .Y (enable_half)
    );
    INVx1_ASAP7_75t_R u_enable_quarter (
        .A (select_n),
        .Y (enable_quarter)
    );

    // Combine the legs
    AO22x2_ASAP7_75t_R \u_clock_reset.u_mux.u_gate  (
        .A1 (enable_half),
        .A2 (leg_half),
        .B1 (enable_quarter),
        .B2 (leg_quarter),
        .Y  (divided_clock)
    );

endmodule
