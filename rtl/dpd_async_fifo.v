// Observation FIFO

module dpd_async_fifo #(
  parameter integer WIDTH = 33
) (
  input  wire             orx_clock,
  input  wire             orx_reset,
  input  wire             write_enable,
  input  wire [WIDTH-1:0] write_data,

  input  wire             core_clock,
  input  wire             core_reset,
  input  wire             orx_reset_core,
  output reg              read_valid,
  output reg  [WIDTH-1:0] read_data
);

  reg [WIDTH-1:0] storage [0:7];

  // Write pointer, binary and Gray
  reg  [3:0] write_pointer;
  reg  [3:0] write_gray;
  wire [3:0] write_pointer_next = write_pointer + 4'd1;

  always @(posedge orx_clock) begin
    if (orx_reset) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
    end
  end

  // Store one word
  always @(posedge orx_clock) begin
    if (write_enable) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // Synchronize the write pointer
  // The synchronizer carries no reset. The write side has held its pointer
  // at zero for longer than two core cycles whenever the read side leaves
  // reset.
  wire [3:0] write_gray_core;

  dpd_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clock    (core_clock),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // Read pointer, held at zero while either side is in reset
  wire       read_reset = core_reset | orx_reset_core;
  reg  [3:0] read_pointer;
  reg  [3:0] read_gray;
  wire [3:0] read_pointer_next = read_pointer + 4'd1;
  wire       word_ready = write_gray_core != read_gray;

  always @(posedge core_clock) begin
    if (read_reset) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= word_ready;
      if (word_ready) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
      end
    end
  end

  // Read one word whenever the FIFO is not empty
  always @(posedge core_clock) begin
    if (word_ready) begin
      read_data <= storage[read_pointer[2:0]];
    end
  end

endmodule
