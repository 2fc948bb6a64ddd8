// Mode-switch simulation

`timescale 1ns/1fs

module mode_switch_tb;

  localparam real CORE_PERIOD = 1.01725;
  localparam real MIN_PHASE = 1.017;
  localparam real DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int ORX_RESET_CYCLES = 16;
  localparam int SWITCHES = 20;
  localparam int OFFSET_MARGIN = 16;
  localparam int SETTLE = 64;
  localparam int DIAG_LOAD = 96;
  localparam longint WATCHDOG_CYCLES = 1500000;

  localparam logic [7:0] OP_NOP = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_REFRESH = 8'h03;

  localparam logic [15:0] REG_MODE = 16'h0001;
  localparam logic [15:0] REG_CAPTURE_LENGTH = 16'h0002;
  localparam logic [15:0] REG_SETTLE = 16'h0003;
  localparam logic [15:0] REG_OBS_OFFSET = 16'h0004;
  localparam logic [15:0] REG_DIAG_LOAD = 16'h0005;
  localparam logic [15:0] REG_STATUS = 16'h0006;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  wire ref_clk_out;
  logic [63:0] ref_tap_data = 64'd0;
  logic ref_tap_valid = 1'b1;
  wire [3:0] tap_sel;
  logic orx_clk = 1'b0;
  logic orx_rst_n = 1'b0;
  logic [31:0] orx_data = 32'd0;
  logic orx_valid = 1'b1;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  vitreous_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ref_clk_out   (ref_clk_out),
    .ref_tap_data  (ref_tap_data),
    .ref_tap_valid (ref_tap_valid),
    .tap_sel       (tap_sel),
    .orx_clk       (orx_clk),
    .orx_rst_n     (orx_rst_n),
    .orx_data      (orx_data),
    .orx_valid     (orx_valid),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Glitch-free mux output, named by the run script
  wire mux_clock;

  `include "mode_switch_probe.vh"

  // Run state
  longint cycle = 0;
  int errors = 0;
  int epoch = 0;
  longint unsigned seed = 1;

  logic stop_on_error = 1'b0;
  logic stopping = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0d] %s", cycle, text);
    $fflush;
  endfunction

  // Print progress at once, since netlist runs are long
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
    $fflush;
  endfunction

  // End a run early after its first error when asked to
  always @(posedge core_clk) begin
    if (stop_on_error && errors > 0 && !stopping) begin
      stopping = 1'b1;
      cycles(64);
      finish_run();
    end
  end

  // Core clock, exactly 1017.25 ps
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b1;
    cycle++;
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b0;
  end

  // Observation clock, off the core grid, at the rate of the active mode
  real orx_half = CORE_PERIOD;
  logic orx_f2 = 1'b0;
  logic orx_f2_target = 1'b0;

  initial begin
    #(0.313);
    forever begin
      orx_clk = 1'b1;
      #(orx_half);
      orx_clk = 1'b0;
      #(orx_half);
      if (orx_f2 != orx_f2_target) begin
        orx_f2 = orx_f2_target;
        orx_half = orx_f2 ? 2.0 * CORE_PERIOD : CORE_PERIOD;
        note($sformatf("orx_clk follows to %s", orx_f2 ? "F2" : "F1"));
      end
    end
  end

  // Sample sequences, addressed by stream and index
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] sample(int stream, logic [31:0] index);
    longint unsigned bits;
    logic [15:0] i;
    logic [15:0] q;
    bits = mix64((seed << 40) ^ (longint'(stream) << 32) ^ longint'(index));
    i = {{2{bits[13]}}, bits[13:0]};
    q = {{2{bits[45]}}, bits[45:32]};
    return {i, q};
  endfunction

  // Transmit datapath, registering tap_sel on ref_clk_out
  logic core_released = 1'b0;
  longint ref_edges = 0;
  logic [3:0] tap_register = 4'd0;
  logic [3:0] tap_sel_before = 4'd0;
  logic [3:0] tap_sel_now = 4'd0;
  realtime tap_sel_time = -1.0;

  always @(tap_sel) begin
    tap_sel_before = tap_sel_now;
    tap_sel_now = tap_sel;
    tap_sel_time = $realtime;
  end

  always @(posedge ref_clk_out) begin
    logic [31:0] next_index;
    if (core_released) begin
      ref_edges++;
    end
    tap_register = (tap_sel_time == $realtime) ? tap_sel_before : tap_sel;
    if ((^tap_register) === 1'bx) begin
      tap_register = 4'd0;
    end

    // Present the next slot, whose index is its edge count less five
    next_index = 32'(ref_edges + 1 - 5);
    #(DRIVE_DELAY);
    ref_tap_data = {sample(16 + tap_register, next_index), sample(tap_register, next_index)};
    ref_tap_valid = 1'b1;
  end

  // Feedback receiver
  longint obs_edges = 0;

  always @(posedge orx_clk) begin
    logic [31:0] next_index;
    if (orx_rst_n === 1'b1) begin
      obs_edges++;
    end else begin
      obs_edges = 0;
    end

    // The third edge after the observation reset has index 0
    next_index = 32'(obs_edges + 1 - 3);
    #(DRIVE_DELAY);
    orx_data = sample(32, next_index);
    orx_valid = 1'b1;
  end

  function automatic logic [31:0] ref_index_now();
    return 32'(ref_edges - 5);
  endfunction

  function automatic logic [31:0] obs_index_now();
    return 32'(obs_edges - 3);
  endfunction

  // Phase checks at the mux output (0) and at ref_clk_out (1)
  realtime last_change [0:1];
  logic started [0:1];
  logic level [0:1];
  longint phases [0:1];
  realtime shortest_high [0:1];
  realtime shortest_low [0:1];
  int short_phases [0:1];
  int unknown [0:1];

  initial begin
    for (int probe = 0; probe < 2; probe++) begin
      last_change[probe] = 0.0;
      started[probe] = 1'b0;
      level[probe] = 1'b0;
      phases[probe] = 0;
      shortest_high[probe] = 1.0e9;
      shortest_low[probe] = 1.0e9;
      short_phases[probe] = 0;
      unknown[probe] = 0;
    end
  end

  function automatic string probe_name(int probe);
    return probe == 0 ? "mux output" : "ref_clk_out";
  endfunction

  function automatic string probe_key(int probe);
    return probe == 0 ? "mux" : "port";
  endfunction

  // Measure each phase from the first known level on
  function automatic void phase_event(int probe, logic value);
    realtime length;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (started[probe]) begin
        unknown[probe]++;
        if (unknown[probe] <= 5) begin
          fail($sformatf("%s is %b at %0.6f ns", probe_name(probe), value, $realtime));
        end
      end
    end else if (!started[probe]) begin
      started[probe] = 1'b1;
      level[probe] = value;
      last_change[probe] = $realtime;
    end else if (value !== level[probe]) begin
      length = $realtime - last_change[probe];
      phases[probe]++;
      if (level[probe] && length < shortest_high[probe]) begin
        shortest_high[probe] = length;
      end
      if (!level[probe] && length < shortest_low[probe]) begin
        shortest_low[probe] = length;
      end
      if (length < MIN_PHASE) begin
        short_phases[probe]++;
        if (short_phases[probe] <= 5) begin
          fail($sformatf("%s %s phase of %0.3f ps ends at %0.6f ns", probe_name(probe),
                         level[probe] ? "high" : "low", length * 1000.0, $realtime));
        end
      end
      level[probe] = value;
      last_change[probe] = $realtime;
    end
  endfunction

  always @(mux_clock) begin
    phase_event(0, mux_clock);
  end

  always @(ref_clk_out) begin
    phase_event(1, ref_clk_out);
  end

  // Rate of ref_clk_out, which the observation clock follows
  longint last_rise_cycle = 0;
  int interval_previous = 0;
  int port_rate_changes = 0;
  logic port_f2 = 1'b0;

  always @(posedge ref_clk_out) begin
    int interval;
    interval = int'(cycle - last_rise_cycle);
    last_rise_cycle = cycle;
    if (interval == interval_previous && (interval == 2 || interval == 4) && port_f2 != (interval == 4)) begin
      port_f2 = (interval == 4);
      port_rate_changes++;
      orx_f2_target = port_f2;
    end
    interval_previous = interval;
  end

  // Command stream master, sampling handshakes on the falling edge
  task automatic send(logic [7:0] opcode, logic [15:0] address, logic [31:0] data, logic [7:0] tag);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    s_axis_tdata = {opcode, tag, address, data};
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    forever begin
      @(negedge core_clk);
      if (s_axis_tready === 1'b1) begin
        break;
      end
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    send(OP_WRITE, address, data, 8'h00);
  endtask

  // Response stream slave
  logic [63:0] beats [0:16];
  int beat_count = 0;
  int packet_length = 0;
  logic notice_expected = 1'b0;
  int notices = 0;
  logic [31:0] read_value [0:255];
  logic read_done [0:255];
  int statuses = 0;
  int good_statuses = 0;
  int coefficient_packets = 0;
  int epoch_good = 0;
  int epoch_coefficients = 0;
  logic [7:0] last_status_sequence = 8'd0;
  logic [3:0] last_status_branch = 4'd0;
  logic last_status_seen = 1'b0;
  int final_sequence = -1;
  logic final_coefficients_seen = 1'b0;

  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      read_done[tag] = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    if (core_released && cycle > 0) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid is unknown");
      end else if (m_axis_tvalid && m_axis_tready) begin
        receive_beat(m_axis_tdata, m_axis_tlast);
      end
    end
  end

  task automatic receive_beat(logic [63:0] data, logic last);
    if (beat_count == 0) begin
      case (data[63:56])
        8'h80, 8'h82, 8'h84: packet_length = 1;
        8'h83: packet_length = 2;
        8'h81: packet_length = 17;
        default: begin
          fail($sformatf("unknown response type 0x%02h", data[63:56]));
          packet_length = 1;
        end
      endcase
      if (notice_expected && data[63:56] != 8'h80) begin
        fail($sformatf("first packet after the core reset has type 0x%02h", data[63:56]));
      end
    end
    if ((^data) === 1'bx) begin
      fail($sformatf("response beat %0d is unknown: %h", beat_count, data));
    end
    beats[beat_count] = data;
    beat_count++;
    if (last !== (beat_count == packet_length)) begin
      fail($sformatf("tlast %b on beat %0d of packet type 0x%02h", last, beat_count, beats[0][63:56]));
      beat_count = 0;
      return;
    end
    if (beat_count == packet_length) begin
      beat_count = 0;
      handle_packet();
    end
  endtask

  task automatic handle_packet();
    string line;
    case (beats[0][63:56])
      8'h80: begin
        if (!notice_expected) begin
          fail("RESET_NOTICE without a core reset");
        end
        notice_expected = 1'b0;
        notices++;
      end
      8'h82: begin
        read_value[beats[0][55:48]] = beats[0][31:0];
        read_done[beats[0][55:48]] = 1'b1;
      end
      8'h84: begin
        fail($sformatf("ERROR packet %h", beats[0]));
      end
      8'h83: begin
        statuses++;
        $display("STATUS epoch=%0d sequence=%0d code=%0d branch=%0d length=%0d array=%0d mode=%0d ref_start=%0d obs_start=%0d",
                 epoch, beats[0][55:48], beats[0][47:40], beats[0][39:36], beats[0][35:34], beats[0][33],
                 beats[0][32], beats[1][63:32], beats[1][31:0]);
        if (beats[0][47:40] == 8'd0) begin
          good_statuses++;
          epoch_good++;
        end else begin
          fail($sformatf("capture %0d ended with status code %0d", beats[0][55:48], beats[0][47:40]));
        end
        last_status_sequence = beats[0][55:48];
        last_status_branch = beats[0][39:36];
        last_status_seen = 1'b1;
        $fflush;
      end
      default: begin
        coefficient_packets++;
        epoch_coefficients++;
        line = $sformatf("COEFFICIENTS epoch=%0d sequence=%0d branch=%0d length=%0d array=%0d slot=%0d ref_start=%0d values=",
                         epoch, beats[0][55:48], beats[0][39:36], beats[0][35:34], beats[0][33], beats[0][32],
                         beats[0][31:0]);
        for (int k = 1; k <= 16; k++) begin
          line = {line, $sformatf("%0d,%0d%s", $signed(beats[k][63:32]), $signed(beats[k][31:0]), k < 16 ? "," : "")};
        end
        $display("%s", line);
        if (final_sequence == int'(beats[0][55:48])) begin
          final_coefficients_seen = 1'b1;
        end
        $fflush;
      end
    endcase
  endtask

  // Register reads
  logic [7:0] next_tag = 8'd1;

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [7:0] tag;
    longint start;
    tag = next_tag;
    next_tag = (next_tag == 8'd255) ? 8'd1 : next_tag + 8'd1;
    read_done[tag] = 1'b0;
    send(OP_READ, address, 32'd0, tag);
    start = cycle;
    while (!read_done[tag] && cycle - start < 1000) begin
      @(posedge core_clk);
    end
    if (!read_done[tag]) begin
      fail($sformatf("no answer to the read of 0x%04h", address));
      value = 32'hffff_ffff;
    end else begin
      value = read_value[tag];
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until STATUS shows the mode taken and no change in progress
  task automatic wait_mode(logic f2);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_register(REG_STATUS, status);
      if (status[1] == 1'b0 && status[0] == f2) begin
        break;
      end
      if (cycle - start > 20000) begin
        fail($sformatf("mode change to %s did not complete (STATUS 0x%08h)", f2 ? "F2" : "F1", status));
        break;
      end
      cycles(16);
    end
  endtask

  // Align the observation to the reference once both run at one rate
  logic [31:0] obs_offset = 32'd0;

  task automatic calibrate(logic f2);
    longint start;
    start = cycle;
    while ((orx_f2 != f2 || port_f2 != f2) && cycle - start < 1000) begin
      @(posedge core_clk);
    end
    if (orx_f2 != f2 || port_f2 != f2) begin
      fail("the observation clock did not follow the mode");
    end
    obs_offset = obs_index_now() - ref_index_now() + OFFSET_MARGIN;
    write_register(REG_OBS_OFFSET, obs_offset);
    $display("OFFSET epoch=%0d value=%0d", epoch, obs_offset);
  endtask

  // Reset both domains, the core at its minimum length, the observation last
  task automatic reset_block(real assert_delay, real release_delay);
    core_released = 1'b0;
    #(assert_delay);
    core_rst_n = 1'b0;
    orx_rst_n = 1'b0;
    orx_f2_target = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(release_delay);
    epoch++;
    epoch_good = 0;
    epoch_coefficients = 0;
    ref_edges = 0;
    notice_expected = 1'b1;
    core_released = 1'b1;
    core_rst_n = 1'b1;
    note($sformatf("core reset released (epoch %0d)", epoch));
    repeat (ORX_RESET_CYCLES / 2) @(posedge orx_clk);
    #(orx_half / 2.0);
    orx_rst_n = 1'b1;
    note("observation reset released");
  endtask

  task automatic configure();
    send(OP_NOP, 16'd0, 32'd0, 8'h00);
    write_register(REG_CAPTURE_LENGTH, 32'd0);
    write_register(REG_SETTLE, SETTLE);
    write_register(REG_DIAG_LOAD, DIAG_LOAD);
    $display("CONFIG epoch=%0d diag_load=%0d length_code=0", epoch, DIAG_LOAD);
  endtask

  task automatic refresh(int branch);
    send(OP_REFRESH, 16'd0, 32'd1 << branch, 8'h00);
    note($sformatf("REFRESH branch %0d", branch));
  endtask

  // Main sequence
  int switches_up = 0;
  int switches_down = 0;
  logic mode_f2 = 1'b0;

  task automatic switch_mode(int number, logic refresh_first);
    if (refresh_first) begin
      refresh(number % 16);
    end
    mode_f2 = !mode_f2;
    write_register(REG_MODE, {31'd0, mode_f2});
    note($sformatf("switch %0d: MODE written to %s", number, mode_f2 ? "F2" : "F1"));
    wait_mode(mode_f2);
    calibrate(mode_f2);
    if (mode_f2) begin
      switches_up++;
    end else begin
      switches_down++;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stop_on_error = $test$plusargs("stop_on_error");
    $display("SEED %0d", seed);

    // Start in reset with the clocks running
    reset_block(0.0, 0.29);
    cycles(16);
    configure();
    calibrate(1'b0);

    // Run a capture in F2, then reset both domains in mid-phase of ref_clk
    switch_mode(0, 1'b0);
    refresh(5);
    while (!(last_status_seen && last_status_branch == 4'd5)) begin
      @(posedge core_clk);
    end
    @(posedge ref_clk_out);
    note("core reset in mid-phase of ref_clk (F2)");
    reset_block(0.4 * CORE_PERIOD, 0.37);
    mode_f2 = 1'b0;
    cycles(16);
    configure();
    calibrate(1'b0);
    switches_up = 0;
    switches_down = 0;

    // Switch ten times each way with refreshes running, each refresh just
    // ahead of a MODE write so that the write meets a settling capture
    for (int number = 1; number <= SWITCHES; number++) begin
      switch_mode(number, number == 2 || number == 6 || number == 14);
      cycles(600 + 37 * (number % 5));
    end

    // Take one more capture, and wait for every packet of the epoch
    refresh(9);
    while (!(last_status_seen && last_status_branch == 4'd9)) begin
      @(posedge core_clk);
    end
    final_sequence = last_status_sequence;
    $display("FINAL epoch=%0d sequence=%0d", epoch, final_sequence);
    while (!final_coefficients_seen || epoch_coefficients < epoch_good) begin
      @(posedge core_clk);
    end
    cycles(32);
    finish_run();
  end

  // Summary
  task automatic finish_run();
    $display("SUMMARY switches_up=%0d switches_down=%0d port_rate_changes=%0d statuses=%0d good=%0d coefficients=%0d notices=%0d cycles=%0d",
             switches_up, switches_down, port_rate_changes, statuses, good_statuses, coefficient_packets, notices, cycle);
    for (int probe = 0; probe < 2; probe++) begin
      $display("PHASES probe=%s phases=%0d shortest_high_ps=%0.3f shortest_low_ps=%0.3f short=%0d unknown=%0d",
               probe_key(probe), phases[probe], shortest_high[probe] * 1000.0,
               shortest_low[probe] * 1000.0, short_phases[probe], unknown[probe]);
    end
    $display("BENCH END errors=%0d", errors);
    $finish;
  endtask

  // Stop a run that hangs
  always @(posedge core_clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

endmodule
