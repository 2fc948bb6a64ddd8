// Capture scheduler

module dpd_scheduler (
    input  wire        clock,
    input  wire        reset,

    // Registers
    input  wire        refresh_valid,
    input  wire [15:0] refresh_mask,
    input  wire        mode,
    input  wire [1:0]  length_code,
    input  wire [12:0] settle,
    input  wire [31:0] obs_offset,
    input  wire        obs_offset_valid,
    output reg         mode_change_done,
    output reg  [15:0] pending,
    output wire        mode_changing,
    output wire        settling,
    output wire        sampling,
    output wire [1:0]  array_busy,

    // Clock mux
    output reg         mode_request,
    input  wire        ref_mode_f2,

    // Captures
    output reg  [3:0]  tap_branch,
    output reg         capture_start,
    output reg         capture_bank,
    output reg  [1:0]  capture_length,
    output reg  [31:0] capture_offset,
    output reg         capture_offset_valid,
    input  wire        ref_done,
    input  wire [2:0]  ref_error,
    input  wire [31:0] ref_start_index,
    input  wire        obs_done,
    input  wire [2:0]  obs_error,
    input  wire [31:0] obs_start_index,

    // Basis generator and arrays
    output reg  [1:0]  fold_request,
    output reg  [47:0] fold_record_0,
    output reg  [47:0] fold_record_1,
    input  wire [1:0]  bank_release,
    input  wire [1:0]  next_slot_free,
    input  wire [1:0]  slot_full_0,
    input  wire [1:0]  slot_full_1,

    // CAPTURE_STATUS packets
    output reg         status_valid,
    input  wire        status_ready,
    output reg  [63:0] status_data,
    output reg         status_last
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_SETTLE = 3'd1;
    localparam [2:0] STATE_SAMPLE = 3'd2;
    localparam [2:0] STATE_SWITCH = 3'd3;
    localparam [2:0] STATE_MODE_SETTLE = 3'd4;

    localparam [7:0] PACKET_CAPTURE_STATUS = 8'h83;

    reg [2:0]  state;
    reg [12:0] settle_count;
    reg [7:0]  sequence_number;
    reg [7:0]  capture_sequence;
    reg        capture_mode;

    reg        ref_finished;
    reg        obs_finished;
    reg [2:0]  ref_code;
    reg [2:0]  obs_code;

    reg [1:0]  bank_busy;
    reg [1:0]  next_slot;
    reg [1:0]  fold_slot;
    reg [1:0]  fold_running;

    reg [63:0] status_second;

    // Array availability
    wire [1:0] next_slot_full;

    assign next_slot_full[0] = next_slot[0] ? slot_full_0[1] : slot_full_0[0];
    assign next_slot_full[1] = next_slot[1] ? slot_full_1[1] : slot_full_1[0];

    wire [1:0] array_free = ~bank_busy & next_slot_free & ~next_slot_full;

    // Lowest pending branch
    reg [3:0] lowest;
    integer   index;

    always @(*) begin
        lowest = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (pending[index]) begin
                lowest = index[3:0];
            end
        end
    end

    wire mode_differs = (mode != mode_request);

    // Skip the cycle of mode_change_done, in which OBS_OFFSET still reads
    // valid until the registers clear it. Hold new captures while the last
    // CAPTURE_STATUS waits, because the status port keeps only one packet.
    wire take = (state == STATE_IDLE)
              & ~mode_differs
              & ~mode_change_done
              & (pending != 16'd0)
              & obs_offset_valid
              & (array_free != 2'b00)
              & ~status_valid;

    wire take_array = ~array_free[0];

    // Capture completion, with the later of the two done pulses
    wire ref_complete = ref_finished | ref_done;
    wire obs_complete = obs_finished | obs_done;
    wire [2:0] ref_result = ref_done ? ref_error : ref_code;
    wire [2:0] obs_result = obs_done ? obs_error : obs_code;
    wire [2:0] result = (ref_result != 3'd0) ? ref_result : obs_result;
    wire finish = (state == STATE_SAMPLE) & ~capture_start & ref_complete & obs_complete;
    wire good = (result == 3'd0);

    // Report a recorded request as in progress, so that STATUS bit 1 stays
    // set from the MODE write to the end of the change
    assign mode_changing = mode_differs | (state == STATE_SWITCH) | (state == STATE_MODE_SETTLE);
    assign settling = (state == STATE_SETTLE);
    assign sampling = (state == STATE_SAMPLE);

    // Merge new requests into the pending mask
    always @(posedge clock) begin
        if (reset) begin
            pending <= 16'd0;
        end else begin
            pending <= (pending & ~(take ? (16'd1 << lowest) : 16'd0)) | (refresh_valid ? refresh_mask : 16'd0);
        end
    end

    // Step through settle, sample and mode change
    always @(posedge clock) begin
        if (reset) begin
            state <= STATE_IDLE;
            settle_count <= 13'd0;
            mode_request <= 1'b0;
            mode_change_done <= 1'b0;
            tap_branch <= 4'd0;
            capture_start <= 1'b0;
            capture_bank <= 1'b0;
            capture_length <= 2'd3;
            capture_offset <= 32'd0;
            capture_offset_valid <= 1'b0;
            capture_mode <= 1'b0;
            capture_sequence <= 8'd0;
            sequence_number <= 8'd0;
        end else begin
            capture_start <= 1'b0;
            mode_change_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (mode_differs) begin
                        mode_request <= mode;
                        state <= STATE_SWITCH;
                    end else if (take) begin
                        tap_branch <= lowest;
                        capture_bank <= take_array;
                        settle_count <= settle;
                        state <= STATE_SETTLE;
                    end
                end
                STATE_SETTLE: begin
                    if (settle_count == 13'd0) begin
                        capture_start <= 1'b1;
                        capture_length <= length_code;
                        capture_offset <= obs_offset;
                        capture_offset_valid <= obs_offset_valid;
                        capture_mode <= ref_mode_f2;
                        capture_sequence <= sequence_number;
                        sequence_number <= sequence_number + 8'd1;
                        state <= STATE_SAMPLE;
                    end else begin
                        settle_count <= settle_count - 13'd1;
                    end
                end
                STATE_SAMPLE: begin
                    if (finish) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_SWITCH: begin
                    if (ref_mode_f2 == mode_request) begin
                        settle_count <= settle;
                        state <= STATE_MODE_SETTLE;
                    end
                end
                STATE_MODE_SETTLE: begin
                    if (settle_count == 13'd0) begin
                        mode_change_done <= 1'b1;
                        state <= STATE_IDLE;
                    end else begin
                        settle_count <= settle_count - 13'd1;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Remember each capture's result until both have ended
    always @(posedge clock) begin
        if (reset | capture_start) begin
            ref_finished <= 1'b0;
            obs_finished <= 1'b0;
            ref_code <= 3'd0;
            obs_code <= 3'd0;
        end else begin
            if (ref_done) begin
                ref_finished <= 1'b1;
                ref_code <= ref_error;
            end
            if (obs_done) begin
                obs_finished <= 1'b1;
                obs_code <= obs_error;
            end
        end
    end

    // Banks, folds and slots of each array
    genvar a;

    generate
        for (a = 0; a < 2; a = a + 1) begin : g_array
            wire taken = take & (take_array == a);
            wire folded = finish & good & (capture_bank == a);
            wire failed = finish & ~good & (capture_bank == a);
            wire slot_filled = (a == 0) ? slot_full_0[fold_slot[a]] : slot_full_1[fold_slot[a]];
            wire any_slot_full = (a == 0) ? (|slot_full_0) : (|slot_full_1);

            always @(posedge clock) begin
                if (reset) begin
                    bank_busy[a] <= 1'b0;
                    fold_request[a] <= 1'b0;
                    next_slot[a] <= 1'b0;
                    fold_slot[a] <= 1'b0;
                    fold_running[a] <= 1'b0;
                end else begin
                    // Reserve the bank when the branch is taken
                    if (taken) begin
                        bank_busy[a] <= 1'b1;
                    end else if (failed | bank_release[a]) begin
                        bank_busy[a] <= 1'b0;
                    end

                    // Request the fold until the bank is released
                    if (folded) begin
                        fold_request[a] <= 1'b1;
                    end else if (bank_release[a]) begin
                        fold_request[a] <= 1'b0;
                    end

                    // Follow the slots, which the array fills in turn
                    if (folded) begin
                        next_slot[a] <= ~next_slot[a];
                        fold_slot[a] <= next_slot[a];
                    end

                    // Cover the rows still in the array after the release
                    if (bank_release[a]) begin
                        fold_running[a] <= 1'b1;
                    end else if (slot_filled) begin
                        fold_running[a] <= 1'b0;
                    end
                end
            end

            assign array_busy[a] = bank_busy[a] | fold_running[a] | any_slot_full;
        end
    endgenerate

    // Fold records
    wire [47:0] record = {capture_sequence, tap_branch, capture_length, 2'b00, ref_start_index};

    always @(posedge clock) begin
        if (finish & good & ~capture_bank) begin
            fold_record_0 <= record;
        end
        if (finish & good & capture_bank) begin
            fold_record_1 <= record;
        end
    end

    // CAPTURE_STATUS, two beats
    always @(posedge clock) begin
        if (reset) begin
            status_valid <= 1'b0;
            status_last <= 1'b0;
            status_data <= 64'd0;
            status_second <= 64'd0;
        end else if (finish) begin
            status_valid <= 1'b1;
            status_last <= 1'b0;
            status_data <= {PACKET_CAPTURE_STATUS, capture_sequence, 5'd0, result, tap_branch, capture_length, capture_bank, capture_mode, 32'd0};
            status_second <= {ref_start_index, obs_start_index};
        end else if (status_valid & status_ready) begin
            if (status_last) begin
                status_valid <= 1'b0;
                status_last <= 1'b0;
            end else begin
                status_data <= status_second;
                status_last <= 1'b1;
            end
        end
    end

endmodule
