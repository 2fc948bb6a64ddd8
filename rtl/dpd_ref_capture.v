// Reference capture

module dpd_ref_capture (
  input  wire         core_clock,
  input  wire         core_reset,
  input  wire         ref_clock,
  input  wire         ref_reset,
  input  wire         test_enable,

  input  wire [63:0]  ref_tap_data,
  input  wire         ref_tap_valid,
  input  wire [3:0]   tap_branch,
  output reg  [3:0]   tap_sel,

  input  wire         capture_start,
  input  wire         capture_bank,
  input  wire [1:0]   capture_length,
  output reg          ref_start_valid,
  output reg  [31:0]  ref_start_index,
  output reg          ref_done,
  output reg  [2:0]   ref_error,

  input  wire         read_enable,
  input  wire         read_bank,
  input  wire [7:0]   read_address,
  output wire [127:0] read_data
);

  localparam [2:0] CODE_GOOD = 3'd0;
  localparam [2:0] CODE_INVALID = 3'd1;

  // Input registers
  reg [63:0] tap_sample;
  reg        tap_sample_valid;
  reg [31:0] ref_index;
  reg        slot_toggle;

  always @(posedge ref_clock) begin
    tap_sample <= ref_tap_data;
  end

  // Count reference slots
  // The index resets to all ones, so that the first sample after the reset
  // has index 0.
  always @(posedge ref_clock) begin
    if (ref_reset) begin
      tap_sample_valid <= 1'b0;
      ref_index <= 32'hFFFF_FFFF;
      slot_toggle <= 1'b0;
    end else begin
      tap_sample_valid <= ref_tap_valid;
      ref_index <= ref_index + 32'd1;
      slot_toggle <= ~slot_toggle;
    end
  end

  // Drive the branch select
  always @(posedge ref_clock) begin
    if (ref_reset) begin
      tap_sel <= 4'd0;
    end else begin
      tap_sel <= tap_branch;
    end
  end

  // Detect each new slot on core_clock
  // The toggle is frozen while ref_clock stops in the core reset, so the
  // core side ignores it until ref_reset has cleared it. ref_reset comes
  // from core_clock registers and is a plain synchronous input here.
  reg slot_toggle_core;
  reg slot_toggle_seen;

  always @(posedge core_clock) begin
    if (core_reset | ref_reset) begin
      slot_toggle_core <= 1'b0;
      slot_toggle_seen <= 1'b0;
    end else begin
      slot_toggle_core <= slot_toggle;
      slot_toggle_seen <= slot_toggle_core;
    end
  end

  wire slot_new = slot_toggle_core ^ slot_toggle_seen;

  // Capture control
  reg       capture_busy;
  reg       capture_first;
  reg [8:0] count;
  reg [8:0] last_count;
  reg [1:0] length;
  reg       bank;

  always @(*) begin
    case (length)
      2'd0: last_count = 9'd63;
      2'd1: last_count = 9'd127;
      2'd2: last_count = 9'd255;
      default: last_count = 9'd511;
    endcase
  end

  wire sample_take = capture_busy & slot_new & ~capture_start;
  wire sample_bad = sample_take & ~tap_sample_valid;
  wire sample_good = sample_take & tap_sample_valid;
  wire sample_last = count == last_count;

  always @(posedge core_clock) begin
    if (core_reset) begin
      capture_busy <= 1'b0;
      capture_first <= 1'b0;
      count <= 9'd0;
      length <= 2'd0;
      bank <= 1'b0;
    end else if (capture_start) begin
      capture_busy <= 1'b1;
      capture_first <= 1'b1;
      count <= 9'd0;
      length <= capture_length;
      bank <= capture_bank;
    end else if (sample_take) begin
      capture_busy <= sample_good & ~sample_last;
      capture_first <= 1'b0;
      count <= count + 9'd1;
    end
  end

  // Issue writes, the start index and the done pulse
  // The done pulse follows the last write by one cycle, so the bank is
  // complete when the scheduler sees it.
  reg       write_active;
  reg       write_bank;
  reg [7:0] write_address;
  reg       finish;

  always @(posedge core_clock) begin
    if (core_reset) begin
      write_active <= 1'b0;
      write_bank <= 1'b0;
      write_address <= 8'd0;
      finish <= 1'b0;
      ref_start_valid <= 1'b0;
      ref_done <= 1'b0;
      ref_error <= CODE_GOOD;
    end else begin
      write_active <= sample_good & count[0];
      write_bank <= bank;
      write_address <= count[8:1];
      finish <= sample_good & sample_last;
      ref_start_valid <= sample_take & capture_first;
      ref_done <= (finish & ~capture_start) | sample_bad;
      if (sample_bad) begin
        ref_error <= CODE_INVALID;
      end else if (finish) begin
        ref_error <= CODE_GOOD;
      end
    end
  end

  // Gate the capture writer
  wire writer_clock;

  dpd_clock_gate u_writer_gate (
    .clock       (core_clock),
    .enable      (capture_busy),
    .test_enable (test_enable),
    .gated_clock (writer_clock)
  );

  // Take the start index and pair samples into a word
  reg [63:0] even_sample;
  reg [63:0] odd_sample;

  always @(posedge writer_clock) begin
    if (sample_take & capture_first) begin
      ref_start_index <= ref_index;
    end
    if (sample_good & ~count[0]) begin
      even_sample <= tap_sample;
    end
    if (sample_good & count[0]) begin
      odd_sample <= tap_sample;
    end
  end

  // Banks
  wire         bank_0_write = write_active & ~write_bank;
  wire         bank_1_write = write_active & write_bank;
  wire         bank_0_read = read_enable & ~read_bank;
  wire         bank_1_read = read_enable & read_bank;
  wire [127:0] bank_0_data;
  wire [127:0] bank_1_data;

  dpd_sram_256x128 u_bank_0 (
    .clock        (core_clock),
    .enable       (bank_0_write | bank_0_read),
    .write_enable (bank_0_write),
    .address      (bank_0_write ? write_address : read_address),
    .write_data   ({odd_sample, even_sample}),
    .read_data    (bank_0_data)
  );

  dpd_sram_256x128 u_bank_1 (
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
