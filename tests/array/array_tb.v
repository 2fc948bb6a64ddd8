// Givens array unit testbench

`timescale 1ns / 1ps

module array_tb;

    parameter ROTATION_CELLS = 3;
    parameter TIMEOUT = 400000;

    reg         clock;
    reg         reset;
    reg         row_valid;
    wire        row_ready;
    reg  [35:0] row_data;
    reg         row_last;
    reg         fold_last;
    reg  [47:0] fold_record;
    reg  [16:0] diag_load;
    wire [1:0]  slot_full;
    wire [95:0] slot_record;
    reg  [1:0]  slot_release;
    wire        next_slot_free;
    reg         bs_read_valid;
    wire        bs_read_ready;
    reg         bs_read_slot;
    reg  [3:0]  bs_read_row;
    reg  [4:0]  bs_read_column;
    wire        bs_data_valid;
    wire [35:0] bs_data;

    dpd_givens_array #(
        .ROTATION_CELLS (ROTATION_CELLS)
    ) u_dut (
        .clock          (clock),
        .reset          (reset),
        .test_enable    (1'b0),
        .row_valid      (row_valid),
        .row_ready      (row_ready),
        .row_data       (row_data),
        .row_last       (row_last),
        .fold_last      (fold_last),
        .fold_record    (fold_record),
        .diag_load      (diag_load),
        .slot_full      (slot_full),
        .slot_record    (slot_record),
        .slot_release   (slot_release),
        .next_slot_free (next_slot_free),
        .bs_read_valid  (bs_read_valid),
        .bs_read_ready  (bs_read_ready),
        .bs_read_slot   (bs_read_slot),
        .bs_read_row    (bs_read_row),
        .bs_read_column (bs_read_column),
        .bs_data_valid  (bs_data_valid),
        .bs_data        (bs_data)
    );

    // Stimulus: element words {delay, fold, 2'b0, fold first, row first, fold_last, row_last, data}
    // and fold words {diag_load, record}
    reg [55:0] elements [0:8191];
    reg [64:0] folds [0:15];
    integer element_total;
    integer fold_total;
    integer read_gap;
    integer read_hold;
    integer seed;

    integer cycle;
    integer found;

    initial begin
        clock = 1'b0;
        forever #0.5 clock = ~clock;
    end

    always @(posedge clock) begin
        cycle <= cycle + 1;
    end

    initial begin
        cycle = 0;
        element_total = 0;
        found = $value$plusargs("elements=%d", element_total);
        fold_total = 0;
        found = $value$plusargs("folds=%d", fold_total);
        read_gap = 0;
        found = $value$plusargs("read_gap=%d", read_gap);
        seed = 1;
        found = $value$plusargs("seed=%d", seed);
        read_hold = 0;
        found = $value$plusargs("read_hold=%d", read_hold);
        $readmemh("elements.hex", elements);
        $readmemh("folds.hex", folds);
        $display("START cells %0d elements %0d folds %0d", ROTATION_CELLS, element_total, fold_total);
        reset = 1'b1;
        repeat (4) @(posedge clock);
        reset <= 1'b0;
    end

    // Optionally reset the array once in mid-traffic, then restart from a later fold
    integer reset_at;
    integer reset_length;
    integer restart_element;
    integer restart_fold;
    reg     restarted;

    initial begin
        restarted = 1'b0;
        reset_at = 0;
        found = $value$plusargs("reset_at=%d", reset_at);
        reset_length = 1;
        found = $value$plusargs("reset_length=%d", reset_length);
        restart_element = 0;
        found = $value$plusargs("restart_element=%d", restart_element);
        restart_fold = 0;
        found = $value$plusargs("restart_fold=%d", restart_fold);
        if (reset_at > 0) begin
            wait (cycle == reset_at);
            @(posedge clock);
            reset <= 1'b1;
            restarted <= 1'b1;
            $display("RESET %0d %0d", cycle, reset_length);
            repeat (reset_length) @(posedge clock);
            reset <= 1'b0;
            $display("RESET_END %0d", cycle);
        end
    end

    // No transfer may be taken while the array is in reset
    always @(posedge clock) begin
        if (reset && ((row_valid && row_ready) || (bs_read_valid && bs_read_ready))) begin
            $display("ERROR transfer taken in reset at %0d", cycle);
        end
    end

    // Drive the row stream with the delays of the stimulus
    integer pointer;
    integer next_pointer;
    integer delay;
    integer row_in_fold;

    task present(input integer index);
        begin
            row_valid <= 1'b1;
            row_data <= elements[index][35:0];
            row_last <= elements[index][36];
            fold_last <= elements[index][37];
            if (elements[index][39]) begin
                fold_record <= folds[elements[index][47:44]][47:0];
                diag_load <= folds[elements[index][47:44]][64:48];
            end else begin
                fold_record <= {$random(seed), $random(seed)};
                diag_load <= $random(seed);
            end
        end
    endtask

    always @(posedge clock) begin
        if (reset) begin
            row_valid <= 1'b0;
            pointer = 0;
            row_in_fold = 0;
            delay = elements[0][55:48];
            if (restarted) begin
                pointer = restart_element;
                delay = 0;
                present(pointer);
            end
        end else if (row_valid && row_ready) begin
            if (elements[pointer][39]) begin
                row_in_fold = 0;
            end
            if (elements[pointer][38]) begin
                $display("ROW %0d %0d %0d", cycle, elements[pointer][47:44], row_in_fold);
                row_in_fold = row_in_fold + 1;
            end
            if (elements[pointer][37]) begin
                $display("FOLDEND %0d %0d", cycle, elements[pointer][47:44]);
            end
            next_pointer = pointer + 1;
            pointer = next_pointer;
            if (next_pointer < element_total && elements[next_pointer][55:48] == 8'd0) begin
                present(next_pointer);
            end else begin
                row_valid <= 1'b0;
                if (next_pointer < element_total) begin
                    delay = elements[next_pointer][55:48] - 1;
                end
            end
        end else if (!row_valid && pointer < element_total) begin
            if (delay == 0) begin
                present(pointer);
            end else begin
                delay = delay - 1;
            end
        end
    end

    // Log the vectoring starts for the chain and interval figures
    always @(posedge clock) begin
        if (!reset && u_dut.u_sequencer.vector_start) begin
            $display("VEC %0d %0d %0d", cycle, u_dut.u_sequencer.vector_set, u_dut.u_sequencer.vector_step);
        end
    end

    reg [1:0] slot_full_previous;

    always @(posedge clock) begin
        if (reset) begin
            slot_full_previous <= 2'b00;
        end else begin
            slot_full_previous <= slot_full;
            if (slot_full[0] && !slot_full_previous[0]) begin
                $display("FULL %0d 0", cycle);
            end
            if (slot_full[1] && !slot_full_previous[1]) begin
                $display("FULL %0d 1", cycle);
            end
        end
    end

    // Read every full slot in fold order through the back-substitution port, then release it;
    // odd folds are held back first, so that a later fold must wait for its slot
    integer read_fold;
    integer read_slot;
    integer request_row;
    integer request_column;
    integer answer_row;
    integer answer_column;
    integer answers;
    integer requested;
    integer request_cycle;
    integer gap_count;
    integer index;
    integer hold_count;
    reg     reading;

    task next_request;
        begin
            if (request_column == 16) begin
                request_row = request_row - 1;
                request_column = request_row;
            end else begin
                request_column = request_column + 1;
            end
        end
    endtask

    always @(posedge clock) begin
        if (reset) begin
            bs_read_valid <= 1'b0;
            slot_release <= 2'b00;
            read_fold = restarted ? restart_fold : 0;
            reading = 1'b0;
            gap_count = 0;
            hold_count = 0;
        end else begin
            slot_release <= 2'b00;
            if (!reading && read_fold < fold_total && slot_full[read_fold % 2] && !slot_release[read_fold % 2]
                && read_fold % 2 == 1 && hold_count < read_hold) begin
                hold_count = hold_count + 1;
            end else if (!reading && read_fold < fold_total && slot_full[read_fold % 2] && !slot_release[read_fold % 2]) begin
                hold_count = 0;
                read_slot = read_fold % 2;
                reading = 1'b1;
                request_row = 15;
                request_column = 15;
                answers = 0;
                requested = 0;
                $display("RECORD %0d %h", read_fold, slot_record[48*read_slot +: 48]);
                for (index = 0; index < 16; index = index + 1) begin
                    $display("DIAG %0d %0d %0d", read_fold, index, u_dut.u_boundary.diagonal[16*read_slot + index]);
                end
                $display("NEXTFREE %0d %0d %0d", cycle, read_fold, next_slot_free);
            end else if (reading) begin
                if (bs_read_valid && bs_read_ready) begin
                    bs_read_valid <= 1'b0;
                    answer_row = request_row;
                    answer_column = request_column;
                    request_cycle = cycle;
                    requested = requested + 1;
                    next_request;
                    gap_count = read_gap > 0 ? ({$random(seed)} % (read_gap + 1)) : 0;
                end else if (!bs_read_valid && requested == answers && requested < 152) begin
                    if (gap_count == 0) begin
                        bs_read_valid <= 1'b1;
                        bs_read_slot <= read_slot[0];
                        bs_read_row <= request_row[3:0];
                        bs_read_column <= request_column[4:0];
                    end else begin
                        gap_count = gap_count - 1;
                    end
                end
                if (bs_data_valid) begin
                    $display("READ %0d %0d %0d %h %0d", read_fold, answer_row, answer_column, bs_data, cycle - request_cycle);
                    answers = answers + 1;
                    if (answers == 152) begin
                        slot_release[read_slot] <= 1'b1;
                        $display("RELEASE %0d %0d", cycle, read_slot);
                        reading = 1'b0;
                        read_fold = read_fold + 1;
                    end
                end
            end
        end
    end

    // Finish once every fold is read, after checking that the array clock stops
    integer idle_edges;
    reg     counting;

    initial begin
        idle_edges = 0;
        counting = 1'b0;
    end

    always @(posedge u_dut.gated_clock) begin
        if (counting) begin
            idle_edges = idle_edges + 1;
        end
    end

    always @(posedge clock) begin
        if (!reset && read_fold == fold_total && fold_total > 0 && !counting) begin
            counting <= 1'b1;
            repeat (50) @(posedge clock);
            idle_edges = 0;
            repeat (100) @(posedge clock);
            $display("IDLE_EDGES %0d", idle_edges);
            $display("END_STATE %0d %0d %0d %0d", slot_full, next_slot_free, row_ready, bs_read_ready);
            $display("DONE %0d", cycle);
            $finish;
        end
        if (cycle > TIMEOUT) begin
            $display("TIMEOUT %0d", cycle);
            $finish;
        end
    end

endmodule
