// Givens array rotation cell

module dpd_rotation_cell #(
    parameter        COLUMN_COUNT = 5,
    parameter [34:0] COLUMNS = 35'd0
) (
    input  wire               clock,
    input  wire               reset,

    // Row sets
    input  wire [1:0]         row_start,
    input  wire [1:0]         set_slot,
    input  wire [1:0]         set_first,
    input  wire               older_set,
    input  wire [9:0]         element_count,

    // Row elements
    input  wire               load_valid,
    input  wire               load_set,
    input  wire [4:0]         load_index,
    input  wire [35:0]        load_data,

    // Rotation parameters
    input  wire               broadcast_valid,
    input  wire               broadcast_set,
    input  wire [3:0]         broadcast_step,
    input  wire signed [17:0] broadcast_c,
    input  wire signed [17:0] broadcast_s_i,
    input  wire signed [17:0] broadcast_s_q,

    // Progress of each row set
    output wire [1:0]         queue_space,
    output wire [9:0]         steps_written,

    // Element returned to the boundary unit
    output reg  [1:0]         return_valid,
    output reg  [35:0]        return_data,

    // Back-substitution reads
    input  wire               read_request,
    input  wire               read_slot,
    input  wire [3:0]         read_row,
    input  wire [4:0]         read_column,
    output reg                read_valid,
    output wire [35:0]        read_data
);

    integer set;
    integer index;

    // Column table and word bases
    function [4:0] column_number(input integer position);
        begin
            if (position < COLUMN_COUNT) begin
                column_number = COLUMNS[5*position +: 5];
            end else begin
                column_number = 5'd0;
            end
        end
    endfunction

    function [5:0] column_base(input integer position);
        integer earlier;
        begin
            column_base = 6'd0;
            for (earlier = 0; earlier < position; earlier = earlier + 1) begin
                column_base = column_base + {1'b0, column_number(earlier)};
            end
        end
    endfunction

    function [4:0] highest_column(input integer count);
        integer position;
        begin
            highest_column = 5'd0;
            for (position = 0; position < count; position = position + 1) begin
                if (column_number(position) > highest_column) begin
                    highest_column = column_number(position);
                end
            end
        end
    endfunction

    localparam [4:0] MAX_COLUMN = highest_column(COLUMN_COUNT);

    wire [4:0] column [0:6];
    wire [5:0] base [0:6];

    genvar position;
    generate
        for (position = 0; position < 7; position = position + 1) begin : g_column
            assign column[position] = column_number(position);
            assign base[position] = column_base(position);
        end
    endgenerate

    // Row elements of the cell's columns, entry set*COLUMN_COUNT + position
    reg [35:0] row_element [0:2*COLUMN_COUNT-1];

    // Parameter queue of two steps per row set, entry 2*set + place
    reg        [1:0]  queue_count [0:1];
    reg signed [17:0] queue_c [0:3];
    reg signed [17:0] queue_s_i [0:3];
    reg signed [17:0] queue_s_q [0:3];
    reg        [3:0]  head_step [0:1];
    reg        [6:0]  rotated [0:1];
    reg        [4:0]  written [0:1];

    // Selected rotation
    reg               issue;
    reg               select_set;
    reg        [2:0]  select_position;
    reg               select_critical;
    reg               select_last;
    reg        [3:0]  select_step;
    reg               select_first;
    reg        [6:0]  select_address;
    reg signed [17:0] current_c;
    reg signed [17:0] current_s_i;
    reg signed [17:0] current_s_q;

    // Multiplier pipeline, pipe[n] high in the cycle after operand n
    reg        [7:0]  pipe;
    reg signed [17:0] operand_left;
    reg signed [17:0] operand_a;
    reg signed [17:0] operand_b;
    reg signed [35:0] product_a;
    reg signed [35:0] product_b;
    reg signed [36:0] accumulator_a;
    reg signed [36:0] accumulator_b;
    reg        [35:0] current_r;

    reg        [6:0]  write_hold_address;
    reg               write_hold_set;
    reg               write_hold_last;
    reg        [3:0]  write_hold_step;

    // Macro ports
    reg               macro_read_enable;
    reg        [6:0]  macro_read_address;
    wire       [63:0] macro_read_data;
    reg               macro_write_enable;
    reg        [6:0]  macro_write_address;
    reg        [35:0] macro_write_data;

    // Back-substitution read state
    reg               bs_pending;
    reg        [6:0]  bs_address;
    reg               bs_issued;

    // Find the ready rotations of each row set
    reg [6:0] pending_0;
    reg [6:0] pending_1;
    reg [6:0] ready_0;
    reg [6:0] ready_1;

    always @(*) begin
        for (index = 0; index < 7; index = index + 1) begin
            pending_0[index] = (index < COLUMN_COUNT) & (column[index] > {1'b0, head_step[0]}) & ~rotated[0][index];
            pending_1[index] = (index < COLUMN_COUNT) & (column[index] > {1'b0, head_step[1]}) & ~rotated[1][index];
            ready_0[index] = pending_0[index] & (queue_count[0] != 2'd0)
                           & ((head_step[0] != 4'd0) | (element_count[4:0] > column[index]));
            ready_1[index] = pending_1[index] & (queue_count[1] != 2'd0)
                           & ((head_step[1] != 4'd0) | (element_count[9:5] > column[index]));
        end
    end

    // Take the lowest ready column of each set, which is the last in the table
    reg [2:0] choice_0;
    reg [2:0] choice_1;

    always @(*) begin
        choice_0 = 3'd0;
        choice_1 = 3'd0;
        for (index = 0; index < 7; index = index + 1) begin
            if (ready_0[index]) begin
                choice_0 = index[2:0];
            end
            if (ready_1[index]) begin
                choice_1 = index[2:0];
            end
        end
    end

    wire critical_0 = (column[choice_0] == {1'b0, head_step[0]} + 5'd1) & (head_step[0] != 4'd15);
    wire critical_1 = (column[choice_1] == {1'b0, head_step[1]} + 5'd1) & (head_step[1] != 4'd15);

    wire [6:0] others_0 = pending_0 & ~(7'd1 << choice_0);
    wire [6:0] others_1 = pending_1 & ~(7'd1 << choice_1);

    // Register the candidate of each set a cycle ahead of the decision. The state that
    // they depend on changes only by a decision, after which no decision follows for
    // five cycles, or by a push or load, which can only add candidates, so a one-cycle-old
    // candidate is always still valid.
    reg [1:0] candidate_any;
    reg [1:0] candidate_critical;
    reg [1:0] candidate_last;
    reg [2:0] candidate_position [0:1];
    reg [5:0] candidate_word [0:1];

    always @(posedge clock) begin
        if (reset) begin
            candidate_any <= 2'b00;
        end else begin
            candidate_any <= {|ready_1, |ready_0};
        end
    end

    always @(posedge clock) begin
        candidate_critical <= {critical_1, critical_0};
        candidate_last <= {others_1 == 7'd0, others_0 == 7'd0};
        candidate_position[0] <= choice_0;
        candidate_position[1] <= choice_1;
        candidate_word[0] <= base[choice_0] + {2'b00, head_step[0]};
        candidate_word[1] <= base[choice_1] + {2'b00, head_step[1]};
    end

    // Prefer a rotation on the step chain, then the older row
    wire older_any = candidate_any[older_set];
    wire older_critical = candidate_any[older_set] & candidate_critical[older_set];
    wire younger_critical = candidate_any[~older_set] & candidate_critical[~older_set];

    reg pick;

    always @(*) begin
        if (older_critical) begin
            pick = older_set;
        end else if (younger_critical) begin
            pick = ~older_set;
        end else if (older_any) begin
            pick = older_set;
        end else begin
            pick = ~older_set;
        end
    end

    wire       operands_busy = issue | (|pipe[3:0]);
    wire       decide = ~operands_busy & (|candidate_any);
    wire [2:0] pick_position = candidate_position[pick];
    wire [3:0] pick_step = head_step[pick];
    wire       pick_last = candidate_last[pick];
    wire       pick_critical = candidate_critical[pick];
    wire       pick_first = set_first[pick];
    wire [6:0] pick_address = {set_slot[pick], candidate_word[pick]};

    // Register the selection and the rotation parameters
    always @(posedge clock) begin
        if (reset) begin
            issue <= 1'b0;
        end else begin
            issue <= decide;
        end
    end

    always @(posedge clock) begin
        if (decide) begin
            select_set <= pick;
            select_position <= pick_position;
            select_critical <= pick_critical;
            select_last <= pick_last;
            select_step <= pick_step;
            select_first <= pick_first;
            select_address <= pick_address;
            current_c <= queue_c[{pick, 1'b0}];
            current_s_i <= queue_s_i[{pick, 1'b0}];
            current_s_q <= queue_s_q[{pick, 1'b0}];
        end
    end

    // Update the queue, the step and the rotated columns of each set
    wire [1:0] push;

    assign push[0] = broadcast_valid & ~broadcast_set & ({1'b0, broadcast_step} < MAX_COLUMN);
    assign push[1] = broadcast_valid & broadcast_set & ({1'b0, broadcast_step} < MAX_COLUMN);

    reg [1:0] pop;
    reg [1:0] take;

    always @(*) begin
        take = 2'b00;
        pop = 2'b00;
        if (decide) begin
            take[pick] = 1'b1;
            pop[pick] = pick_last;
        end
    end

    always @(posedge clock) begin
        for (set = 0; set < 2; set = set + 1) begin
            if (reset | row_start[set]) begin
                queue_count[set] <= 2'd0;
                head_step[set] <= 4'd0;
                rotated[set] <= 7'd0;
            end else begin
                queue_count[set] <= queue_count[set] + {1'b0, push[set]} - {1'b0, pop[set]};
                if (pop[set]) begin
                    head_step[set] <= head_step[set] + 4'd1;
                    rotated[set] <= 7'd0;
                end else if (take[set]) begin
                    rotated[set][pick_position] <= 1'b1;
                end
            end
        end
    end

    wire [1:0] push_tail;

    assign push_tail[0] = (queue_count[0] == 2'd2) | ((queue_count[0] == 2'd1) & ~pop[0]);
    assign push_tail[1] = (queue_count[1] == 2'd2) | ((queue_count[1] == 2'd1) & ~pop[1]);

    always @(posedge clock) begin
        for (set = 0; set < 2; set = set + 1) begin
            if (push[set] && !push_tail[set]) begin
                queue_c[2*set] <= broadcast_c;
                queue_s_i[2*set] <= broadcast_s_i;
                queue_s_q[2*set] <= broadcast_s_q;
            end else if (pop[set]) begin
                queue_c[2*set] <= queue_c[2*set+1];
                queue_s_i[2*set] <= queue_s_i[2*set+1];
                queue_s_q[2*set] <= queue_s_q[2*set+1];
            end
            if (push[set] && push_tail[set]) begin
                queue_c[2*set+1] <= broadcast_c;
                queue_s_i[2*set+1] <= broadcast_s_i;
                queue_s_q[2*set+1] <= broadcast_s_q;
            end
        end
    end

    assign queue_space[0] = (queue_count[0] != 2'd2);
    assign queue_space[1] = (queue_count[1] != 2'd2);

    // Advance the multiplier pipeline
    always @(posedge clock) begin
        if (reset) begin
            pipe <= 8'd0;
        end else begin
            pipe <= {pipe[6:0], issue};
        end
    end

    // Read the selected element and the factor word
    reg [35:0] current_x;

    always @(*) begin
        current_x = 36'd0;
        for (index = 0; index < COLUMN_COUNT; index = index + 1) begin
            if (select_position == index[2:0]) begin
                current_x = select_set ? row_element[COLUMN_COUNT + index] : row_element[index];
            end
        end
    end

    wire [35:0] factor_word = select_first ? 36'd0 : macro_read_data[35:0];

    wire signed [17:0] x_i = current_x[35:18];
    wire signed [17:0] x_q = current_x[17:0];
    wire signed [17:0] word_i = factor_word[35:18];
    wire signed [17:0] word_q = factor_word[17:0];
    wire signed [17:0] r_i = current_r[35:18];
    wire signed [17:0] r_q = current_r[17:0];

    always @(posedge clock) begin
        if (pipe[0]) begin
            current_r <= factor_word;
        end
    end

    // Load operands: x' products first, then r'
    always @(posedge clock) begin
        if (issue) begin
            operand_left <= current_c;
            operand_a <= x_i;
            operand_b <= x_q;
        end else if (pipe[0]) begin
            operand_left <= current_s_i;
            operand_a <= word_i;
            operand_b <= word_q;
        end else if (pipe[1]) begin
            operand_left <= current_s_q;
            operand_a <= r_q;
            operand_b <= r_i;
        end else if (pipe[2]) begin
            operand_left <= current_c;
            operand_a <= r_i;
            operand_b <= r_q;
        end else if (pipe[3]) begin
            operand_left <= current_s_i;
            operand_a <= x_i;
            operand_b <= x_q;
        end else if (pipe[4]) begin
            operand_left <= current_s_q;
            operand_a <= x_q;
            operand_b <= x_i;
        end
    end

    // Multiply
    always @(posedge clock) begin
        if (|pipe[5:0]) begin
            product_a <= operand_left * operand_a;
            product_b <= operand_left * operand_b;
        end
    end

    // Accumulate with the rounding bias of bit 15
    wire signed [36:0] extended_a = {product_a[35], product_a};
    wire signed [36:0] extended_b = {product_b[35], product_b};
    wire signed [36:0] rounding = 37'sd32768;

    always @(posedge clock) begin
        if (pipe[1] | pipe[4]) begin
            accumulator_a <= extended_a + rounding;
            accumulator_b <= extended_b + rounding;
        end else if (pipe[2]) begin
            accumulator_a <= accumulator_a - extended_a;
            accumulator_b <= accumulator_b - extended_b;
        end else if (pipe[3]) begin
            accumulator_a <= accumulator_a + extended_a;
            accumulator_b <= accumulator_b - extended_b;
        end else if (pipe[5]) begin
            accumulator_a <= accumulator_a + extended_a;
            accumulator_b <= accumulator_b + extended_b;
        end else if (pipe[6]) begin
            accumulator_a <= accumulator_a + extended_a;
            accumulator_b <= accumulator_b - extended_b;
        end
    end

    // Round and saturate to 18 bits
    wire signed [20:0] scaled_a = accumulator_a[36:16];
    wire signed [20:0] scaled_b = accumulator_b[36:16];
    wire signed [17:0] limited_a = (scaled_a > 21'sd131071) ? 18'sd131071 :
                                   (scaled_a < -21'sd131072) ? -18'sd131072 : scaled_a[17:0];
    wire signed [17:0] limited_b = (scaled_b > 21'sd131071) ? 18'sd131071 :
                                   (scaled_b < -21'sd131072) ? -18'sd131072 : scaled_b[17:0];
    wire        [35:0] limited = {limited_a, limited_b};

    // Store row elements and the rotated x
    always @(posedge clock) begin
        for (index = 0; index < COLUMN_COUNT; index = index + 1) begin
            if (load_valid && !load_set && load_index == column[index]) begin
                row_element[index] <= load_data;
            end else if (pipe[4] && !select_set && select_position == index[2:0]) begin
                row_element[index] <= limited;
            end
            if (load_valid && load_set && load_index == column[index]) begin
                row_element[COLUMN_COUNT + index] <= load_data;
            end else if (pipe[4] && select_set && select_position == index[2:0]) begin
                row_element[COLUMN_COUNT + index] <= limited;
            end
        end
    end

    // Return x(i+1) to the boundary unit
    always @(posedge clock) begin
        if (reset) begin
            return_valid <= 2'b00;
        end else if (pipe[4] && select_critical) begin
            return_valid <= select_set ? 2'b10 : 2'b01;
        end else begin
            return_valid <= 2'b00;
        end
    end

    always @(posedge clock) begin
        if (pipe[4]) begin
            return_data <= limited;
            write_hold_address <= select_address;
            write_hold_set <= select_set;
            write_hold_last <= select_last;
            write_hold_step <= select_step;
        end
    end

    // Write r' back
    always @(posedge clock) begin
        if (reset) begin
            macro_write_enable <= 1'b0;
        end else begin
            macro_write_enable <= pipe[7];
        end
    end

    always @(posedge clock) begin
        if (pipe[7]) begin
            macro_write_address <= write_hold_address;
            macro_write_data <= limited;
        end
    end

    // Count the steps whose words are all written; 16 once the cell has no more work
    wire [4:0] next_written = {1'b0, write_hold_step} + 5'd1;

    always @(posedge clock) begin
        for (set = 0; set < 2; set = set + 1) begin
            if (reset | row_start[set]) begin
                written[set] <= 5'd0;
            end else if (macro_write_enable && write_hold_last && write_hold_set == set[0]) begin
                if (next_written == MAX_COLUMN) begin
                    written[set] <= 5'd16;
                end else begin
                    written[set] <= next_written;
                end
            end
        end
    end

    assign steps_written = {written[1], written[0]};

    // Find the word of a back-substitution read
    reg       read_match;
    reg [5:0] read_word;

    always @(*) begin
        read_match = 1'b0;
        read_word = 6'd0;
        for (index = 0; index < COLUMN_COUNT; index = index + 1) begin
            if (column[index] == read_column) begin
                read_match = 1'b1;
                read_word = base[index] + {2'b00, read_row};
            end
        end
    end

    // Share the read port, rotations first
    wire rotation_read = decide & ~pick_first;
    wire bs_request = read_request & read_match;
    wire bs_want = bs_pending | bs_request;
    wire bs_issue = bs_want & ~rotation_read;
    wire [6:0] bs_want_address = bs_pending ? bs_address : {read_slot, read_word};

    always @(posedge clock) begin
        if (reset) begin
            macro_read_enable <= 1'b0;
            bs_pending <= 1'b0;
            bs_issued <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            macro_read_enable <= rotation_read | bs_issue;
            bs_pending <= bs_want & ~bs_issue;
            bs_issued <= bs_issue;
            read_valid <= bs_issued;
        end
    end

    always @(posedge clock) begin
        if (rotation_read) begin
            macro_read_address <= pick_address;
        end else if (bs_issue) begin
            macro_read_address <= bs_want_address;
        end
        if (bs_request && !bs_pending) begin
            bs_address <= {read_slot, read_word};
        end
    end

    // Pass the read word on; the sequencer registers it
    assign read_data = read_valid ? macro_read_data[35:0] : 36'd0;

    // Factor macro
    dpd_sram_128x64_2p u_factor (
        .clock         (clock),
        .read_enable   (macro_read_enable),
        .read_address  (macro_read_address),
        .read_data     (macro_read_data),
        .write_enable  (macro_write_enable),
        .write_address (macro_write_address),
        .write_data    ({28'd0, macro_write_data}),
        .write_mask    ({64{1'b1}})
    );

endmodule
