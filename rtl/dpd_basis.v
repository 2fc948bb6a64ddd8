// Basis generator

module dpd_basis (
    input  wire         clock,
    input  wire         reset,
    input  wire         test_enable,

    // Scheduler
    input  wire [1:0]   fold_request,
    input  wire [47:0]  fold_record_0,
    input  wire [47:0]  fold_record_1,
    output wire [1:0]   bank_release,

    // Registers
    input  wire [16:0]  diag_load,

    // Reference bank read port
    output wire         ref_read_enable,
    output wire         ref_read_bank,
    output wire [7:0]   ref_read_address,
    input  wire [127:0] ref_read_data,

    // Observation bank read port
    output wire         obs_read_enable,
    output wire         obs_read_bank,
    output wire [7:0]   obs_read_address,
    input  wire [63:0]  obs_read_data,

    // Row streams, one per array
    output wire [1:0]   row_valid,
    input  wire [1:0]   row_ready,
    output wire [35:0]  row_data_0,
    output wire [35:0]  row_data_1,
    output wire [1:0]   row_last,
    output wire [1:0]   fold_last,
    output wire [47:0]  row_fold_record_0,
    output wire [47:0]  row_fold_record_1,
    output wire [16:0]  row_diag_load_0,
    output wire [16:0]  row_diag_load_1
);

    // Channel status gathered for the engine and the clock gate
    wire [1:0]  eligible;
    wire [17:0] channel_sample;
    wire [1:0]  channel_pending;
    wire [1:0]  channel_active;
    wire [1:0]  channel_request_previous;

    // Job engine
    reg         engine_busy;
    reg  [4:0]  step;
    reg         served_last;
    reg         job_array;
    reg         job_upper;
    reg         read_enable;
    reg         read_bank;
    reg  [7:0]  read_address;

    // Multiplier pipeline
    reg                issue_valid;
    reg         [4:0]  issue_step;
    reg                issue_array;
    reg  signed [17:0] operand_a;
    reg  signed [17:0] operand_b;
    reg                partial_valid;
    reg         [4:0]  partial_step;
    reg                partial_array;
    reg  signed [23:0] partial_high;
    reg  signed [23:0] partial_middle;
    reg  signed [23:0] partial_low;
    reg                product_valid;
    reg         [4:0]  product_step;
    reg                product_array;
    reg  signed [35:0] product;

    // Shared intermediate values
    reg  [31:0] own_sample;
    reg  [31:0] neighbor_sample;
    reg  [31:0] square_sum;
    reg  [16:0] own_power;
    reg  [16:0] neighbor_power;
    reg  [16:0] own_cube_i;
    reg  [16:0] own_cube_q;
    reg  [16:0] cross_i;
    reg  [16:0] cross_q;

    reg  signed [17:0] next_operand_a;
    reg  signed [17:0] next_operand_b;

    wire gated_clock;

    // Gate the clock when no fold is requested or running
    wire clock_enable = reset
                      | (|fold_request)
                      | (|channel_request_previous)
                      | (|channel_pending)
                      | (|channel_active)
                      | (|row_valid)
                      | (|bank_release)
                      | engine_busy
                      | read_enable
                      | issue_valid
                      | partial_valid
                      | product_valid;

    dpd_clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clock (gated_clock)
    );

    // Pick the next job, alternating when both arrays wait
    wire       engine_free = ~engine_busy | (step == 5'd18);
    wire       start_job = engine_free & (|eligible);
    wire       start_array = (eligible[0] & eligible[1]) ? ~served_last : eligible[1];
    wire [8:0] start_sample = start_array ? channel_sample[17:9] : channel_sample[8:0];

    always @(posedge gated_clock) begin
        if (reset) begin
            engine_busy <= 1'b0;
            step <= 5'd0;
            served_last <= 1'b1;
            read_enable <= 1'b0;
        end else begin
            read_enable <= start_job;
            if (start_job) begin
                engine_busy <= 1'b1;
                step <= 5'd0;
                served_last <= start_array;
            end else if (engine_busy) begin
                if (step == 5'd18) begin
                    engine_busy <= 1'b0;
                end else begin
                    step <= step + 5'd1;
                end
            end
        end
    end

    always @(posedge gated_clock) begin
        if (start_job) begin
            job_array <= start_array;
            job_upper <= start_sample[0];
            read_bank <= start_array;
            read_address <= start_sample[8:1];
        end
    end

    assign ref_read_enable = read_enable;
    assign ref_read_bank = read_bank;
    assign ref_read_address = read_address;
    assign obs_read_enable = read_enable;
    assign obs_read_bank = read_bank;
    assign obs_read_address = read_address;

    // Select the job's sample from the word read in step 0
    wire        sample_load = engine_busy & (step == 5'd1);
    wire [63:0] ref_sample = job_upper ? ref_read_data[127:64] : ref_read_data[63:0];
    wire [31:0] obs_sample = job_upper ? obs_read_data[63:32] : obs_read_data[31:0];

    always @(posedge gated_clock) begin
        if (sample_load) begin
            own_sample <= ref_sample[31:0];
            neighbor_sample <= ref_sample[63:32];
        end
    end

    // Issue one product a cycle in steps 2 to 18, except step 6, where the own power is not yet ready
    wire [4:0] issue_index = step - 5'd2;
    wire       issue = engine_busy & (step >= 5'd2) & (issue_index != 5'd4);

    wire signed [17:0] own_i = {{2{own_sample[31]}}, own_sample[31:16]};
    wire signed [17:0] own_q = {{2{own_sample[15]}}, own_sample[15:0]};
    wire signed [17:0] neighbor_i = {{2{neighbor_sample[31]}}, neighbor_sample[31:16]};
    wire signed [17:0] neighbor_q = {{2{neighbor_sample[15]}}, neighbor_sample[15:0]};
    wire signed [17:0] own_power_operand = {1'b0, own_power};
    wire signed [17:0] neighbor_power_operand = {1'b0, neighbor_power};

    always @(*) begin
        case (issue_index)
            5'd0: begin
                next_operand_a = own_i;
                next_operand_b = own_i;
            end
            5'd1: begin
                next_operand_a = own_q;
                next_operand_b = own_q;
            end
            5'd2: begin
                next_operand_a = neighbor_i;
                next_operand_b = neighbor_i;
            end
            5'd3: begin
                next_operand_a = neighbor_q;
                next_operand_b = neighbor_q;
            end
            5'd5: begin
                next_operand_a = own_i;
                next_operand_b = own_power_operand;
            end
            5'd6: begin
                next_operand_a = own_q;
                next_operand_b = own_power_operand;
            end
            5'd7: begin
                next_operand_a = neighbor_i;
                next_operand_b = own_power_operand;
            end
            5'd8: begin
                next_operand_a = neighbor_q;
                next_operand_b = own_power_operand;
            end
            5'd9: begin
                next_operand_a = own_i;
                next_operand_b = neighbor_power_operand;
            end
            5'd10: begin
                next_operand_a = own_q;
                next_operand_b = neighbor_power_operand;
            end
            5'd11: begin
                next_operand_a = neighbor_i;
                next_operand_b = neighbor_power_operand;
            end
            5'd12: begin
                next_operand_a = neighbor_q;
                next_operand_b = neighbor_power_operand;
            end
            5'd13: begin
                next_operand_a = {own_cube_i[16], own_cube_i};
                next_operand_b = own_power_operand;
            end
            5'd14: begin
                next_operand_a = {own_cube_q[16], own_cube_q};
                next_operand_b = own_power_operand;
            end
            5'd15: begin
                next_operand_a = {cross_i[16], cross_i};
                next_operand_b = own_power_operand;
            end
            5'd16: begin
                next_operand_a = {cross_q[16], cross_q};
                next_operand_b = own_power_operand;
            end
            default: begin
                next_operand_a = 18'sd0;
                next_operand_b = 18'sd0;
            end
        endcase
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
            issue_step <= issue_index;
            issue_array <= job_array;
        end
        if (issue_valid) begin
            partial_high <= operand_a * $signed(operand_b[17:12]);
            partial_middle <= operand_a * $signed({1'b0, operand_b[11:6]});
            partial_low <= operand_a * $signed({1'b0, operand_b[5:0]});
            partial_step <= issue_step;
            partial_array <= issue_array;
        end
        if (partial_valid) begin
            product <= {partial_high, 12'd0} + {{6{partial_middle[23]}}, partial_middle, 6'd0} + {{12{partial_low[23]}}, partial_low};
            product_step <= partial_step;
            product_array <= partial_array;
        end
    end

    // Keep the powers, the own cube and u(n)p(x(n)) for later products
    wire [31:0] square_total = square_sum + product[31:0];

    always @(posedge gated_clock) begin
        if (product_valid) begin
            case (product_step)
                5'd0: square_sum <= product[31:0];
                5'd1: own_power <= square_total[31:15];
                5'd2: square_sum <= product[31:0];
                5'd3: neighbor_power <= square_total[31:15];
                5'd5: own_cube_i <= product[31:15];
                5'd6: own_cube_q <= product[31:15];
                5'd7: cross_i <= product[31:15];
                5'd8: cross_q <= product[31:15];
                default: ;
            endcase
        end
    end

    // Per-array rows and streams
    wire [71:0] row_data_all;
    wire [95:0] row_fold_record_all;
    wire [33:0] row_diag_load_all;

    genvar a;
    generate
        for (a = 0; a < 2; a = a + 1) begin : g_channel
            wire [47:0] request_record = (a == 0) ? fold_record_0 : fold_record_1;

            reg        request_previous;
            reg        pending;
            reg        active;
            reg        more_rows;
            reg        in_flight;
            reg        job_is_row;
            reg        job_is_final;
            reg        row_full;
            reg        row_final;
            reg        first_row;
            reg        bank_done;
            reg  [1:0] length;
            reg  [8:0] sample;
            reg  [4:0] send_index;
            reg        out_valid;
            reg        out_last;
            reg        out_fold_last;
            reg [35:0] out_data;
            reg [47:0] record;
            reg [16:0] diag;

            // Row elements, I in the upper half, each element >> 3 at its own width
            reg [25:0] term_0;
            reg [25:0] term_1;
            reg [25:0] term_2;
            reg [27:0] term_3;
            reg [27:0] term_4;
            reg [27:0] term_5;
            reg [29:0] term_6;
            reg [29:0] term_7;
            reg [29:0] term_8;
            reg [25:0] term_9;
            reg [25:0] term_10;
            reg [25:0] term_11;
            reg [27:0] term_12;
            reg [27:0] term_13;
            reg [27:0] term_14;
            reg [29:0] term_15;
            reg [25:0] term_16;
            reg [35:0] element;

            wire [8:0] last_sample = {length == 2'd3, length[1], length != 2'd0, 6'b111111};
            wire       request_edge = fold_request[a] & ~request_previous;
            wire       fold_start = pending & ~active;
            wire       job_start = start_job & (start_array == a);
            wire       job_load = sample_load & (job_array == a);
            wire       result = product_valid & (product_array == a);
            wire       job_done = result & (product_step == 5'd16);
            wire       send_load = row_full & (~out_valid | row_ready[a]);
            wire       send_end = send_load & (send_index == 5'd16);

            assign eligible[a] = active & more_rows & ~in_flight & ~row_full;
            assign channel_sample[9 * a +: 9] = sample;
            assign channel_pending[a] = pending;
            assign channel_active[a] = active;
            assign channel_request_previous[a] = request_previous;

            // Fold and row control
            always @(posedge gated_clock) begin
                if (reset) begin
                    request_previous <= 1'b0;
                    pending <= 1'b0;
                    active <= 1'b0;
                    more_rows <= 1'b0;
                    in_flight <= 1'b0;
                    row_full <= 1'b0;
                    first_row <= 1'b0;
                    bank_done <= 1'b0;
                    send_index <= 5'd0;
                    out_valid <= 1'b0;
                    out_last <= 1'b0;
                    out_fold_last <= 1'b0;
                end else begin
                    request_previous <= fold_request[a];
                    bank_done <= job_load & job_is_final;

                    if (fold_start) begin
                        pending <= 1'b0;
                    end
                    if (request_edge) begin
                        pending <= 1'b1;
                    end

                    if (fold_start) begin
                        active <= 1'b1;
                        more_rows <= 1'b1;
                        first_row <= 1'b1;
                    end else if (send_end & row_final) begin
                        active <= 1'b0;
                    end

                    if (job_start) begin
                        in_flight <= 1'b1;
                        if (sample == last_sample) begin
                            more_rows <= 1'b0;
                        end
                    end else if (job_done) begin
                        in_flight <= 1'b0;
                    end

                    if (job_done & job_is_row) begin
                        row_full <= 1'b1;
                    end else if (send_end) begin
                        row_full <= 1'b0;
                    end

                    if (send_end) begin
                        first_row <= 1'b0;
                    end

                    if (send_load) begin
                        send_index <= send_end ? 5'd0 : send_index + 5'd1;
                        out_valid <= 1'b1;
                        out_last <= send_index == 5'd16;
                        out_fold_last <= (send_index == 5'd16) & row_final;
                    end else if (row_ready[a]) begin
                        out_valid <= 1'b0;
                    end
                end
            end

            always @(posedge gated_clock) begin
                if (request_edge) begin
                    record <= request_record;
                end
                if (fold_start) begin
                    length <= record[35:34];
                    sample <= 9'd0;
                end else if (job_start) begin
                    sample <= sample + 9'd1;
                end
                if (job_start) begin
                    job_is_row <= sample[8:1] != 8'd0;
                    job_is_final <= sample == last_sample;
                end
                if (job_done) begin
                    row_final <= job_is_final;
                end
                if (send_load & first_row & (send_index == 5'd0)) begin
                    diag <= diag_load;
                end
                if (send_load) begin
                    out_data <= element;
                end
            end

            // Shift the delayed terms and take the new samples
            always @(posedge gated_clock) begin
                if (job_load) begin
                    term_0 <= {ref_sample[31:19], ref_sample[15:3]};
                    term_1 <= term_0;
                    term_2 <= term_1;
                    term_4 <= term_3;
                    term_5 <= term_4;
                    term_7 <= term_6;
                    term_8 <= term_7;
                    term_9 <= {ref_sample[63:51], ref_sample[47:35]};
                    term_10 <= term_9;
                    term_11 <= term_10;
                    term_16 <= {obs_sample[31:19], obs_sample[15:3]};
                end
                if (result) begin
                    case (product_step)
                        5'd5: term_3[27:14] <= product[31:18];
                        5'd6: term_3[13:0] <= product[31:18];
                        5'd7: term_12[27:14] <= product[31:18];
                        5'd8: term_12[13:0] <= product[31:18];
                        5'd9: term_13[27:14] <= product[31:18];
                        5'd10: term_13[13:0] <= product[31:18];
                        5'd11: term_14[27:14] <= product[31:18];
                        5'd12: term_14[13:0] <= product[31:18];
                        5'd13: term_6[29:15] <= product[32:18];
                        5'd14: term_6[14:0] <= product[32:18];
                        5'd15: term_15[29:15] <= product[32:18];
                        5'd16: term_15[14:0] <= product[32:18];
                        default: ;
                    endcase
                end
            end

            // Widen the element being sent to 18-bit I and Q
            always @(*) begin
                case (send_index)
                    5'd0: element = {{5{term_0[25]}}, term_0[25:13], {5{term_0[12]}}, term_0[12:0]};
                    5'd1: element = {{5{term_1[25]}}, term_1[25:13], {5{term_1[12]}}, term_1[12:0]};
                    5'd2: element = {{5{term_2[25]}}, term_2[25:13], {5{term_2[12]}}, term_2[12:0]};
                    5'd3: element = {{4{term_3[27]}}, term_3[27:14], {4{term_3[13]}}, term_3[13:0]};
                    5'd4: element = {{4{term_4[27]}}, term_4[27:14], {4{term_4[13]}}, term_4[13:0]};
                    5'd5: element = {{4{term_5[27]}}, term_5[27:14], {4{term_5[13]}}, term_5[13:0]};
                    5'd6: element = {{3{term_6[29]}}, term_6[29:15], {3{term_6[14]}}, term_6[14:0]};
                    5'd7: element = {{3{term_7[29]}}, term_7[29:15], {3{term_7[14]}}, term_7[14:0]};
                    5'd8: element = {{3{term_8[29]}}, term_8[29:15], {3{term_8[14]}}, term_8[14:0]};
                    5'd9: element = {{5{term_9[25]}}, term_9[25:13], {5{term_9[12]}}, term_9[12:0]};
                    5'd10: element = {{5{term_10[25]}}, term_10[25:13], {5{term_10[12]}}, term_10[12:0]};
                    5'd11: element = {{5{term_11[25]}}, term_11[25:13], {5{term_11[12]}}, term_11[12:0]};
                    5'd12: element = {{4{term_12[27]}}, term_12[27:14], {4{term_12[13]}}, term_12[13:0]};
                    5'd13: element = {{4{term_13[27]}}, term_13[27:14], {4{term_13[13]}}, term_13[13:0]};
                    5'd14: element = {{4{term_14[27]}}, term_14[27:14], {4{term_14[13]}}, term_14[13:0]};
                    5'd15: element = {{3{term_15[29]}}, term_15[29:15], {3{term_15[14]}}, term_15[14:0]};
                    5'd16: element = {{5{term_16[25]}}, term_16[25:13], {5{term_16[12]}}, term_16[12:0]};
                    default: element = 36'd0;
                endcase
            end

            assign row_valid[a] = out_valid;
            assign row_last[a] = out_last;
            assign fold_last[a] = out_fold_last;
            assign bank_release[a] = bank_done;
            assign row_data_all[36 * a +: 36] = out_data;
            assign row_fold_record_all[48 * a +: 48] = record;
            assign row_diag_load_all[17 * a +: 17] = diag;
        end
    endgenerate

    assign row_data_0 = row_data_all[35:0];
    assign row_data_1 = row_data_all[71:36];
    assign row_fold_record_0 = row_fold_record_all[47:0];
    assign row_fold_record_1 = row_fold_record_all[95:48];
    assign row_diag_load_0 = row_diag_load_all[16:0];
    assign row_diag_load_1 = row_diag_load_all[33:17];

endmodule
