// Four-state reset simulation

`timescale 1ns/1fs

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.01725;
  localparam real ORX_PERIOD = 2.0345;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int ORX_RESET_CYCLES = 16;

  // Two cycles for the core reset synchronizer, eight more for the ref_clk
  // domain (its first four ref_clk edges), and six to spare
  localparam int SETTLE_CYCLES = 16;

  // Every input is driven from time zero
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
  logic [63:0] ref_tap_data = 64'h0123_4567_89ab_cdef;
  logic ref_tap_valid = 1'b1;
  wire [3:0] tap_sel;
  logic orx_clk = 1'b0;
  logic orx_rst_n = 1'b0;
  logic [31:0] orx_data = 32'h1357_9bdf;
  logic orx_valid = 1'b1;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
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

  // Clocks, orx_clk and scan_clk off the core grid
  longint cycle = 0;

  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b1;
    cycle++;
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b0;
  end

  initial begin
    #(0.271);
    forever begin
      orx_clk = 1'b1;
      #(ORX_PERIOD / 2.0);
      orx_clk = 1'b0;
      #(ORX_PERIOD / 2.0);
    end
  end

  initial begin
    #(0.777);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // Tallies
  int passed = 0;
  int failed = 0;

  task automatic verdict(logic good, string text);
    if (good) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  // Handshake outputs must be exactly 0 while the reset window is open
  logic in_reset_window = 1'b0;
  int in_reset_violations = 0;

  task automatic check_in_reset(string where);
    if (in_reset_window && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      in_reset_violations++;
      if (in_reset_violations <= 5) begin
        $display("  at %0.3f ns (%s): s_axis_tready %b, m_axis_tvalid %b during the core reset",
                 $realtime, where, s_axis_tready, m_axis_tvalid);
      end
    end
  endtask

  always @(s_axis_tready or m_axis_tvalid) begin
    #0;
    check_in_reset("change");
  end

  // Control outputs must be known while the known window is open. The
  // check reduces them with XOR, because $isunknown in Icarus misreads
  // concatenations wider than 64 bits.
  logic known_window = 1'b0;
  int unknown_violations = 0;
  logic [6:0] unknown_seen = 7'd0;
  logic [7:0] scan_out_unknown = 8'd0;

  logic receiving = 1'b0;
  realtime release_time = 0.0;
  realtime last_unknown_time = 0.0;

  task automatic check_known(string where);
    logic unknown;
    unknown = (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, tap_sel, ref_clk_out, scan_out}) === 1'bx;
    if (receiving && unknown) begin
      last_unknown_time = $realtime;
    end
    if (known_window && unknown) begin
      unknown_violations++;
      unknown_seen |= {(^s_axis_tready) === 1'bx, (^m_axis_tvalid) === 1'bx, (^m_axis_tlast) === 1'bx,
                       (^m_axis_tdata) === 1'bx, (^tap_sel) === 1'bx, (^ref_clk_out) === 1'bx,
                       (^scan_out) === 1'bx};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        scan_out_unknown[bit_index] |= (scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1);
      end
      if (unknown_violations <= 5) begin
        $display("  at %0.3f ns (%s): s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, tap_sel %b, ref_clk_out %b, scan_out %b, m_axis_tdata %h",
                 $realtime, where, s_axis_tready, m_axis_tvalid, m_axis_tlast, tap_sel, ref_clk_out, scan_out,
                 m_axis_tdata);
      end
    end
  endtask

  // Name the outputs seen unknown, with the unknown scan_out bits
  function automatic string unknown_names();
    string names;
    string labels [0:6];
    labels = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata", "tap_sel", "ref_clk_out", "scan_out"};
    names = "";
    for (int output_index = 0; output_index < 7; output_index++) begin
      if (unknown_seen[6 - output_index]) begin
        names = {names, names == "" ? "" : ", ", labels[output_index]};
      end
    end
    if (unknown_seen[0]) begin
      names = $sformatf("%s (bits %b)", names, scan_out_unknown);
    end
    if (names == "") begin
      return "none";
    end
    return names;
  endfunction

  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tdata or tap_sel or ref_clk_out or scan_out) begin
    #0;
    check_known("change");
  end

  always @(core_clk) begin
    #0.001;
    check_in_reset("core_clk edge");
    check_known("core_clk edge");
  end

  // Response stream, which must open with RESET_NOTICE after each reset
  logic [63:0] received [0:15];
  int received_count = 0;

  always @(negedge core_clk) begin
    if (receiving && m_axis_tvalid === 1'b1 && m_axis_tready && received_count < 16) begin
      received[received_count] = m_axis_tdata;
      received_count++;
    end
  end

  // Command stream, handshake sampled on the falling edge
  task automatic send(logic [63:0] beat);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    s_axis_tdata = beat;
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
    s_axis_tlast = 1'b0;
  endtask

  // Hold the core reset for its minimum length and check both windows
  task automatic core_reset(int number, real assert_delay);
    int edges;
    known_window = 1'b0;
    in_reset_violations = 0;
    #(assert_delay);
    core_rst_n = 1'b0;
    receiving = 1'b0;
    $display("reset %0d: core_rst_n asserted at %0.3f ns", number, $realtime);

    // The handshake outputs are checked from the second core_clk edge on,
    // so that no beat is transferred at the third
    edges = 0;
    while (edges < CORE_RESET_CYCLES) begin
      @(posedge core_clk);
      edges++;
      if (edges == 2) begin
        #0.001;
        in_reset_window = 1'b1;
        check_in_reset("second edge");
      end
    end
    #(0.3);
    in_reset_window = 1'b0;
    core_rst_n = 1'b1;
    received_count = 0;
    receiving = 1'b1;
    release_time = $realtime;
    last_unknown_time = $realtime;
    $display("reset %0d: core_rst_n released at %0.3f ns after %0d core_clk cycles", number, $realtime, edges);
    verdict(in_reset_violations == 0,
            $sformatf("reset %0d: s_axis_tready and m_axis_tvalid are 0 from the second core_clk edge (%0d violations)",
                      number, in_reset_violations));

    // Open the known window after the settling time
    unknown_violations = 0;
    unknown_seen = 7'd0;
    scan_out_unknown = 8'd0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #0.001;
    known_window = 1'b1;
    check_known("end of settling");
    $display("reset %0d: control outputs checked from %0.3f ns on, last unknown %0.1f core cycles after the release",
             number, $realtime, (last_unknown_time - release_time) / CORE_PERIOD);
  endtask

  // Read the ID and expect RESET_NOTICE then the answer
  task automatic exchange(int number);
    longint start;
    send(64'h0000_0000_0000_0000);
    send({8'h02, 8'h5a, 16'h0000, 32'd0});
    start = cycle;
    while (received_count < 2 && cycle - start < 200) begin
      @(posedge core_clk);
    end
    verdict(received_count == 2 && received[0] === {8'h80, 24'd0, 32'h4450_4431} &&
            received[1] === {8'h82, 8'h5a, 16'h0000, 32'h4450_4431},
            $sformatf("reset %0d: RESET_NOTICE then READ_RESPONSE of ID (%0d packets, %h %h)", number,
                      received_count, received[0], received[1]));
  endtask

  initial begin
    $display("reset_xcheck: core_clk %0.5f ns, orx_clk %0.4f ns, settling %0d core cycles", CORE_PERIOD,
             ORX_PERIOD, SETTLE_CYCLES);

    // Release the observation reset after its minimum length
    fork
      begin
        repeat (ORX_RESET_CYCLES) @(posedge orx_clk);
        #(ORX_PERIOD / 4.0);
        orx_rst_n = 1'b1;
        $display("reset 1: orx_rst_n released at %0.3f ns", $realtime);
      end
      core_reset(1, 0.0);
    join
    exchange(1);
    repeat (100) @(posedge core_clk);
    verdict(unknown_violations == 0,
            $sformatf("reset 1: control outputs known after settling (%0d violations, unknown: %s)", unknown_violations,
                      unknown_names()));

    // Observation reset alone, in mid-traffic
    orx_rst_n = 1'b0;
    repeat (ORX_RESET_CYCLES) @(posedge orx_clk);
    #(ORX_PERIOD / 4.0);
    orx_rst_n = 1'b1;
    send({8'h02, 8'h33, 16'h0006, 32'd0});
    repeat (100) @(posedge core_clk);
    verdict(unknown_violations == 0,
            $sformatf("observation reset alone: control outputs stay known (%0d violations, unknown: %s)",
                      unknown_violations, unknown_names()));

    // Core reset asserted between clock edges, with an answer pending
    fork
      send({8'h02, 8'h44, 16'h0000, 32'd0});
      begin
        repeat (2) @(posedge core_clk);
        core_reset(2, 0.37);
      end
    join
    exchange(2);
    repeat (100) @(posedge core_clk);
    verdict(unknown_violations == 0,
            $sformatf("reset 2: control outputs known after settling (%0d violations, unknown: %s)", unknown_violations,
                      unknown_names()));

    $display("reset_xcheck: %0d passed, %0d failed", passed, failed);
    $display("BENCH END");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20000.0);
    verdict(1'b0, "watchdog: the run did not finish");
    $display("BENCH END");
    $finish;
  end

endmodule
