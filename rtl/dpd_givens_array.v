// Givens array

module dpd_givens_array #(
    parameter ROTATION_CELLS = 3
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        test_enable,

    // Row element stream from the basis generator
    input  wire        row_valid,
    output wire        row_ready,
    input  wire [35:0] row_data,
    input  wire        row_last,
    input  wire        fold_last,
    input  wire [47:0] fold_record,
    input  wire [16:0] diag_load,

    // Factor slots, record of slot s in bits 48s+47:48s
    output wire [1:0]  slot_full,
    output wire [95:0] slot_record,
    input  wire [1:0]  slot_release,
    output wire        next_slot_free,

    // Back-substitution read port
    input  wire        bs_read_valid,
    output wire        bs_read_ready,
    input  wire        bs_read_slot,
    input  wire [3:0]  bs_read_row,
    input  wire [4:0]  bs_read_column,
    output wire        bs_data_valid,
    output wire [35:0] bs_data
);

    // Columns of each cell, first column in bits 4:0
    function [34:0] cell_columns(input integer cells, input integer position);
        begin
            cell_columns = 35'd0;
            if (cells == 4) begin
                case (position)
                    0: cell_columns = {5'd0, 5'd0, 5'd0, 5'd0, 5'd5, 5'd13, 5'd16};
                    1: cell_columns = {5'd0, 5'd0, 5'd0, 5'd0, 5'd7, 5'd12, 5'd15};
                    2: cell_columns = {5'd0, 5'd0, 5'd0, 5'd0, 5'd9, 5'd11, 5'd14};
                    3: cell_columns = {5'd1, 5'd2, 5'd3, 5'd4, 5'd6, 5'd8, 5'd10};
                    default: cell_columns = 35'd0;
                endcase
            end else begin
                case (position)
                    0: cell_columns = {5'd0, 5'd0, 5'd2, 5'd4, 5'd10, 5'd13, 5'd16};
                    1: cell_columns = {5'd0, 5'd0, 5'd3, 5'd7, 5'd9, 5'd12, 5'd15};
                    2: cell_columns = {5'd0, 5'd1, 5'd5, 5'd6, 5'd8, 5'd11, 5'd14};
                    default: cell_columns = 35'd0;
                endcase
            end
        end
    endfunction

    function integer cell_column_count(input integer cells, input integer position);
        integer place;
        reg [34:0] columns;
        begin
            columns = cell_columns(cells, position);
            cell_column_count = 0;
            for (place = 0; place < 7; place = place + 1) begin
                if (columns[5*place +: 5] != 5'd0) begin
                    cell_column_count = place + 1;
                end
            end
        end
    endfunction

    wire gated_clock;
    wire busy;

    // Run the clock while rows are taken, reads or releases arrive, or work is pending;
    // a row held back for a slot release leaves the clock stopped until the release
    wire clock_enable = reset | (row_valid & row_ready) | bs_read_valid | (|slot_release) | busy;

    dpd_clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clock (gated_clock)
    );

    wire                          load_valid;
    wire                          load_set;
    wire [4:0]                    load_index;
    wire [35:0]                   load_data;
    wire [1:0]                    row_start;
    wire [1:0]                    set_slot;
    wire [1:0]                    set_first;
    wire                          older_set;
    wire [9:0]                    element_count;
    wire [1:0]                    operand_ready;
    wire                          vector_start;
    wire                          vector_set;
    wire [3:0]                    vector_step;
    wire                          vector_slot;
    wire                          vector_first;
    wire [16:0]                   vector_diag_load;
    wire                          broadcast_valid;
    wire                          broadcast_set;
    wire [3:0]                    broadcast_step;
    wire signed [17:0]            broadcast_c;
    wire signed [17:0]            broadcast_s_i;
    wire signed [17:0]            broadcast_s_q;
    wire [2*ROTATION_CELLS-1:0]   queue_space;
    wire [10*ROTATION_CELLS-1:0]  steps_written;
    wire [2*ROTATION_CELLS-1:0]   return_valid;
    wire [36*ROTATION_CELLS-1:0]  return_data;
    wire                          read_request;
    wire                          reciprocal_read;
    wire                          read_slot;
    wire [3:0]                    read_row;
    wire [4:0]                    read_column;
    wire [ROTATION_CELLS-1:0]     cell_read_valid;
    wire [36*ROTATION_CELLS-1:0]  cell_read_data;
    wire [22:0]                   reciprocal_data;

    dpd_array_sequencer #(
        .CELLS (ROTATION_CELLS)
    ) u_sequencer (
        .clock            (gated_clock),
        .reset            (reset),
        .row_valid        (row_valid),
        .row_ready        (row_ready),
        .row_data         (row_data),
        .row_last         (row_last),
        .fold_last        (fold_last),
        .fold_record      (fold_record),
        .diag_load        (diag_load),
        .load_valid       (load_valid),
        .load_set         (load_set),
        .load_index       (load_index),
        .load_data        (load_data),
        .row_start        (row_start),
        .set_slot         (set_slot),
        .set_first        (set_first),
        .older_set        (older_set),
        .element_count    (element_count),
        .operand_ready    (operand_ready),
        .vector_start     (vector_start),
        .vector_set       (vector_set),
        .vector_step      (vector_step),
        .vector_slot      (vector_slot),
        .vector_first     (vector_first),
        .vector_diag_load (vector_diag_load),
        .queue_space      (queue_space),
        .steps_written    (steps_written),
        .slot_full        (slot_full),
        .slot_record      (slot_record),
        .slot_release     (slot_release),
        .next_slot_free   (next_slot_free),
        .bs_read_valid    (bs_read_valid),
        .bs_read_ready    (bs_read_ready),
        .bs_read_slot     (bs_read_slot),
        .bs_read_row      (bs_read_row),
        .bs_read_column   (bs_read_column),
        .bs_data_valid    (bs_data_valid),
        .bs_data          (bs_data),
        .read_request     (read_request),
        .reciprocal_read  (reciprocal_read),
        .read_slot        (read_slot),
        .read_row         (read_row),
        .read_column      (read_column),
        .cell_read_valid  (cell_read_valid),
        .cell_read_data   (cell_read_data),
        .reciprocal_data  (reciprocal_data),
        .busy             (busy)
    );

    dpd_boundary_unit #(
        .CELLS (ROTATION_CELLS)
    ) u_boundary (
        .clock            (gated_clock),
        .reset            (reset),
        .load_valid       (load_valid),
        .load_set         (load_set),
        .load_index       (load_index),
        .load_data        (load_data),
        .return_valid     (return_valid),
        .return_data      (return_data),
        .operand_ready    (operand_ready),
        .vector_start     (vector_start),
        .vector_set       (vector_set),
        .vector_step      (vector_step),
        .vector_slot      (vector_slot),
        .vector_first     (vector_first),
        .vector_diag_load (vector_diag_load),
        .broadcast_valid  (broadcast_valid),
        .broadcast_set    (broadcast_set),
        .broadcast_step   (broadcast_step),
        .broadcast_c      (broadcast_c),
        .broadcast_s_i    (broadcast_s_i),
        .broadcast_s_q    (broadcast_s_q),
        .reciprocal_read  (reciprocal_read),
        .reciprocal_slot  (read_slot),
        .reciprocal_row   (read_row),
        .reciprocal_data  (reciprocal_data)
    );

    genvar index;
    generate
        for (index = 0; index < ROTATION_CELLS; index = index + 1) begin : g_cell
            dpd_rotation_cell #(
                .COLUMN_COUNT (cell_column_count(ROTATION_CELLS, index)),
                .COLUMNS      (cell_columns(ROTATION_CELLS, index))
            ) u_cell (
                .clock           (gated_clock),
                .reset           (reset),
                .row_start       (row_start),
                .set_slot        (set_slot),
                .set_first       (set_first),
                .older_set       (older_set),
                .element_count   (element_count),
                .load_valid      (load_valid),
                .load_set        (load_set),
                .load_index      (load_index),
                .load_data       (load_data),
                .broadcast_valid (broadcast_valid),
                .broadcast_set   (broadcast_set),
                .broadcast_step  (broadcast_step),
                .broadcast_c     (broadcast_c),
                .broadcast_s_i   (broadcast_s_i),
                .broadcast_s_q   (broadcast_s_q),
                .queue_space     (queue_space[2*index +: 2]),
                .steps_written   (steps_written[10*index +: 10]),
                .return_valid    (return_valid[2*index +: 2]),
                .return_data     (return_data[36*index +: 36]),
                .read_request    (read_request),
                .read_slot       (read_slot),
                .read_row        (read_row),
                .read_column     (read_column),
                .read_valid      (cell_read_valid[index]),
                .read_data       (cell_read_data[36*index +: 36])
            );
        end
    endgenerate

endmodule
