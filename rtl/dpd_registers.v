// Configuration and status registers

module dpd_registers (
    input  wire        clock,
    input  wire        reset,
    input  wire        orx_reset,

    // Decoded commands
    input  wire        command_valid,
    output wire        command_ready,
    input  wire [7:0]  command_opcode,
    input  wire [7:0]  command_tag,
    input  wire [15:0] command_address,
    input  wire [31:0] command_data,
    input  wire [1:0]  command_error,

    // READ_RESPONSE and ERROR packets
    output reg         response_valid,
    input  wire        response_ready,
    output reg  [63:0] response_data,

    // Settings
    output reg         mode,
    output reg  [1:0]  capture_length,
    output reg  [12:0] settle,
    output reg  [31:0] obs_offset,
    output reg         obs_offset_valid,
    output reg  [16:0] diag_load,
    output reg         refresh_valid,
    output reg  [15:0] refresh_mask,

    // Status
    input  wire        mode_change_done,
    input  wire        active_mode,
    input  wire        mode_changing,
    input  wire        settling,
    input  wire        sampling,
    input  wire [1:0]  array_busy,
    input  wire        solve_busy,
    input  wire [15:0] pending
);

    localparam [7:0] OPCODE_WRITE = 8'h01;
    localparam [7:0] OPCODE_READ = 8'h02;
    localparam [7:0] OPCODE_REFRESH = 8'h03;

    localparam [7:0] PACKET_READ_RESPONSE = 8'h82;
    localparam [7:0] PACKET_ERROR = 8'h84;

    localparam [7:0] ERROR_ADDRESS = 8'd3;
    localparam [7:0] ERROR_RANGE = 8'd4;

    localparam [15:0] ADDRESS_ID = 16'h0000;
    localparam [15:0] ADDRESS_MODE = 16'h0001;
    localparam [15:0] ADDRESS_CAPTURE_LENGTH = 16'h0002;
    localparam [15:0] ADDRESS_SETTLE = 16'h0003;
    localparam [15:0] ADDRESS_OBS_OFFSET = 16'h0004;
    localparam [15:0] ADDRESS_DIAG_LOAD = 16'h0005;
    localparam [15:0] ADDRESS_STATUS = 16'h0006;

    localparam [31:0] BLOCK_ID = 32'h44504431;
    localparam [12:0] SETTLE_LIMIT = 13'd8000;

    // Take a command only when its answer has somewhere to go
    assign command_ready = ~response_valid;

    wire execute = command_valid & command_ready;

    wire is_write = (command_error == 2'd0) & (command_opcode == OPCODE_WRITE);
    wire is_read = (command_error == 2'd0) & (command_opcode == OPCODE_READ);
    wire is_refresh = (command_error == 2'd0) & (command_opcode == OPCODE_REFRESH);

    // Status word
    wire [31:0] status_word = {
        pending,
        8'd0,
        solve_busy,
        array_busy,
        sampling,
        settling,
        obs_offset_valid,
        mode_changing,
        active_mode
    };

    // Read data and address checks
    reg [31:0] read_value;
    reg        address_known;
    reg        address_writable;
    reg        value_in_range;

    always @(*) begin
        read_value = 32'd0;
        address_known = 1'b1;
        address_writable = 1'b1;
        value_in_range = 1'b1;
        case (command_address)
            ADDRESS_ID: begin
                read_value = BLOCK_ID;
                address_writable = 1'b0;
            end
            ADDRESS_MODE: begin
                read_value = {31'd0, mode};
            end
            ADDRESS_CAPTURE_LENGTH: begin
                read_value = {30'd0, capture_length};
            end
            ADDRESS_SETTLE: begin
                read_value = {19'd0, settle};
                value_in_range = (command_data[12:0] <= SETTLE_LIMIT);
            end
            ADDRESS_OBS_OFFSET: begin
                read_value = obs_offset;
            end
            ADDRESS_DIAG_LOAD: begin
                read_value = {15'd0, diag_load};
                value_in_range = (command_data[16:0] != 17'd0);
            end
            ADDRESS_STATUS: begin
                read_value = status_word;
                address_writable = 1'b0;
            end
            default: begin
                address_known = 1'b0;
                address_writable = 1'b0;
            end
        endcase
    end

    // Error code of the command, zero when it succeeds
    reg [7:0] error_code;

    always @(*) begin
        if (command_error != 2'd0) begin
            error_code = {6'd0, command_error};
        end else begin
            case (command_opcode)
                OPCODE_WRITE: begin
                    if (~address_writable) begin
                        error_code = ERROR_ADDRESS;
                    end else if (~value_in_range) begin
                        error_code = ERROR_RANGE;
                    end else begin
                        error_code = 8'd0;
                    end
                end
                OPCODE_READ: begin
                    if (~address_known) begin
                        error_code = ERROR_ADDRESS;
                    end else begin
                        error_code = 8'd0;
                    end
                end
                default: begin
                    error_code = 8'd0;
                end
            endcase
        end
    end

    wire write_done = execute & is_write & (error_code == 8'd0);

    // Writable registers
    always @(posedge clock) begin
        if (reset) begin
            mode <= 1'b0;
            capture_length <= 2'd3;
            settle <= 13'd256;
            obs_offset <= 32'd0;
            diag_load <= 17'd64;
        end else if (write_done) begin
            case (command_address)
                ADDRESS_MODE: begin
                    mode <= command_data[0];
                end
                ADDRESS_CAPTURE_LENGTH: begin
                    capture_length <= command_data[1:0];
                end
                ADDRESS_SETTLE: begin
                    settle <= command_data[12:0];
                end
                ADDRESS_OBS_OFFSET: begin
                    obs_offset <= command_data;
                end
                ADDRESS_DIAG_LOAD: begin
                    diag_load <= command_data[16:0];
                end
                default: ;
            endcase
        end
    end

    // Invalidate OBS_OFFSET on either reset and after a mode change. The
    // clear wins over a write in the same cycle.
    always @(posedge clock) begin
        if (reset | orx_reset | mode_change_done) begin
            obs_offset_valid <= 1'b0;
        end else if (write_done & (command_address == ADDRESS_OBS_OFFSET)) begin
            obs_offset_valid <= 1'b1;
        end
    end

    // Pass refresh masks to the scheduler
    always @(posedge clock) begin
        if (reset) begin
            refresh_valid <= 1'b0;
            refresh_mask <= 16'd0;
        end else begin
            refresh_valid <= execute & is_refresh;
            if (execute & is_refresh) begin
                refresh_mask <= command_data[15:0];
            end
        end
    end

    // Answer reads and failed commands
    always @(posedge clock) begin
        if (reset) begin
            response_valid <= 1'b0;
            response_data <= 64'd0;
        end else if (execute & (error_code != 8'd0)) begin
            response_valid <= 1'b1;
            response_data <= {PACKET_ERROR, command_tag, error_code, command_opcode, command_address, 16'd0};
        end else if (execute & is_read) begin
            response_valid <= 1'b1;
            response_data <= {PACKET_READ_RESPONSE, command_tag, command_address, read_value};
        end else if (response_ready) begin
            response_valid <= 1'b0;
        end
    end

endmodule
