// Glitch-free clock mux

module dpd_clock_mux (
    input  wire clock,
    input  wire reset,
    input  wire select_quarter,
    input  wire leg_half,
    input  wire leg_quarter,
    output wire mux_clock,
    output reg  selected_quarter
);

    reg enable_half;
    reg enable_quarter;

    wire legs_low = ~leg_half & ~leg_quarter;

    // Move the enables on the falling edge, and only while both legs are low,
    // so that neither leg can be cut short. Reset returns to the half leg.
    always @(negedge clock) begin
        if (legs_low) begin
            if (reset) begin
                enable_half <= 1'b1;
                enable_quarter <= 1'b0;
            end else begin
                enable_half <= ~select_quarter;
                enable_quarter <= select_quarter;
            end
        end
    end

    // Combine the legs in one kit cell
    AO22x2_ASAP7_75t_L u_gate (
        .A1 (enable_half),
        .A2 (leg_half),
        .B1 (enable_quarter),
        .B2 (leg_quarter),
        .Y  (mux_clock)
    );

    // Report the leg taken in the rising-edge domain
    always @(posedge clock) begin
        if (reset) begin
            selected_quarter <= 1'b0;
        end else begin
            selected_quarter <= enable_quarter;
        end
    end

endmodule
