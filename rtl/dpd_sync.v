// Bit synchronizer

module dpd_sync #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] sync_0;
    reg [WIDTH-1:0] sync_1;

    always @(posedge clock) begin
        sync_0 <= data_in;
        sync_1 <= sync_0;
    end

    assign data_out = sync_1;

endmodule
