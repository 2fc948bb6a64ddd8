// Givens array sequencer

module dpd_array_sequencer #(
    parameter CELLS = 3
) (
    input  wire                clock,
    input  wire                reset,

    // Row element stream
    input  wire                row_valid,
    output wire                row_ready,
    input  wire [35:0]         row_data,
    input  wire                row_last,
    input  wire                fold_last,
    input  wire [47:0]         fold_record,
    input  wire [16:0]         diag_load,

    // Row elements to the boundary unit and the cells
    output reg                 load_valid,
    output reg                 load_set,
    output reg  [4:0]          load_index,
    output reg  [35:0]         load_data,

    // Row sets
    output reg  [1:0]          row_start,
    output wire [1:0]          set_slot,
    output wire [1:0]          set_first,
    output wire                older_set,
    output wire [9:0]          element_count,

    // Vectoring
    input  wire [1:0]          operand_ready,
    output reg                 vector_start,
    output reg                 vector_set,
    output reg  [3:0]          vector_step,
    output reg                 vector_slot,
    output reg                 vector_first,
    output reg  [16:0]         vector_diag_load,

    // Cell progress, bit 2c+b and field 10c+5b for cell c and row set b
    input  wire [2*CELLS-1:0]  queue_space,
    input  wire [10*CELLS-1:0] steps_written,

    // Factor slots
    output reg  [1:0]          slot_full,
    output wire [95:0]         slot_record,
    input  wire [1:0]          slot_release,
    output wire                next_slot_free,

    // Back-substitution read port
    input  wire                bs_read_valid,
    output wire                bs_read_ready,
    input  wire                bs_read_slot,
    input  wire [3:0]          bs_read_row,
    input  wire [4:0]          bs_read_column,
    output reg                 bs_data_valid,
    output reg  [35:0]         bs_data,

    // Reads of the cells and the boundary unit
    output reg                 read_request,
    output reg                 reciprocal_read,
    output reg                 read_slot,
    output reg  [3:0]          read_row,
    output reg  [4:0]          read_column,
    input  wire [CELLS-1:0]    cell_read_valid,
    input  wire [36*CELLS-1:0] cell_read_data,
    input  wire [22:0]         reciprocal_data,

    output wire                busy
);

    integer set;
    integer source;

    // Row set state
    reg [1:0]  active;
    reg [1:0]  slot_of;
    reg [1:0]  first_of;
    reg [1:0]  last_of;
    reg [16:0] diag_of [0:1];
    reg [4:0]  count_of [0:1];
    reg [4:0]  step_of [0:1];
    reg        older;

    // Row loading and fold state
    reg        loading;
    reg        loading_set;
    reg [4:0]  element_index;
    reg        fold_open;
    reg        fill_slot;
    reg [47:0] record_of [0:1];

    reg [3:0]  gap;
    reg        bs_busy;
    reg        reciprocal_wait;

    // Accept a row into a free set, and a new fold only into a released slot
    wire free_set = active[0];
    wire any_free = ~active[0] | ~active[1];
    wire slot_in_use = (active[0] & (slot_of[0] == fill_slot)) | (active[1] & (slot_of[1] == fill_slot));
    wire fold_ready = fold_open | (~slot_full[fill_slot] & ~slot_in_use);

    assign row_ready = ~reset & (loading | (any_free & fold_ready));

    wire       accept = row_valid & row_ready;
    wire       row_begin = accept & ~loading;
    wire       accept_set = loading ? loading_set : free_set;
    wire [4:0] accept_index = loading ? element_index : 5'd0;

    always @(posedge clock) begin
        if (reset) begin
            loading <= 1'b0;
            fold_open <= 1'b0;
            fill_slot <= 1'b0;
            element_index <= 5'd0;
        end else if (accept) begin
            loading <= ~row_last;
            element_index <= accept_index + 5'd1;
            if (row_begin) begin
                loading_set <= free_set;
                fold_open <= 1'b1;
            end
            if (row_last && fold_last) begin
                fold_open <= 1'b0;
                fill_slot <= ~fill_slot;
            end
        end
    end

    // Latch the fold record and the diagonal start with the first element of a fold
    always @(posedge clock) begin
        if (row_begin && !fold_open) begin
            record_of[fill_slot] <= fold_record;
            diag_of[free_set] <= diag_load;
        end
    end

    // Pass each element on to the boundary unit and the cells
    always @(posedge clock) begin
        if (reset) begin
            load_valid <= 1'b0;
            row_start <= 2'b00;
        end else begin
            load_valid <= accept;
            row_start <= {row_begin & free_set, row_begin & ~free_set};
        end
    end

    always @(posedge clock) begin
        if (accept) begin
            load_set <= accept_set;
            load_index <= accept_index;
            load_data <= row_data;
        end
    end

    // Check the cells for queue space and for the older row's written steps
    reg [1:0] space_all;
    reg [1:0] older_written;

    always @(*) begin
        space_all = 2'b11;
        older_written = 2'b11;
        for (source = 0; source < CELLS; source = source + 1) begin
            space_all = space_all & queue_space[2*source +: 2];
            if (steps_written[10*source+5 +: 5] <= step_of[0]) begin
                older_written[0] = 1'b0;
            end
            if (steps_written[10*source +: 5] <= step_of[1]) begin
                older_written[1] = 1'b0;
            end
        end
    end

    // Start a vectoring at most every 10 cycles, the older row first
    wire [1:0] younger = {active[0] & ~older, active[1] & older};
    wire [1:0] eligible;

    assign eligible[0] = active[0] & (step_of[0] != 5'd16) & operand_ready[0] & space_all[0]
                       & (~younger[0] | older_written[0]);
    assign eligible[1] = active[1] & (step_of[1] != 5'd16) & operand_ready[1] & space_all[1]
                       & (~younger[1] | older_written[1]);

    wire start = (gap == 4'd0) & (|eligible);
    wire start_set = eligible[older] ? older : ~older;

    always @(posedge clock) begin
        if (reset) begin
            vector_start <= 1'b0;
            gap <= 4'd0;
        end else begin
            vector_start <= start;
            if (start) begin
                gap <= 4'd9;
            end else if (gap != 4'd0) begin
                gap <= gap - 4'd1;
            end
        end
    end

    always @(posedge clock) begin
        if (start) begin
            vector_set <= start_set;
            vector_step <= step_of[start_set][3:0];
            vector_slot <= slot_of[start_set];
            vector_first <= first_of[start_set];
            vector_diag_load <= diag_of[start_set];
        end
    end

    // Retire a row once every cell has written its last step
    reg [1:0] all_written;

    always @(*) begin
        all_written = 2'b11;
        for (source = 0; source < CELLS; source = source + 1) begin
            if (steps_written[10*source +: 5] != 5'd16) begin
                all_written[0] = 1'b0;
            end
            if (steps_written[10*source+5 +: 5] != 5'd16) begin
                all_written[1] = 1'b0;
            end
        end
    end

    wire [1:0] finish;

    assign finish[0] = active[0] & (step_of[0] == 5'd16) & all_written[0];
    assign finish[1] = active[1] & (step_of[1] == 5'd16) & all_written[1];

    // Track each row set
    always @(posedge clock) begin
        for (set = 0; set < 2; set = set + 1) begin
            if (reset) begin
                active[set] <= 1'b0;
                step_of[set] <= 5'd0;
                count_of[set] <= 5'd0;
            end else if (row_begin && free_set == set[0]) begin
                active[set] <= 1'b1;
                step_of[set] <= 5'd0;
                count_of[set] <= 5'd0;
            end else begin
                if (finish[set]) begin
                    active[set] <= 1'b0;
                end
                if (start && start_set == set[0]) begin
                    step_of[set] <= step_of[set] + 5'd1;
                end
                if (load_valid && load_set == set[0]) begin
                    count_of[set] <= load_index + 5'd1;
                end
            end
        end
    end

    always @(posedge clock) begin
        for (set = 0; set < 2; set = set + 1) begin
            if (row_begin && free_set == set[0]) begin
                slot_of[set] <= fill_slot;
                first_of[set] <= ~fold_open;
                last_of[set] <= 1'b0;
            end
            if (accept && accept_set == set[0] && row_last && fold_last) begin
                last_of[set] <= 1'b1;
            end
        end
    end

    // Keep the older of the two rows
    always @(posedge clock) begin
        if (reset) begin
            older <= 1'b0;
        end else if (finish[older]) begin
            older <= ~older;
        end else if (row_begin && !active[~free_set]) begin
            older <= free_set;
        end
    end

    assign set_slot = slot_of;
    assign set_first = first_of;
    assign older_set = older;
    assign element_count = {count_of[1], count_of[0]};

    // Mark a slot full when the last row of its fold retires
    always @(posedge clock) begin
        for (set = 0; set < 2; set = set + 1) begin
            if (reset) begin
                slot_full[set] <= 1'b0;
            end else if (slot_release[set]) begin
                slot_full[set] <= 1'b0;
            end else if ((finish[0] && last_of[0] && slot_of[0] == set[0])
                      || (finish[1] && last_of[1] && slot_of[1] == set[0])) begin
                slot_full[set] <= 1'b1;
            end
        end
    end

    assign slot_record = {record_of[1], record_of[0]};
    assign next_slot_free = ~slot_full[fold_open ? ~fill_slot : fill_slot];

    // Route a back-substitution read to the cells or to the reciprocals
    assign bs_read_ready = ~reset & ~bs_busy;

    wire bs_accept = bs_read_valid & bs_read_ready;
    wire bs_diagonal = ({1'b0, bs_read_row} == bs_read_column);
    wire bs_undefined = ({1'b0, bs_read_row} > bs_read_column) | (bs_read_column > 5'd16);

    reg        cell_answer;
    reg [35:0] cell_answer_data;

    always @(*) begin
        cell_answer = 1'b0;
        cell_answer_data = 36'd0;
        for (source = 0; source < CELLS; source = source + 1) begin
            if (cell_read_valid[source]) begin
                cell_answer = 1'b1;
                cell_answer_data = cell_answer_data | cell_read_data[36*source +: 36];
            end
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            bs_busy <= 1'b0;
            read_request <= 1'b0;
            reciprocal_read <= 1'b0;
            reciprocal_wait <= 1'b0;
            bs_data_valid <= 1'b0;
        end else begin
            read_request <= bs_accept & ~bs_diagonal & ~bs_undefined;
            reciprocal_read <= bs_accept & bs_diagonal;
            reciprocal_wait <= reciprocal_read;
            bs_data_valid <= reciprocal_wait | cell_answer | (bs_accept & bs_undefined);
            if (bs_accept && !bs_undefined) begin
                bs_busy <= 1'b1;
            end else if (reciprocal_wait || cell_answer) begin
                bs_busy <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        if (bs_accept) begin
            read_slot <= bs_read_slot;
            read_row <= bs_read_row;
            read_column <= bs_read_column;
        end
        if (reciprocal_wait) begin
            bs_data <= {13'd0, reciprocal_data};
        end else if (cell_answer) begin
            bs_data <= cell_answer_data;
        end else if (bs_accept) begin
            bs_data <= 36'd0;
        end
    end

    assign busy = (|active) | bs_busy | bs_data_valid;

endmodule
