// Back-substitution

module dpd_back_substitution (
    input  wire         clock,
    input  wire         reset,
    input  wire         test_enable,

    // Factor slots of arrays 0 and 1, slot s record in bits 48s+47:48s
    input  wire [1:0]   slot_full_0,
    input  wire [1:0]   slot_full_1,
    input  wire [95:0]  slot_record_0,
    input  wire [95:0]  slot_record_1,
    output reg  [1:0]   slot_release_0,
    output reg  [1:0]   slot_release_1,

    // Factor read ports, request fields shared by both arrays
    output wire [1:0]   bs_read_valid,
    input  wire [1:0]   bs_read_ready,
    output reg          bs_read_slot,
    output reg  [3:0]   bs_read_row,
    output reg  [4:0]   bs_read_column,
    input  wire [1:0]   bs_data_valid,
    input  wire [35:0]  bs_data_0,
    input  wire [35:0]  bs_data_1,

    // Coefficient packets
    output reg          coefficient_valid,
    input  wire         coefficient_ready,
    output reg  [63:0]  coefficient_data,
    output reg          coefficient_last,

    output wire         busy
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SOLVE = 2'd1;
    localparam [1:0] SEND = 2'd2;

    localparam [2:0] RESPONSE_DEPTH = 3'd4;

    reg  [1:0]  state;
    reg  [1:0]  next_slot;
    reg         solve_array;
    reg         solve_slot;
    reg  [47:0] solve_record;

    // Read requests
    reg         request_active;
    reg  [3:0]  request_row;
    reg  [4:0]  request_column;
    reg         read_valid;
    reg  [2:0]  in_use;

    // Returned elements, in request order
    reg  [35:0] response [0:3];
    reg  [1:0]  response_write;
    reg  [1:0]  response_read;
    reg  [2:0]  response_count;

    // Element being used: r(row, column)
    reg  [3:0]  row;
    reg  [4:0]  column;
    reg         operation_active;
    reg         operation_reciprocal;
    reg  [2:0]  phase;
    reg         finalizing;
    reg  [4:0]  reciprocal_shift;
    reg  [3:0]  rotations_left;

    // Multiplier pipeline
    reg                issue_valid;
    reg                issue_reciprocal_tag;
    reg         [2:0]  issue_phase_tag;
    reg  signed [17:0] operand_a;
    reg  signed [17:0] operand_b;
    reg                partial_valid;
    reg                partial_reciprocal;
    reg         [2:0]  partial_phase;
    reg  signed [23:0] partial_high;
    reg  signed [23:0] partial_middle;
    reg  signed [23:0] partial_low;
    reg                product_valid;
    reg                product_reciprocal;
    reg         [2:0]  product_phase;
    reg                product_to_i;
    reg                product_to_q;
    reg                product_to_scaled;
    reg                product_first_limb;
    reg                product_shift_17;
    reg                product_shift_34;
    reg  signed [35:0] product;

    reg  signed [17:0] next_operand_a;
    reg  signed [17:0] next_operand_b;
    reg  signed [17:0] limb;

    reg  signed [54:0] accumulator_i;
    reg  signed [54:0] accumulator_q;
    reg  signed [55:0] scaled;
    reg                finalize_q;

    // Coefficient ring, used only at its head slot (bits 63:0, I in 63:32)
    reg  [1023:0] coefficients;

    // Packet
    reg         sending;
    reg  [4:0]  beat;

    wire gated_clock;

    // Gate the clock when no slot is full and nothing is in progress
    wire clock_enable = reset
                      | (|slot_full_0)
                      | (|slot_full_1)
                      | (state != IDLE)
                      | (|slot_release_0)
                      | (|slot_release_1);

    dpd_clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clock (gated_clock)
    );

    assign busy = state != IDLE;

    // Take array 0 first, and each array's slots in turn
    wire        candidate_0 = slot_full_0[next_slot[0]];
    wire        candidate_1 = slot_full_1[next_slot[1]];
    wire        select = (state == IDLE) & (candidate_0 | candidate_1);
    wire        select_array = ~candidate_0;
    wire        select_slot = select_array ? next_slot[1] : next_slot[0];
    wire [95:0] select_records = select_array ? slot_record_1 : slot_record_0;
    wire [47:0] select_record = select_slot ? select_records[95:48] : select_records[47:0];

    // Consumer decisions
    wire       pipeline_empty = ~issue_valid & ~partial_valid & ~product_valid;
    wire       consumer_free = (state == SOLVE) & ~operation_active & ~finalizing & (response_count != 3'd0);
    wire       at_target = column == 5'd16;
    wire       at_diagonal = column == {1'b0, row};
    wire       load_target = consumer_free & at_target;
    wire       start_product = consumer_free & ~at_target & ~at_diagonal;
    wire       start_reciprocal = consumer_free & at_diagonal & pipeline_empty & (rotations_left == 4'd0);
    wire       operation_end = operation_active & (phase == 3'd7);
    wire       product_rotate = operation_end & ~operation_reciprocal;
    wire       idle_rotate = (state == SOLVE) & at_diagonal & ~operation_active & ~finalizing & (rotations_left != 4'd0);
    wire       pop = load_target | operation_end;
    wire       issue = start_product | start_reciprocal | operation_active;
    wire [2:0] issue_phase = operation_active ? phase : 3'd0;
    wire       issue_reciprocal = operation_active ? operation_reciprocal : start_reciprocal;
    wire       solve_end = finalize_q & (row == 4'd0);

    // Packet decisions
    wire       beat_load = sending & (~coefficient_valid | coefficient_ready);
    wire       packet_done = coefficient_valid & coefficient_ready & coefficient_last;

    // Solve state
    always @(posedge gated_clock) begin
        if (reset) begin
            state <= IDLE;
            next_slot <= 2'b00;
            slot_release_0 <= 2'b00;
            slot_release_1 <= 2'b00;
        end else begin
            case (state)
                IDLE: begin
                    if (select) begin
                        state <= SOLVE;
                    end
                end
                SOLVE: begin
                    if (solve_end) begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (packet_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            if (packet_done) begin
                next_slot[solve_array] <= ~solve_slot;
            end
            slot_release_0 <= {packet_done & ~solve_array & solve_slot, packet_done & ~solve_array & ~solve_slot};
            slot_release_1 <= {packet_done & solve_array & solve_slot, packet_done & solve_array & ~solve_slot};
        end
    end

    always @(posedge gated_clock) begin
        if (select) begin
            solve_array <= select_array;
            solve_slot <= select_slot;
            solve_record <= select_record;
            bs_read_slot <= select_slot;
        end
    end

    // Request the elements of each row: z(i), r(i,i+1) up to r(i,15), then the reciprocal
    wire read_ready = solve_array ? bs_read_ready[1] : bs_read_ready[0];
    wire request_load = request_active & (~read_valid | read_ready) & (in_use != RESPONSE_DEPTH);

    always @(posedge gated_clock) begin
        if (reset) begin
            request_active <= 1'b0;
            read_valid <= 1'b0;
            in_use <= 3'd0;
        end else begin
            if (select) begin
                request_active <= 1'b1;
            end else if (request_load & (request_column == 5'd0)) begin
                request_active <= 1'b0;
            end

            if (request_load) begin
                read_valid <= 1'b1;
            end else if (read_ready) begin
                read_valid <= 1'b0;
            end

            in_use <= in_use + {2'b00, request_load} - {2'b00, pop};
        end
    end

    always @(posedge gated_clock) begin
        if (select) begin
            request_row <= 4'd15;
            request_column <= 5'd16;
        end else if (request_load) begin
            if (request_column == {1'b0, request_row}) begin
                request_row <= request_row - 4'd1;
                request_column <= 5'd16;
            end else if (request_column == 5'd16) begin
                request_column <= (request_row == 4'd15) ? 5'd15 : {1'b0, request_row} + 5'd1;
            end else if (request_column == 5'd15) begin
                request_column <= {1'b0, request_row};
            end else begin
                request_column <= request_column + 5'd1;
            end
        end
        if (request_load) begin
            bs_read_row <= request_row;
            bs_read_column <= request_column;
        end
    end

    assign bs_read_valid = {read_valid & solve_array, read_valid & ~solve_array};

    // Queue the returned elements
    wire        response_push = (state == SOLVE) & (solve_array ? bs_data_valid[1] : bs_data_valid[0]);
    wire [35:0] response_in = solve_array ? bs_data_1 : bs_data_0;
    wire [35:0] head = response[response_read];

    always @(posedge gated_clock) begin
        if (reset) begin
            response_write <= 2'd0;
            response_read <= 2'd0;
            response_count <= 3'd0;
        end else begin
            if (response_push) begin
                response_write <= response_write + 2'd1;
            end
            if (pop) begin
                response_read <= response_read + 2'd1;
            end
            response_count <= response_count + {2'b00, response_push} - {2'b00, pop};
        end
    end

    always @(posedge gated_clock) begin
        if (response_push) begin
            response[response_write] <= response_in;
        end
    end

    // Step through the rows
    always @(posedge gated_clock) begin
        if (reset) begin
            operation_active <= 1'b0;
            finalizing <= 1'b0;
        end else begin
            if (start_product | start_reciprocal) begin
                operation_active <= 1'b1;
            end else if (operation_end) begin
                operation_active <= 1'b0;
            end

            if (operation_end & operation_reciprocal) begin
                finalizing <= 1'b1;
            end else if (finalize_q) begin
                finalizing <= 1'b0;
            end
        end
    end

    always @(posedge gated_clock) begin
        if (select) begin
            row <= 4'd15;
            column <= 5'd16;
        end else if (load_target) begin
            column <= (row == 4'd15) ? 5'd15 : {1'b0, row} + 5'd1;
        end else if (product_rotate) begin
            column <= (column == 5'd15) ? {1'b0, row} : column + 5'd1;
        end else if (finalize_q) begin
            row <= row - 4'd1;
            column <= 5'd16;
        end

        if (load_target) begin
            rotations_left <= 4'd15;
        end else if (product_rotate | idle_rotate) begin
            rotations_left <= rotations_left - 4'd1;
        end

        if (start_product | start_reciprocal) begin
            operation_reciprocal <= start_reciprocal;
            phase <= 3'd1;
        end else if (operation_active) begin
            phase <= phase + 3'd1;
        end

        // Keep the part of the shift 34 - k(i) that is left after the 17 bits dropped early
        if (start_reciprocal) begin
            reciprocal_shift <= 5'd17 - head[22:18];
        end
    end

    // Choose the operands: r(i,j) times a 17-bit part of c(j), or a 17-bit part of acc times y(i)
    wire [31:0] store_i = coefficients[63:32];
    wire [31:0] store_q = coefficients[31:0];

    wire signed [17:0] element_i = head[35:18];
    wire signed [17:0] element_q = head[17:0];
    wire signed [17:0] store_i_low = {1'b0, store_i[16:0]};
    wire signed [17:0] store_i_high = {{3{store_i[31]}}, store_i[31:17]};
    wire signed [17:0] store_q_low = {1'b0, store_q[16:0]};
    wire signed [17:0] store_q_high = {{3{store_q[31]}}, store_q[31:17]};

    // Take y(i) as 17 bits, since the Newton step only gives 65536 to 131070
    wire signed [17:0] reciprocal = {1'b0, head[16:0]};

    // Negate the part of c(j) for every product that acc takes away, so the adder only adds
    always @(*) begin
        case (issue_phase)
            3'd0: limb = store_i_low;
            3'd1: limb = store_i_high;
            3'd2: limb = store_q_low;
            3'd3: limb = store_q_high;
            3'd4: limb = store_q_low;
            3'd5: limb = store_q_high;
            3'd6: limb = store_i_low;
            3'd7: limb = store_i_high;
            default: limb = store_i_low;
        endcase
    end

    always @(*) begin
        if (issue_reciprocal) begin
            next_operand_b = reciprocal;
            case (issue_phase)
                3'd0: next_operand_a = {1'b0, accumulator_i[16:0]};
                3'd1: next_operand_a = {1'b0, accumulator_i[33:17]};
                3'd2: next_operand_a = {1'b0, accumulator_i[50:34]};
                3'd3: next_operand_a = {{14{accumulator_i[54]}}, accumulator_i[54:51]};
                3'd4: next_operand_a = {1'b0, accumulator_q[16:0]};
                3'd5: next_operand_a = {1'b0, accumulator_q[33:17]};
                3'd6: next_operand_a = {1'b0, accumulator_q[50:34]};
                3'd7: next_operand_a = {{14{accumulator_q[54]}}, accumulator_q[54:51]};
                default: next_operand_a = 18'sd0;
            endcase
        end else begin
            next_operand_a = issue_phase[1] ? element_q : element_i;
            next_operand_b = (issue_phase[2:1] == 2'b01) ? limb : -limb;
        end
    end

    // Multiply in two stages, by three 6-bit parts of operand b, then add
    always @(posedge gated_clock) begin
        if (reset) begin
            issue_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
            partial_valid <= issue_valid;
            product_valid <= partial_valid;
        end
    end

    always @(posedge gated_clock) begin
        if (issue) begin
            operand_a <= next_operand_a;
            operand_b <= next_operand_b;
            issue_phase_tag <= issue_phase;
            issue_reciprocal_tag <= issue_reciprocal;
        end
        if (issue_valid) begin
            partial_high <= operand_a * $signed(operand_b[17:12]);
            partial_middle <= operand_a * $signed({1'b0, operand_b[11:6]});
            partial_low <= operand_a * $signed({1'b0, operand_b[5:0]});
            partial_phase <= issue_phase_tag;
            partial_reciprocal <= issue_reciprocal_tag;
        end
        if (partial_valid) begin
            product <= {partial_high, 12'd0} + {{6{partial_middle[23]}}, partial_middle, 6'd0} + {{12{partial_low[23]}}, partial_low};
            product_phase <= partial_phase;
            product_reciprocal <= partial_reciprocal;
            product_to_i <= ~partial_reciprocal & ~partial_phase[2];
            product_to_q <= ~partial_reciprocal & partial_phase[2];
            product_to_scaled <= partial_reciprocal & (partial_phase[1:0] != 2'd0);
            product_first_limb <= partial_reciprocal & (partial_phase[1:0] == 2'd0);
            product_shift_17 <= partial_reciprocal ? (partial_phase[1:0] == 2'd2) : partial_phase[0];
            product_shift_34 <= partial_reciprocal & (partial_phase[1:0] == 2'd3);
        end
    end

    // Add each product to acc = z * 2^16 - sum of r(i,j) c(j), or to acc * y, with one adder
    wire signed [55:0] product_wide = {{20{product[35]}}, product};
    wire               scale = product_valid & product_reciprocal;
    wire signed [55:0] round_constant = 56'sd1 <<< ({1'b0, reciprocal_shift} + 6'd16);
    wire signed [55:0] augend = ({56{product_to_i}} & {accumulator_i[54], accumulator_i})
                              | ({56{product_to_q}} & {accumulator_q[54], accumulator_q})
                              | ({56{product_to_scaled}} & scaled)
                              | ({56{product_first_limb}} & round_constant);
    wire signed [55:0] addend = product_shift_34 ? (product_wide <<< 34) : (product_shift_17 ? (product_wide <<< 17) : product_wide);
    wire signed [55:0] sum = augend + addend;

    // Keep acc * y + 2^(shift-1) without its low 17 bits, which can only round away since the shift is 17 or more
    always @(posedge gated_clock) begin
        if (load_target) begin
            accumulator_i <= {{21{head[35]}}, head[35:18], 16'd0};
            accumulator_q <= {{21{head[17]}}, head[17:0], 16'd0};
        end else if (product_valid & product_to_i) begin
            accumulator_i <= sum[54:0];
        end else if (product_valid & product_to_q) begin
            accumulator_q <= sum[54:0];
        end
        if (scale) begin
            scaled <= product_first_limb ? (sum >>> 17) : sum;
        end
    end

    // Shift and limit to 32 bits. I is taken as Q's first part arrives, Q one cycle after its last.
    wire signed [55:0] shifted = scaled >>> reciprocal_shift;
    wire               above = ~shifted[55] & (|shifted[54:31]);
    wire               below = shifted[55] & ~(&shifted[54:31]);
    wire [31:0]        limited = above ? 32'h7fffffff : (below ? 32'h80000000 : shifted[31:0]);

    always @(posedge gated_clock) begin
        if (reset) begin
            finalize_q <= 1'b0;
        end else begin
            finalize_q <= scale & (product_phase == 3'd7);
        end
    end

    // Turn the ring one slot after each product and each sent beat, and idly until c(i) is at the head
    wire send_rotate = beat_load & (beat != 5'd0);

    always @(posedge gated_clock) begin
        if (product_rotate | idle_rotate | send_rotate) begin
            coefficients <= {coefficients[63:0], coefficients[1023:64]};
        end
        if (scale & (product_phase == 3'd4)) begin
            coefficients[63:32] <= limited;
        end
        if (finalize_q) begin
            coefficients[31:0] <= limited;
        end
    end

    // Send the header, then c(0) to c(15)
    wire [63:0] header = {8'h81, solve_record[47:40], 8'h00, solve_record[39:34], solve_array, solve_slot, solve_record[31:0]};

    always @(posedge gated_clock) begin
        if (reset) begin
            sending <= 1'b0;
            beat <= 5'd0;
            coefficient_valid <= 1'b0;
            coefficient_last <= 1'b0;
        end else begin
            if (solve_end) begin
                sending <= 1'b1;
                beat <= 5'd0;
            end else if (beat_load) begin
                beat <= beat + 5'd1;
                if (beat == 5'd16) begin
                    sending <= 1'b0;
                end
            end

            if (beat_load) begin
                coefficient_valid <= 1'b1;
                coefficient_last <= beat == 5'd16;
            end else if (coefficient_ready) begin
                coefficient_valid <= 1'b0;
            end
        end
    end

    always @(posedge gated_clock) begin
        if (beat_load) begin
            coefficient_data <= (beat == 5'd0) ? header : {store_i, store_q};
        end
    end

endmodule
