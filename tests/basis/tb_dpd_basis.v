// Basis generator testbench

`timescale 1ns / 1ps

module tb_dpd_basis;

    localparam MAX_FOLDS = 16;
    localparam MAX_ELEMENTS = 16 * 17 * 510;
    localparam TIMEOUT = 2000000;

    reg clock = 1'b0;
    reg reset = 1'b1;

    always #0.5 clock = ~clock;

    // Device under test
    reg  [1:0]   fold_request = 2'b00;
    reg  [47:0]  fold_record_0 = 48'd0;
    reg  [47:0]  fold_record_1 = 48'd0;
    wire [1:0]   bank_release;
    reg  [16:0]  diag_load = 17'd64;
    wire         ref_read_enable;
    wire         ref_read_bank;
    wire [7:0]   ref_read_address;
    reg  [127:0] ref_read_data;
    wire         obs_read_enable;
    wire         obs_read_bank;
    wire [7:0]   obs_read_address;
    reg  [63:0]  obs_read_data;
    wire [1:0]   row_valid;
    reg  [1:0]   row_ready = 2'b00;
    wire [35:0]  row_data_0;
    wire [35:0]  row_data_1;
    wire [1:0]   row_last;
    wire [1:0]   fold_last;
    wire [47:0]  row_fold_record_0;
    wire [47:0]  row_fold_record_1;
    wire [16:0]  row_diag_load_0;
    wire [16:0]  row_diag_load_1;

    dpd_basis dut (
        .clock             (clock),
        .reset             (reset),
        .test_enable       (1'b0),
        .fold_request      (fold_request),
        .fold_record_0     (fold_record_0),
        .fold_record_1     (fold_record_1),
        .bank_release      (bank_release),
        .diag_load         (diag_load),
        .ref_read_enable   (ref_read_enable),
        .ref_read_bank     (ref_read_bank),
        .ref_read_address  (ref_read_address),
        .ref_read_data     (ref_read_data),
        .obs_read_enable   (obs_read_enable),
        .obs_read_bank     (obs_read_bank),
        .obs_read_address  (obs_read_address),
        .obs_read_data     (obs_read_data),
        .row_valid         (row_valid),
        .row_ready         (row_ready),
        .row_data_0        (row_data_0),
        .row_data_1        (row_data_1),
        .row_last          (row_last),
        .fold_last         (fold_last),
        .row_fold_record_0 (row_fold_record_0),
        .row_fold_record_1 (row_fold_record_1),
        .row_diag_load_0   (row_diag_load_0),
        .row_diag_load_1   (row_diag_load_1)
    );

    // Vectors
    reg [127:0] ref_image [0:MAX_FOLDS * 256 - 1];
    reg [63:0]  obs_image [0:MAX_FOLDS * 256 - 1];
    reg [95:0]  fold_info [0:MAX_FOLDS - 1];
    reg [39:0]  expect_0 [0:MAX_ELEMENTS - 1];
    reg [39:0]  expect_1 [0:MAX_ELEMENTS - 1];
    reg [31:0]  counts [0:2];

    integer fold_count;
    integer element_count [0:1];
    integer seed;
    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    reg     start_requests = 1'b0;

    // Capture banks, data only in the cycle after a read
    reg [127:0] ref_bank [0:511];
    reg [63:0]  obs_bank [0:511];

    always @(posedge clock) begin
        if (ref_read_enable) begin
            ref_read_data <= ref_bank[{ref_read_bank, ref_read_address}];
        end else begin
            ref_read_data <= {128{1'bx}};
        end
        if (obs_read_enable) begin
            obs_read_data <= obs_bank[{obs_read_bank, obs_read_address}];
        end else begin
            obs_read_data <= {64{1'bx}};
        end
    end

    task automatic load_bank(input integer bank, input integer fold);
        integer word;
        begin
            for (word = 0; word < 256; word = word + 1) begin
                ref_bank[bank * 256 + word] = ref_image[fold * 256 + word];
                obs_bank[bank * 256 + word] = obs_image[fold * 256 + word];
            end
        end
    endtask

    task automatic poison_bank(input integer bank);
        integer word;
        begin
            for (word = 0; word < 256; word = word + 1) begin
                ref_bank[bank * 256 + word] = {128{1'bx}};
                obs_bank[bank * 256 + word] = {64{1'bx}};
            end
        end
    endtask

    function [8:0] last_word(input [1:0] code);
        begin
            last_word = (9'd32 << code) - 9'd1;
        end
    endfunction

    // Per-array state seen by the monitors
    reg [47:0] expected_record [0:1];
    reg [16:0] expected_diag [0:1];
    reg [1:0]  ready_mode [0:1];
    reg        diag_window [0:1];
    reg        released [0:1];
    reg        last_word_read [0:1];
    reg [1:0]  fold_code [0:1];
    integer    requests_done [0:1];
    integer    folds_received [0:1];
    integer    release_count [0:1];

    // Fold requests: array 0 strobes, array 1 holds the request until the bank is released
    genvar a;
    generate
        for (a = 0; a < 2; a = a + 1) begin : g_array
            integer fold;
            integer wait_cycles;
            initial begin
                requests_done[a] = 0;
                released[a] = 1'b1;
                diag_window[a] = 1'b0;
                last_word_read[a] = 1'b0;
                release_count[a] = 0;
                wait (start_requests);
                for (fold = 0; fold < fold_count; fold = fold + 1) begin
                    if (fold_info[fold][95:88] == a) begin
                        @(posedge clock);
                        load_bank(a, fold);
                        released[a] = 1'b0;
                        last_word_read[a] = 1'b0;
                        fold_code[a] = fold_info[fold][67:66];
                        wait (diag_window[a] == 1'b0);
                        @(posedge clock);
                        diag_window[a] = 1'b1;
                        @(posedge clock);
                        expected_record[a] <= fold_info[fold][79:32];
                        expected_diag[a] <= diag_load;
                        ready_mode[a] <= fold_info[fold][81:80];
                        if (a == 0) begin
                            fold_record_0 <= fold_info[fold][79:32];
                        end else begin
                            fold_record_1 <= fold_info[fold][79:32];
                        end
                        fold_request[a] <= 1'b1;
                        if (a == 0) begin
                            @(posedge clock);
                            fold_request[a] <= 1'b0;
                            fold_record_0 <= {48{1'bx}};
                        end
                        @(posedge clock);
                        while (bank_release[a] !== 1'b1) begin
                            @(posedge clock);
                        end
                        fold_request[a] <= 1'b0;
                        poison_bank(a);
                        wait_cycles = 1 + ({$random(seed)} % 40);
                        repeat (wait_cycles) @(posedge clock);
                        requests_done[a] = requests_done[a] + 1;
                    end
                end
            end
        end
    endgenerate

    // Change DIAG_LOAD only while no fold waits for its first element
    always @(posedge clock) begin
        if (!reset && !diag_window[0] && !diag_window[1] && ({$random(seed)} % 50 == 0)) begin
            diag_load <= 17'd1 + ({$random(seed)} % 131071);
        end
    end

    // Read ports: never a released bank, and the last word before the release
    always @(posedge clock) begin
        if (!reset) begin
            if (ref_read_enable !== obs_read_enable || ref_read_bank !== obs_read_bank || ref_read_address !== obs_read_address) begin
                $display("FAIL cycle %0d: reference and observation reads differ", cycle);
                failed = failed + 1;
            end
            if (ref_read_enable === 1'b1) begin
                if (released[ref_read_bank]) begin
                    $display("FAIL cycle %0d: read of bank %0d after its release", cycle, ref_read_bank);
                    failed = failed + 1;
                end
                if (ref_read_address == last_word(fold_code[ref_read_bank])) begin
                    last_word_read[ref_read_bank] = 1'b1;
                end
            end
        end
    end

    generate
        for (a = 0; a < 2; a = a + 1) begin : g_release
            always @(posedge clock) begin
                if (!reset && bank_release[a] === 1'b1) begin
                    if (released[a] || !last_word_read[a]) begin
                        $display("FAIL cycle %0d: bank release of array %0d before its last word", cycle, a);
                        failed = failed + 1;
                    end else begin
                        passed = passed + 1;
                    end
                    released[a] = 1'b1;
                    release_count[a] = release_count[a] + 1;
                end
            end
        end
    endgenerate

    // Ready patterns: always, random, or a burst of one row then a gap
    integer burst_count [0:1];
    integer gap [0:1];

    generate
        for (a = 0; a < 2; a = a + 1) begin : g_ready
            initial begin
                burst_count[a] = 0;
                gap[a] = 0;
            end
            always @(posedge clock) begin
                case (ready_mode[a])
                    2'd0: row_ready[a] <= 1'b1;
                    2'd1: row_ready[a] <= ({$random(seed)} % 8) < 5;
                    default: begin
                        if (gap[a] > 0) begin
                            gap[a] = gap[a] - 1;
                            row_ready[a] <= 1'b0;
                        end else if (row_valid[a] && row_ready[a] && row_last[a]) begin
                            gap[a] = {$random(seed)} % 120;
                            row_ready[a] <= 1'b0;
                        end else begin
                            row_ready[a] <= ({$random(seed)} % 16) != 0;
                        end
                    end
                endcase
            end
        end
    endgenerate

    // Compare every element with the model, and check the handshake holds
    integer received [0:1];
    integer fold_errors [0:1];
    integer first_element [0:1];
    integer fold_start_cycle [0:1];
    integer fold_rows [0:1];
    reg [35:0] held_data [0:1];
    reg        held [0:1];

    generate
        for (a = 0; a < 2; a = a + 1) begin : g_check
            wire [35:0] data = (a == 0) ? row_data_0 : row_data_1;
            wire [47:0] record = (a == 0) ? row_fold_record_0 : row_fold_record_1;
            wire [16:0] diag = (a == 0) ? row_diag_load_0 : row_diag_load_1;
            reg  [39:0] expected;

            initial begin
                received[a] = 0;
                fold_errors[a] = 0;
                first_element[a] = 1;
                folds_received[a] = 0;
                held[a] = 1'b0;
                fold_rows[a] = 0;
            end

            always @(posedge clock) begin
                if (!reset) begin
                    if (held[a] && (row_valid[a] !== 1'b1 || data !== held_data[a])) begin
                        $display("FAIL cycle %0d: array %0d row element changed before it was taken", cycle, a);
                        failed = failed + 1;
                    end
                    held[a] = row_valid[a] && !row_ready[a];
                    held_data[a] = data;

                    if (row_valid[a] === 1'b1 && row_ready[a] === 1'b1) begin
                        if (received[a] >= element_count[a]) begin
                            $display("FAIL cycle %0d: array %0d extra element", cycle, a);
                            failed = failed + 1;
                        end else begin
                            expected = (a == 0) ? expect_0[received[a]] : expect_1[received[a]];
                            if (first_element[a]) begin
                                fold_start_cycle[a] = cycle;
                                fold_rows[a] = 0;
                                if (record !== expected_record[a] || diag !== expected_diag[a]) begin
                                    $display("FAIL cycle %0d: array %0d fold record %h diag %0d, expected %h and %0d",
                                             cycle, a, record, diag, expected_record[a], expected_diag[a]);
                                    fold_errors[a] = fold_errors[a] + 1;
                                end
                                diag_window[a] <= 1'b0;
                                first_element[a] = 0;
                            end
                            if (data !== expected[35:0] || row_last[a] !== expected[38] || fold_last[a] !== expected[39]) begin
                                if (fold_errors[a] < 4) begin
                                    $display("FAIL cycle %0d: array %0d element %0d is %h last %b fold_last %b, expected %h %b %b",
                                             cycle, a, received[a], data, row_last[a], fold_last[a],
                                             expected[35:0], expected[38], expected[39]);
                                end
                                fold_errors[a] = fold_errors[a] + 1;
                            end
                            if (expected[38]) begin
                                fold_rows[a] = fold_rows[a] + 1;
                            end
                            if (expected[39]) begin
                                if (fold_errors[a] == 0) begin
                                    passed = passed + 1;
                                end else begin
                                    failed = failed + 1;
                                end
                                $display("cycle %0d: array %0d fold %0d, %0d rows, %0d cycles a row, %0d errors",
                                         cycle, a, folds_received[a], fold_rows[a],
                                         (cycle - fold_start_cycle[a]) / fold_rows[a], fold_errors[a]);
                                folds_received[a] = folds_received[a] + 1;
                                fold_errors[a] = 0;
                                first_element[a] = 1;
                            end
                        end
                        received[a] = received[a] + 1;
                    end
                end
            end
        end
    endgenerate

    // Count gated clock edges to see the gate close when idle
    integer gated_edges = 0;

    always @(posedge dut.gated_clock) begin
        gated_edges = gated_edges + 1;
    end

    always @(negedge clock) begin
        cycle = cycle + 1;
    end

    integer fold_index;
    integer idle_edges;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $readmemh("counts.hex", counts);
        fold_count = counts[0];
        $readmemh("ref.hex", ref_image, 0, fold_count * 256 - 1);
        $readmemh("obs.hex", obs_image, 0, fold_count * 256 - 1);
        $readmemh("folds.hex", fold_info, 0, fold_count - 1);
        element_count[0] = counts[1];
        element_count[1] = counts[2];
        $readmemh("expect_0.hex", expect_0, 0, element_count[0] - 1);
        $readmemh("expect_1.hex", expect_1, 0, element_count[1] - 1);
        ready_mode[0] = 2'd1;
        ready_mode[1] = 2'd1;
        $display("%0d folds, %0d and %0d elements expected", fold_count, element_count[0], element_count[1]);

        repeat (8) @(posedge clock);
        reset <= 1'b0;

        // Check the control outputs are known after reset
        @(posedge clock);
        if (^{row_valid, row_last, fold_last, bank_release, ref_read_enable, obs_read_enable} === 1'bx) begin
            $display("FAIL: control outputs unknown after reset");
            failed = failed + 1;
        end else begin
            passed = passed + 1;
        end

        // Check the gate stays closed before the first request
        repeat (4) @(posedge clock);
        idle_edges = gated_edges;
        repeat (4) @(posedge clock);
        if (gated_edges != idle_edges) begin
            $display("FAIL: clock runs while idle after reset");
            failed = failed + 1;
        end
        start_requests = 1'b1;

        fork
            begin
                wait (received[0] >= element_count[0] && received[1] >= element_count[1]);
                repeat (200) @(posedge clock);
            end
            begin
                repeat (TIMEOUT) @(posedge clock);
                $display("FAIL: timeout with %0d and %0d elements received", received[0], received[1]);
                failed = failed + 1;
            end
        join_any

        // Everything sent, no stray element, and the clock stopped
        if (row_valid !== 2'b00) begin
            $display("FAIL: row_valid %b after the last fold", row_valid);
            failed = failed + 1;
        end
        for (fold_index = 0; fold_index < 2; fold_index = fold_index + 1) begin
            if (release_count[fold_index] != folds_received[fold_index]) begin
                $display("FAIL: array %0d released %0d banks for %0d folds", fold_index,
                         release_count[fold_index], folds_received[fold_index]);
                failed = failed + 1;
            end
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
