// Observation capture

module dpd_obs_capture (
  input  wire        core_clock,
  input  wire        core_reset,
  input  wire        orx_clock,
  input  wire        orx_reset,
  input  wire        orx_reset_core,
  input  wire        test_enable,

  input  wire [31:0] orx_data,
  input  wire        orx_valid,

  input  wire        capture_start,
  input  wire        capture_bank,
  input  wire [1:0]  capture_length,
  input  wire [31:0] capture_offset,
  input  wire        capture_offset_valid,
  input  wire        ref_start_valid,
  input  wire [31:0] ref_start_index,
  output reg         obs_done,
  output reg  [2:0]  obs_error,
  output wire [31:0] obs_start_index,

  input  wire        read_enable,
  input  wire        read_bank,
  input  wire [7:0]  read_address,
  output wire [63:0] read_data
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_WAIT_START = 3'd1;
  localparam [2:0] STATE_ADD_HIGH = 3'd2;
  localparam [2:0] STATE_CHECK_LOW = 3'd3;
  localparam [2:0] STATE_CHECK_HIGH = 3'd4;
  localparam [2:0] STATE_CHECK_DONE = 3'd5;
  localparam [2:0] STATE_WAIT_TARGET = 3'd6;
  localparam [2:0] STATE_SAMPLE = 3'd7;

  localparam [2:0] CODE_GOOD = 3'd0;
  localparam [2:0] CODE_PASSED = 3'd3;
  localparam [2:0] CODE_INVALID = 3'd2;
  localparam [2:0] CODE_RESET = 3'd4;

  // Input registers
  reg [31:0] orx_sample;
  reg        orx_sample_valid;
  reg        orx_sample_live;

  always @(posedge orx_clock) begin
    orx_sample <= orx_data;
    orx_sample_valid <= orx_valid;
  end

  always @(posedge orx_clock) begin
    if (orx_reset) begin
      orx_sample_live <= 1'b0;
    end else begin
      orx_sample_live <= 1'b1;
    end
  end

  // Cross to core_clock
  wire        word_valid;
  wire [32:0] word;

  dpd_async_fifo #(
    .WIDTH (33)
  ) u_fifo (
    .orx_clock      (orx_clock),
    .orx_reset      (orx_reset),
    .write_enable   (orx_sample_live),
    .write_data     ({orx_sample_valid, orx_sample}),
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .orx_reset_core (orx_reset_core),
    .read_valid     (word_valid),
    .read_data      (word)
  );

  // Count observation index
  // The count is kept in two halves, and the carry into the upper half is
  // prepared a word ahead, so that no 32-bit carry chain lies in one cycle.
  reg  [15:0] index_low;
  reg  [15:0] index_high;
  reg         index_low_full;
  wire [31:0] obs_index = {index_high, index_low};

  always @(posedge core_clock) begin
    if (core_reset | orx_reset_core) begin
      index_low <= 16'd0;
      index_high <= 16'd0;
      index_low_full <= 1'b0;
    end else if (word_valid) begin
      index_low <= index_low + 16'd1;
      index_low_full <= index_low == 16'hFFFE;
      if (index_low_full) begin
        index_high <= index_high + 16'd1;
      end
    end
  end

  // Capture control
  reg  [2:0]  state;
  reg  [8:0]  count;
  reg  [8:0]  last_count;
  reg  [1:0]  length;
  reg         bank;
  reg  [31:0] target;
  reg         target_carry;
  reg         distance_borrow;
  reg  [15:0] distance_high;
  reg         target_passed;
  wire        capture_busy = state != STATE_IDLE;
  wire        target_known = (state != STATE_WAIT_START) & (state != STATE_ADD_HIGH);

  always @(*) begin
    case (length)
      2'd0: last_count = 9'd63;
      2'd1: last_count = 9'd127;
      2'd2: last_count = 9'd255;
      default: last_count = 9'd511;
    endcase
  end

  // Gate the capture writer
  wire writer_clock;

  dpd_clock_gate u_writer_gate (
    .clock       (core_clock),
    .enable      (capture_start | capture_busy),
    .test_enable (test_enable),
    .gated_clock (writer_clock)
  );

  // Find the target word
  // Once the target is known it is compared with every word, also while
  // its distance is still being checked. A target that has passed can
  // never match during the check.
  wire target_word = word_valid & (obs_index == target);
  reg  sample_take;

  always @(*) begin
    case (state)
      STATE_CHECK_LOW: sample_take = target_word;
      STATE_CHECK_HIGH: sample_take = target_word;
      STATE_CHECK_DONE: sample_take = target_word;
      STATE_WAIT_TARGET: sample_take = target_word;
      STATE_SAMPLE: sample_take = word_valid;
      default: sample_take = 1'b0;
    endcase
  end

  // Subtract the index from the target, in halves
  // The sign of target - obs_index in the CHECK_LOW cycle decides whether
  // the target has passed. Each half takes one cycle.
  wire [15:0] distance_final = distance_high - {15'd0, distance_borrow};

  always @(posedge writer_clock) begin
    if (state == STATE_CHECK_LOW) begin
      distance_borrow <= target[15:0] < index_low;
      distance_high <= target[31:16] - index_high;
    end
    if (state == STATE_CHECK_HIGH) begin
      target_passed <= distance_final[15];
    end
  end

  // Hold a FIFO reset until the start index is known
  // A capture that fails this early still reports n0 + offset as its start.
  // A capture strobed while OBS_OFFSET was not valid starts as failed. An
  // observation reset that is in effect at the strobe but not yet in the
  // valid bit lasts 16 orx_clk cycles, so it is still in effect once the
  // capture is busy.
  reg fifo_reset_seen;

  always @(posedge core_clock) begin
    if (core_reset) begin
      fifo_reset_seen <= 1'b0;
    end else if (capture_start) begin
      fifo_reset_seen <= ~capture_offset_valid;
    end else if (capture_busy & orx_reset_core) begin
      fifo_reset_seen <= 1'b1;
    end
  end

  // Pick the failure, a FIFO reset first
  wire       fail_reset = capture_busy & target_known & (orx_reset_core | fifo_reset_seen);
  wire       fail_passed = (state == STATE_CHECK_DONE) & target_passed;
  wire       fail_invalid = sample_take & ~word[32];
  wire       fail = fail_reset | fail_passed | fail_invalid;
  wire [2:0] fail_code = fail_reset ? CODE_RESET : (fail_passed ? CODE_PASSED : CODE_INVALID);
  wire       abort = fail & ~capture_start;
  wire       sample_good = sample_take & ~fail & ~capture_start;
  wire       sample_last = count == last_count;

  reg        write_active;
  reg        write_bank;
  reg  [7:0] write_address;
  reg        finish;

  always @(posedge core_clock) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      count <= 9'd0;
      length <= 2'd0;
      bank <= 1'b0;
    end else if (capture_start) begin
      state <= STATE_WAIT_START;
      count <= 9'd0;
      length <= capture_length;
      bank <= capture_bank;
    end else if (fail) begin
      state <= STATE_IDLE;
    end else if (sample_take) begin
      state <= sample_last ? STATE_IDLE : STATE_SAMPLE;
      count <= count + 9'd1;
    end else begin
      case (state)
        STATE_WAIT_START: state <= ref_start_valid ? STATE_ADD_HIGH : STATE_WAIT_START;
        STATE_ADD_HIGH: state <= STATE_CHECK_LOW;
        STATE_CHECK_LOW: state <= STATE_CHECK_HIGH;
        STATE_CHECK_HIGH: state <= STATE_CHECK_DONE;
        STATE_CHECK_DONE: state <= STATE_WAIT_TARGET;
        default: state <= state;
      endcase
    end
  end

  // Issue writes and the done pulse
  // The done pulse follows the last write by one cycle, so the bank is
  // complete when the scheduler sees it.
  always @(posedge core_clock) begin
    if (core_reset) begin
      write_active <= 1'b0;
      write_bank <= 1'b0;
      write_address <= 8'd0;
      finish <= 1'b0;
      obs_done <= 1'b0;
      obs_error <= CODE_GOOD;
    end else begin
      write_active <= sample_good & count[0];
      write_bank <= bank;
      write_address <= count[8:1];
      finish <= sample_good & sample_last;
      obs_done <= (finish & ~capture_start) | abort;
      if (abort) begin
        obs_error <= fail_code;
      end else if (finish) begin
        obs_error <= CODE_GOOD;
      end
    end
  end

  // Latch the offset, then add the reference start index in halves
  wire [16:0] target_low_sum = {1'b0, target[15:0]} + {1'b0, ref_start_index[15:0]};

  always @(posedge writer_clock) begin
    if (capture_start) begin
      target <= capture_offset;
    end else if ((state == STATE_WAIT_START) & ref_start_valid) begin
      target[15:0] <= target_low_sum[15:0];
      target_carry <= target_low_sum[16];
    end else if (state == STATE_ADD_HIGH) begin
      target[31:16] <= target[31:16] + ref_start_index[31:16] + {15'd0, target_carry};
    end
  end

  assign obs_start_index = target;

  // Pair samples into a word
  reg [31:0] even_sample;
  reg [31:0] odd_sample;

  always @(posedge writer_clock) begin
    if (sample_good & ~count[0]) begin
      even_sample <= word[31:0];
    end
    if (sample_good & count[0]) begin
      odd_sample <= word[31:0];
    end
  end

  // Banks
  wire        bank_0_write = write_active & ~write_bank;
  wire        bank_1_write = write_active & write_bank;
  wire        bank_0_read = read_enable & ~read_bank;
  wire        bank_1_read = read_enable & read_bank;
  wire [63:0] bank_0_data;
  wire [63:0] bank_1_data;

  dpd_sram_256x64 u_bank_0 (
    .clock        (core_clock),
    .enable       (bank_0_write | bank_0_read),
    .write_enable (bank_0_write),
    .address      (bank_0_write ? write_address : read_address),
    .write_data   ({odd_sample, even_sample}),
    .read_data    (bank_0_data)
  );

  dpd_sram_256x64 u_bank_1 (
    .clock        (core_clock),
    .enable       (bank_1_write | bank_1_read),
    .write_enable (bank_1_write),
    .address      (bank_1_write ? write_address : read_address),
    .write_data   ({odd_sample, even_sample}),
    .read_data    (bank_1_data)
  );

  // Select the bank read in the last cycle
  reg read_select;

  always @(posedge core_clock) begin
    if (core_reset) begin
      read_select <= 1'b0;
    end else if (read_enable) begin
      read_select <= read_bank;
    end
  end

  assign read_data = read_select ? bank_1_data : bank_0_data;

endmodule
