// Clock divider

module dpd_clock_divider (
    input  wire       clock,
    input  wire       reset,
    output reg  [1:0] count
);

    // Count core cycles, bit 0 divides by 2 and bit 1 by 4
    always @(posedge clock) begin
        if (reset) begin
            count <= 2'd0;
        end else begin
            count <= count + 2'd1;
        end
    end

endmodule
