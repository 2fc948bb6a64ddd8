`timescale 1ns/1fs

// Capture path testbench

module tb_capture;

  // Run settings
  integer  mode_f2;
  integer  orx_ppm;
  integer  seed;
  integer  stop_on_error;
  realtime core_half = 0.508625;
  realtime core_period = 1.01725;
  realtime ref_period;
  realtime orx_period;
  realtime orx_phase;

  integer errors = 0;
  integer test_errors;
  integer passed = 0;
  integer failed = 0;

  initial begin
    if (!$value$plusargs("f2=%d", mode_f2)) mode_f2 = 0;
    if (!$value$plusargs("orx_ppm=%d", orx_ppm)) orx_ppm = 3000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stop_on_error=%d", stop_on_error)) stop_on_error = 0;
    $display("capture testbench: mode %0s, orx_clk %0d ppm off the ref_clk rate, seed %0d",
             mode_f2 ? "F2" : "F1", orx_ppm, seed);
    ref_period = core_period * (mode_f2 ? 4.0 : 2.0);
    orx_period = ref_period * (1.0 + orx_ppm * 1.0e-6);
    orx_phase = ref_period * (($random(seed) & 1023) / 1024.0);
  end

  // Clocks
  reg core_clock;
  reg ref_clock;
  reg orx_clock;

  initial begin
    core_clock = 1'b0;
    forever #(core_half) core_clock = ~core_clock;
  end

  // Start ref_clock on a rising edge of core_clock
  reg ref_clock_free;
  reg ref_clock_run = 1'b0;

  initial begin
    ref_clock_free = 1'b0;
    #(core_half);
    ref_clock_free = 1'b1;
    forever #(ref_period / 2.0) ref_clock_free = ~ref_clock_free;
  end


  initial begin
    orx_clock = 1'b0;
    #0.001;
    #(orx_phase);
    forever #(orx_period / 2.0) orx_clock = ~orx_clock;
  end

  // Reset synchronizers as the clock and reset unit builds them
  reg       core_rst_n;
  reg       orx_rst_n;
  reg       core_reset_sync_0;
  reg       core_reset;
  reg [7:0] ref_reset_hold;
  reg       orx_reset_sync_0;
  reg       orx_reset;
  reg       orx_reset_core_sync_0;
  reg       orx_reset_core;
  wire      ref_reset = core_reset | (|ref_reset_hold);

  always @(posedge core_clock) begin
    core_reset_sync_0 <= ~core_rst_n;
    core_reset <= core_reset_sync_0;
    ref_reset_hold <= {ref_reset_hold[6:0], core_reset};
    orx_reset_core_sync_0 <= ~orx_rst_n;
    orx_reset_core <= orx_reset_core_sync_0;
  end

  always @(posedge orx_clock) begin
    orx_reset_sync_0 <= ~orx_rst_n | core_reset;
    orx_reset <= orx_reset_sync_0;
  end

  // Hold ref_clock low during the core reset, as the divider does
  always @(negedge ref_clock_free) begin
    ref_clock_run <= (core_reset === 1'b0);
  end

  always @(*) begin
    ref_clock = ref_clock_free & ref_clock_run;
  end

  // Device under test
  reg  [63:0]  ref_tap_data;
  reg          ref_tap_valid;
  reg  [3:0]   tap_branch;
  wire [3:0]   tap_sel;
  reg  [31:0]  orx_data;
  reg          orx_valid;
  reg          capture_start;
  reg          capture_bank;
  reg  [1:0]   capture_length;
  reg  [31:0]  capture_offset;
  reg          capture_offset_valid;
  reg          strobe_offset_valid;
  wire         ref_start_valid;
  wire [31:0]  ref_start_index;
  wire         ref_done;
  wire [2:0]   ref_error;
  wire         obs_done;
  wire [2:0]   obs_error;
  wire [31:0]  obs_start_index;
  reg          ref_read_enable;
  reg          ref_read_bank;
  reg  [7:0]   ref_read_address;
  wire [127:0] ref_read_data;
  reg          obs_read_enable;
  reg          obs_read_bank;
  reg  [7:0]   obs_read_address;
  wire [63:0]  obs_read_data;

  dpd_ref_capture u_ref (
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .ref_clock       (ref_clock),
    .ref_reset       (ref_reset),
    .test_enable     (1'b0),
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

  dpd_obs_capture u_obs (
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .orx_clock       (orx_clock),
    .orx_reset       (orx_reset),
    .orx_reset_core  (orx_reset_core),
    .test_enable     (1'b0),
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

  // Error reporting
  task fail_check(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 40) $display("  error at %0.3f ns: %0s", $realtime, message);
      if (errors == 40) $display("  further errors are counted but not shown");
      if (stop_on_error != 0) begin
        $display("FAIL stopped at first error");
        $display("RESULT %0d passed, %0d failed", passed, failed + 1);
        $finish;
      end
    end
  endtask

  task begin_test(input [8*40-1:0] name);
    begin
      test_errors = errors;
      $display("test %0s", name);
    end
  endtask

  task end_test(input [8*40-1:0] name);
    begin
      if (errors == test_errors) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s (%0d errors)", name, errors - test_errors);
      end
    end
  endtask

  // Sample patterns, one per clock edge and never repeated
  function [31:0] mix32(input [31:0] value);
    reg [31:0] x;
    begin
      x = value * 32'h9E3779B1;
      x = x ^ (x >> 15);
      x = x * 32'h85EBCA6B;
      x = x ^ (x >> 13);
      mix32 = x;
    end
  endfunction

  function [63:0] ref_pattern(input [31:0] edge_number);
    ref_pattern = {mix32(edge_number ^ 32'h5A5A_0000), mix32(edge_number)};
  endfunction

  function [31:0] orx_pattern(input [31:0] edge_number);
    orx_pattern = mix32(edge_number ^ 32'hC3C3_0000);
  endfunction

  // Planned gaps in the valid inputs, as edge numbers (0 is none)
  reg [31:0] ref_gap_0;
  reg [31:0] ref_gap_1;
  reg [31:0] orx_gap_0;
  reg [31:0] orx_gap_1;

  function ref_gap(input [31:0] edge_number);
    ref_gap = (edge_number == ref_gap_0) | (edge_number == ref_gap_1);
  endfunction

  function orx_gap(input [31:0] edge_number);
    orx_gap = (edge_number == orx_gap_0) | (edge_number == orx_gap_1);
  endfunction

  // Drive the reference tap and track its index origin
  // Index k is the sample taken at edge ref_origin + k.
  reg [31:0] ref_edge = 32'd0;
  reg [31:0] ref_origin = 32'd0;
  reg [31:0] ref_live_edge = 32'd0;
  reg        ref_live = 1'b0;
  reg [3:0]  tap_sel_expected;

  // Edges are numbered on the free-running clock, so a stopped edge has a
  // number but takes no sample.
  reg ref_edge_taken;

  always @(posedge ref_clock_free) begin
    ref_edge = ref_edge + 32'd1;
    ref_edge_taken = ref_clock_run;
    if (ref_edge_taken) begin
      if (ref_reset !== 1'b0) begin
        ref_live = 1'b0;
      end else if (!ref_live) begin
        ref_live = 1'b1;
        ref_origin = ref_edge;
        ref_live_edge = ref_edge;
      end
      tap_sel_expected = (ref_reset !== 1'b0) ? 4'd0 : tap_branch;
    end
    #0.1;
    if (ref_edge_taken) begin
      if (tap_sel !== tap_sel_expected) fail_check("tap_sel does not follow the branch");
      if (ref_live && u_ref.ref_index !== ref_edge - ref_origin) fail_check("reference index off its origin");
    end
    ref_tap_data = ref_pattern(ref_edge + 32'd1);
    ref_tap_valid = ~ref_gap(ref_edge + 32'd1);
  end

  // Drive the observation port and track its index origin
  // Word k after the FIFO leaves reset is the sample taken at orx_origin + k.
  reg [31:0] orx_edge = 32'd0;
  reg [31:0] orx_origin = 32'd0;
  reg        orx_live = 1'b0;
  integer    orx_epoch = 0;

  always @(posedge orx_clock) begin
    orx_edge = orx_edge + 32'd1;
    if (orx_reset !== 1'b0) begin
      orx_live = 1'b0;
    end else if (!orx_live) begin
      orx_live = 1'b1;
      orx_origin = orx_edge;
      orx_epoch = orx_epoch + 1;
    end
    #0.1;
    orx_data = orx_pattern(orx_edge + 32'd1);
    orx_valid = ~orx_gap(orx_edge + 32'd1);
  end

  // Watch the FIFO output, the done pulses and the start handshake
  reg [31:0] observed_index = 32'd0;
  reg        observed_restart = 1'b0;
  integer    observed_epoch = 0;
  integer    observed_words = 0;
  reg [32:0] word_expected;
  reg [1:0]  check_pending = 2'b00;
  reg [31:0] check_index;
  integer    check_count = 0;
  integer    ref_done_count = 0;
  integer    obs_done_count = 0;
  integer    start_valid_count = 0;
  reg [2:0]  ref_done_error;
  reg [2:0]  obs_done_error;
  reg [31:0] ref_done_index;
  reg [31:0] obs_done_index;
  reg [31:0] start_valid_index;
  realtime   obs_done_time;
  realtime   start_valid_time;
  realtime   orx_reset_core_rise;
  reg        orx_reset_core_last = 1'b0;
  reg        read_reset_last = 1'b0;
  reg        write_reset_last = 1'b0;

  always @(negedge orx_clock) begin
    if (write_reset_last && u_obs.u_fifo.write_pointer !== 4'd0) begin
      fail_check("FIFO write side not held at zero in reset");
    end
    write_reset_last = (orx_reset === 1'b1);
  end

  always @(negedge core_clock) begin
    if (ref_done === 1'b1) begin
      ref_done_count = ref_done_count + 1;
      ref_done_error = ref_error;
      ref_done_index = ref_start_index;
    end
    if (obs_done === 1'b1) begin
      obs_done_count = obs_done_count + 1;
      obs_done_error = obs_error;
      obs_done_index = obs_start_index;
      obs_done_time = $realtime;
    end
    if (core_reset === 1'b0 && (ref_done !== 1'b0 || obs_done !== 1'b0 || ref_start_valid !== 1'b0)) begin
      if (ref_done === 1'bx || obs_done === 1'bx || ref_start_valid === 1'bx) fail_check("unknown pulse output");
    end

    // Take the index of the cycle in which the target is checked, two
    // cycles after the start index reaches the observation side
    if (check_pending[1]) begin
      check_index = observed_index;
      check_count = check_count + 1;
    end
    check_pending = {check_pending[0], ref_start_valid === 1'b1};
    if (ref_start_valid === 1'b1) begin
      start_valid_count = start_valid_count + 1;
      start_valid_index = ref_start_index;
      start_valid_time = $realtime;
    end

    if (orx_reset_core === 1'b1 && !orx_reset_core_last) orx_reset_core_rise = $realtime;
    orx_reset_core_last = (orx_reset_core === 1'b1);

    // Check that each side of the FIFO holds its pointers in reset
    if (read_reset_last && (u_obs.u_fifo.read_pointer !== 4'd0 || u_obs.word_valid !== 1'b0)) begin
      fail_check("FIFO read side not held at zero in reset");
    end
    read_reset_last = (core_reset === 1'b1 || orx_reset_core === 1'b1);

    // Check every word against the sample driven for its index
    if (core_reset === 1'b0 && orx_reset_core === 1'b0 && u_obs.obs_index !== observed_index) begin
      fail_check("observation index differs from the words counted");
    end
    if (core_reset !== 1'b0 || orx_reset_core !== 1'b0) begin
      observed_index = 32'd0;
      observed_restart = 1'b1;
      observed_epoch = orx_epoch;
    end else if (u_obs.word_valid === 1'b1) begin
      if (observed_restart && orx_epoch == observed_epoch) begin
        fail_check("FIFO word read before the write side left reset");
      end
      word_expected = {~orx_gap(orx_origin + observed_index), orx_pattern(orx_origin + observed_index)};
      if (u_obs.word !== word_expected) begin
        $display("  word %0d: read %h, driven %h", observed_index, u_obs.word, word_expected);
        fail_check("FIFO word differs from the sample driven for its index");
      end
      observed_restart = 1'b0;
      observed_index = observed_index + 32'd1;
      observed_words = observed_words + 1;
    end else if (u_obs.word_valid !== 1'b0) begin
      fail_check("FIFO valid unknown out of reset");
    end
  end

  // Capture request and its expectations
  reg [1:0]  request_length;
  reg        request_bank;
  reg [31:0] request_offset;
  reg [31:0] request_edge;
  reg        request_obs_reset;
  integer    request_samples;
  reg [31:0] n0_edge;
  reg [31:0] n0_expected;
  reg [31:0] target_expected;
  reg [31:0] target_edge;
  reg [2:0]  ref_code_expected;
  reg [2:0]  obs_code_expected;
  reg [31:0] distance;
  integer    gap_position;

  // First ref_clock edge at or after a time, numbered as ref_edge counts
  function [31:0] ref_edge_at(input realtime at_time);
    integer m;
    begin
      m = $rtoi($ceil((at_time - core_half) / ref_period - 1.0e-6));
      ref_edge_at = m + 1;
    end
  endfunction

  // Expected reference start index for a strobe at a rising edge
  function [31:0] predict_n0(input realtime at_time);
    reg [31:0] first_edge;
    begin
      first_edge = ref_edge_at(at_time);
      if (!ref_live || first_edge < ref_live_edge) predict_n0 = 32'd0;
      else predict_n0 = first_edge - ref_origin;
    end
  endfunction

  // Strobe both captures; call right after a rising edge of core_clock
  task strobe(input [1:0] length_code, input bank, input [31:0] offset);
    begin
      request_length = length_code;
      request_bank = bank;
      request_offset = offset;
      request_samples = 64 << length_code;
      request_edge = ref_edge_at($realtime);
      request_obs_reset = 1'b0;
      ref_done_count = 0;
      obs_done_count = 0;
      start_valid_count = 0;
      check_count = 0;
      capture_start <= 1'b1;
      capture_bank <= bank;
      capture_length <= length_code;
      capture_offset <= offset;
      capture_offset_valid <= strobe_offset_valid;
      tap_branch <= $random(seed);
      @(posedge core_clock);
      capture_start <= 1'b0;
      capture_bank <= $random(seed);
      capture_length <= $random(seed);
      capture_offset <= $random(seed);
      capture_offset_valid <= $random(seed);
    end
  endtask

  // Read one bank of each capture and compare word by word
  task read_ref_bank(input bank, input [31:0] first_edge, input integer samples);
    integer w;
    reg [127:0] expected;
    begin
      for (w = 0; w <= samples / 2; w = w + 1) begin
        @(posedge core_clock);
        ref_read_enable <= (w < samples / 2);
        ref_read_bank <= bank;
        ref_read_address <= w;
        if (w > 0) begin
          @(negedge core_clock);
          expected = {ref_pattern(first_edge + 2 * w - 1), ref_pattern(first_edge + 2 * w - 2)};
          if (ref_read_data !== expected) begin
            $display("  reference bank %0d word %0d: read %h, expected %h", bank, w - 1, ref_read_data, expected);
            fail_check("reference word differs");
          end
        end
      end
      ref_read_enable <= 1'b0;
    end
  endtask

  task read_obs_bank(input bank, input [31:0] first_edge, input integer samples);
    integer w;
    reg [63:0] expected;
    begin
      for (w = 0; w <= samples / 2; w = w + 1) begin
        @(posedge core_clock);
        obs_read_enable <= (w < samples / 2);
        obs_read_bank <= bank;
        obs_read_address <= w;
        if (w > 0) begin
          @(negedge core_clock);
          expected = {orx_pattern(first_edge + 2 * w - 1), orx_pattern(first_edge + 2 * w - 2)};
          if (obs_read_data !== expected) begin
            $display("  observation bank %0d word %0d: read %h, expected %h", bank, w - 1, obs_read_data, expected);
            fail_check("observation word differs");
          end
        end
      end
      obs_read_enable <= 1'b0;
    end
  endtask

  // Saved expectations of each bank
  reg [31:0] bank_ref_edge [0:1];
  reg [31:0] bank_obs_edge [0:1];
  integer    bank_samples [0:1];
  reg        bank_good [0:1];

  task read_saved_bank(input bank);
    begin
      if (!bank_good[bank]) fail_check("no good capture saved for the bank");
      fork
        read_ref_bank(bank, bank_ref_edge[bank], bank_samples[bank]);
        read_obs_bank(bank, bank_obs_edge[bank], bank_samples[bank]);
      join
    end
  endtask

  // Wait for the done pulses and check status, indices and data
  task finish(input obs_waits);
    integer cycles;
    integer limit;
    begin
      limit = request_samples * 8 + 4000;
      cycles = 0;
      while ((ref_done_count == 0 || (obs_done_count == 0 && !obs_waits)) && cycles < limit) begin
        @(posedge core_clock);
        cycles = cycles + 1;
      end
      if (cycles >= limit) fail_check("no done pulse");
      if (obs_waits) begin
        repeat (300) @(posedge core_clock);
      end

      // Reference side
      n0_edge = request_edge;
      if (n0_edge < ref_live_edge) n0_edge = ref_live_edge;
      n0_expected = n0_edge - ref_origin;
      ref_code_expected = 3'd0;
      for (gap_position = 0; gap_position < request_samples; gap_position = gap_position + 1) begin
        if (ref_gap(n0_edge + gap_position)) ref_code_expected = 3'd1;
      end
      if (ref_done_count != 1) fail_check("not exactly one reference done pulse");
      if (start_valid_count != 1) fail_check("not exactly one start index handshake");
      if (start_valid_index !== n0_expected) begin
        $display("  n0 %0d, expected %0d", start_valid_index, n0_expected);
        fail_check("reference start index differs");
      end
      if (ref_done_index !== n0_expected) fail_check("reference start index not held to the done pulse");
      if (ref_done_error !== ref_code_expected) begin
        $display("  reference code %0d, expected %0d", ref_done_error, ref_code_expected);
        fail_check("reference status differs");
      end

      // Observation side
      target_expected = n0_expected + request_offset;
      target_edge = orx_origin + target_expected;
      distance = target_expected - check_index;
      if (request_obs_reset) obs_code_expected = 3'd4;
      else if (check_count != 1) obs_code_expected = 3'd7;
      else if (distance[31]) obs_code_expected = 3'd3;
      else begin
        obs_code_expected = 3'd0;
        for (gap_position = 0; gap_position < request_samples; gap_position = gap_position + 1) begin
          if (orx_gap(target_edge + gap_position)) obs_code_expected = 3'd2;
        end
      end
      if (obs_waits) begin
        if (obs_done_count != 0) fail_check("observation capture ended while its target lies ahead");
        if (distance[31]) fail_check("target meant to lie ahead has passed");
      end else begin
        if (obs_done_count != 1) fail_check("not exactly one observation done pulse");
        if (obs_done_index !== target_expected) begin
          $display("  observation start %0d, expected %0d", obs_done_index, target_expected);
          fail_check("observation start index differs");
        end
        if (obs_done_error !== obs_code_expected) begin
          $display("  observation code %0d, expected %0d", obs_done_error, obs_code_expected);
          fail_check("observation status differs");
        end
      end

      // Data of the good sides
      bank_good[request_bank] = 1'b0;
      if (ref_code_expected == 3'd0 && ref_done_error == 3'd0) begin
        read_ref_bank(request_bank, n0_edge, request_samples);
      end
      if (!obs_waits && obs_code_expected == 3'd0 && obs_done_error == 3'd0) begin
        read_obs_bank(request_bank, target_edge, request_samples);
        if (ref_code_expected == 3'd0) begin
          bank_good[request_bank] = 1'b1;
          bank_ref_edge[request_bank] = n0_edge;
          bank_obs_edge[request_bank] = target_edge;
          bank_samples[request_bank] = request_samples;
        end
      end
    end
  endtask

  // Offset that puts the target a margin ahead of the current index
  function [31:0] offset_ahead(input integer margin);
    offset_ahead = observed_index + margin - predict_n0($realtime);
  endfunction

  task capture_good(input [1:0] length_code, input bank, input integer margin);
    begin
      @(posedge core_clock);
      strobe(length_code, bank, offset_ahead(margin));
      finish(1'b0);
    end
  endtask

  task clear_gaps;
    begin
      ref_gap_0 = 32'd0;
      ref_gap_1 = 32'd0;
      orx_gap_0 = 32'd0;
      orx_gap_1 = 32'd0;
    end
  endtask

  task pulse_orx_reset;
    begin
      orx_rst_n = 1'b0;
      #(16.0 * orx_period);
      orx_rst_n = 1'b1;
    end
  endtask

  task pulse_core_reset;
    begin
      core_rst_n = 1'b0;
      #(64.0 * core_period);
      core_rst_n = 1'b1;
    end
  endtask

  // Wait for both sides to be out of reset and words to flow
  task settle_after_reset;
    integer cycles;
    begin
      cycles = 0;
      while ((core_reset !== 1'b0 || ref_reset !== 1'b0 || orx_reset_core !== 1'b0 || observed_words == 0) && cycles < 2000) begin
        @(posedge core_clock);
        if (observed_restart) observed_words = 0;
        cycles = cycles + 1;
      end
      if (cycles >= 2000) fail_check("no words after the reset");
      repeat (8) @(posedge core_clock);
    end
  endtask

  // Sequence
  integer step;
  integer steps;
  integer near_passed;
  integer near_good;
  integer far_passed;
  integer far_waiting;
  integer d;

  initial begin
    clear_gaps;
    core_rst_n = 1'b0;
    orx_rst_n = 1'b0;
    ref_tap_data = 64'd0;
    ref_tap_valid = 1'b0;
    orx_data = 32'd0;
    orx_valid = 1'b0;
    tap_branch = 4'd0;
    capture_start = 1'b0;
    capture_bank = 1'b0;
    capture_length = 2'd0;
    capture_offset = 32'd0;
    capture_offset_valid = 1'b1;
    strobe_offset_valid = 1'b1;
    ref_read_enable = 1'b0;
    ref_read_bank = 1'b0;
    ref_read_address = 8'd0;
    obs_read_enable = 1'b0;
    obs_read_bank = 1'b0;
    obs_read_address = 8'd0;
    bank_good[0] = 1'b0;
    bank_good[1] = 1'b0;
    #0.01;

    // Release the core reset first and the observation reset last
    begin_test("power_up_reset");
    #(100.0 * core_period);
    core_rst_n = 1'b1;
    #(30.0 * core_period);
    orx_rst_n = 1'b1;
    settle_after_reset;
    end_test("power_up_reset");

    begin_test("good_64_bank_0");
    capture_good(2'd0, 1'b0, 9);
    end_test("good_64_bank_0");

    begin_test("good_512_bank_1_reading_bank_0");
    @(posedge core_clock);
    strobe(2'd3, 1'b1, offset_ahead(12));
    read_saved_bank(1'b0);
    finish(1'b0);
    end_test("good_512_bank_1_reading_bank_0");

    begin_test("good_128_and_256");
    capture_good(2'd1, 1'b0, 30);
    capture_good(2'd2, 1'b1, 7);
    read_saved_bank(1'b0);
    end_test("good_128_and_256");

    begin_test("reference_gap_first_sample");
    @(posedge core_clock);
    ref_gap_0 = ref_edge_at($realtime + 8.0 * core_period);
    repeat (8) @(posedge core_clock);
    strobe(2'd0, 1'b0, offset_ahead(10));
    finish(1'b0);
    if (n0_edge != ref_gap_0) fail_check("first sample gap not on the start index");
    clear_gaps;
    end_test("reference_gap_first_sample");

    begin_test("reference_gap_mid_capture");
    @(posedge core_clock);
    ref_gap_0 = ref_edge_at($realtime) + 37;
    strobe(2'd0, 1'b1, offset_ahead(10));
    finish(1'b0);
    clear_gaps;
    end_test("reference_gap_mid_capture");

    begin_test("reference_gaps_outside_capture");
    @(posedge core_clock);
    ref_gap_0 = ref_edge_at($realtime + 8.0 * core_period) - 1;
    ref_gap_1 = ref_gap_0 + 65;
    repeat (8) @(posedge core_clock);
    strobe(2'd0, 1'b0, offset_ahead(10));
    finish(1'b0);
    clear_gaps;
    end_test("reference_gaps_outside_capture");

    begin_test("observation_gaps");
    @(posedge core_clock);
    request_offset = offset_ahead(16);
    orx_gap_0 = orx_origin + predict_n0($realtime) + request_offset;
    strobe(2'd0, 1'b1, request_offset);
    finish(1'b0);
    clear_gaps;
    @(posedge core_clock);
    request_offset = offset_ahead(16);
    orx_gap_0 = orx_origin + predict_n0($realtime) + request_offset + 63;
    strobe(2'd0, 1'b0, request_offset);
    finish(1'b0);
    clear_gaps;
    @(posedge core_clock);
    request_offset = offset_ahead(16);
    orx_gap_0 = orx_origin + predict_n0($realtime) + request_offset - 1;
    orx_gap_1 = orx_gap_0 + 65;
    strobe(2'd0, 1'b1, request_offset);
    finish(1'b0);
    clear_gaps;
    end_test("observation_gaps");

    begin_test("observation_target_passed");
    capture_good(2'd0, 1'b0, -40);
    near_passed = 0;
    near_good = 0;
    for (d = -4; d <= 4; d = d + 1) begin
      capture_good(2'd0, 1'b0, d);
      if (obs_done_error == 3'd3) near_passed = near_passed + 1;
      if (obs_done_error == 3'd0) near_good = near_good + 1;
    end
    if (near_passed == 0 || near_good == 0) fail_check("near sweep missed the boundary");
    $display("  near the current index: %0d passed, %0d captured", near_passed, near_good);
    far_passed = 0;
    far_waiting = 0;
    for (d = -4; d <= 4; d = d + 1) begin
      @(posedge core_clock);
      strobe(2'd0, 1'b0, offset_ahead(d) + 32'h8000_0000);
      repeat (400) @(posedge core_clock);
      if (obs_done_count != 0) begin
        finish(1'b0);
        if (obs_done_error == 3'd3) far_passed = far_passed + 1;
      end else begin
        finish(1'b1);
        far_waiting = far_waiting + 1;
      end
    end
    if (far_passed == 0 || far_waiting == 0) fail_check("half-range sweep missed the boundary");
    $display("  half the index range away: %0d passed, %0d waiting", far_passed, far_waiting);
    end_test("observation_target_passed");

    begin_test("observation_reset_while_waiting");
    @(posedge core_clock);
    strobe(2'd0, 1'b1, offset_ahead(5000));
    repeat (60) @(posedge core_clock);
    request_obs_reset = 1'b1;
    pulse_orx_reset;
    finish(1'b0);
    if (obs_done_time - orx_reset_core_rise > 2.5 * core_period) fail_check("code 4 late");
    settle_after_reset;
    capture_good(2'd0, 1'b1, 6);
    end_test("observation_reset_while_waiting");

    begin_test("strobe_with_invalid_offset");
    @(posedge core_clock);
    strobe_offset_valid = 1'b0;
    strobe(2'd0, 1'b0, offset_ahead(10));
    strobe_offset_valid = 1'b1;
    request_obs_reset = 1'b1;
    finish(1'b0);
    if (obs_done_time - start_valid_time > 3.5 * core_period) fail_check("code 4 late");
    capture_good(2'd0, 1'b0, 6);
    end_test("strobe_with_invalid_offset");

    begin_test("observation_reset_while_sampling");
    @(posedge core_clock);
    strobe(2'd3, 1'b0, offset_ahead(10));
    #(110.0 * orx_period);
    if (u_obs.state != 3'd7) fail_check("capture not sampling when reset");
    request_obs_reset = 1'b1;
    pulse_orx_reset;
    finish(1'b0);
    settle_after_reset;
    end_test("observation_reset_while_sampling");

    begin_test("start_during_observation_reset");
    orx_rst_n = 1'b0;
    @(posedge core_clock);
    while (orx_reset_core !== 1'b1) @(posedge core_clock);
    strobe(2'd0, 1'b0, 32'd0);
    request_obs_reset = 1'b1;
    finish(1'b0);
    if (obs_done_time - start_valid_time > 3.5 * core_period) fail_check("code 4 late");
    #(16.0 * orx_period);

    // Strobe in the first cycle after the read side leaves reset
    orx_rst_n = 1'b1;
    @(posedge core_clock);
    while (!(orx_reset_core === 1'b1 && orx_reset_core_sync_0 === 1'b0)) @(posedge core_clock);
    strobe(2'd0, 1'b1, 32'd3 - predict_n0($realtime));
    finish(1'b0);
    if (obs_done_index != 32'd3) fail_check("first target after the reset not index 3");
    end_test("start_during_observation_reset");

    begin_test("index_wrap");
    @(negedge core_clock);
    while (u_obs.word_valid !== 1'b0) @(negedge core_clock);
    #0.1;
    u_obs.index_low = 16'hFFE0;
    u_obs.index_high = 16'hFFFF;
    u_obs.index_low_full = 1'b0;
    orx_origin = orx_origin + observed_index - 32'hFFFF_FFE0;
    observed_index = 32'hFFFF_FFE0;
    @(negedge ref_clock);
    u_ref.ref_index = 32'hFFFF_FFF0;
    ref_origin = ref_edge - 32'hFFFF_FFF0;
    capture_good(2'd0, 1'b0, 12);
    if (target_expected > 32'h0000_0040 && target_expected < 32'hFFFF_FFC0) fail_check("capture did not span the wrap");
    @(posedge core_clock);
    strobe(2'd0, 1'b1, 32'hFFFF_FF00);
    finish(1'b0);
    end_test("index_wrap");

    begin_test("core_reset_mid_capture");
    @(posedge core_clock);
    strobe(2'd3, 1'b0, offset_ahead(10));
    repeat (300) @(posedge core_clock);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clock);
    ref_done_count = 0;
    obs_done_count = 0;
    #(64.0 * core_period);
    core_rst_n = 1'b1;

    // Strobe in the first cycle after the core reset
    @(posedge core_clock);
    while (!(core_reset === 1'b1 && core_reset_sync_0 === 1'b0)) @(posedge core_clock);
    if (ref_done_count != 0 || obs_done_count != 0) fail_check("done pulse from a reset capture");
    strobe(2'd0, 1'b1, 32'd7);
    finish(1'b0);
    if (start_valid_index != 32'd0 || obs_done_index != 32'd7) fail_check("start indices after the core reset");
    settle_after_reset;
    end_test("core_reset_mid_capture");

    // Sweep each reset across the cycles of a pointer transfer
    steps = $rtoi((orx_period + 4.0 * core_period) / (core_period / 4.0)) + 1;

    begin_test("observation_reset_sweep");
    for (step = 0; step < steps; step = step + 1) begin
      @(posedge core_clock);
      strobe(2'd0, step[0], offset_ahead(3000));
      @(posedge orx_clock);
      #(step * core_period / 4.0);
      request_obs_reset = 1'b1;
      pulse_orx_reset;
      finish(1'b0);
      settle_after_reset;
      capture_good(2'd0, ~step[0], 5 + step % 3);
    end
    $display("  %0d reset times", steps);
    end_test("observation_reset_sweep");

    begin_test("core_reset_sweep");
    for (step = 0; step < steps; step = step + 1) begin
      @(posedge orx_clock);
      #(step * core_period / 4.0);
      pulse_core_reset;
      settle_after_reset;
      capture_good(2'd0, step[0], 5 + step % 3);
    end
    $display("  %0d reset times", steps);
    end_test("core_reset_sweep");

    begin_test("both_resets");
    for (step = 0; step < 8; step = step + 1) begin
      @(posedge orx_clock);
      #(step * orx_period / 8.0);
      fork
        pulse_core_reset;
        pulse_orx_reset;
      join
      settle_after_reset;
      capture_good(2'd0, step[0], 6);
    end
    end_test("both_resets");

    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000.0;
    $display("FAIL watchdog");
    $display("RESULT %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
