// Givens array boundary unit

module dpd_boundary_unit #(
    parameter CELLS = 3
) (
    input  wire                      clock,
    input  wire                      reset,

    // Element 0 of each row
    input  wire                      load_valid,
    input  wire                      load_set,
    input  wire [4:0]                load_index,
    input  wire [35:0]               load_data,

    // Elements returned by the cells, bit 2c+b for cell c and row set b
    input  wire [2*CELLS-1:0]        return_valid,
    input  wire [36*CELLS-1:0]       return_data,
    output wire [1:0]                operand_ready,

    // Vectoring requests from the sequencer
    input  wire                      vector_start,
    input  wire                      vector_set,
    input  wire [3:0]                vector_step,
    input  wire                      vector_slot,
    input  wire                      vector_first,
    input  wire [16:0]               vector_diag_load,

    // Rotation parameters to the cells
    output reg                       broadcast_valid,
    output reg                       broadcast_set,
    output reg  [3:0]                broadcast_step,
    output reg  signed [17:0]        broadcast_c,
    output reg  signed [17:0]        broadcast_s_i,
    output reg  signed [17:0]        broadcast_s_q,

    // Reciprocal read port
    input  wire                      reciprocal_read,
    input  wire                      reciprocal_slot,
    input  wire [3:0]                reciprocal_row,
    output reg  [22:0]               reciprocal_data
);

    integer source;
    integer pair;

    // Diagonal and reciprocal of each slot, addressed by {slot, row}
    reg [16:0] diagonal [0:31];
    reg [22:0] reciprocal [0:31];

    // Next operand of each row set
    reg [35:0] pending_x_0;
    reg [35:0] pending_x_1;
    reg [1:0]  pending_ready;

    // Vectoring pipeline, phase[n] high in the cycle after stage n
    reg [11:0] phase;

    // Copies of phase[0], one for each multiplier's operand selects and
    // product enable, so that no one register drives all three
    // multipliers. Synthesis keeps them apart (flow/synth_keep.tcl).
    reg [2:0]  phase_0_copy;

    reg        tag_set;
    reg [3:0]  tag_step;
    reg        tag_slot;
    reg        late_slot;
    reg [3:0]  late_step;

    reg [16:0] operand_d;
    reg [35:0] operand_x;
    reg [35:0] square_sum;
    reg [4:0]  pair_shift;
    reg [17:0] high_part;
    reg [16:0] seed;
    reg signed [18:0] shifted_d;
    reg signed [18:0] shifted_x_i;
    reg signed [18:0] shifted_x_q;
    reg [17:0] newton_factor;
    reg [17:0] reciprocal_y;
    reg [19:0] diagonal_round;

    // Three shared multipliers, each with one product register
    reg signed [18:0] multiplier_1_a;
    reg signed [18:0] multiplier_1_b;
    reg signed [18:0] multiplier_2_a;
    reg signed [18:0] multiplier_2_b;
    reg signed [18:0] multiplier_3_a;
    reg signed [18:0] multiplier_3_b;
    reg signed [37:0] product_1;
    reg signed [37:0] product_2;
    reg signed [37:0] product_3;

    // Copies of product_3[34:17] (newton_y), one for each multiplier's
    // operand select, so that the register that each multiplier reads back
    // drives that multiplier alone. Synthesis keeps them apart
    // (flow/synth_keep.tcl).
    reg [17:0] newton_y_copy_1;
    reg [17:0] newton_y_copy_2;
    reg [17:0] newton_y_copy_3;

    // Gather the returned elements by row set
    reg        returned_0;
    reg        returned_1;
    reg [35:0] returned_data_0;
    reg [35:0] returned_data_1;

    always @(*) begin
        returned_0 = 1'b0;
        returned_1 = 1'b0;
        returned_data_0 = 36'd0;
        returned_data_1 = 36'd0;
        for (source = 0; source < CELLS; source = source + 1) begin
            if (return_valid[2*source]) begin
                returned_0 = 1'b1;
                returned_data_0 = returned_data_0 | return_data[36*source +: 36];
            end
            if (return_valid[2*source+1]) begin
                returned_1 = 1'b1;
                returned_data_1 = returned_data_1 | return_data[36*source +: 36];
            end
        end
    end

    // Hold element 0 or the returned element until its vectoring starts
    wire load_first_0 = load_valid & (load_index == 5'd0) & ~load_set;
    wire load_first_1 = load_valid & (load_index == 5'd0) & load_set;

    always @(posedge clock) begin
        if (reset) begin
            pending_ready <= 2'b00;
        end else begin
            if (vector_start & ~vector_set) begin
                pending_ready[0] <= 1'b0;
            end else if (returned_0 | load_first_0) begin
                pending_ready[0] <= 1'b1;
            end
            if (vector_start & vector_set) begin
                pending_ready[1] <= 1'b0;
            end else if (returned_1 | load_first_1) begin
                pending_ready[1] <= 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (load_first_0) begin
            pending_x_0 <= load_data;
        end else if (returned_0) begin
            pending_x_0 <= returned_data_0;
        end
        if (load_first_1) begin
            pending_x_1 <= load_data;
        end else if (returned_1) begin
            pending_x_1 <= returned_data_1;
        end
    end

    // Report a returned element in its arrival cycle, so that its vectoring starts a cycle earlier
    assign operand_ready = pending_ready | {returned_1, returned_0};

    // Advance the phase of each vectoring; a new one may start every 10 cycles
    always @(posedge clock) begin
        if (reset) begin
            phase <= 12'd0;
        end else begin
            phase <= {phase[10:0], vector_start};
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            phase_0_copy <= 3'b000;
        end else begin
            phase_0_copy <= {3{vector_start}};
        end
    end

    // Stage 0: take d and x
    always @(posedge clock) begin
        if (vector_start) begin
            if (vector_first) begin
                operand_d <= vector_diag_load;
            end else begin
                operand_d <= diagonal[{vector_slot, vector_step}];
            end
            if (vector_set) begin
                operand_x <= pending_x_1;
            end else begin
                operand_x <= pending_x_0;
            end
            tag_set <= vector_set;
            tag_step <= vector_step;
            tag_slot <= vector_slot;
        end
    end

    wire signed [17:0] operand_x_i = operand_x[35:18];
    wire signed [17:0] operand_x_q = operand_x[17:0];

    // Select the multiplier operands by phase
    wire [17:0] square_root_seed = {1'b0, seed};
    wire [17:0] seed_square = product_1[33:16];
    wire [17:0] newton_y = product_3[34:17];

    always @(*) begin
        if (phase_0_copy[0]) begin
            multiplier_1_a = {2'b00, operand_d};
            multiplier_1_b = {2'b00, operand_d};
        end else if (phase[4]) begin
            multiplier_1_a = {1'b0, square_root_seed};
            multiplier_1_b = {1'b0, square_root_seed};
        end else if (phase[8]) begin
            multiplier_1_a = shifted_d;
            multiplier_1_b = {1'b0, newton_y_copy_1};
        end else begin
            multiplier_1_a = {1'b0, high_part};
            multiplier_1_b = {1'b0, reciprocal_y};
        end
    end

    always @(*) begin
        if (phase_0_copy[1]) begin
            multiplier_2_a = {operand_x_i[17], operand_x_i};
            multiplier_2_b = {operand_x_i[17], operand_x_i};
        end else if (phase[5]) begin
            multiplier_2_a = {1'b0, high_part};
            multiplier_2_b = {1'b0, seed_square};
        end else begin
            multiplier_2_a = shifted_x_i;
            multiplier_2_b = {1'b0, newton_y_copy_2};
        end
    end

    always @(*) begin
        if (phase_0_copy[2]) begin
            multiplier_3_a = {operand_x_q[17], operand_x_q};
            multiplier_3_b = {operand_x_q[17], operand_x_q};
        end else if (phase[7]) begin
            multiplier_3_a = {1'b0, square_root_seed};
            multiplier_3_b = {1'b0, newton_factor};
        end else begin
            multiplier_3_a = shifted_x_q;
            multiplier_3_b = {1'b0, newton_y_copy_3};
        end
    end

    wire signed [37:0] product_3_next = multiplier_3_a * multiplier_3_b;

    // Multiply in stages 1, 5, 6, 8, 9 and 10
    always @(posedge clock) begin
        if (phase_0_copy[0] | phase[4] | phase[8] | phase[9]) begin
            product_1 <= multiplier_1_a * multiplier_1_b;
        end
        if (phase_0_copy[1] | phase[5] | phase[8]) begin
            product_2 <= multiplier_2_a * multiplier_2_b;
        end
        if (phase_0_copy[2] | phase[7] | phase[8]) begin
            product_3 <= product_3_next;
            newton_y_copy_1 <= product_3_next[34:17];
            newton_y_copy_2 <= product_3_next[34:17];
            newton_y_copy_3 <= product_3_next[34:17];
        end
    end

    // Stage 2: sum of squares
    always @(posedge clock) begin
        if (phase[1]) begin
            square_sum <= product_1[35:0] + product_2[35:0] + product_3[35:0];
        end
    end

    // Stage 3: normalize by an even shift
    reg [4:0] next_pair_shift;

    always @(*) begin
        next_pair_shift = 5'd17;
        for (pair = 0; pair < 18; pair = pair + 1) begin
            if (square_sum[2*pair +: 2] != 2'b00) begin
                next_pair_shift = 5'd17 - pair[4:0];
            end
        end
    end

    wire [35:0] normalized = square_sum << {next_pair_shift, 1'b0};

    always @(posedge clock) begin
        if (phase[2]) begin
            pair_shift <= next_pair_shift;
            high_part <= normalized[35:18];
        end
    end

    // Stage 4: table seed, and the operands scaled by 2^k
    wire [16:0] table_seed;

    dpd_inv_sqrt_seed u_seed (
        .address (high_part[17:10]),
        .seed    (table_seed)
    );

    wire [18:0] extended_d = {2'b00, operand_d};
    wire [18:0] extended_x_i = {operand_x_i[17], operand_x_i};
    wire [18:0] extended_x_q = {operand_x_q[17], operand_x_q};

    always @(posedge clock) begin
        if (phase[3]) begin
            seed <= table_seed;
            shifted_d <= extended_d << pair_shift;
            shifted_x_i <= extended_x_i << pair_shift;
            shifted_x_q <= extended_x_q << pair_shift;
        end
    end

    // Stage 7: Newton factor 3 - h y0^2
    always @(posedge clock) begin
        if (phase[6]) begin
            newton_factor <= 18'd196608 - product_2[35:18];
        end
    end

    // Stage 9: keep y and store the reciprocal of the new diagonal
    always @(posedge clock) begin
        if (phase[8]) begin
            reciprocal_y <= newton_y;
            reciprocal[{tag_slot, tag_step}] <= {pair_shift, newton_y};
        end
    end

    // Stage 10: round and limit c and s, then broadcast
    wire signed [37:0] c_sum = product_1 + 38'sd131072;
    wire signed [37:0] s_i_sum = product_2 + 38'sd131072;
    wire signed [37:0] s_q_sum = product_3 + 38'sd131072;
    wire signed [19:0] c_round = c_sum[37:18];
    wire signed [19:0] s_i_round = s_i_sum[37:18];
    wire signed [19:0] s_q_round = s_q_sum[37:18];

    wire signed [17:0] c_limited = (c_round > 20'sd65536) ? 18'sd65536 : c_round[17:0];
    wire signed [17:0] s_i_limited = (s_i_round > 20'sd65536) ? 18'sd65536 :
                                     (s_i_round < -20'sd65536) ? -18'sd65536 : s_i_round[17:0];
    wire signed [17:0] s_q_limited = (s_q_round > 20'sd65536) ? 18'sd65536 :
                                     (s_q_round < -20'sd65536) ? -18'sd65536 : s_q_round[17:0];

    always @(posedge clock) begin
        if (reset) begin
            broadcast_valid <= 1'b0;
        end else begin
            broadcast_valid <= phase[9];
        end
    end

    always @(posedge clock) begin
        if (phase[9]) begin
            broadcast_set <= tag_set;
            broadcast_step <= tag_step;
            broadcast_c <= c_limited;
            broadcast_s_i <= s_i_limited;
            broadcast_s_q <= s_q_limited;
            late_slot <= tag_slot;
            late_step <= tag_step;
        end
    end

    // Stage 11: round the new diagonal at bit 16+k
    wire [5:0]  diagonal_position = {1'b0, pair_shift} + 6'd16;
    wire [36:0] diagonal_sum = product_1[36:0] + (37'd1 << (diagonal_position - 6'd1));
    wire [36:0] diagonal_shifted = diagonal_sum >> diagonal_position;

    always @(posedge clock) begin
        if (phase[10]) begin
            diagonal_round <= diagonal_shifted[19:0];
        end
    end

    // Stage 12: limit and store the new diagonal
    always @(posedge clock) begin
        if (phase[11]) begin
            if (diagonal_round > 20'd131071) begin
                diagonal[{late_slot, late_step}] <= 17'd131071;
            end else begin
                diagonal[{late_slot, late_step}] <= diagonal_round[16:0];
            end
        end
    end

    // Read one reciprocal for the back-substitution
    always @(posedge clock) begin
        if (reciprocal_read) begin
            reciprocal_data <= reciprocal[{reciprocal_slot, reciprocal_row}];
        end
    end

endmodule
