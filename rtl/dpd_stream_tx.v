// Response stream arbiter

module dpd_stream_tx (
    input  wire        clock,
    input  wire        reset,
    input  wire        port_enable,

    // READ_RESPONSE and ERROR, one beat each
    input  wire        response_valid,
    output wire        response_ready,
    input  wire [63:0] response_data,

    // CAPTURE_STATUS
    input  wire        status_valid,
    output wire        status_ready,
    input  wire [63:0] status_data,
    input  wire        status_last,

    // COEFFICIENTS
    input  wire        coefficient_valid,
    output wire        coefficient_ready,
    input  wire [63:0] coefficient_data,
    input  wire        coefficient_last,

    // Response stream
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready
);

    localparam [1:0] SOURCE_RESPONSE = 2'd0;
    localparam [1:0] SOURCE_STATUS = 2'd1;
    localparam [1:0] SOURCE_COEFFICIENT = 2'd2;

    localparam [63:0] RESET_NOTICE = {8'h80, 24'd0, 32'h44504431};

    reg        in_packet;
    reg [1:0]  source;

    reg        out_valid;
    reg [63:0] out_data;
    reg        out_last;

    reg        skid_valid;
    reg [63:0] skid_data;
    reg        skid_last;

    // Choose a source at a packet boundary, else keep the current one
    reg [1:0] grant;

    always @(*) begin
        if (in_packet) begin
            grant = source;
        end else if (response_valid) begin
            grant = SOURCE_RESPONSE;
        end else if (status_valid) begin
            grant = SOURCE_STATUS;
        end else begin
            grant = SOURCE_COEFFICIENT;
        end
    end

    // Select the granted beat
    reg        beat_valid;
    reg [63:0] beat_data;
    reg        beat_last;

    always @(*) begin
        case (grant)
            SOURCE_RESPONSE: begin
                beat_valid = response_valid;
                beat_data = response_data;
                beat_last = 1'b1;
            end
            SOURCE_STATUS: begin
                beat_valid = status_valid;
                beat_data = status_data;
                beat_last = status_last;
            end
            default: begin
                beat_valid = coefficient_valid;
                beat_data = coefficient_data;
                beat_last = coefficient_last;
            end
        endcase
    end

    // Take beats while the skid register is empty, so that m_axis_tready
    // reaches only the output and skid registers
    wire accept = ~skid_valid;
    wire beat = beat_valid & accept;
    wire advance = m_axis_tready | ~out_valid;

    assign response_ready = accept & (grant == SOURCE_RESPONSE);
    assign status_ready = accept & (grant == SOURCE_STATUS);
    assign coefficient_ready = accept & (grant == SOURCE_COEFFICIENT);

    // Track packet boundaries
    always @(posedge clock) begin
        if (reset) begin
            in_packet <= 1'b0;
            source <= SOURCE_RESPONSE;
        end else if (beat) begin
            in_packet <= ~beat_last;
            source <= grant;
        end
    end

    // Output and skid registers, with RESET_NOTICE waiting in the output
    // register from reset on
    always @(posedge clock) begin
        if (reset) begin
            out_valid <= 1'b1;
            out_data <= RESET_NOTICE;
            out_last <= 1'b1;
            skid_valid <= 1'b0;
        end else if (advance) begin
            if (skid_valid) begin
                out_valid <= 1'b1;
                out_data <= skid_data;
                out_last <= skid_last;
                skid_valid <= 1'b0;
            end else begin
                out_valid <= beat;
                if (beat) begin
                    out_data <= beat_data;
                    out_last <= beat_last;
                end
            end
        end else if (beat) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (beat & ~advance) begin
            skid_data <= beat_data;
            skid_last <= beat_last;
        end
    end

    // Gate valid with the port copy of the reset, as the output register
    // clears only at the edge after reset rises
    assign m_axis_tvalid = out_valid & port_enable;
    assign m_axis_tdata = out_data;
    assign m_axis_tlast = out_last;

endmodule
