// Control unit testbench

`timescale 1ns/1ps

module control_tb;

    reg clock = 1'b0;
    reg reset = 1'b1;
    reg orx_reset = 1'b0;

    always #0.5 clock = ~clock;

    // Streams
    reg  [63:0] s_axis_tdata = 64'd0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tlast = 1'b0;
    wire        s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    reg         m_axis_tready = 1'b1;

    // Between the units
    wire        command_valid;
    wire        command_ready;
    wire [7:0]  command_opcode;
    wire [7:0]  command_tag;
    wire [15:0] command_address;
    wire [31:0] command_data;
    wire [1:0]  command_error;
    wire        response_valid;
    wire        response_ready;
    wire [63:0] response_data;
    wire        mode;
    wire [1:0]  capture_length_setting;
    wire [12:0] settle;
    wire [31:0] obs_offset;
    wire        obs_offset_valid;
    wire [16:0] diag_load;
    wire        refresh_valid;
    wire [15:0] refresh_mask;
    wire        mode_change_done;
    wire [15:0] pending;
    wire        mode_changing;
    wire        settling;
    wire        sampling;
    wire [1:0]  array_busy;
    wire        mode_request;
    wire [3:0]  tap_branch;
    wire        capture_start;
    wire        capture_bank;
    wire [1:0]  capture_length;
    wire [31:0] capture_offset;
    wire        capture_offset_valid;
    wire [1:0]  fold_request;
    wire [47:0] fold_record_0;
    wire [47:0] fold_record_1;
    wire        status_valid;
    wire        status_ready;
    wire [63:0] status_data;
    wire        status_last;
    wire        coefficient_ready;

    // Stand-ins
    reg         ref_mode_f2;
    reg         ref_done;
    reg  [2:0]  ref_error;
    reg  [31:0] ref_start_index;
    reg         obs_done;
    reg  [2:0]  obs_error;
    reg  [31:0] obs_start_index;
    reg  [1:0]  bank_release;
    reg  [1:0]  slot_full_0;
    reg  [1:0]  slot_full_1;
    wire [1:0]  next_slot_free;
    reg         coefficient_valid;
    reg  [63:0] coefficient_data;
    reg         coefficient_last;
    reg         solve_busy;

    dpd_stream_rx u_stream_rx (
        .clock           (clock),
        .reset           (reset),
        .port_enable     (~reset),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tready   (s_axis_tready),
        .command_valid   (command_valid),
        .command_ready   (command_ready),
        .command_opcode  (command_opcode),
        .command_tag     (command_tag),
        .command_address (command_address),
        .command_data    (command_data),
        .command_error   (command_error)
    );

    dpd_registers u_registers (
        .clock            (clock),
        .reset            (reset),
        .orx_reset        (orx_reset),
        .command_valid    (command_valid),
        .command_ready    (command_ready),
        .command_opcode   (command_opcode),
        .command_tag      (command_tag),
        .command_address  (command_address),
        .command_data     (command_data),
        .command_error    (command_error),
        .response_valid   (response_valid),
        .response_ready   (response_ready),
        .response_data    (response_data),
        .mode             (mode),
        .capture_length   (capture_length_setting),
        .settle           (settle),
        .obs_offset       (obs_offset),
        .obs_offset_valid (obs_offset_valid),
        .diag_load        (diag_load),
        .refresh_valid    (refresh_valid),
        .refresh_mask     (refresh_mask),
        .mode_change_done (mode_change_done),
        .active_mode      (ref_mode_f2),
        .mode_changing    (mode_changing),
        .settling         (settling),
        .sampling         (sampling),
        .array_busy       (array_busy),
        .solve_busy       (solve_busy),
        .pending          (pending)
    );

    dpd_scheduler u_scheduler (
        .clock            (clock),
        .reset            (reset),
        .refresh_valid    (refresh_valid),
        .refresh_mask     (refresh_mask),
        .mode             (mode),
        .length_code      (capture_length_setting),
        .settle           (settle),
        .obs_offset       (obs_offset),
        .obs_offset_valid (obs_offset_valid),
        .mode_change_done (mode_change_done),
        .pending          (pending),
        .mode_changing    (mode_changing),
        .settling         (settling),
        .sampling         (sampling),
        .array_busy       (array_busy),
        .mode_request     (mode_request),
        .ref_mode_f2      (ref_mode_f2),
        .tap_branch       (tap_branch),
        .capture_start    (capture_start),
        .capture_bank     (capture_bank),
        .capture_length   (capture_length),
        .capture_offset   (capture_offset),
        .capture_offset_valid (capture_offset_valid),
        .ref_done         (ref_done),
        .ref_error        (ref_error),
        .ref_start_index  (ref_start_index),
        .obs_done         (obs_done),
        .obs_error        (obs_error),
        .obs_start_index  (obs_start_index),
        .fold_request     (fold_request),
        .fold_record_0    (fold_record_0),
        .fold_record_1    (fold_record_1),
        .bank_release     (bank_release),
        .next_slot_free   (next_slot_free),
        .slot_full_0      (slot_full_0),
        .slot_full_1      (slot_full_1),
        .status_valid     (status_valid),
        .status_ready     (status_ready),
        .status_data      (status_data),
        .status_last      (status_last)
    );

    dpd_stream_tx u_stream_tx (
        .clock             (clock),
        .reset             (reset),
        .port_enable       (~reset),
        .response_valid    (response_valid),
        .response_ready    (response_ready),
        .response_data     (response_data),
        .status_valid      (status_valid),
        .status_ready      (status_ready),
        .status_data       (status_data),
        .status_last       (status_last),
        .coefficient_valid (coefficient_valid),
        .coefficient_ready (coefficient_ready),
        .coefficient_data  (coefficient_data),
        .coefficient_last  (coefficient_last),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tready     (m_axis_tready)
    );

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*72-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // Clock mux stand-in: reports the requested leg after a few cycles
    reg [3:0] mux_delay;

    always @(posedge clock) begin
        if (reset) begin
            ref_mode_f2 <= 1'b0;
            mux_delay <= 4'd0;
        end else if (mode_request != ref_mode_f2) begin
            mux_delay <= mux_delay + 4'd1;
            if (mux_delay == 4'd5) begin
                ref_mode_f2 <= mode_request;
                mux_delay <= 4'd0;
            end
        end
    end

    // Capture stand-ins: each ends a fixed time after the strobe
    integer     ref_time = 40;
    integer     obs_time = 52;
    reg  [2:0]  ref_fault = 3'd0;
    reg  [2:0]  obs_fault = 3'd0;
    integer     ref_count;
    integer     obs_count;
    reg  [31:0] sample_index;
    integer     starts;
    integer     mode_request_rises;
    integer     last_capture_end;
    integer     mode_request_time;
    integer     cycle;
    reg         mode_request_previous;

    always @(posedge clock) begin
        cycle = cycle + 1;
        ref_done <= 1'b0;
        obs_done <= 1'b0;
        sample_index <= sample_index + 32'd1;
        if (reset) begin
            ref_count = 0;
            obs_count = 0;
            ref_error <= 3'd0;
            obs_error <= 3'd0;
        end else if (capture_start) begin
            ref_count = ref_time;
            obs_count = obs_time;
            ref_start_index <= sample_index + 32'd1;
            obs_start_index <= sample_index + 32'd1 + capture_offset;
            starts = starts + 1;
            check(~(ref_done | obs_done), "no done pulse with the strobe");
        end else begin
            if (ref_count == 1) begin
                ref_done <= 1'b1;
                ref_error <= ref_fault;
                last_capture_end = cycle;
            end
            if (obs_count == 1) begin
                obs_done <= 1'b1;
                obs_error <= obs_fault;
                last_capture_end = cycle;
            end
            if (ref_count > 0) begin
                ref_count = ref_count - 1;
            end
            if (obs_count > 0) begin
                obs_count = obs_count - 1;
            end
        end
        mode_request_previous <= mode_request;
        if (mode_request != mode_request_previous) begin
            mode_request_rises = mode_request_rises + 1;
            mode_request_time = cycle;
        end
    end

    // Basis, array and back-substitution stand-ins. The basis releases the
    // bank, the array fills its slots in turn, and the solver takes array 0
    // first and each array's slots in the order filled.
    integer     release_time = 12;
    integer     fill_time = 8;
    integer     release_count [0:1];
    integer     fill_count [0:1];
    reg  [1:0]  request_previous;
    reg  [1:0]  fill_slot;
    reg  [1:0]  folding_slot;
    reg  [47:0] folding_record [0:1];
    reg  [47:0] slot_record [0:3];
    reg         solver_hold = 1'b0;
    reg  [1:0]  solve_slot;
    reg         solve_array;
    integer     beat_index;
    integer     a;
    wire [47:0] solve_record = slot_record[2 * solve_array + solve_slot[solve_array]];

    assign next_slot_free[0] = ~slot_full_0[fill_slot[0]];
    assign next_slot_free[1] = ~slot_full_1[fill_slot[1]];

    always @(posedge clock) begin
        bank_release <= 2'b00;
        request_previous <= fold_request;
        if (reset) begin
            fill_slot <= 2'b00;
            release_count[0] = 0;
            release_count[1] = 0;
            fill_count[0] = 0;
            fill_count[1] = 0;
            request_previous <= 2'b00;
            slot_full_0 <= 2'b00;
            slot_full_1 <= 2'b00;
            solve_slot <= 2'b00;
            solve_busy <= 1'b0;
            coefficient_valid <= 1'b0;
            coefficient_last <= 1'b0;
            beat_index = 0;
        end else begin
            for (a = 0; a < 2; a = a + 1) begin
                if (fold_request[a] & ~request_previous[a]) begin
                    release_count[a] = release_time;
                    folding_slot[a] <= fill_slot[a];
                    fill_slot[a] <= ~fill_slot[a];
                    folding_record[a] <= a ? fold_record_1 : fold_record_0;
                end else if (release_count[a] == 1) begin
                    bank_release[a] <= 1'b1;
                    fill_count[a] = fill_time;
                end
                if (release_count[a] > 0) begin
                    release_count[a] = release_count[a] - 1;
                end
                if (fill_count[a] == 1) begin
                    slot_record[2 * a + folding_slot[a]] <= folding_record[a];
                    if (a == 0) begin
                        slot_full_0[folding_slot[0]] <= 1'b1;
                    end else begin
                        slot_full_1[folding_slot[1]] <= 1'b1;
                    end
                end
                if (fill_count[a] > 0) begin
                    fill_count[a] = fill_count[a] - 1;
                end
            end

            if (~solve_busy & ~solver_hold) begin
                if (slot_full_0[solve_slot[0]]) begin
                    solve_busy <= 1'b1;
                    solve_array <= 1'b0;
                end else if (slot_full_1[solve_slot[1]]) begin
                    solve_busy <= 1'b1;
                    solve_array <= 1'b1;
                end
            end else if (solve_busy & ~coefficient_valid) begin
                coefficient_valid <= 1'b1;
                coefficient_last <= 1'b0;
                coefficient_data <= {8'h81, solve_record[47:40], 8'd0, solve_record[39:34], solve_array, solve_slot[solve_array], solve_record[31:0]};
                beat_index = 0;
            end else if (coefficient_valid & coefficient_ready) begin
                beat_index = beat_index + 1;
                if (coefficient_last) begin
                    coefficient_valid <= 1'b0;
                    coefficient_last <= 1'b0;
                    solve_busy <= 1'b0;
                    solve_slot[solve_array] <= ~solve_slot[solve_array];
                    if (solve_array) begin
                        slot_full_1[solve_slot[1]] <= 1'b0;
                    end else begin
                        slot_full_0[solve_slot[0]] <= 1'b0;
                    end
                end else begin
                    coefficient_data <= {beat_index[31:0], ~beat_index[31:0]};
                    coefficient_last <= (beat_index == 16);
                end
            end
        end
    end

    // Output monitor: packet lengths by type, AXI hold rule, reset behaviour
    reg  [63:0] beat_data [0:8191];
    integer     packet_start [0:1023];
    integer     packet_length [0:1023];
    integer     beats;
    integer     packets;
    integer     packets_base;
    integer     current_length;
    reg         held;
    reg  [63:0] held_data;
    reg         held_last;

    function integer expected_length(input [7:0] packet_type);
        begin
            case (packet_type)
                8'h81: expected_length = 17;
                8'h83: expected_length = 2;
                default: expected_length = 1;
            endcase
        end
    endfunction

    always @(posedge clock) begin
        if (reset) begin
            check(~m_axis_tvalid & ~s_axis_tready, "streams closed in reset");
            if (current_length != 0) begin
                packets = packets - 1;
                beats = packet_start[packets];
                current_length = 0;
            end
            held = 1'b0;
        end else begin
            if (held) begin
                check(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last, "m_axis held until taken");
            end
            held = m_axis_tvalid & ~m_axis_tready;
            held_data = m_axis_tdata;
            held_last = m_axis_tlast;
            if (m_axis_tvalid & m_axis_tready) begin
                beat_data[beats] = m_axis_tdata;
                if (current_length == 0) begin
                    packet_start[packets] = beats;
                    packets = packets + 1;
                end
                beats = beats + 1;
                current_length = current_length + 1;
                if (m_axis_tlast) begin
                    check(current_length == expected_length(beat_data[packet_start[packets - 1]][63:56]), "packet length matches its type");
                    packet_length[packets - 1] = current_length;
                    current_length = 0;
                end else begin
                    check(current_length < expected_length(beat_data[packet_start[packets - 1]][63:56]), "packet ends with tlast");
                end
            end
        end
    end

    // Input stream driver
    task send_beat(input [63:0] data, input last);
        begin
            @(negedge clock);
            s_axis_tdata = data;
            s_axis_tlast = last;
            s_axis_tvalid = 1'b1;
            @(posedge clock);
            while (!s_axis_tready) begin
                @(posedge clock);
            end
            #0.1;
            s_axis_tvalid = 1'b0;
        end
    endtask

    task send(input [7:0] opcode, input [7:0] tag, input [15:0] address, input [31:0] data);
        begin
            send_beat({opcode, tag, address, data}, 1'b1);
        end
    endtask

    // Packet reader, one cursor for each packet type
    integer cursor [0:255];

    task next_packet(input [7:0] packet_type, output [63:0] first, output [63:0] second, output found);
        integer wait_cycles;
        integer index;
        begin
            found = 1'b0;
            wait_cycles = 0;
            while (!found && wait_cycles < 20000) begin
                index = cursor[packet_type];
                while (!found && index < packets) begin
                    if (beat_data[packet_start[index]][63:56] == packet_type && (index < packets - 1 || current_length == 0)) begin
                        found = 1'b1;
                        first = beat_data[packet_start[index]];
                        second = beat_data[packet_start[index] + 1];
                    end
                    index = index + 1;
                end
                if (!found) begin
                    @(posedge clock);
                    wait_cycles = wait_cycles + 1;
                end
            end
            cursor[packet_type] = index;
        end
    endtask

    // Count packets of one type received so far
    function integer count_packets(input [7:0] packet_type);
        integer index;
        begin
            count_packets = 0;
            for (index = packets_base; index < packets; index = index + 1) begin
                if (beat_data[packet_start[index]][63:56] == packet_type) begin
                    count_packets = count_packets + 1;
                end
            end
        end
    endfunction

    task read_register(input [15:0] address, input [7:0] tag, output [31:0] value);
        reg [63:0] first;
        reg [63:0] second;
        reg        found;
        begin
            send(8'h02, tag, address, 32'd0);
            next_packet(8'h82, first, second, found);
            check(found && first[55:48] == tag && first[47:32] == address, "READ_RESPONSE carries tag and address");
            value = first[31:0];
        end
    endtask

    task write_register(input [15:0] address, input [31:0] value);
        begin
            send(8'h01, 8'h5A, address, value);
        end
    endtask

    task expect_error(input [7:0] tag, input [7:0] code, input [7:0] opcode, input [15:0] address, input [8*72-1:0] name);
        reg [63:0] first;
        reg [63:0] second;
        reg        found;
        begin
            next_packet(8'h84, first, second, found);
            check(found && first == {8'h84, tag, code, opcode, address, 16'd0}, name);
        end
    endtask

    task expect_status(input [7:0] sequence_number, input [2:0] code, input [3:0] branch, input [1:0] array, input mode_bit, output [63:0] second);
        reg [63:0] first;
        reg        found;
        begin
            next_packet(8'h83, first, second, found);
            check(found, "CAPTURE_STATUS arrives");
            check(first[55:48] == sequence_number, "status sequence number");
            check(first[47:40] == {5'd0, code}, "status code");
            check(first[39:36] == branch, "status branch");
            check(array[1] || first[33] == array[0], "status array");
            check(first[32] == mode_bit, "status mode");
            check(first[31:0] == 32'd0, "status low word zero");
            if (!found || first[55:48] != sequence_number || first[39:36] != branch || (!array[1] && first[33] != array[0]) || first[47:40] != {5'd0, code}) begin
                $display("  status %h, expected sequence %0d branch %0d array %0d code %0d", first, sequence_number, branch, array, code);
            end
        end
    endtask

    task expect_coefficients(input [7:0] sequence_number, input [3:0] branch, input array, input [31:0] start);
        reg [63:0] first;
        reg [63:0] second;
        reg        found;
        begin
            next_packet(8'h81, first, second, found);
            check(found && first[55:48] == sequence_number && first[39:36] == branch && first[33] == array && first[31:0] == start, "COEFFICIENTS carry the fold record");
            check(second == {32'd1, ~32'd1}, "coefficient beats intact");
        end
    endtask

    task apply_reset;
        integer index;
        begin
            @(negedge clock);
            reset = 1'b1;
            repeat (8) @(posedge clock);
            for (index = 0; index < 256; index = index + 1) begin
                cursor[index] = packets;
            end
            packets_base = packets;
            starts = 0;
            @(negedge clock);
            reset = 1'b0;
        end
    endtask

    // Bring the decoder out of resync
    task open_stream;
        reg [63:0] first;
        reg [63:0] second;
        reg        found;
        begin
            next_packet(8'h80, first, second, found);
            check(found && first == {8'h80, 24'd0, 32'h44504431}, "RESET_NOTICE after reset");
            send(8'h00, 8'h00, 16'h0000, 32'd0);
        end
    endtask

    task idle(input integer cycles);
        begin
            repeat (cycles) @(posedge clock);
        end
    endtask

    reg  [31:0] value;
    reg  [31:0] first_start;
    reg  [63:0] first;
    reg  [63:0] second;
    reg         found;
    integer     errors_before;
    integer     responses_before;
    integer     index;
    integer     seed;
    integer     start_count;
    integer     end_time;

    initial begin
        beats = 0;
        packets = 0;
        packets_base = 0;
        current_length = 0;
        starts = 0;
        cycle = 0;
        mode_request_rises = 0;
        held = 1'b0;
        sample_index = 32'd0;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (index = 0; index < 256; index = index + 1) begin
            cursor[index] = 0;
        end

        // Reset notice and resync
        $display("control_tb: reset notice and resync");
        apply_reset;
        #0.1;
        check(s_axis_tready, "ready in the first cycle after reset");
        s_axis_tdata = {8'h02, 8'h11, 16'h0000, 32'd0};
        s_axis_tlast = 1'b0;
        s_axis_tvalid = 1'b1;
        @(posedge clock);
        #0.1;
        s_axis_tvalid = 1'b0;
        next_packet(8'h80, first, second, found);
        check(found && first == {8'h80, 24'd0, 32'h44504431}, "RESET_NOTICE first");
        check(packets == 1, "RESET_NOTICE is the first packet");
        send_beat({8'h02, 8'h12, 16'h0000, 32'd0}, 1'b1);
        send(8'h00, 8'h13, 16'h0000, 32'd0);
        read_register(16'h0000, 8'h14, value);
        check(value == 32'h44504431, "ID reads back");
        check(count_packets(8'h82) == 1 && count_packets(8'h84) == 0, "cut packet discarded without answer");

        // Reset values
        $display("control_tb: register reset values");
        read_register(16'h0001, 8'h21, value);
        check(value == 32'd0, "MODE resets to 0");
        read_register(16'h0002, 8'h22, value);
        check(value == 32'd3, "CAPTURE_LENGTH resets to 3");
        read_register(16'h0003, 8'h23, value);
        check(value == 32'd256, "SETTLE resets to 256");
        read_register(16'h0004, 8'h24, value);
        check(value == 32'd0, "OBS_OFFSET resets to 0");
        read_register(16'h0005, 8'h25, value);
        check(value == 32'd64, "DIAG_LOAD resets to 64");
        read_register(16'h0006, 8'h26, value);
        check(value == 32'd0, "STATUS idle after reset");

        // Writes, ranges and errors
        $display("control_tb: writes and errors");
        write_register(16'h0002, 32'hFFFF_FFF5);
        read_register(16'h0002, 8'h31, value);
        check(value == 32'd1, "CAPTURE_LENGTH keeps its own bits");
        write_register(16'h0003, 32'd8000);
        read_register(16'h0003, 8'h32, value);
        check(value == 32'd8000, "SETTLE takes 8000");
        send(8'h01, 8'h33, 16'h0003, 32'd8001);
        expect_error(8'h33, 8'd4, 8'h01, 16'h0003, "SETTLE 8001 out of range");
        read_register(16'h0003, 8'h34, value);
        check(value == 32'd8000, "SETTLE unchanged after a range error");
        write_register(16'h0003, 32'h0001_0010);
        read_register(16'h0003, 8'h35, value);
        check(value == 32'd16, "SETTLE ignores undefined bits");
        send(8'h01, 8'h36, 16'h0005, 32'd0);
        expect_error(8'h36, 8'd4, 8'h01, 16'h0005, "DIAG_LOAD 0 out of range");
        write_register(16'h0005, 32'd131071);
        read_register(16'h0005, 8'h37, value);
        check(value == 32'd131071, "DIAG_LOAD takes 131071");
        send(8'h01, 8'h38, 16'h0000, 32'd1);
        expect_error(8'h38, 8'd3, 8'h01, 16'h0000, "write to ID refused");
        send(8'h01, 8'h39, 16'h0006, 32'd1);
        expect_error(8'h39, 8'd3, 8'h01, 16'h0006, "write to STATUS refused");
        send(8'h02, 8'h3A, 16'h0007, 32'd0);
        expect_error(8'h3A, 8'd3, 8'h02, 16'h0007, "read of a missing address");
        send(8'h01, 8'h3B, 16'h8001, 32'd0);
        expect_error(8'h3B, 8'd3, 8'h01, 16'h8001, "write to a missing address");
        send(8'hC3, 8'h3C, 16'h0002, 32'd0);
        expect_error(8'h3C, 8'd2, 8'hC3, 16'h0002, "unknown opcode");
        responses_before = count_packets(8'h82);
        errors_before = count_packets(8'h84);
        send_beat({8'h01, 8'h3D, 16'h0003, 32'd100}, 1'b0);
        send_beat({8'h02, 8'h3E, 16'h0003, 32'd0}, 1'b0);
        send_beat({8'h01, 8'h3F, 16'h0003, 32'd200}, 1'b1);
        expect_error(8'h3D, 8'd1, 8'h01, 16'h0003, "malformed packet");
        read_register(16'h0003, 8'h40, value);
        check(value == 32'd16, "malformed packet has no effect");
        check(count_packets(8'h84) == errors_before + 1 && count_packets(8'h82) == responses_before + 1, "one ERROR for a malformed packet");
        write_register(16'h0004, 32'hDEAD_BEEF);
        read_register(16'h0004, 8'h41, value);
        check(value == 32'hDEAD_BEEF, "OBS_OFFSET reads back");
        read_register(16'h0006, 8'h42, value);
        check(value == 32'd4, "OBS_OFFSET valid after a write");

        // Observation reset clears the valid bit
        $display("control_tb: observation reset");
        @(negedge clock);
        orx_reset = 1'b1;
        idle(16);
        @(negedge clock);
        orx_reset = 1'b0;
        read_register(16'h0006, 8'h43, value);
        check(value[2] == 1'b0, "orx reset clears OBS_OFFSET valid");
        write_register(16'h0004, 32'd7);
        read_register(16'h0006, 8'h44, value);
        check(value[2] == 1'b1, "OBS_OFFSET valid again after a write");

        // Back-pressure on the output stream
        $display("control_tb: back-pressure");
        m_axis_tready = 1'b0;
        responses_before = count_packets(8'h82);
        fork
            begin
                for (index = 0; index < 6; index = index + 1) begin
                    send(8'h02, 8'h50 + index[7:0], 16'h0003, 32'd0);
                end
            end
            begin
                idle(60);
                check(~s_axis_tready, "s_axis_tready falls while reads wait");
                check(count_packets(8'h82) == responses_before, "nothing sent while stalled");
                @(negedge clock);
                m_axis_tready = 1'b1;
            end
        join
        for (index = 0; index < 6; index = index + 1) begin
            next_packet(8'h82, first, second, found);
            check(found && first[55:48] == 8'h50 + index[7:0] && first[31:0] == 32'd16, "stalled reads answered in order");
            if (!found || first[55:48] != 8'h50 + index[7:0]) $display("  got %h found %0d index %0d", first, found, index);
        end

        // Scheduler: pending branches wait for OBS_OFFSET
        $display("control_tb: refresh and array choice");
        apply_reset;
        open_stream;
        write_register(16'h0003, 32'd10);
        send(8'h03, 8'h60, 16'h0000, 32'h0000_0005);
        idle(100);
        check(starts == 0, "no capture while OBS_OFFSET is invalid");
        read_register(16'h0006, 8'h61, value);
        check(value == 32'h0005_0000, "STATUS shows the pending mask");
        write_register(16'h0004, 32'h100);
        expect_status(8'd0, 3'd0, 4'd0, 1'b0, 1'b0, second);
        check(second[31:0] == second[63:32] + 32'h100, "observation start follows OBS_OFFSET");
        first_start = second[63:32];
        expect_status(8'd1, 3'd0, 4'd2, 1'b1, 1'b0, second);
        expect_coefficients(8'd0, 4'd0, 1'b0, first_start);
        expect_coefficients(8'd1, 4'd2, 1'b1, second[63:32]);
        idle(100);
        read_register(16'h0006, 8'h62, value);
        check(value == 32'd4, "STATUS idle after the refresh");
        send(8'h03, 8'h63, 16'h0000, 32'h0000_8000);
        expect_status(8'd2, 3'd0, 4'd15, 1'b0, 1'b0, second);

        // Merge rule and a refresh during settle
        $display("control_tb: merge rule");
        apply_reset;
        open_stream;
        write_register(16'h0003, 32'd300);
        send(8'h03, 8'h70, 16'h0000, 32'h0000_0008);
        send(8'h03, 8'h71, 16'h0000, 32'h0000_0018);
        idle(20);
        write_register(16'h0004, 32'h0);
        idle(100);
        check(settling, "branch settles");
        send(8'h03, 8'h72, 16'h0000, 32'h0000_0008);
        expect_status(8'd0, 3'd0, 4'd3, 1'b0, 1'b0, second);
        expect_status(8'd1, 3'd0, 4'd3, 1'b1, 1'b0, second);
        expect_status(8'd2, 3'd0, 4'd4, 1'b0, 1'b0, second);
        idle(1500);
        check(starts == 3 && count_packets(8'h83) == 3, "merged branch captured once, renewed branch again");

        // Array choice while the solver waits
        $display("control_tb: slots and arrays");
        apply_reset;
        open_stream;
        solver_hold = 1'b1;
        write_register(16'h0003, 32'd5);
        write_register(16'h0004, 32'h0);
        send(8'h03, 8'h80, 16'h0000, 32'h0000_003F);
        expect_status(8'd0, 3'd0, 4'd0, 1'b0, 1'b0, second);
        first_start = second[63:32];
        expect_status(8'd1, 3'd0, 4'd1, 1'b1, 1'b0, second);
        expect_status(8'd2, 3'd0, 4'd2, 1'b0, 1'b0, second);
        expect_status(8'd3, 3'd0, 4'd3, 1'b1, 1'b0, second);
        idle(400);
        check(starts == 4, "no capture while every next slot is full");
        read_register(16'h0006, 8'h81, value);
        check(value == 32'h0030_0064, "STATUS shows both arrays held and branches 4 and 5 pending");
        solver_hold = 1'b0;
        expect_coefficients(8'd0, 4'd0, 1'b0, first_start);
        expect_status(8'd4, 3'd0, 4'd4, 2'd2, 1'b0, second);
        expect_status(8'd5, 3'd0, 4'd5, 2'd2, 1'b0, second);
        for (index = 0; index < 5; index = index + 1) begin
            next_packet(8'h81, first, second, found);
            check(found, "every capture solved");
        end

        // Failed captures free their bank at once
        $display("control_tb: failed captures");
        apply_reset;
        open_stream;
        write_register(16'h0003, 32'd5);
        write_register(16'h0004, 32'h0);
        ref_fault = 3'd1;
        send(8'h03, 8'h90, 16'h0000, 32'h0000_0001);
        expect_status(8'd0, 3'd1, 4'd0, 1'b0, 1'b0, second);
        ref_fault = 3'd0;
        obs_fault = 3'd4;
        send(8'h03, 8'h91, 16'h0000, 32'h0000_0002);
        expect_status(8'd1, 3'd4, 4'd1, 1'b0, 1'b0, second);
        ref_fault = 3'd1;
        obs_fault = 3'd3;
        send(8'h03, 8'h92, 16'h0000, 32'h0000_0004);
        expect_status(8'd2, 3'd1, 4'd2, 1'b0, 1'b0, second);
        ref_fault = 3'd0;
        obs_fault = 3'd0;
        send(8'h03, 8'h93, 16'h0000, 32'h0000_0008);
        expect_status(8'd3, 3'd0, 4'd3, 1'b0, 1'b0, second);
        expect_coefficients(8'd3, 4'd3, 1'b0, second[63:32]);
        check(count_packets(8'h81) == 1, "no coefficients for failed captures");

        // Mode change waits for a settling capture
        $display("control_tb: mode change");
        apply_reset;
        open_stream;
        write_register(16'h0003, 32'd200);
        write_register(16'h0004, 32'h0);
        send(8'h03, 8'hA0, 16'h0000, 32'h0000_0001);
        idle(30);
        check(settling, "capture settles when MODE is written");
        mode_request_rises = 0;
        write_register(16'h0001, 32'd1);
        read_register(16'h0006, 8'hA5, value);
        check(value[1] == 1'b1 && value[3] == 1'b1, "recorded mode change shows while the capture settles");
        expect_status(8'd0, 3'd0, 4'd0, 1'b0, 1'b0, second);
        idle(5);
        check(mode_request_rises == 1 && mode_request_time > last_capture_end, "clock request follows the capture");
        read_register(16'h0006, 8'hA1, value);
        check(value[1] == 1'b1, "mode change in progress");
        send(8'h03, 8'hA2, 16'h0000, 32'h0000_0002);
        idle(300);
        read_register(16'h0006, 8'hA3, value);
        check(value[2:0] == 3'b001, "F2 active and OBS_OFFSET invalid after the change");
        check(value[31:16] == 16'h0002 && starts == 1, "branch waits for OBS_OFFSET");
        write_register(16'h0004, 32'h0);
        expect_status(8'd1, 3'd0, 4'd1, 1'b0, 1'b1, second);
        write_register(16'h0001, 32'd0);
        idle(300);
        read_register(16'h0006, 8'hA4, value);
        check(value[2:0] == 3'b000, "back in F1, OBS_OFFSET invalid");

        // Settings are latched at the strobe
        $display("control_tb: settings latched at the strobe");
        apply_reset;
        open_stream;
        write_register(16'h0003, 32'd5);
        write_register(16'h0004, 32'h10);
        send(8'h03, 8'hB8, 16'h0000, 32'h0000_0001);
        wait (sampling);
        write_register(16'h0002, 32'd1);
        write_register(16'h0004, 32'h20);
        check(sampling, "settings written while sampling");
        expect_status(8'd0, 3'd0, 4'd0, 1'b0, 1'b0, second);
        check(second[31:0] == second[63:32] + 32'h10, "running capture keeps its OBS_OFFSET");
        check(beat_data[packet_start[cursor[8'h83] - 1]][35:34] == 2'd3, "running capture keeps its length");
        send(8'h03, 8'hB9, 16'h0000, 32'h0000_0002);
        expect_status(8'd1, 3'd0, 4'd1, 2'd2, 1'b0, second);
        check(second[31:0] == second[63:32] + 32'h20, "next capture takes the new OBS_OFFSET");
        check(beat_data[packet_start[cursor[8'h83] - 1]][35:34] == 2'd1, "next capture takes the new length");

        // Priority at a packet boundary
        $display("control_tb: priority");
        apply_reset;
        open_stream;
        write_register(16'h0003, 32'd5);
        write_register(16'h0004, 32'h0);
        send(8'h03, 8'hD0, 16'h0000, 32'h0000_0001);
        @(negedge clock);
        m_axis_tready = 1'b0;
        send(8'h02, 8'hD1, 16'h0000, 32'd0);
        send(8'h02, 8'hD2, 16'h0000, 32'd0);
        wait (coefficient_valid);
        send(8'h02, 8'hD3, 16'h0000, 32'd0);
        idle(10);
        @(negedge clock);
        m_axis_tready = 1'b1;
        idle(60);
        check(packets - packets_base == 6 && current_length == 0, "six whole packets after the stall");
        check(beat_data[packet_start[packets_base + 1]][63:48] == 16'h82D1, "first stalled read first");
        check(beat_data[packet_start[packets_base + 2]][63:48] == 16'h82D2, "second stalled read next");
        check(beat_data[packet_start[packets_base + 3]][63:48] == 16'h82D3, "READ_RESPONSE before CAPTURE_STATUS");
        check(beat_data[packet_start[packets_base + 4]][63:56] == 8'h83, "CAPTURE_STATUS before COEFFICIENTS");
        check(beat_data[packet_start[packets_base + 5]][63:56] == 8'h81, "COEFFICIENTS last");

        // Core reset in the middle of both streams
        $display("control_tb: reset in mid-packet");
        apply_reset;
        open_stream;
        write_register(16'h0003, 32'd0);
        write_register(16'h0004, 32'h0);
        send(8'h03, 8'hB0, 16'h0000, 32'h0000_0001);
        wait (coefficient_valid);
        idle(5);
        send_beat({8'h01, 8'hB1, 16'h0003, 32'd77}, 1'b0);
        check(current_length > 0, "reset falls inside a coefficient packet");
        @(negedge clock);
        reset = 1'b1;
        idle(8);
        packets_base = packets;
        @(negedge clock);
        reset = 1'b0;
        check(~pending[0] && ~coefficient_valid && ~sampling, "reset clears the work");
        send_beat({8'h02, 8'hB2, 16'h0003, 32'd0}, 1'b1);
        send(8'h02, 8'hB3, 16'h0003, 32'd0);
        idle(10);
        check(packets - packets_base == 2, "cut input packet discarded");
        check(beat_data[packet_start[packets_base]] == {8'h80, 24'd0, 32'h44504431}, "RESET_NOTICE first after the cut packet");
        check(beat_data[packet_start[packets_base + 1]] == {8'h82, 8'hB3, 16'h0003, 32'd256}, "first whole command answered");

        // Random back-pressure over a full refresh
        $display("control_tb: random back-pressure");
        apply_reset;
        open_stream;
        write_register(16'h0003, 32'd3);
        write_register(16'h0004, 32'h0);
        fork
            begin
                send(8'h03, 8'hC0, 16'h0000, 32'h0000_FFFF);
                for (index = 0; index < 20; index = index + 1) begin
                    send(8'h02, 8'hC1, 16'h0006, 32'd0);
                end
            end
            begin
                repeat (6000) begin
                    @(negedge clock);
                    m_axis_tready = ($urandom_range(3, 0) != 0);
                end
                @(negedge clock);
                m_axis_tready = 1'b1;
            end
        join
        idle(2000);
        check(count_packets(8'h83) == 16, "sixteen status packets under back-pressure");
        check(count_packets(8'h82) == 20, "every read answered under back-pressure");
        start_count = 0;
        for (index = 0; index < 16; index = index + 1) begin
            next_packet(8'h81, first, second, found);
            if (found) begin
                start_count = start_count + 1;
            end
        end
        check(start_count == 16, "sixteen coefficient packets under back-pressure");

        $display("control_tb: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("PASS control");
        end else begin
            $display("FAIL control");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("FAIL control watchdog");
        $finish;
    end

endmodule
