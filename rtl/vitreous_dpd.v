// Vitreous-DPD top level

module vitreous_dpd #(
    parameter ROTATION_CELLS = 3
) (
    // Core clock and reset
    input  wire        core_clk,
    input  wire        core_rst_n,

    // Command stream
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,

    // Response stream
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,

    // Reference tap and branch select
    output wire        ref_clk_out,
    input  wire [63:0] ref_tap_data,
    input  wire        ref_tap_valid,
    output wire [3:0]  tap_sel,

    // Observation
    input  wire        orx_clk,
    input  wire        orx_rst_n,
    input  wire [31:0] orx_data,
    input  wire        orx_valid,

    // Test
    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Clocks and resets
    wire        core_clock;
    wire        ref_clock;
    wire        orx_clock;
    wire        core_reset;
    wire        port_enable;
    wire        ref_reset;
    wire        orx_reset;
    wire        orx_reset_core;
    wire        ref_mode_f2;
    wire        mode_request;

    // Commands and responses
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
    wire        status_valid;
    wire        status_ready;
    wire [63:0] status_data;
    wire        status_last;
    wire        coefficient_valid;
    wire        coefficient_ready;
    wire [63:0] coefficient_data;
    wire        coefficient_last;

    // Settings and status
    wire        mode;
    wire [1:0]  length_code;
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
    wire        solve_busy;

    // Captures
    wire [3:0]  tap_branch;
    wire        capture_start;
    wire        capture_bank;
    wire [1:0]  capture_length;
    wire [31:0] capture_offset;
    wire        capture_offset_valid;
    wire        ref_start_valid;
    wire [31:0] ref_start_index;
    wire        ref_done;
    wire [2:0]  ref_error;
    wire [31:0] obs_start_index;
    wire        obs_done;
    wire [2:0]  obs_error;

    // Bank reads
    wire         ref_read_enable;
    wire         ref_read_bank;
    wire [7:0]   ref_read_address;
    wire [127:0] ref_read_data;
    wire         obs_read_enable;
    wire         obs_read_bank;
    wire [7:0]   obs_read_address;
    wire [63:0]  obs_read_data;

    // Folds and rows
    wire [1:0]  fold_request;
    wire [47:0] fold_record_0;
    wire [47:0] fold_record_1;
    wire [1:0]  bank_release;
    wire [1:0]  row_valid;
    wire [1:0]  row_ready;
    wire [35:0] row_data_0;
    wire [35:0] row_data_1;
    wire [1:0]  row_last;
    wire [1:0]  fold_last;
    wire [47:0] row_fold_record_0;
    wire [47:0] row_fold_record_1;
    wire [16:0] row_diag_load_0;
    wire [16:0] row_diag_load_1;

    // Factor slots and reads
    wire [1:0]  slot_full_0;
    wire [1:0]  slot_full_1;
    wire [95:0] slot_record_0;
    wire [95:0] slot_record_1;
    wire [1:0]  slot_release_0;
    wire [1:0]  slot_release_1;
    wire [1:0]  next_slot_free;
    wire [1:0]  bs_read_valid;
    wire [1:0]  bs_read_ready;
    wire        bs_read_slot;
    wire [3:0]  bs_read_row;
    wire [4:0]  bs_read_column;
    wire [1:0]  bs_data_valid;
    wire [35:0] bs_data_0;
    wire [35:0] bs_data_1;

    dpd_clock_reset u_clock_reset (
        .core_clk       (core_clk),
        .scan_clk       (scan_clk),
        .orx_clk        (orx_clk),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .orx_rst_n      (orx_rst_n),
        .mode_request   (mode_request),
        .core_clock     (core_clock),
        .ref_clock      (ref_clock),
        .orx_clock      (orx_clock),
        .core_reset     (core_reset),
        .port_enable    (port_enable),
        .ref_reset      (ref_reset),
        .orx_reset      (orx_reset),
        .orx_reset_core (orx_reset_core),
        .ref_mode_f2    (ref_mode_f2)
    );

    assign ref_clk_out = ref_clock;

    dpd_stream_rx u_stream_rx (
        .clock           (core_clock),
        .reset           (core_reset),
        .port_enable     (port_enable),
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
        .clock            (core_clock),
        .reset            (core_reset),
        .orx_reset        (orx_reset_core),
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
        .capture_length   (length_code),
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
        .clock            (core_clock),
        .reset            (core_reset),
        .refresh_valid    (refresh_valid),
        .refresh_mask     (refresh_mask),
        .mode             (mode),
        .length_code      (length_code),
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
        .clock             (core_clock),
        .reset             (core_reset),
        .port_enable       (port_enable),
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

    dpd_ref_capture u_ref_capture (
        .core_clock      (core_clock),
        .core_reset      (core_reset),
        .ref_clock       (ref_clock),
        .ref_reset       (ref_reset),
        .test_enable     (scan_en),
        .ref_tap_data    (ref_tap_data),
        .ref_tap_valid   (ref_tap_valid),
        .tap_branch      (tap_branch),
        .tap_sel         (tap_sel),
        .capture_start   (capture_start),
        .capture_bank    (capture_bank),
        .capture_length  (capture_length),
        .ref_start_valid (ref_start_valid),
        .ref_start_index (ref_start_index),
        .ref_done        (ref_done),
        .ref_error       (ref_error),
        .read_enable     (ref_read_enable),
        .read_bank       (ref_read_bank),
        .read_address    (ref_read_address),
        .read_data       (ref_read_data)
    );

    dpd_obs_capture u_obs_capture (
        .core_clock      (core_clock),
        .core_reset      (core_reset),
        .orx_clock       (orx_clock),
        .orx_reset       (orx_reset),
        .orx_reset_core  (orx_reset_core),
        .test_enable     (scan_en),
        .orx_data        (orx_data),
        .orx_valid       (orx_valid),
        .capture_start   (capture_start),
        .capture_bank    (capture_bank),
        .capture_length  (capture_length),
        .capture_offset  (capture_offset),
        .capture_offset_valid (capture_offset_valid),
        .ref_start_valid (ref_start_valid),
        .ref_start_index (ref_start_index),
        .obs_done        (obs_done),
        .obs_error       (obs_error),
        .obs_start_index (obs_start_index),
        .read_enable     (obs_read_enable),
        .read_bank       (obs_read_bank),
        .read_address    (obs_read_address),
        .read_data       (obs_read_data)
    );

    dpd_basis u_basis (
        .clock             (core_clock),
        .reset             (core_reset),
        .test_enable       (scan_en),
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

    dpd_givens_array #(
        .ROTATION_CELLS (ROTATION_CELLS)
    ) u_array_0 (
        .clock          (core_clock),
        .reset          (core_reset),
        .test_enable    (scan_en),
        .row_valid      (row_valid[0]),
        .row_ready      (row_ready[0]),
        .row_data       (row_data_0),
        .row_last       (row_last[0]),
        .fold_last      (fold_last[0]),
        .fold_record    (row_fold_record_0),
        .diag_load      (row_diag_load_0),
        .slot_full      (slot_full_0),
        .slot_record    (slot_record_0),
        .slot_release   (slot_release_0),
        .next_slot_free (next_slot_free[0]),
        .bs_read_valid  (bs_read_valid[0]),
        .bs_read_ready  (bs_read_ready[0]),
        .bs_read_slot   (bs_read_slot),
        .bs_read_row    (bs_read_row),
        .bs_read_column (bs_read_column),
        .bs_data_valid  (bs_data_valid[0]),
        .bs_data        (bs_data_0)
    );

    dpd_givens_array #(
        .ROTATION_CELLS (ROTATION_CELLS)
    ) u_array_1 (
        .clock          (core_clock),
        .reset          (core_reset),
        .test_enable    (scan_en),
        .row_valid      (row_valid[1]),
        .row_ready      (row_ready[1]),
        .row_data       (row_data_1),
        .row_last       (row_last[1]),
        .fold_last      (fold_last[1]),
        .fold_record    (row_fold_record_1),
        .diag_load      (row_diag_load_1),
        .slot_full      (slot_full_1),
        .slot_record    (slot_record_1),
        .slot_release   (slot_release_1),
        .next_slot_free (next_slot_free[1]),
        .bs_read_valid  (bs_read_valid[1]),
        .bs_read_ready  (bs_read_ready[1]),
        .bs_read_slot   (bs_read_slot),
        .bs_read_row    (bs_read_row),
        .bs_read_column (bs_read_column),
        .bs_data_valid  (bs_data_valid[1]),
        .bs_data        (bs_data_1)
    );

    dpd_back_substitution u_back_substitution (
        .clock             (core_clock),
        .reset             (core_reset),
        .test_enable       (scan_en),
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
        .busy              (solve_busy)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

endmodule
