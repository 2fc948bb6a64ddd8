// Back-substitution testbench

`timescale 1ns / 1ps

module tb_dpd_back_substitution;

    localparam MAX_SLOTS = 32;
    localparam TIMEOUT = 1000000;

    reg clock = 1'b0;
    reg reset = 1'b1;

    always #0.5 clock = ~clock;

    // Device under test
    reg  [1:0]  slot_full_0 = 2'b00;
    reg  [1:0]  slot_full_1 = 2'b00;
    reg  [95:0] slot_record_0 = 96'd0;
    reg  [95:0] slot_record_1 = 96'd0;
    wire [1:0]  slot_release_0;
    wire [1:0]  slot_release_1;
    wire [1:0]  bs_read_valid;
    reg  [1:0]  bs_read_ready = 2'b00;
    wire        bs_read_slot;
    wire [3:0]  bs_read_row;
    wire [4:0]  bs_read_column;
    reg  [1:0]  bs_data_valid = 2'b00;
    reg  [35:0] bs_data_0;
    reg  [35:0] bs_data_1;
    wire        coefficient_valid;
    reg         coefficient_ready = 1'b0;
    wire [63:0] coefficient_data;
    wire        coefficient_last;
    wire        busy;

    dpd_back_substitution dut (
        .clock             (clock),
        .reset             (reset),
        .test_enable       (1'b0),
        .slot_full_0       (slot_full_0),
        .slot_full_1       (slot_full_1),
        .slot_record_0     (slot_record_0),
        .slot_record_1     (slot_record_1),
        .slot_release_0    (slot_release_0),
        .slot_release_1    (slot_release_1),
        .bs_read_valid     (bs_read_valid),
        .bs_read_ready     (bs_read_ready),
        .bs_read_slot      (bs_read_slot),
        .bs_read_row       (bs_read_row),
        .bs_read_column    (bs_read_column),
        .bs_data_valid     (bs_data_valid),
        .bs_data_0         (bs_data_0),
        .bs_data_1         (bs_data_1),
        .coefficient_valid (coefficient_valid),
        .coefficient_ready (coefficient_ready),
        .coefficient_data  (coefficient_data),
        .coefficient_last  (coefficient_last),
        .busy              (busy)
    );

    // Vectors
    reg [35:0] slot_image [0:MAX_SLOTS * 512 - 1];
    reg [55:0] records [0:MAX_SLOTS - 1];
    reg [63:0] expected_beats [0:MAX_SLOTS * 17 - 1];
    reg [31:0] counts [0:0];

    integer slot_count;
    integer seed;
    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    reg     start_fills = 1'b0;

    always @(negedge clock) begin
        cycle = cycle + 1;
    end

    // Factor storage of the two arrays, word (array, slot, i, j)
    reg [35:0] factor [0:2047];
    integer    filled_vector [0:3];
    integer    packets_done [0:1];
    reg        packet_sent [0:3];

    task automatic fill_slot(input integer array, input integer slot, input integer vector);
        integer word;
        begin
            for (word = 0; word < 512; word = word + 1) begin
                factor[(array * 2 + slot) * 512 + word] = slot_image[vector * 512 + word];
            end
            filled_vector[array * 2 + slot] = vector;
            packet_sent[array * 2 + slot] = 1'b0;
        end
    endtask

    task automatic poison_slot(input integer array, input integer slot);
        integer word;
        begin
            for (word = 0; word < 512; word = word + 1) begin
                factor[(array * 2 + slot) * 512 + word] = {36{1'bx}};
            end
        end
    endtask

    // Arrays fill their slots in turn, and both hold two full slots at the start
    genvar a;
    generate
        for (a = 0; a < 2; a = a + 1) begin : g_array
            integer vector;
            integer fill;
            integer slot;
            integer wait_cycles;
            wire [1:0] full = (a == 0) ? slot_full_0 : slot_full_1;
            wire [1:0] release_pulse = (a == 0) ? slot_release_0 : slot_release_1;

            initial begin
                fill = 0;
                wait (start_fills);
                for (vector = 0; vector < slot_count; vector = vector + 1) begin
                    if (records[vector][52] == a) begin
                        slot = fill % 2;
                        while (full[slot] !== 1'b0) begin
                            @(posedge clock);
                        end
                        if (fill >= 2) begin
                            wait_cycles = {$random(seed)} % 3000;
                            repeat (wait_cycles) @(posedge clock);
                        end
                        @(posedge clock);
                        fill_slot(a, slot, vector);
                        if (a == 0) begin
                            slot_record_0[48 * slot +: 48] <= records[vector][47:0];
                            slot_full_0[slot] <= 1'b1;
                        end else begin
                            slot_record_1[48 * slot +: 48] <= records[vector][47:0];
                            slot_full_1[slot] <= 1'b1;
                        end
                        fill = fill + 1;
                    end
                end
            end

            // Clear a slot one cycle after its release
            integer released;

            always @(posedge clock) begin
                for (released = 0; released < 2; released = released + 1) begin
                    if (!reset && release_pulse[released] === 1'b1) begin
                        if (full[released] !== 1'b1 || !packet_sent[a * 2 + released]) begin
                            $display("FAIL cycle %0d: release of array %0d slot %0d before its packet", cycle, a, released);
                            failed = failed + 1;
                        end else begin
                            passed = passed + 1;
                        end
                        if (a == 0) begin
                            slot_full_0[released] <= 1'b0;
                        end else begin
                            slot_full_1[released] <= 1'b0;
                        end
                        poison_slot(a, released);
                    end
                end
            end
        end
    endgenerate

    // Read ports: random ready, in-order answers after a random latency
    reg [10:0] queue_address [0:1][0:63];
    integer    queue_due [0:1][0:63];
    integer    queue_head [0:1];
    integer    queue_tail [0:1];
    integer    last_due [0:1];

    generate
        for (a = 0; a < 2; a = a + 1) begin : g_port
            wire [1:0] full = (a == 0) ? slot_full_0 : slot_full_1;
            reg        held;
            reg [9:0]  held_request;
            integer    due;

            initial begin
                queue_head[a] = 0;
                queue_tail[a] = 0;
                last_due[a] = 0;
                held = 1'b0;
            end

            always @(posedge clock) begin
                if (!reset) begin
                    if (held && (bs_read_valid[a] !== 1'b1
                                 || {bs_read_slot, bs_read_row, bs_read_column} !== held_request)) begin
                        $display("FAIL cycle %0d: array %0d read request changed before it was taken", cycle, a);
                        failed = failed + 1;
                    end
                    held = bs_read_valid[a] && !bs_read_ready[a];
                    held_request = {bs_read_slot, bs_read_row, bs_read_column};

                    if (bs_read_valid[a] === 1'b1 && bs_read_ready[a] === 1'b1) begin
                        if (full[bs_read_slot] !== 1'b1 || bs_read_column > 16 || bs_read_column < bs_read_row) begin
                            $display("FAIL cycle %0d: array %0d read of slot %0d (%0d,%0d)", cycle, a,
                                     bs_read_slot, bs_read_row, bs_read_column);
                            failed = failed + 1;
                        end
                        due = cycle + 1 + ({$random(seed)} % 12);
                        if (due <= last_due[a]) begin
                            due = last_due[a] + 1;
                        end
                        last_due[a] = due;
                        queue_address[a][queue_tail[a] % 64] = {a[0], bs_read_slot, bs_read_row, bs_read_column};
                        queue_due[a][queue_tail[a] % 64] = due;
                        queue_tail[a] = queue_tail[a] + 1;
                    end

                    bs_read_ready[a] <= ({$random(seed)} % 10) < 7;

                    if (queue_head[a] != queue_tail[a] && queue_due[a][queue_head[a] % 64] <= cycle) begin
                        bs_data_valid[a] <= 1'b1;
                        if (a == 0) begin
                            bs_data_0 <= factor[queue_address[a][queue_head[a] % 64]];
                        end else begin
                            bs_data_1 <= factor[queue_address[a][queue_head[a] % 64]];
                        end
                        queue_head[a] = queue_head[a] + 1;
                    end else begin
                        bs_data_valid[a] <= 1'b0;
                        if (a == 0) begin
                            bs_data_0 <= {36{1'bx}};
                        end else begin
                            bs_data_1 <= {36{1'bx}};
                        end
                    end
                end
            end
        end
    endgenerate

    // Output back-pressure: runs of always ready, random ready and long stalls
    integer ready_mode = 0;
    integer ready_left = 0;

    always @(posedge clock) begin
        if (ready_left == 0) begin
            ready_mode = {$random(seed)} % 3;
            ready_left = (ready_mode == 2) ? 200 + {$random(seed)} % 2000 : 50 + {$random(seed)} % 500;
        end
        ready_left = ready_left - 1;
        case (ready_mode)
            0: coefficient_ready <= 1'b1;
            1: coefficient_ready <= ({$random(seed)} % 2) == 1;
            default: coefficient_ready <= 1'b0;
        endcase
    end

    // Array 0 goes first whenever its next slot is full
    always @(posedge clock) begin
        if (!reset && dut.select === 1'b1 && dut.select_array === 1'b1
            && slot_full_0[packets_done[0] % 2] === 1'b1) begin
            $display("FAIL cycle %0d: array 1 chosen while array 0 has a full slot", cycle);
            failed = failed + 1;
        end
    end

    // Check every packet against the model, in fill order for each array
    integer beat = 0;
    integer packet_errors = 0;
    integer packet_array;
    integer packet_slot;
    integer packet_vector;
    integer packets = 0;
    integer solve_start = 0;
    reg     output_held = 1'b0;
    reg [64:0] held_output;
    reg [63:0] expected;

    always @(posedge clock) begin
        if (!reset && dut.select === 1'b1) begin
            solve_start = cycle;
        end
    end

    always @(posedge clock) begin
        if (!reset) begin
            if (output_held && (coefficient_valid !== 1'b1 || {coefficient_last, coefficient_data} !== held_output)) begin
                $display("FAIL cycle %0d: coefficient beat changed before it was taken", cycle);
                failed = failed + 1;
            end
            output_held = coefficient_valid && !coefficient_ready;
            held_output = {coefficient_last, coefficient_data};

            if (coefficient_valid === 1'b1 && coefficient_ready === 1'b1) begin
                if (beat == 0) begin
                    packet_array = coefficient_data[33];
                    packet_slot = coefficient_data[32];
                    packet_vector = filled_vector[packet_array * 2 + packet_slot];
                    packet_errors = 0;
                    if (packet_slot != packets_done[packet_array] % 2) begin
                        $display("FAIL cycle %0d: array %0d slot %0d solved out of order", cycle, packet_array, packet_slot);
                        packet_errors = packet_errors + 1;
                    end
                end
                expected = expected_beats[packet_vector * 17 + beat];
                if (coefficient_data !== expected || coefficient_last !== (beat == 16)) begin
                    if (packet_errors < 4) begin
                        $display("FAIL cycle %0d: slot %0d beat %0d is %h last %b, expected %h",
                                 cycle, packet_vector, beat, coefficient_data, coefficient_last, expected);
                    end
                    packet_errors = packet_errors + 1;
                end
                if (beat == 16) begin
                    if (packet_errors == 0) begin
                        passed = passed + 1;
                    end else begin
                        failed = failed + 1;
                    end
                    $display("cycle %0d: packet of slot %0d (array %0d slot %0d), %0d cycles from selection, %0d errors",
                             cycle, packet_vector, packet_array, packet_slot, cycle - solve_start, packet_errors);
                    packet_sent[packet_array * 2 + packet_slot] = 1'b1;
                    packets_done[packet_array] = packets_done[packet_array] + 1;
                    packets = packets + 1;
                    beat = 0;
                end else begin
                    beat = beat + 1;
                end
            end
        end
    end

    // Count gated clock edges to see the gate close when idle
    integer gated_edges = 0;
    integer idle_edges;

    always @(posedge dut.gated_clock) begin
        gated_edges = gated_edges + 1;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $readmemh("counts.hex", counts);
        slot_count = counts[0];
        $readmemh("slots.hex", slot_image, 0, slot_count * 512 - 1);
        $readmemh("records.hex", records, 0, slot_count - 1);
        $readmemh("expect.hex", expected_beats, 0, slot_count * 17 - 1);
        packets_done[0] = 0;
        packets_done[1] = 0;
        $display("%0d slots", slot_count);

        repeat (8) @(posedge clock);
        reset <= 1'b0;

        // Check the control outputs are known after reset
        @(posedge clock);
        if (^{slot_release_0, slot_release_1, bs_read_valid, coefficient_valid, coefficient_last, busy} === 1'bx) begin
            $display("FAIL: control outputs unknown after reset");
            failed = failed + 1;
        end else begin
            passed = passed + 1;
        end

        // Check the gate stays closed before the first slot
        repeat (4) @(posedge clock);
        idle_edges = gated_edges;
        repeat (4) @(posedge clock);
        if (gated_edges != idle_edges) begin
            $display("FAIL: clock runs while idle after reset");
            failed = failed + 1;
        end
        start_fills = 1'b1;

        fork
            begin
                wait (packets >= slot_count);
                repeat (100) @(posedge clock);
            end
            begin
                repeat (TIMEOUT) @(posedge clock);
                $display("FAIL: timeout after %0d packets", packets);
                failed = failed + 1;
            end
        join_any

        if (coefficient_valid !== 1'b0 || bs_read_valid !== 2'b00 || slot_full_0 !== 2'b00 || slot_full_1 !== 2'b00) begin
            $display("FAIL: still active after the last packet");
            failed = failed + 1;
        end
        idle_edges = gated_edges;
        repeat (50) @(posedge clock);
        if (gated_edges != idle_edges) begin
            $display("FAIL: clock runs while idle, %0d edges", gated_edges - idle_edges);
            failed = failed + 1;
        end else begin
            $display("clock gate closed when idle");
            passed = passed + 1;
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
