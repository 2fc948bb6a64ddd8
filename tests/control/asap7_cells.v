// Kit cell models for the unit tests

// Integrated clock gate, latch open while CLK is low
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enabled;

    always_latch begin
        if (~CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule

// AND-OR, the clock mux gate
module AO22x2_ASAP7_75t_L (
    output wire Y,
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Inverter
module INVx1_ASAP7_75t_L (
    output wire Y,
    input  wire A
);

    assign Y = ~A;

endmodule
