// Command stream decoder

module dpd_stream_rx (
    input  wire        clock,
    input  wire        reset,
    input  wire        port_enable,

    // Command stream
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,

    // Decoded command
    output reg         command_valid,
    input  wire        command_ready,
    output reg  [7:0]  command_opcode,
    output reg  [7:0]  command_tag,
    output reg  [15:0] command_address,
    output reg  [31:0] command_data,
    output reg  [1:0]  command_error
);

    localparam [7:0] OPCODE_LAST = 8'h03;

    localparam [1:0] ERROR_NONE = 2'd0;
    localparam [1:0] ERROR_MALFORMED = 2'd1;
    localparam [1:0] ERROR_OPCODE = 2'd2;

    reg ready;
    reg resync;
    reg discard;

    wire beat = s_axis_tvalid & s_axis_tready;
    wire take = beat & ~resync & ~discard;

    wire [7:0] opcode = s_axis_tdata[63:56];

    // Gate ready with the port copy of the reset. The ready flop clears only
    // at the edge after reset rises, and a beat taken at that edge would be lost.
    assign s_axis_tready = ready & port_enable;

    always @(posedge clock) begin
        if (reset) begin
            ready <= 1'b1;
            resync <= 1'b1;
            discard <= 1'b0;
            command_valid <= 1'b0;
        end else begin
            // Drop everything through the first tlast after reset
            if (beat & s_axis_tlast) begin
                resync <= 1'b0;
            end

            // Drop the rest of a packet longer than one beat
            if (take & ~s_axis_tlast) begin
                discard <= 1'b1;
            end else if (beat & s_axis_tlast) begin
                discard <= 1'b0;
            end

            // Hold one command until the registers take it
            if (take) begin
                command_valid <= 1'b1;
            end else if (command_ready) begin
                command_valid <= 1'b0;
            end

            ready <= ~take & (command_ready | ~command_valid);
        end
    end

    // Capture the first beat of each packet
    always @(posedge clock) begin
        if (take) begin
            command_opcode <= opcode;
            command_tag <= s_axis_tdata[55:48];
            command_address <= s_axis_tdata[47:32];
            command_data <= s_axis_tdata[31:0];
            if (~s_axis_tlast) begin
                command_error <= ERROR_MALFORMED;
            end else if (opcode > OPCODE_LAST) begin
                command_error <= ERROR_OPCODE;
            end else begin
                command_error <= ERROR_NONE;
            end
        end
    end

endmodule
