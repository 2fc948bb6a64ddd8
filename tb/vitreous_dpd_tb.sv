// Vitreous-DPD top-level testbench

`timescale 1ns/1fs

module vitreous_dpd_tb;

  // Packet and register codes
  localparam logic [31:0] BLOCK_ID = 32'h4450_4431;

  localparam logic [7:0] OP_NOP = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_REFRESH = 8'h03;

  localparam logic [7:0] PACKET_RESET_NOTICE = 8'h80;
  localparam logic [7:0] PACKET_COEFFICIENTS = 8'h81;
  localparam logic [7:0] PACKET_READ_RESPONSE = 8'h82;
  localparam logic [7:0] PACKET_CAPTURE_STATUS = 8'h83;
  localparam logic [7:0] PACKET_ERROR = 8'h84;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_MODE = 16'h0001;
  localparam logic [15:0] REG_CAPTURE_LENGTH = 16'h0002;
  localparam logic [15:0] REG_SETTLE = 16'h0003;
  localparam logic [15:0] REG_OBS_OFFSET = 16'h0004;
  localparam logic [15:0] REG_DIAG_LOAD = 16'h0005;
  localparam logic [15:0] REG_STATUS = 16'h0006;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int ORX_RESET_CYCLES = 16;
  localparam longint REFRESH_GOAL = 1277952;
  localparam longint QUIET_LIMIT = 1024;
  localparam longint QUIET_PEAK_SAMPLE = 59;
  localparam logic [31:0] DIAG_SETTLING = 300;
  localparam logic [31:0] DIAG_WAITING = 500;
  // Array 0 takes a capture as soon as the last sample of its previous fold
  // is read, one row interval before that fold's last row goes in. The new
  // first row is then formed about 320 cycles after tap_sel changes and
  // waits for a free row set until about 530 cycles after the change.
  localparam longint FIRST_ROW_WAIT = 420;

  // Bench timing and sizes
  localparam real SAMPLE_LEAD = 0.05;
  localparam real DRIVE_DELAY = 0.1;
  localparam real MIN_PHASE = 1.017;
  localparam real SCAN_PERIOD = 10.0;
  localparam int RING = 1 << 18;
  localparam int MAX_ERRORS = 20;
  localparam int WRITE_LATENCY = 16;
  localparam int CANDIDATES = 16;
  // A 64-sample fold of 62 rows takes under 20,000 cycles
  localparam longint SOLVE_LIMIT = 60000;
  localparam longint NO_DELTA = 64'sh7fff_0000_0000_0000;

  localparam int LOG_NONE = 0;
  localparam int LOG_REFRESH = 1;
  localparam int LOG_LENGTH = 2;
  localparam int LOG_SETTLE = 3;
  localparam int LOG_OFFSET = 4;
  localparam int LOG_DIAG = 5;

  // Ports
  wire core_clk;
  logic core_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  wire ref_clk_out;
  logic [63:0] ref_tap_data = '0;
  logic ref_tap_valid = 1'b0;
  wire [3:0] tap_sel;
  logic orx_clk = 1'b0;
  logic orx_rst_n = 1'b0;
  logic [31:0] orx_data = '0;
  logic orx_valid = 1'b0;
  wire scan_clk;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  vitreous_dpd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ref_clk_out(ref_clk_out),
    .ref_tap_data(ref_tap_data),
    .ref_tap_valid(ref_tap_valid),
    .tap_sel(tap_sel),
    .orx_clk(orx_clk),
    .orx_rst_n(orx_rst_n),
    .orx_data(orx_data),
    .orx_valid(orx_valid),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  string step = "start";
  longint unsigned seed = 1;
  longint unsigned rng_state = 1;
  longint unsigned sample_key = 1;
  int errors = 0;
  logic quiet = 1'b0;
  logic judging = 1'b0;
  real core_period = 1.01725;
  longint cycle = 0;
  longint watchdog_cycles = 0;
  event core_sample;

  // Messages
  function automatic void note(string text);
    if (!quiet)
      $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (!quiet)
      $display("[%0d] ERROR %s: %s (during %s)", cycle, test_name, text, step);
  endfunction

  task automatic step_to(string name);
    step = name;
    note(name);
  endtask

  // Random numbers
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic int random_below(int limit);
    rng_state = rng_state + 64'h9e37_79b9_7f4a_7c15;
    return int'(mix64(rng_state) % 64'(limit));
  endfunction

  // Clocks. The test_mode run clocks the block with scan_clk alone and
  // holds core_clk and orx_clk high, so that a clock tree that still
  // passed its functional clock would stop.
  logic block_clock = 1'b0;
  assign core_clk = test_mode ? 1'b1 : block_clock;
  assign scan_clk = test_mode ? block_clock : 1'b0;

  initial begin
    string name;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.01725;
    if ($value$plusargs("test=%s", name) && name == "test_mode") begin
      test_mode = 1'b1;
      orx_clk = 1'b1;
      core_period = SCAN_PERIOD;
    end
    forever begin
      #(core_period / 2.0 - SAMPLE_LEAD);
      -> core_sample;
      #(SAMPLE_LEAD);
      block_clock = 1'b1;
      cycle++;
      #(core_period / 2.0);
      block_clock = 1'b0;
    end
  end

  wire observation_clock = test_mode ? block_clock : orx_clk;

  function automatic int reference_divider(logic f2);
    if (test_mode)
      return 1;
    return f2 ? 4 : 2;
  endfunction

  real orx_period = 2.0345;
  real orx_phase = 0.5;
  real orx_stretch = 0.0;
  logic orx_realign = 1'b0;
  longint orx_moved_edge = 0;
  longint orx_edge = 0;

  // Keep every orx_clk edge off the core_clk grid, so that the
  // reference slot seen at an orx_clk edge never depends on event order.
  task automatic orx_generator(real first_delay);
    real stretch;
    #(first_delay);
    forever begin
      if (orx_realign) begin
        @(posedge ref_clk_out);
        #(orx_phase);
        orx_realign = 1'b0;
        orx_moved_edge = orx_edge;
      end
      orx_clk = 1'b1;
      #(orx_period / 2.0);
      orx_clk = 1'b0;
      stretch = orx_stretch;
      orx_stretch = 0.0;
      #(orx_period / 2.0 + stretch);
      if (stretch != 0.0)
        orx_moved_edge = orx_edge;
    end
  endtask

  // Delay orx_clk within its reference slot, which keeps the index mapping
  task automatic orx_nudge(real periods);
    orx_stretch = periods * core_period;
    wait (orx_stretch == 0.0);
    repeat (4) @(posedge orx_clk);
  endtask

  task automatic orx_follow(logic f2, real phase_periods);
    orx_period = (f2 ? 4.0 : 2.0) * core_period;
    orx_phase = phase_periods * core_period;
    orx_realign = 1'b1;
    wait (!orx_realign);
    repeat (4) @(posedge orx_clk);
  endtask

  // Reset bookkeeping
  logic core_released = 1'b0;
  longint core_assert_cycle = 0;
  real core_end_time = -1.0;
  int core_edges_after_release = 0;
  longint orx_assert_cycle = -1000000;
  longint orx_assert_edge = 0;
  longint orx_release_cycle = -1000000;
  longint obs_epoch = 0;
  logic mode_f2 = 1'b0;

  always @(posedge block_clock) begin
    if (core_released && core_edges_after_release < 4) begin
      core_edges_after_release++;
      if (core_edges_after_release == 3)
        core_end_time = $realtime;
    end
  end

  // Command stream master
  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic [2:0] log_kind;
    longint log_value;
    longint log_delta;
    longint log_origin;
  } command_beat_t;

  typedef struct packed {
    logic [2:0] kind;
    longint cycle;
    longint value;
    longint delta;
    longint origin;
  } write_t;

  command_beat_t command_queue[$];
  longint commands_accepted = 0;
  longint last_command_cycle = 0;
  int command_gap_percent = 0;
  logic command_flush = 1'b0;
  // The reset_edges run drives s_axis and m_axis_tready by hand
  logic ports_by_hand = 1'b0;

  write_t write_log[$];
  write_t found_writes[$];
  longint refresh_cycle[$];
  logic [15:0] refresh_mask[$];
  logic [15:0] pending_model = '0;

  function automatic void command_accepted(command_beat_t beat);
    write_t entry;
    commands_accepted++;
    last_command_cycle = cycle;
    if (beat.log_kind == LOG_REFRESH) begin
      refresh_cycle.push_back(cycle);
      refresh_mask.push_back(beat.data[15:0]);
    end else if (beat.log_kind != LOG_NONE) begin
      entry.kind = beat.log_kind;
      entry.cycle = cycle;
      entry.value = beat.log_value;
      entry.delta = beat.log_delta;
      entry.origin = beat.log_origin;
      write_log.push_back(entry);
    end
  endfunction

  initial begin : command_master
    logic taken;
    forever begin
      @(core_sample);
      taken = s_axis_tvalid && s_axis_tready === 1'b1 && !ports_by_hand;
      @(posedge block_clock);
      #(DRIVE_DELAY);
      if (ports_by_hand)
        continue;
      if (taken) begin
        command_accepted(command_queue[0]);
        void'(command_queue.pop_front());
        s_axis_tvalid = 1'b0;
      end
      if (command_flush) begin
        command_queue.delete();
        s_axis_tvalid = 1'b0;
        command_flush = 1'b0;
      end
      if (!s_axis_tvalid && command_queue.size() > 0 &&
          (command_gap_percent == 0 || random_below(100) >= command_gap_percent)) begin
        s_axis_tdata = command_queue[0].data;
        s_axis_tlast = command_queue[0].last;
        s_axis_tvalid = 1'b1;
      end
    end
  end

  // Response stream slave
  typedef struct packed {
    logic is_error;
    logic [7:0] tag;
    logic [7:0] opcode;
    logic [15:0] address;
    logic [7:0] code;
    logic check;
    logic [31:0] value;
    logic [31:0] mask;
  } answer_t;

  answer_t answers[$];
  logic [31:0] read_value [256];
  logic read_done [256];
  longint read_cycle [256];

  int ready_percent = 100;
  logic ready_hold = 1'b0;
  longint beats_before_reset = 0;
  logic hold_coefficients = 1'b0;
  logic [63:0] packet_beats [17];
  int packet_count = 0;
  int packet_length = 0;
  logic packet_skip = 1'b0;
  longint packet_first_cycle = 0;
  logic expect_notice = 1'b0;
  longint notices = 0;
  longint coefficient_starts = 0;
  longint coefficient_last_cycle = -1;
  logic hold_valid = 1'b0;
  logic [63:0] hold_data = '0;
  logic hold_last = 1'b0;

  initial begin : response_slave
    logic valid;
    logic last;
    logic [63:0] data;
    forever begin
      @(core_sample);
      valid = m_axis_tvalid === 1'b1;
      data = m_axis_tdata;
      last = m_axis_tlast === 1'b1;
      if (judging) begin
        // The core reset is in effect from the third core_clk edge at which
        // core_rst_n is sampled low to the third at which it is sampled high
        if (!core_rst_n || core_edges_after_release <= 2) begin
          if (core_rst_n || cycle - core_assert_cycle >= 2) begin
            if (m_axis_tvalid !== 1'b0)
              fail("m_axis_tvalid is not low while the core reset is in effect");
            if (s_axis_tready !== 1'b0)
              fail("s_axis_tready is not low while the core reset is in effect");
          end else if (valid && m_axis_tready) begin
            // A beat of the first two cycles of core_rst_n low is part of a
            // packet that the RESET_NOTICE closes
            beats_before_reset++;
          end
          if (!core_rst_n && cycle - core_assert_cycle > 4 && ref_clk_out !== 1'b0)
            fail("ref_clk_out is not held low during the core reset");
          hold_valid = 1'b0;
        end else begin
          if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))
            fail("a stream handshake output is unknown");
          if (hold_valid && !(valid && data === hold_data && last == hold_last))
            fail("m_axis changed before its beat was taken");
          if (valid && m_axis_tready)
            receive_beat(data, last);
          hold_valid = valid && !m_axis_tready;
          hold_data = data;
          hold_last = last;
        end
      end
      @(posedge block_clock);
      #(DRIVE_DELAY);
      if (ports_by_hand)
        continue;
      m_axis_tready = !ready_hold &&
                      !(hold_coefficients && m_axis_tvalid === 1'b1 && packet_count == 0 &&
                        m_axis_tdata[63:56] == PACKET_COEFFICIENTS) &&
                      (ready_percent >= 100 || random_below(100) < ready_percent);
    end
  end

  function automatic void receive_beat(logic [63:0] data, logic last);
    if (packet_skip) begin
      packet_skip = !last;
      return;
    end
    if (packet_count == 0) begin
      packet_first_cycle = cycle + 1;
      case (data[63:56])
        PACKET_RESET_NOTICE, PACKET_READ_RESPONSE, PACKET_ERROR: packet_length = 1;
        PACKET_CAPTURE_STATUS: packet_length = 2;
        PACKET_COEFFICIENTS: packet_length = 17;
        default: packet_length = 0;
      endcase
      if (packet_length == 0) begin
        fail($sformatf("unknown response packet type 0x%02h", data[63:56]));
        packet_skip = !last;
        return;
      end
      if (expect_notice && data[63:56] != PACKET_RESET_NOTICE)
        fail($sformatf("the first packet after the core reset has type 0x%02h, not RESET_NOTICE", data[63:56]));
      if (data[63:56] == PACKET_COEFFICIENTS)
        coefficient_starts++;
    end
    packet_beats[packet_count] = data;
    packet_count++;
    if (last != (packet_count == packet_length)) begin
      fail($sformatf("packet type 0x%02h has tlast %0d on beat %0d of %0d", packet_beats[0][63:56], last,
                     packet_count, packet_length));
      packet_count = 0;
      packet_skip = !last;
      return;
    end
    if (packet_count == packet_length) begin
      packet_count = 0;
      case (packet_beats[0][63:56])
        PACKET_RESET_NOTICE: handle_notice(packet_beats[0]);
        PACKET_READ_RESPONSE, PACKET_ERROR: handle_answer(packet_beats[0]);
        PACKET_CAPTURE_STATUS: handle_status(packet_beats[0], packet_beats[1]);
        default: handle_coefficients();
      endcase
    end
  endfunction

  function automatic void handle_notice(logic [63:0] beat);
    if (beat[55:32] != 0 || beat[31:0] != BLOCK_ID)
      fail($sformatf("RESET_NOTICE carries %h", beat));
    if (!expect_notice)
      fail("RESET_NOTICE without a core reset");
    expect_notice = 1'b0;
    notices++;
    note("RESET_NOTICE");
  endfunction

  function automatic void handle_answer(logic [63:0] beat);
    answer_t expected;
    if (answers.size() == 0) begin
      fail($sformatf("unexpected answer %h", beat));
      return;
    end
    expected = answers.pop_front();
    if (beat[63:56] == PACKET_ERROR) begin
      if (!expected.is_error) begin
        fail($sformatf("ERROR code %0d for tag 0x%02h, which expected a READ_RESPONSE", beat[47:40], beat[55:48]));
        return;
      end
      if (beat[55:48] != expected.tag || beat[47:40] != expected.code || beat[39:32] != expected.opcode ||
          beat[31:16] != expected.address || beat[15:0] != 0)
        fail($sformatf("ERROR packet %h, expected tag 0x%02h code %0d opcode 0x%02h address 0x%04h", beat,
                       expected.tag, expected.code, expected.opcode, expected.address));
    end else begin
      if (expected.is_error) begin
        fail($sformatf("READ_RESPONSE %h where ERROR code %0d was expected for tag 0x%02h", beat, expected.code,
                       expected.tag));
        return;
      end
      if (beat[55:48] != expected.tag || beat[47:32] != expected.address)
        fail($sformatf("READ_RESPONSE %h, expected tag 0x%02h address 0x%04h", beat, expected.tag, expected.address));
      if (expected.check && (beat[31:0] & expected.mask) != (expected.value & expected.mask))
        fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", expected.address,
                       beat[31:0], expected.value, expected.mask));
      read_value[expected.tag] = beat[31:0];
    end
    read_done[expected.tag] = 1'b1;
    read_cycle[expected.tag] = cycle + 1;
  endfunction

  // Transmit datapath model
  longint ref_slot = 0;
  longint ref_origin = 0;
  longint ref_origin_low = 0;
  int ref_origins = 1;
  logic ref_origin_known = 1'b0;
  int ref_edges_after_release = 0;
  longint ref_last_rise_cycle = 0;
  int ref_interval = 0;
  logic [3:0] tap_register = '0;
  logic [3:0] tap_sel_last = '0;
  logic [3:0] tap_sel_before = '0;
  real tap_sel_time = -1.0;
  longint sel_change_cycle [$];
  longint sel_change_slot [$];
  logic [3:0] sel_change_value [$];
  longint ref_gap_first = -1;
  longint ref_gap_last = -2;

  longint ref_tag [RING];
  logic [63:0] ref_word [RING];
  logic ref_valid_word [RING];
  logic [3:0] ref_branch [RING];
  longint ref_cycle_at [RING];

  always @(tap_sel) begin
    tap_sel_before = tap_sel_last;
    tap_sel_last = tap_sel;
    tap_sel_time = $realtime;
  end

  always @(posedge ref_clk_out) begin
    logic [3:0] selected;
    longint next;
    logic [31:0] own;
    logic [31:0] neighbor;
    logic valid;
    ref_slot++;
    ref_cycle_at[ref_slot % RING] = cycle;
    ref_interval = int'(cycle - ref_last_rise_cycle);
    ref_last_rise_cycle = cycle;
    if (core_released) begin
      ref_edges_after_release++;
      if (judging && ref_edges_after_release >= 2 && ref_edges_after_release <= 6 &&
          ref_interval != reference_divider(1'b0))
        fail($sformatf("ref_clk_out rising edge %0d after the core reset follows %0d core cycles, not %0d",
                       ref_edges_after_release, ref_interval, reference_divider(1'b0)));

      // In test mode ref_clk_out is scan_clk itself. The interface then gives
      // index 0 either as the fifth edge or as the first edge more than eight
      // core cycles after the core reset ends at the third, so edges 5 to 16
      // are candidates, the bench calibrates on edge 12, and the first
      // capture decides.
      if (ref_edges_after_release == 5) begin
        ref_origin_low = ref_slot;
        ref_origins = test_mode ? 12 : 1;
        ref_origin = ref_slot + (test_mode ? 7 : 0);
        ref_origin_known = 1'b1;
      end
    end

    // Register tap_sel as it stood before this edge
    selected = (tap_sel_time == $realtime) ? tap_sel_before : tap_sel;
    if ($isunknown(selected))
      selected = '0;
    // Count no change until the ref_clk domain has left its reset, since
    // tap_sel holds its power-up value until then and a change to 0 there is
    // no selection
    if (selected != tap_register && core_released && ref_edges_after_release > 5) begin
      sel_change_cycle.push_back(cycle);
      sel_change_slot.push_back(ref_slot);
      sel_change_value.push_back(selected);
      if (sel_change_cycle.size() > 16) begin
        void'(sel_change_cycle.pop_front());
        void'(sel_change_slot.pop_front());
        void'(sel_change_value.pop_front());
      end
    end
    tap_register = selected;

    // Present the next slot
    #(DRIVE_DELAY);
    next = ref_slot + 1;
    own = tap_own(tap_register, next);
    neighbor = tap_neighbor(tap_register, next);
    valid = !(next >= ref_gap_first && next <= ref_gap_last);
    ref_tap_data = {neighbor, own};
    ref_tap_valid = valid;
    ref_tag[next % RING] = next;
    ref_word[next % RING] = {neighbor, own};
    ref_valid_word[next % RING] = valid;
    ref_branch[next % RING] = tap_register;
  end

  // Branch signals
  longint branch_amplitude [16];
  int quiet_branch = -1;
  longint quiet_peak_slot = -1;
  logic [31:0] quiet_peak = {16'sd100, -16'sd70};

  logic case_active = 1'b0;
  int case_branch = 0;
  longint case_first_slot = 0;
  int case_length = 0;
  logic [95:0] case_samples [512];
  logic [63:0] case_expected [185];

  function automatic logic [15:0] clip16(longint value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic longint gaussian(longint unsigned bits, longint amplitude);
    longint sum;
    sum = longint'($signed(bits[15:0])) + longint'($signed(bits[31:16])) +
          longint'($signed(bits[47:32])) + longint'($signed(bits[63:48]));
    return (sum * amplitude) / 37837;
  endfunction

  function automatic logic [31:0] branch_sample(int branch, longint slot);
    longint unsigned bits;
    if (branch == quiet_branch)
      return (slot == quiet_peak_slot) ? quiet_peak : 32'd0;
    bits = mix64(sample_key ^ (longint'(branch) << 56) ^ longint'(slot));
    return {clip16(gaussian(bits, branch_amplitude[branch])),
            clip16(gaussian(mix64(bits), branch_amplitude[branch]))};
  endfunction

  function automatic logic in_case(int branch, longint slot);
    return case_active && branch == case_branch && slot >= case_first_slot && slot < case_first_slot + case_length;
  endfunction

  function automatic logic [31:0] tap_own(int branch, longint slot);
    if (in_case(branch, slot))
      return case_samples[slot - case_first_slot][63:32];
    return branch_sample(branch, slot);
  endfunction

  function automatic logic [31:0] tap_neighbor(int branch, longint slot);
    if (in_case(branch, slot))
      return case_samples[slot - case_first_slot][95:64];
    return branch_sample((branch + 1) % 16, slot);
  endfunction

  // Amplifier seen by the receiver
  function automatic real part_i(logic [31:0] sample);
    return real'($signed(sample[31:16])) / 32768.0;
  endfunction

  function automatic real part_q(logic [31:0] sample);
    return real'($signed(sample[15:0])) / 32768.0;
  endfunction

  function automatic logic [31:0] amplifier(int branch, longint slot);
    real x0i, x0q, x1i, x1q, x2i, x2q, u0i, u0q, u1i, u1q;
    real p0, p1, gain0, gain0q, yi, yq, turn, ci, cq;
    logic [31:0] sample;
    sample = branch_sample(branch, slot);
    x0i = part_i(sample);
    x0q = part_q(sample);
    sample = branch_sample(branch, slot - 1);
    x1i = part_i(sample);
    x1q = part_q(sample);
    sample = branch_sample(branch, slot - 2);
    x2i = part_i(sample);
    x2q = part_q(sample);
    sample = branch_sample((branch + 1) % 16, slot);
    u0i = part_i(sample);
    u0q = part_q(sample);
    sample = branch_sample((branch + 1) % 16, slot - 1);
    u1i = part_i(sample);
    u1q = part_q(sample);
    p0 = x0i * x0i + x0q * x0q;
    p1 = x1i * x1i + x1q * x1q;

    // Memory polynomial with compression, then a little crosstalk
    gain0 = 0.9 - 0.16 * p0 + 0.05 * p0 * p0;
    gain0q = 0.08 + 0.05 * p0 - 0.02 * p0 * p0;
    yi = gain0 * x0i - gain0q * x0q;
    yq = gain0 * x0q + gain0q * x0i;
    yi = yi + (0.06 + 0.02 * p1) * x1i + 0.03 * x1q - 0.02 * x2i;
    yq = yq + (0.06 + 0.02 * p1) * x1q - 0.03 * x1i - 0.02 * x2q;
    yi = yi + 0.025 * u0i - 0.01 * u0q + 0.008 * u1i + 0.02 * p0 * u0i;
    yq = yq + 0.025 * u0q + 0.01 * u0i + 0.008 * u1q + 0.02 * p0 * u0q;

    // Rotate by a branch phase
    turn = 0.3 * branch;
    ci = $cos(turn);
    cq = $sin(turn);
    return {clip16(longint'($floor((yi * ci - yq * cq) * 32768.0 + 0.5))),
            clip16(longint'($floor((yi * cq + yq * ci) * 32768.0 + 0.5)))};
  endfunction

  function automatic logic [31:0] receiver_sample(int branch, longint slot);
    if (in_case(branch, slot))
      return case_samples[slot - case_first_slot][31:0];
    return amplifier(branch, slot);
  endfunction

  // Receiver model
  int loop_delay = 7;
  int orx_high_edges = 0;
  longint orx_third_high = -1;
  int orx_edges_after_core = 0;
  longint core_second = -1;
  longint core_third = -1;
  longint obs_origin [2];
  int obs_origins = 0;
  int obs_guess = 0;
  logic obs_origin_known = 1'b0;
  longint obs_gap_first = -1;
  longint obs_gap_last = -2;

  longint obs_tag [RING];
  logic [31:0] obs_word [RING];
  logic obs_valid_word [RING];
  longint obs_response [RING];
  logic [3:0] obs_branch [RING];
  longint obs_cycle_at [RING];

  // Take the observation index origin from the interface rules. When the
  // core reset ends last, the origin is the third orx_clk edge after it,
  // known to within one edge, so the second is a candidate as well. The
  // bench calibrates on the third, and the first capture decides.
  function automatic void settle_obs_origin();
    longint earlier;
    longint later;
    earlier = orx_third_high > core_second ? orx_third_high : core_second;
    later = orx_third_high > core_third ? orx_third_high : core_third;
    obs_origin[0] = earlier;
    obs_origin[1] = later;
    obs_origins = earlier == later ? 1 : 2;
    obs_guess = obs_origins - 1;
    obs_origin_known = 1'b1;
    if (obs_origins == 2)
      note($sformatf("observation index 0 is orx_clk edge %0d or %0d; calibrating on %0d", earlier, later,
                     obs_origin[obs_guess]));
  endfunction

  always @(posedge observation_clock) begin
    longint now_slot;
    logic [3:0] selected;
    longint next;
    longint response;
    logic [31:0] sample;
    logic valid;
    orx_edge++;
    obs_cycle_at[orx_edge % RING] = cycle;
    if (orx_rst_n === 1'b1) begin
      if (orx_high_edges < 8)
        orx_high_edges++;
      if (orx_high_edges == 3)
        orx_third_high = orx_edge;
    end else begin
      orx_high_edges = 0;
    end
    if (core_released && core_end_time >= 0.0 && $realtime > core_end_time && orx_edges_after_core < 8) begin
      orx_edges_after_core++;
      if (orx_edges_after_core == 2)
        core_second = orx_edge;
      if (orx_edges_after_core == 3)
        core_third = orx_edge;
    end
    if (!obs_origin_known && orx_third_high >= 0 && core_third >= 0)
      settle_obs_origin();

    // In test mode the tap model counts the same scan_clk edge, so read the slot after it
    if (test_mode)
      #(DRIVE_DELAY / 2.0);
    now_slot = ref_slot;
    selected = tap_register;

    // Present the sample that the next edge takes
    #(DRIVE_DELAY);
    next = orx_edge + 1;
    response = now_slot - loop_delay;
    sample = receiver_sample(selected, response);
    valid = !(next >= obs_gap_first && next <= obs_gap_last);
    orx_data = sample;
    orx_valid = valid;
    obs_tag[next % RING] = next;
    obs_word[next % RING] = sample;
    obs_valid_word[next % RING] = valid;
    obs_response[next % RING] = response;
    obs_branch[next % RING] = selected;
  end

  // Phases of ref_clk_out
  real ref_change_time = -1.0;
  real ref_min_phase = 1.0e9;
  longint ref_phases = 0;

  always @(ref_clk_out) begin
    real phase;
    if (judging && ref_change_time >= 0.0) begin
      phase = $realtime - ref_change_time;
      ref_phases++;
      if (phase < ref_min_phase)
        ref_min_phase = phase;
      if (phase < MIN_PHASE)
        fail($sformatf("ref_clk_out phase of %0.3f ps", phase * 1000.0));
    end
    ref_change_time = $realtime;
  end

  // Arithmetic model
  longint seed_table [256];

  function automatic void build_seed_table();
    real ratio;
    for (int a = 0; a < 256; a++) begin
      ratio = (a + 0.5) / 256.0;
      seed_table[a] = longint'($floor(65536.0 / $sqrt(ratio) + 0.5));
    end
  endfunction

  function automatic longint rnd(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint limit(longint value, longint low, longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  longint vector_c;
  longint vector_si;
  longint vector_sq;
  longint vector_d;
  longint vector_y;
  int vector_k;
  longint vector_overshoots = 0;

  function automatic void vectoring(longint d, longint xi, longint xq);
    longint s, m, a, y0, h, t, u, y;
    int zeros;
    int k;
    s = d * d + xi * xi + xq * xq;
    zeros = 0;
    while (zeros < 36 && s[35 - zeros] == 1'b0)
      zeros++;
    k = zeros >> 1;
    m = s << (2 * k);
    a = m >> 28;
    y0 = seed_table[a];
    h = m >> 18;
    t = (y0 * y0) >> 16;
    u = (h * t) >> 18;
    y = (y0 * (196608 - u)) >>> 17;
    if (rnd(d * y, 18 - k) > 65536)
      vector_overshoots++;
    vector_c = limit(rnd(d * y, 18 - k), -(64'sd1 <<< 62), 65536);
    vector_si = limit(rnd(xi * y, 18 - k), -65536, 65536);
    vector_sq = limit(rnd(xq * y, 18 - k), -65536, 65536);
    vector_d = limit(rnd(h * y, 16 + k), -(64'sd1 <<< 62), 131071);
    vector_y = y;
    vector_k = k;
  endfunction

  longint model_x_i [512];
  longint model_x_q [512];
  longint model_u_i [512];
  longint model_u_q [512];
  longint model_y_i [512];
  longint model_y_q [512];
  int model_length;
  longint model_diag;
  longint row_i [17];
  longint row_q [17];
  longint fold_d [16];
  longint fold_y [16];
  int fold_k [16];
  longint fold_r_i [16][17];
  longint fold_r_q [16][17];
  longint model_c_i [16];
  longint model_c_q [16];

  function automatic longint power(longint vi, longint vq);
    return (vi * vi + vq * vq) >> 15;
  endfunction

  function automatic longint scaled(longint v, longint q);
    return (v * q) >>> 15;
  endfunction

  function automatic void form_row(int n);
    longint xi [3];
    longint xq [3];
    longint px [3];
    longint cube_i [3];
    longint cube_q [3];
    longint ui, uq, pu, cross_i, cross_q;
    for (int m = 0; m < 3; m++) begin
      xi[m] = model_x_i[n - m];
      xq[m] = model_x_q[n - m];
      px[m] = power(xi[m], xq[m]);
      cube_i[m] = scaled(xi[m], px[m]);
      cube_q[m] = scaled(xq[m], px[m]);
      row_i[m] = xi[m];
      row_q[m] = xq[m];
      row_i[3 + m] = cube_i[m];
      row_q[3 + m] = cube_q[m];
      row_i[6 + m] = scaled(cube_i[m], px[m]);
      row_q[6 + m] = scaled(cube_q[m], px[m]);
      row_i[9 + m] = model_u_i[n - m];
      row_q[9 + m] = model_u_q[n - m];
    end
    ui = model_u_i[n];
    uq = model_u_q[n];
    pu = power(ui, uq);
    cross_i = scaled(ui, px[0]);
    cross_q = scaled(uq, px[0]);
    row_i[12] = cross_i;
    row_q[12] = cross_q;
    row_i[13] = scaled(xi[0], pu);
    row_q[13] = scaled(xq[0], pu);
    row_i[14] = scaled(ui, pu);
    row_q[14] = scaled(uq, pu);
    row_i[15] = scaled(cross_i, px[0]);
    row_q[15] = scaled(cross_q, px[0]);
    row_i[16] = model_y_i[n];
    row_q[16] = model_y_q[n];
    for (int t = 0; t < 17; t++) begin
      row_i[t] = row_i[t] >>> 3;
      row_q[t] = row_q[t] >>> 3;
    end
  endfunction

  function automatic void fold_row();
    longint c, si, sq, ri, rq, xi, xq;
    for (int i = 0; i < 16; i++) begin
      vectoring(fold_d[i], row_i[i], row_q[i]);
      c = vector_c;
      si = vector_si;
      sq = vector_sq;
      fold_d[i] = vector_d;
      fold_y[i] = vector_y;
      fold_k[i] = vector_k;
      for (int j = i + 1; j < 17; j++) begin
        ri = fold_r_i[i][j];
        rq = fold_r_q[i][j];
        xi = row_i[j];
        xq = row_q[j];
        fold_r_i[i][j] = sat(rnd(c * ri + si * xi + sq * xq, 16), 18);
        fold_r_q[i][j] = sat(rnd(c * rq + si * xq - sq * xi, 16), 18);
        row_i[j] = sat(rnd(c * xi - si * ri + sq * rq, 16), 18);
        row_q[j] = sat(rnd(c * xq - si * rq - sq * ri, 16), 18);
      end
    end
  endfunction

  function automatic longint wide_to_coefficient(logic signed [127:0] value);
    if (value > 128'sd2147483647)
      return 64'sd2147483647;
    if (value < -128'sd2147483648)
      return -64'sd2147483648;
    return longint'(value);
  endfunction

  function automatic void back_substitute();
    logic signed [127:0] acc_i, acc_q, r_i, r_q, c_i, c_q, recip, product;
    int shift;
    for (int i = 15; i >= 0; i--) begin
      acc_i = fold_r_i[i][16];
      acc_q = fold_r_q[i][16];
      acc_i = acc_i * 65536;
      acc_q = acc_q * 65536;
      for (int j = i + 1; j < 16; j++) begin
        r_i = fold_r_i[i][j];
        r_q = fold_r_q[i][j];
        c_i = model_c_i[j];
        c_q = model_c_q[j];
        acc_i = acc_i - (r_i * c_i - r_q * c_q);
        acc_q = acc_q - (r_i * c_q + r_q * c_i);
      end
      recip = fold_y[i];
      shift = 34 - fold_k[i];
      product = acc_i * recip;
      model_c_i[i] = wide_to_coefficient((product + (128'sd1 <<< (shift - 1))) >>> shift);
      product = acc_q * recip;
      model_c_q[i] = wide_to_coefficient((product + (128'sd1 <<< (shift - 1))) >>> shift);
    end
  endfunction

  function automatic void model_solve();
    for (int i = 0; i < 16; i++) begin
      fold_d[i] = model_diag;
      fold_y[i] = 0;
      fold_k[i] = 0;
      for (int j = 0; j < 17; j++) begin
        fold_r_i[i][j] = 0;
        fold_r_q[i][j] = 0;
      end
    end
    for (int n = 2; n < model_length; n++) begin
      form_row(n);
      fold_row();
    end
    back_substitute();
  endfunction

  function automatic logic [63:0] model_beat(int k);
    return {model_c_i[k][31:0], model_c_q[k][31:0]};
  endfunction

  // Register mirror and write history
  logic [31:0] mirror_mode = 0;
  logic [31:0] mirror_length = 3;
  logic [31:0] mirror_settle = 256;
  logic [31:0] mirror_offset = 0;
  logic [31:0] mirror_diag = 64;

  function automatic void log_default(int kind, longint value, longint delta);
    write_t entry;
    entry.kind = kind[2:0];
    entry.cycle = cycle - 100000;
    entry.value = value;
    entry.delta = delta;
    entry.origin = 0;
    write_log.push_back(entry);
  endfunction

  function automatic void reset_registers();
    write_log.delete();
    log_default(LOG_LENGTH, 3, 0);
    log_default(LOG_SETTLE, 256, 0);
    log_default(LOG_OFFSET, 0, NO_DELTA);
    log_default(LOG_DIAG, 64, 0);
    mirror_mode = 0;
    mirror_length = 3;
    mirror_settle = 256;
    mirror_offset = 0;
    mirror_diag = 64;
  endfunction

  // Collect the values that a latch somewhere in cycles lo to hi can take
  function automatic void values_in_force(int kind, longint low, longint high);
    write_t certain;
    certain.kind = 0;
    found_writes.delete();
    foreach (write_log[index]) begin
      if (write_log[index].kind == kind[2:0]) begin
        if (write_log[index].cycle + WRITE_LATENCY < low)
          certain = write_log[index];
        else if (write_log[index].cycle < high)
          found_writes.push_back(write_log[index]);
      end
    end
    if (certain.kind != 0)
      found_writes.push_front(certain);
  endfunction

  function automatic logic value_found(longint value);
    foreach (found_writes[index])
      if (found_writes[index].value == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Capture records
  typedef struct packed {
    longint status_cycle;
    longint n0_cycle;
    longint end_cycle;
    longint epoch;
    longint settle;
    longint done_cycle;
    logic [31:0] n0;
    logic [31:0] obs0;
    logic [7:0] seq;
    logic [7:0] code;
    logic [3:0] branch;
    logic [1:0] lcode;
    logic array;
    logic mode;
    logic slot;
    logic good;
    logic done;
    logic [4:0] candidates;
    logic [4:0] matched;
  } capture_t;

  capture_t captures[$];
  logic [63:0] candidate_beat [longint];
  longint candidate_origin [longint];
  longint candidate_reference [longint];
  longint candidate_diag [longint];
  longint candidate_shift [longint];
  longint candidate_measured [longint];
  logic [63:0] received_beat [longint];
  int expected_codes [$];
  logic [7:0] expected_seq = '0;
  logic next_slot [2];
  longint status_count = 0;
  longint coefficient_count = 0;
  longint outstanding = 0;
  longint last_coefficient_cycle = 0;
  longint origin_corrections = 0;
  logic branch_check_done = 1'b0;
  longint fold_latency [3];

  function automatic int lowest_bit(logic [15:0] mask);
    for (int b = 0; b < 16; b++)
      if (mask[b])
        return b;
    return -1;
  endfunction

  // Check the branch against the pending mask at a take somewhere in
  // cycles low to high. A REFRESH reaches the pending mask within eight
  // cycles of its beat.
  function automatic void check_pending(int branch, longint low, longint high);
    logic unresolved;
    while (refresh_cycle.size() > 0 && refresh_cycle[0] + 8 < low) begin
      pending_model |= refresh_mask[0];
      void'(refresh_cycle.pop_front());
      void'(refresh_mask.pop_front());
    end
    while (!pending_model[branch] && refresh_cycle.size() > 0 && refresh_cycle[0] < high) begin
      pending_model |= refresh_mask[0];
      void'(refresh_cycle.pop_front());
      void'(refresh_mask.pop_front());
    end
    if (!pending_model[branch]) begin
      fail($sformatf("branch %0d was captured but not pending (pending 0x%04h)", branch, pending_model));
      return;
    end
    unresolved = refresh_cycle.size() > 0 && refresh_cycle[0] < high;
    if (!unresolved && lowest_bit(pending_model) != branch)
      fail($sformatf("branch %0d was taken while branch %0d was the lowest pending", branch, lowest_bit(pending_model)));
    pending_model[branch] = 1'b0;
  endfunction

  // Load the model with a capture's recorded samples
  function automatic void load_capture(longint ref_first, longint obs_first, int length);
    logic [63:0] word;
    model_length = length;
    for (int n = 0; n < length; n++) begin
      word = ref_word[(ref_first + n) % RING];
      model_x_i[n] = longint'($signed(word[31:16]));
      model_x_q[n] = longint'($signed(word[15:0]));
      model_u_i[n] = longint'($signed(word[63:48]));
      model_u_q[n] = longint'($signed(word[47:32]));
      model_y_i[n] = longint'($signed(obs_word[(obs_first + n) % RING][31:16]));
      model_y_q[n] = longint'($signed(obs_word[(obs_first + n) % RING][15:0]));
    end
  endfunction

  function automatic void handle_status(logic [63:0] first, logic [63:0] second);
    capture_t record;
    write_t offset_entry;
    longint cid, g0, h0, g, reference, key, settle, take_low, take_high, selected_at, shift, measured;
    int length, divider, expected_code, origin_count;
    logic ref_bad, offset_ok, settle_ok, obs_bad [2];
    longint diag_values [$];
    longint settle_values [$];

    cid = captures.size();
    record = '0;
    record.status_cycle = cycle + 1;
    record.seq = first[55:48];
    record.code = first[47:40];
    record.branch = first[39:36];
    record.lcode = first[35:34];
    record.array = first[33];
    record.mode = first[32];
    record.n0 = second[63:32];
    record.obs0 = second[31:0];
    record.epoch = obs_epoch;
    record.end_cycle = cycle + 1;
    length = 64 << record.lcode;
    divider = reference_divider(record.mode);
    status_count++;
    note($sformatf("CAPTURE_STATUS seq %0d code %0d branch %0d length %0d array %0d %s start %0d/%0d",
                   record.seq, record.code, record.branch, length, record.array, record.mode ? "F2" : "F1",
                   record.n0, record.obs0));

    // Header and sequence
    if (first[31:0] != 0)
      fail("CAPTURE_STATUS bits 31:0 of the first beat are not zero");
    if (record.seq != expected_seq)
      fail($sformatf("CAPTURE_STATUS sequence %0d, expected %0d", record.seq, expected_seq));
    expected_seq = record.seq + 1;
    expected_code = expected_codes.size() > 0 ? expected_codes.pop_front() : 0;
    if (record.code != expected_code)
      fail($sformatf("capture status code %0d, expected %0d", record.code, expected_code));
    if (record.mode != mode_f2)
      fail($sformatf("capture reports mode %0d while the bench runs mode %0d", record.mode, mode_f2));
    if (!ref_origin_known) begin
      fail("capture status before the reference index origin");
      captures.push_back(record);
      return;
    end

    // Reference start and rate
    g0 = ref_origin + longint'(record.n0);
    if (ref_tag[g0 % RING] != g0 || g0 > ref_slot) begin
      fail($sformatf("reference start index %0d is not a slot that was driven", record.n0));
      captures.push_back(record);
      return;
    end
    record.n0_cycle = ref_cycle_at[g0 % RING];
    if (g0 + 1 <= ref_slot && ref_cycle_at[(g0 + 1) % RING] - record.n0_cycle != divider)
      fail($sformatf("the capture ran at %0d core cycles a sample but reports %s",
                     ref_cycle_at[(g0 + 1) % RING] - record.n0_cycle, record.mode ? "F2" : "F1"));

    // Values latched at the strobe
    values_in_force(LOG_LENGTH, record.n0_cycle - divider - 2, record.n0_cycle + 6);
    if (!value_found(longint'(record.lcode)))
      fail($sformatf("length code %0d is not CAPTURE_LENGTH at the strobe", record.lcode));
    values_in_force(LOG_OFFSET, record.n0_cycle - divider - 2, record.n0_cycle + 6);
    offset_ok = 1'b0;
    foreach (found_writes[index]) begin
      if (found_writes[index].value[31:0] == record.obs0 - record.n0) begin
        offset_entry = found_writes[index];
        offset_ok = 1'b1;
      end
    end
    if (!offset_ok) begin
      fail($sformatf("observation start %0d is not reference start %0d plus OBS_OFFSET", record.obs0, record.n0));
      offset_entry.delta = NO_DELTA;
    end else if (offset_entry.delta == NO_DELTA) begin
      fail("a capture started with OBS_OFFSET not written since the last reset");
    end

    // Settle time from the tap_sel change to the start
    measured = -1;
    selected_at = -1;
    for (int index = sel_change_cycle.size() - 1; index >= 0; index--) begin
      if (sel_change_value[index] == record.branch && sel_change_cycle[index] < record.n0_cycle &&
          (captures.size() == 0 || sel_change_cycle[index] > captures[captures.size() - 1].n0_cycle)) begin
        measured = record.n0_cycle - sel_change_cycle[index];
        selected_at = sel_change_cycle[index];
        break;
      end
    end
    values_in_force(LOG_SETTLE, record.n0_cycle - 8300, record.n0_cycle);
    foreach (found_writes[index])
      settle_values.push_back(found_writes[index].value);
    settle = settle_values[settle_values.size() - 1];
    settle_ok = 1'b0;
    foreach (settle_values[index]) begin
      values_in_force(LOG_SETTLE, record.n0_cycle - settle_values[index] - divider - 12,
                      record.n0_cycle - settle_values[index]);
      if (value_found(settle_values[index]) &&
          (measured < 0 || (measured >= settle_values[index] - 2 * divider - 8 &&
                            measured <= settle_values[index] + divider + 24))) begin
        settle = settle_values[index];
        settle_ok = 1'b1;
      end
    end
    record.settle = settle;
    if (measured >= 0) begin
      if (!settle_ok)
        fail($sformatf("the capture started %0d core cycles after tap_sel, with SETTLE %0d", measured, settle));
      else
        note($sformatf("settle measured %0d core cycles at ref_clk_out (SETTLE %0d)", measured, settle));
    end
    take_low = record.n0_cycle - settle - divider - 12;
    take_high = record.n0_cycle - settle + 4;
    if (selected_at >= 0) begin
      if (take_high > selected_at - 1)
        take_high = selected_at - 1;
      if (take_low < selected_at - 2 * divider - 4)
        take_low = selected_at - 2 * divider - 4;
    end
    check_pending(record.branch, take_low, take_high);

    // Recorded reference samples
    ref_bad = 1'b0;
    for (int n = 0; n < length; n++) begin
      key = (g0 + n) % RING;
      if (g0 + n > ref_slot || ref_tag[key] != g0 + n)
        break;
      if (!ref_valid_word[key])
        ref_bad = 1'b1;
      if (record.code == 0 && settle >= 3 * divider + 8 && ref_branch[key] != record.branch) begin
        fail($sformatf("reference sample %0d came from branch %0d, not %0d", n, ref_branch[key], record.branch));
        break;
      end
      if (record.code == 0 && n > 0 && ref_cycle_at[key] - ref_cycle_at[(key + RING - 1) % RING] != divider) begin
        fail("the reference rate changed inside the capture");
        break;
      end
      record.end_cycle = ref_cycle_at[key];
    end
    if (record.code == 1 && !ref_bad)
      fail("status code 1 but every reference sample of the capture was valid");
    if (record.code == 0 && ref_bad)
      fail("status code 0 with an invalid reference sample in the capture");

    // Recorded observation samples, for each candidate origin
    if (!obs_origin_known) begin
      fail("capture status before the observation index origin");
      captures.push_back(record);
      return;
    end
    origin_count = obs_origins;
    for (int o = 0; o < origin_count; o++) begin
      obs_bad[o] = 1'b0;
      h0 = obs_origin[o] + longint'(record.obs0);
      for (int n = 0; n < length; n++) begin
        key = (h0 + n) % RING;
        if (h0 + n > orx_edge || obs_tag[key] != h0 + n)
          break;
        if (!obs_valid_word[key])
          obs_bad[o] = 1'b1;
        if (record.code == 0 && obs_cycle_at[key] > record.end_cycle)
          record.end_cycle = obs_cycle_at[key];
      end
    end
    if (record.code == 2 && !obs_bad[0] && !(origin_count == 2 && obs_bad[1]))
      fail("status code 2 but every observation sample of the capture was valid");
    if (record.code == 4 && offset_ok && orx_assert_cycle < offset_entry.cycle)
      fail("status code 4 without an observation reset since the OBS_OFFSET write in use");
    if (record.code == 0 && offset_ok && orx_assert_cycle > offset_entry.cycle + WRITE_LATENCY &&
        orx_assert_cycle < record.n0_cycle - 2 * divider - 8)
      fail($sformatf("capture reported good on an OBS_OFFSET written at cycle %0d, before the observation reset at %0d",
                     offset_entry.cycle, orx_assert_cycle));

    if (record.code == 0) begin
      if (record.array > 1)
        fail("array out of range");
      record.good = 1'b1;
      record.slot = next_slot[record.array];
      next_slot[record.array] = !next_slot[record.array];
      outstanding++;

      // Expected coefficients for each origin and DIAG_LOAD candidate
      values_in_force(LOG_DIAG, record.end_cycle, (record.end_cycle > cycle ? record.end_cycle : cycle) + 1200);
      foreach (found_writes[index])
        diag_values.push_back(found_writes[index].value);
      record.candidates = 0;
      for (int o = 0; o < origin_count; o++) begin
        if (obs_bad[o])
          continue;
        h0 = obs_origin[o] + longint'(record.obs0);
        for (int r = 0; r < ref_origins; r++) begin
          reference = ref_origin_low + r;
          g = reference + longint'(record.n0);
          if (ref_tag[(g + length - 1) % RING] != g + length - 1)
            continue;
          shift = obs_response[h0 % RING] - g;
          for (int n = 1; n < length; n++)
            if (obs_response[(h0 + n) % RING] - (g + n) != shift || obs_branch[(h0 + n) % RING] != record.branch)
              shift = NO_DELTA;
          foreach (diag_values[index]) begin
            if (record.candidates == CANDIDATES) begin
              fail("more candidates for the expected coefficients than the bench keeps");
              break;
            end
            key = cid * CANDIDATES + record.candidates;
            load_capture(g, h0, length);
            model_diag = diag_values[index];
            model_solve();
            for (int k = 0; k < 16; k++)
              candidate_beat[key * 16 + k] = model_beat(k);
            candidate_origin[key] = obs_origin[o];
            candidate_reference[key] = reference;
            candidate_diag[key] = diag_values[index];
            candidate_shift[key] = offset_entry.delta + obs_origin[o] - reference - offset_entry.origin;
            candidate_measured[key] = shift;
            record.candidates++;
          end
        end
      end
      if (record.candidates == 0)
        fail("no candidate for the expected coefficients");
    end
    captures.push_back(record);
  endfunction

  function automatic void handle_coefficients();
    logic [63:0] head;
    longint cid, key;
    int matched_count;
    int matched;
    int wrong;
    head = packet_beats[0];
    coefficient_count++;
    last_coefficient_cycle = cycle + 1;
    coefficient_last_cycle = cycle + 1;
    cid = -1;
    foreach (captures[index]) begin
      if (cid < 0 && captures[index].good && !captures[index].done && captures[index].seq == head[55:48])
        cid = index;
    end
    note($sformatf("COEFFICIENTS seq %0d branch %0d array %0d slot %0d", head[55:48], head[39:36], head[33], head[32]));
    if (cid < 0) begin
      fail($sformatf("coefficient packet with sequence %0d has no good capture status", head[55:48]));
      return;
    end
    for (int k = 0; k < 16; k++)
      received_beat[cid * 16 + k] = packet_beats[k + 1];

    // Header against the status
    if (head[47:40] != 0)
      fail("COEFFICIENTS bits 47:40 are not zero");
    if (head[39:36] != captures[cid].branch || head[35:34] != captures[cid].lcode ||
        head[33] != captures[cid].array || head[31:0] != captures[cid].n0)
      fail($sformatf("COEFFICIENTS header %h does not match its status (branch %0d, length code %0d, array %0d, start %0d)",
                     head, captures[cid].branch, captures[cid].lcode, captures[cid].array, captures[cid].n0));
    if (head[32] != captures[cid].slot)
      fail($sformatf("COEFFICIENTS from slot %0d, expected slot %0d of array %0d", head[32], captures[cid].slot,
                     captures[cid].array));
    for (int index = 0; index < cid; index++)
      if (captures[index].good && !captures[index].done && captures[index].array == captures[cid].array)
        fail($sformatf("array %0d sent sequence %0d before sequence %0d", captures[cid].array, captures[cid].seq,
                       captures[index].seq));

    // Coefficients against the model
    matched_count = 0;
    matched = -1;
    for (int c = 0; c < captures[cid].candidates; c++) begin
      key = cid * CANDIDATES + c;
      wrong = 0;
      for (int k = 0; k < 16; k++)
        if (packet_beats[k + 1] != candidate_beat[key * 16 + k])
          wrong++;
      if (wrong == 0) begin
        if (matched >= 0 && candidate_origin[key] != candidate_origin[cid * CANDIDATES + matched])
          fail("the coefficients match two observation origins");
        if (matched >= 0 && candidate_reference[key] != candidate_reference[cid * CANDIDATES + matched])
          fail("the coefficients match two reference origins");
        if (matched < 0)
          matched = c;
        matched_count++;
      end
    end
    captures[cid].done = 1'b1;
    captures[cid].done_cycle = cycle + 1;
    outstanding--;
    if (matched < 0) begin
      key = cid * CANDIDATES;
      wrong = 0;
      for (int k = 0; k < 16; k++) begin
        if (packet_beats[k + 1] != candidate_beat[key * 16 + k]) begin
          if (wrong < 4)
            fail($sformatf("sequence %0d coefficient %0d is %h, the model gives %h", captures[cid].seq, k,
                           packet_beats[k + 1], candidate_beat[key * 16 + k]));
          wrong++;
        end
      end
      fail($sformatf("sequence %0d: %0d of 16 coefficients differ from the model", captures[cid].seq, wrong));
      return;
    end
    captures[cid].matched = matched[4:0];
    key = cid * CANDIDATES + matched;

    // Alignment of the observation to the reference
    if (candidate_measured[key] == NO_DELTA)
      fail($sformatf("sequence %0d: the observation samples do not follow the reference samples", captures[cid].seq));
    else if (candidate_measured[key] != candidate_shift[key])
      fail($sformatf("sequence %0d: observation responds %0d samples off the reference, expected %0d",
                     captures[cid].seq, candidate_measured[key], candidate_shift[key]));
    if (captures[cid].epoch == obs_epoch && obs_origins == 2) begin
      if (candidate_origin[key] != obs_origin[obs_guess]) begin
        origin_corrections++;
        note($sformatf("observation index 0 was orx_clk edge %0d, not %0d; OBS_OFFSET must be written again",
                       candidate_origin[key], obs_origin[obs_guess]));
      end else begin
        note($sformatf("observation index 0 was orx_clk edge %0d, as calibrated", candidate_origin[key]));
      end
      obs_origin[0] = candidate_origin[key];
      obs_origins = 1;
      obs_guess = 0;
    end
    if (captures[cid].epoch == obs_epoch && ref_origins > 1) begin
      if (candidate_reference[key] != ref_origin) begin
        origin_corrections++;
        note($sformatf("reference index 0 was ref_clk_out edge %0d, not %0d; OBS_OFFSET must be written again",
                       5 + candidate_reference[key] - ref_origin_low, 5 + ref_origin - ref_origin_low));
      end else begin
        note($sformatf("reference index 0 was ref_clk_out edge %0d, as calibrated",
                       5 + ref_origin - ref_origin_low));
      end
      ref_origin = candidate_reference[key];
      ref_origin_low = ref_origin;
      ref_origins = 1;
    end
    fold_latency[captures[cid].lcode > 1 ? 2 : captures[cid].lcode] = cycle - captures[cid].status_cycle;
  endfunction

  // Waiting
  task automatic cycles(longint count);
    longint target;
    target = cycle + count;
    while (cycle < target)
      @(posedge block_clock);
    #(DRIVE_DELAY);
  endtask

  task automatic orx_cycles(int count);
    repeat (count) @(posedge observation_clock);
    #(DRIVE_DELAY);
  endtask

  task automatic drain_commands();
    while (command_queue.size() > 0 || s_axis_tvalid)
      @(posedge block_clock);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_answers();
    drain_commands();
    while (answers.size() > 0)
      @(posedge block_clock);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_statuses(longint count);
    while (status_count < count)
      @(posedge block_clock);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_coefficients(longint count);
    while (coefficient_count < count)
      @(posedge block_clock);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_selected(int branch);
    while (tap_register != branch[3:0])
      @(posedge block_clock);
    #(DRIVE_DELAY);
  endtask

  function automatic longint predicted_start(longint settle);
    return sel_change_slot[sel_change_slot.size() - 1] + settle / reference_divider(mode_f2) + 2;
  endfunction

  // Commands
  logic [7:0] next_tag = 8'h00;

  function automatic logic [7:0] new_tag();
    next_tag = next_tag + 8'd1;
    read_done[next_tag] = 1'b0;
    return next_tag;
  endfunction

  function automatic void push_beat(logic [63:0] data, logic last, int log_kind, longint value, longint delta,
                                    longint origin);
    command_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.log_kind = log_kind[2:0];
    beat.log_value = value;
    beat.log_delta = delta;
    beat.log_origin = origin;
    command_queue.push_back(beat);
  endfunction

  function automatic void expect_error(logic [7:0] tag, logic [7:0] opcode, logic [15:0] address, int code);
    answer_t answer;
    answer = '0;
    answer.is_error = 1'b1;
    answer.tag = tag;
    answer.opcode = opcode;
    answer.address = address;
    answer.code = code[7:0];
    answers.push_back(answer);
  endfunction

  function automatic void expect_read(logic [7:0] tag, logic [15:0] address, logic check, logic [31:0] value,
                                      logic [31:0] mask);
    answer_t answer;
    answer = '0;
    answer.tag = tag;
    answer.opcode = OP_READ;
    answer.address = address;
    answer.check = check;
    answer.value = value;
    answer.mask = mask;
    answers.push_back(answer);
  endfunction

  function automatic logic [31:0] mirror_read(logic [15:0] address);
    case (address)
      REG_ID: return BLOCK_ID;
      REG_MODE: return mirror_mode;
      REG_CAPTURE_LENGTH: return mirror_length;
      REG_SETTLE: return mirror_settle;
      REG_OBS_OFFSET: return mirror_offset;
      REG_DIAG_LOAD: return mirror_diag;
      default: return 32'd0;
    endcase
  endfunction

  // Send one command and expect its answer by the interface rules
  function automatic logic [7:0] command(logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
    logic [7:0] tag;
    int log_kind;
    longint value;
    tag = new_tag();
    log_kind = LOG_NONE;
    value = 0;
    case (opcode)
      OP_NOP: ;
      OP_REFRESH: log_kind = LOG_REFRESH;
      OP_READ: begin
        if (address > REG_STATUS)
          expect_error(tag, opcode, address, 3);
        else
          expect_read(tag, address, address != REG_STATUS, mirror_read(address), 32'hffff_ffff);
      end
      OP_WRITE: begin
        if (address > REG_STATUS || address == REG_ID || address == REG_STATUS) begin
          expect_error(tag, opcode, address, 3);
        end else if (address == REG_SETTLE && data[12:0] > 8000) begin
          expect_error(tag, opcode, address, 4);
        end else if (address == REG_DIAG_LOAD && data[16:0] == 0) begin
          expect_error(tag, opcode, address, 4);
        end else begin
          case (address)
            REG_MODE: mirror_mode = {31'd0, data[0]};
            REG_CAPTURE_LENGTH: begin
              mirror_length = {30'd0, data[1:0]};
              log_kind = LOG_LENGTH;
              value = data[1:0];
            end
            REG_SETTLE: begin
              mirror_settle = {19'd0, data[12:0]};
              log_kind = LOG_SETTLE;
              value = data[12:0];
            end
            REG_OBS_OFFSET: begin
              mirror_offset = data;
              log_kind = LOG_OFFSET;
              value = data;
            end
            default: begin
              mirror_diag = {15'd0, data[16:0]};
              log_kind = LOG_DIAG;
              value = data[16:0];
            end
          endcase
        end
      end
      default: expect_error(tag, opcode, address, 2);
    endcase
    push_beat({opcode, tag, address, data}, 1'b1, log_kind, value, log_kind == LOG_OFFSET ? NO_DELTA : 0, 0);
    return tag;
  endfunction

  function automatic void refresh(logic [15:0] mask);
    void'(command(OP_REFRESH, 16'h0000, {16'h0000, mask}));
  endfunction

  // Send a packet of several beats, which the decoder must reject
  function automatic void malformed(logic [7:0] opcode, logic [15:0] address, logic [31:0] data, int beats);
    logic [7:0] tag;
    tag = new_tag();
    for (int beat = 0; beat < beats; beat++)
      push_beat(beat == 0 ? {opcode, tag, address, data} : {OP_READ, tag, REG_ID, 32'd0}, beat == beats - 1,
                LOG_NONE, 0, 0, 0);
    expect_error(tag, opcode, address, 1);
  endfunction

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [7:0] tag;
    tag = command(OP_READ, address, 32'd0);
    while (!read_done[tag])
      @(posedge block_clock);
    #(DRIVE_DELAY);
    value = read_value[tag];
  endtask

  function automatic void check_status(logic [31:0] value, logic [31:0] mask);
    logic [7:0] tag;
    tag = new_tag();
    expect_read(tag, REG_STATUS, 1'b1, value, mask);
    push_beat({OP_READ, tag, REG_STATUS, 32'd0}, 1'b1, LOG_NONE, 0, 0, 0);
  endfunction

  // Calibrate the loop delay and write OBS_OFFSET
  longint calibrated_offset = 0;
  longint calibrated_origin = 0;
  longint calibrated_reference = 0;

  task automatic calibrate();
    longint h, origin, first, value;
    logic stable;
    while (!(ref_origin_known && obs_origin_known) || orx_edge < orx_moved_edge + 2 * loop_delay + 24)
      @(posedge observation_clock);
    for (int attempt = 0; attempt < 400; attempt++) begin
      origin = obs_origin[obs_guess];
      stable = 1'b1;
      first = 0;
      for (int k = 0; k < 12; k++) begin
        h = orx_edge - k;
        value = (h - origin) - (obs_response[h % RING] - ref_origin);
        if (k == 0)
          first = value;
        else if (value != first)
          stable = 1'b0;
      end
      if (stable) begin
        calibrated_offset = first;
        calibrated_origin = origin;
        calibrated_reference = ref_origin;
        return;
      end
      @(posedge observation_clock);
    end
    fail("the loop delay does not settle");
  endtask

  task automatic write_offset(longint delta);
    logic [7:0] tag;
    longint value;
    calibrate();
    value = (calibrated_offset + delta) & 64'hffff_ffff;
    tag = new_tag();
    mirror_offset = value[31:0];
    // Log both origins of the calibration as one difference, which is all the alignment check needs
    push_beat({OP_WRITE, tag, REG_OBS_OFFSET, value[31:0]}, 1'b1, LOG_OFFSET, value, delta,
              calibrated_origin - calibrated_reference);
    note($sformatf("OBS_OFFSET %0d (loop delay %0d%s)", $signed(value[31:0]), loop_delay,
                   delta == 0 ? "" : $sformatf(", shifted by %0d", delta)));
    drain_commands();
  endtask

  task automatic set_mode(logic f2, real phase_periods);
    logic [31:0] status;
    int polls;
    void'(command(OP_WRITE, REG_MODE, {31'd0, f2}));
    polls = 0;
    do begin
      cycles(48);
      read_register(REG_STATUS, status);
      polls++;
    end while (!(status[0] == f2 && status[1] == 1'b0) && polls < 600);
    if (polls >= 600)
      fail($sformatf("the change to %s did not complete", f2 ? "F2" : "F1"));
    mode_f2 = f2;
    orx_follow(f2, phase_periods);
    if (ref_interval != (f2 ? 4 : 2))
      fail($sformatf("ref_clk_out runs at %0d core cycles after the change to %s", ref_interval, f2 ? "F2" : "F1"));
    read_register(REG_STATUS, status);
    if (status[2])
      fail("OBS_OFFSET is still valid after a mode change");
    write_offset(0);
  endtask

  // Resets
  function automatic void bench_core_reset();
    expect_notice = 1'b1;
    packet_count = 0;
    packet_skip = 1'b0;
    hold_valid = 1'b0;
    answers.delete();
    foreach (captures[index])
      captures[index].done = 1'b1;
    outstanding = 0;
    expected_seq = '0;
    next_slot[0] = 1'b0;
    next_slot[1] = 1'b0;
    pending_model = '0;
    refresh_cycle.delete();
    refresh_mask.delete();
    expected_codes.delete();
    reset_registers();
    mode_f2 = 1'b0;
    orx_period = 2.0 * core_period;
    ref_origin_known = 1'b0;
    obs_origin_known = 1'b0;
    core_second = -1;
    core_third = -1;
    obs_epoch++;
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_assert_cycle = cycle;
    core_released = 1'b0;
    bench_core_reset();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_released = 1'b1;
    core_edges_after_release = 0;
    core_end_time = -1.0;
    ref_edges_after_release = 0;
    orx_edges_after_core = 0;
  endtask

  task automatic assert_orx_reset();
    orx_rst_n = 1'b0;
    orx_assert_cycle = cycle;
    orx_assert_edge = orx_edge;
    orx_third_high = -1;
    obs_origin_known = 1'b0;
    obs_epoch++;
  endtask

  task automatic release_orx_reset();
    orx_rst_n = 1'b1;
    orx_release_cycle = cycle;
  endtask

  task automatic core_reset_pulse(int length);
    assert_core_reset();
    cycles(length);
    release_core_reset();
  endtask

  task automatic orx_reset_pulse(int length);
    assert_orx_reset();
    orx_cycles(length);
    release_orx_reset();
  endtask

  // Wait until the block is idle and every refresh has been served
  task automatic wait_quiet();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      if (outstanding == 0 && !ready_hold) begin
        read_register(REG_STATUS, status);
        if ((status & 32'hffff_00fa) == 0)
          break;
      end
      cycles(1000);
      polls++;
      if (polls > 1500) begin
        fail("the block does not become idle");
        break;
      end
    end
    while (refresh_cycle.size() > 0) begin
      pending_model |= refresh_mask[0];
      void'(refresh_cycle.pop_front());
      void'(refresh_mask.pop_front());
    end
    if (pending_model != 0)
      fail($sformatf("branches 0x%04h were refreshed but never captured", pending_model));
    wait_answers();
  endtask

  // Power-on reset and the common configuration
  task automatic start_block(int length_code, longint settle);
    step_to("power-on reset");
    bench_core_reset();
    orx_rst_n = 1'b0;
    if (!test_mode)
      fork
        orx_generator(core_period * 0.87);
      join_none
    cycles(80);
    release_core_reset();
    judging = 1'b1;
    orx_cycles(10);
    release_orx_reset();
    while (notices < 1)
      @(posedge block_clock);
    #(DRIVE_DELAY);
    void'(command(OP_NOP, 16'h0000, 32'd0));
    if (length_code >= 0) begin
      void'(command(OP_WRITE, REG_CAPTURE_LENGTH, length_code));
      void'(command(OP_WRITE, REG_SETTLE, settle));
      write_offset(0);
    end
    drain_commands();
  endtask

  // Capture one branch and wait for its status
  task automatic capture(int branch, output longint cid);
    longint count;
    count = status_count;
    refresh(16'd1 << branch);
    wait_statuses(count + 1);
    cid = count;
  endtask

  task automatic wait_done(longint cid);
    while (!captures[cid].done)
      @(posedge block_clock);
    #(DRIVE_DELAY);
  endtask

  // Bounded waits, which end the run when a capture or its packet is lost
  task automatic wait_statuses_within(longint count, longint limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (status_count < count && cycle < deadline)
      @(posedge block_clock);
    #(DRIVE_DELAY);
    if (status_count < count) begin
      fail($sformatf("%s gave no CAPTURE_STATUS within %0d cycles", what, limit));
      finish_run();
    end
  endtask

  task automatic wait_done_within(longint cid, longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (captures[cid].good && !captures[cid].done && cycle < deadline)
      @(posedge block_clock);
    #(DRIVE_DELAY);
    if (captures[cid].good && !captures[cid].done) begin
      fail($sformatf("sequence %0d on array %0d was not solved within %0d cycles of the wait", captures[cid].seq,
                     captures[cid].array, limit));
      finish_run();
    end
  endtask

  // Capture until one is aligned with the calibrated origin
  task automatic aligned_capture(int branch);
    longint cid;
    longint corrections;
    corrections = origin_corrections;
    capture(branch, cid);
    if (!captures[cid].good)
      return;
    wait_done(cid);
    if (origin_corrections != corrections) begin
      write_offset(0);
      capture(branch, cid);
      wait_done(cid);
    end
  endtask

  // Run: sustained refresh of all branches in F2
  task automatic test_workload();
    longint start;
    longint count;
    longint figure;
    start_block(3, 8000);
    step_to("change to F2");
    set_mode(1'b1, 0.55);

    step_to("refresh all 16 branches, 512 samples, SETTLE 8000");
    count = status_count;
    refresh(16'hffff);
    drain_commands();
    start = last_command_cycle;
    wait_coefficients(coefficient_count + 16);
    figure = coefficient_last_cycle - start;
    $display("FIGURE refresh_cycles %0d", figure);
    note($sformatf("16 branches refreshed in %0d core cycles (%0.1f us), goal under %0d", figure,
                   figure * core_period / 1000.0, REFRESH_GOAL));
    if (figure >= REFRESH_GOAL)
      note("the refresh is over its goal");

    // Order of branches and arrays
    for (int index = 0; index < 16; index++) begin
      if (captures[count + index].branch != index[3:0])
        fail($sformatf("capture %0d took branch %0d", index, captures[count + index].branch));
      if (captures[count + index].array != index[0])
        fail($sformatf("branch %0d went to array %0d", index, captures[count + index].array));
    end
    wait_quiet();
  endtask

  // Run: committed cases through the bench model and through the block
  logic [96:0] case_words [512];
  logic [64:0] case_values [185];

  function automatic logic load_case(string name, output int length, output longint diag);
    for (int n = 0; n < 512; n++)
      case_words[n] = {1'b1, 96'd0};
    for (int n = 0; n < 185; n++)
      case_values[n] = {1'b1, 64'd0};
    $readmemh({"tests/cases/", name, "_samples.hex"}, case_words);
    $readmemh({"tests/cases/", name, "_expected.hex"}, case_values);
    length = int'(case_values[0][63:32]);
    diag = longint'(case_values[0][31:0]);
    if (case_values[0][64] || !(length == 64 || length == 128 || length == 256 || length == 512)) begin
      fail($sformatf("case %s has no valid header", name));
      return 1'b0;
    end
    for (int n = 0; n < length; n++) begin
      if (case_words[n][96]) begin
        fail($sformatf("case %s has fewer than %0d samples", name, length));
        return 1'b0;
      end
      case_samples[n] = case_words[n][95:0];
    end
    for (int n = 0; n < (length == 64 ? 185 : 17); n++) begin
      if (case_values[n][64]) begin
        fail($sformatf("case %s has fewer expected words than its length needs", name));
        return 1'b0;
      end
      case_expected[n] = case_values[n][63:0];
    end
    return 1'b1;
  endfunction

  longint case_overshoots [string];

  function automatic void check_case_with_model(string name);
    int length;
    longint diag;
    int wrong;
    int position;
    string factor_words;
    logic [63:0] expected;
    if (!load_case(name, length, diag))
      return;
    factor_words = length == 64 ? " and factor" : "";
    model_length = length;
    for (int n = 0; n < length; n++) begin
      model_u_i[n] = longint'($signed(case_samples[n][95:80]));
      model_u_q[n] = longint'($signed(case_samples[n][79:64]));
      model_x_i[n] = longint'($signed(case_samples[n][63:48]));
      model_x_q[n] = longint'($signed(case_samples[n][47:32]));
      model_y_i[n] = longint'($signed(case_samples[n][31:16]));
      model_y_q[n] = longint'($signed(case_samples[n][15:0]));
    end
    model_diag = diag;
    vector_overshoots = 0;
    model_solve();
    case_overshoots[name] = vector_overshoots;
    wrong = 0;
    for (int k = 0; k < 16; k++) begin
      expected = {case_expected[1 + k][63:32], case_expected[1 + k][31:0]};
      if (model_beat(k) != expected) begin
        if (wrong < 3)
          fail($sformatf("case %s coefficient %0d: model %h, reference %h", name, k, model_beat(k), expected));
        wrong++;
      end
    end
    if (length == 64) begin
      for (int i = 0; i < 16; i++) begin
        if (case_expected[17 + i] != 64'(fold_d[i]) ||
            case_expected[33 + i] != {32'(fold_y[i]), 32'(fold_k[i])}) begin
          if (wrong < 3)
            fail($sformatf("case %s diagonal %0d: model d %0d y %0d k %0d, reference %h %h", name, i, fold_d[i],
                           fold_y[i], fold_k[i], case_expected[17 + i], case_expected[33 + i]));
          wrong++;
        end
      end
      position = 49;
      for (int j = 1; j < 17; j++) begin
        for (int i = 0; i < j; i++) begin
          if (case_expected[position] != {32'(fold_r_i[i][j]), 32'(fold_r_q[i][j])}) begin
            if (wrong < 3)
              fail($sformatf("case %s r(%0d,%0d): model %0d %0d, reference %h", name, i, j, fold_r_i[i][j],
                             fold_r_q[i][j], case_expected[position]));
            wrong++;
          end
          position++;
        end
      end
    end
    if (wrong == 0)
      note($sformatf("case %s (%0d samples, DIAG_LOAD %0d): model agrees on coefficients%s, c rounds above 65536 in %0d vectorings",
                     name, length, diag, factor_words, vector_overshoots));
    else
      fail($sformatf("case %s: %0d values differ from the reference model", name, wrong));
  endfunction

  task automatic check_all_cases();
    int file;
    int count;
    int length;
    int diag;
    string line;
    string name;
    string comparison;
    file = $fopen("tests/cases/cases.list", "r");
    if (file == 0) begin
      fail("tests/cases/cases.list cannot be read");
      return;
    end
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 4 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%s %d %d %s", name, length, diag, comparison) != 4)
        continue;
      check_case_with_model(name);
      count++;
    end
    $fclose(file);
    if (count == 0)
      fail("tests/cases/cases.list names no case");
    note($sformatf("%0d committed cases checked against the bench model", count));
  endtask

  // Place a case's samples at a capture's start slot. A capture that
  // fails at once, with OBS_OFFSET far behind, measures the delay from a
  // ref_clk_out edge to the start, and the case capture repeats it.
  task automatic refresh_after_ref_edge(int branch, output longint edge_slot, output longint edge_cycle);
    @(posedge ref_clk_out);
    #0.3;
    edge_slot = ref_slot;
    edge_cycle = cycle;
    refresh(16'd1 << branch);
  endtask

  longint case_cid [3];
  logic [63:0] case_coefficients [3][16];

  task automatic place_case(string name, int branch, int which);
    int length;
    longint diag;
    longint edge_slot, edge_cycle, delay, cid;
    int divider;
    case_cid[which] = -1;
    if (!load_case(name, length, diag))
      return;
    for (int k = 0; k < 16; k++)
      case_coefficients[which][k] = case_expected[1 + k];
    divider = mode_f2 ? 4 : 2;
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, length == 64 ? 0 : length == 128 ? 1 : length == 256 ? 2 : 3));
    void'(command(OP_WRITE, REG_DIAG_LOAD, diag[31:0]));
    write_offset(-100000);
    cycles(200);

    // Probe capture
    expected_codes.push_back(3);
    cid = status_count;
    refresh_after_ref_edge(branch, edge_slot, edge_cycle);
    wait_statuses(cid + 1);
    delay = captures[cid].n0_cycle - edge_cycle;
    if (delay % divider != 0)
      fail($sformatf("the start lies %0d core cycles after a ref_clk_out edge", delay));
    write_offset(0);
    cycles(200);

    // Case capture
    cid = status_count;
    refresh_after_ref_edge(branch, edge_slot, edge_cycle);
    case_first_slot = edge_slot + delay / divider;
    case_branch = branch;
    case_length = length;
    case_active = 1'b1;
    wait_statuses(cid + 1);
    case_active = 1'b0;
    if (ref_origin + longint'(captures[cid].n0) != case_first_slot)
      fail($sformatf("case %s: the capture started at slot %0d, not at the case's first slot %0d", name,
                     ref_origin + longint'(captures[cid].n0), case_first_slot));
    else if (captures[cid].good)
      case_cid[which] = cid;
  endtask

  task automatic check_case_result(string name, int which);
    longint cid;
    int wrong;
    cid = case_cid[which];
    if (cid < 0)
      return;
    wait_done(cid);
    wrong = 0;
    for (int k = 0; k < 16; k++) begin
      if (received_beat[cid * 16 + k] != case_coefficients[which][k]) begin
        if (wrong < 3)
          fail($sformatf("case %s coefficient %0d from the block is %h, the case gives %h", name, k,
                         received_beat[cid * 16 + k], case_coefficients[which][k]));
        wrong++;
      end
    end
    if (wrong == 0)
      note($sformatf("case %s through the block on array %0d: coefficients agree", name, captures[cid].array));
  endtask

  task automatic test_cases();
    longint cid;
    step_to("bench model against the committed cases");
    check_all_cases();
    start_block(0, 64);
    step_to("case amplifier placed at a capture on array 0");
    place_case("amplifier", 2, 0);
    step_to("case full_scale placed at a capture on array 1");
    place_case("full_scale", 11, 1);
    check_case_result("amplifier", 0);
    check_case_result("full_scale", 1);

    // Keep array 0 busy with a capture of branch 5, so that the case
    // goes to array 1, whose limit of c it exercises
    step_to("branch 5 on array 0, then case silent_tail placed at a capture on array 1");
    if (!case_overshoots.exists("silent_tail") || case_overshoots["silent_tail"] == 0)
      fail("case silent_tail does not round c above 65536 in the bench model");
    capture(5, cid);
    place_case("silent_tail", 12, 2);
    if (captures[cid].array != 0 || (case_cid[2] >= 0 && captures[case_cid[2]].array != 1))
      fail("branch 5 and case silent_tail did not go to arrays 0 and 1");
    check_case_result("silent_tail", 2);
    void'(command(OP_WRITE, REG_DIAG_LOAD, 64));
    wait_quiet();
  endtask

  // Run: ten mode changes each way while captures run
  task automatic test_mode_switch();
    int branch;
    int next_branch;
    longint cid;
    longint start;
    longint count;
    logic [31:0] status;
    logic target;
    logic good;
    start_block(0, 300);
    branch = 1;
    refresh(16'd1 << branch);
    for (int change = 0; change < 20; change++) begin
      target = !mode_f2;
      good = change % 4 == 0;
      step_to($sformatf("change %0d to %s, MODE written while branch %0d settles", change + 1, target ? "F2" : "F1",
                        branch));

      // Write MODE while the capture settles
      cid = status_count;
      wait_selected(branch);
      if (!good) begin
        start = predicted_start(300);
        ref_gap_first = start + 58;
        ref_gap_last = start + 58;
        expected_codes.push_back(1);
      end
      void'(command(OP_WRITE, REG_MODE, {31'd0, target}));
      wait_statuses(cid + 1);
      ref_gap_first = -1;
      ref_gap_last = -2;
      if (captures[cid].mode != mode_f2)
        fail("the capture that settled during the MODE write did not end in the old mode");

      // Hold the next branch while OBS_OFFSET is invalid
      next_branch = branch % 15 + 1;
      refresh(16'd1 << next_branch);
      do begin
        cycles(48);
        read_register(REG_STATUS, status);
      end while (!(status[0] == target && status[1] == 1'b0));
      mode_f2 = target;
      orx_follow(target, target ? 1.35 + 0.25 * (change % 8) : 0.3 + 0.2 * (change % 7));
      count = status_count;
      check_status({16'd1 << next_branch, 15'd0, target}, 32'hffff_001f);
      cycles(600);
      if (status_count != count || tap_register == next_branch[3:0])
        fail("a capture started while OBS_OFFSET was invalid");
      write_offset(0);
      branch = next_branch;
    end

    step_to("capture after the last change");
    cid = status_count;
    wait_statuses(cid + 1);
    wait_done(cid);
    wait_quiet();
    note($sformatf("shortest ref_clk_out phase %0.2f ps over %0d phases", ref_min_phase * 1000.0, ref_phases));
  endtask

  // Run: core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [7:0] tag;
    logic [31:0] status;
    longint cid;
    longint beats;
    start_block(0, 64);

    step_to("core reset in the middle of an input packet");
    push_beat({OP_READ, 8'h55, REG_ID, 32'd0}, 1'b0, LOG_NONE, 0, 0, 0);
    drain_commands();
    assert_core_reset();
    cycles(3);
    push_beat({OP_READ, 8'h56, REG_ID, 32'd0}, 1'b0, LOG_NONE, 0, 0, 0);
    push_beat({OP_READ, 8'h57, REG_MODE, 32'd0}, 1'b1, LOG_NONE, 0, 0, 0);
    cycles(CORE_RESET_CYCLES - 3);
    release_core_reset();
    tag = command(OP_READ, REG_ID, 32'd0);
    while (notices < 2)
      @(posedge block_clock);
    wait_answers();
    note("cut packet discarded through its last beat, the next READ answered");

    step_to("register values after the core reset");
    for (int address = 0; address < 6; address++)
      void'(command(OP_READ, address[15:0], 32'd0));
    check_status(32'd0, 32'hffff_00ff);
    wait_answers();

    step_to("core reset in F2 during a coefficient packet");
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 0));
    void'(command(OP_WRITE, REG_SETTLE, 64));
    set_mode(1'b1, 1.45);
    capture(5, cid);
    refresh(16'd1 << 6);
    ready_percent = 40;
    beats = coefficient_starts;
    while (coefficient_starts == beats)
      @(posedge block_clock);
    repeat (5) @(posedge block_clock);
    #(DRIVE_DELAY);
    if (packet_count == 0)
      fail("the coefficient packet ended before the reset");
    command_flush = 1'b1;
    assert_core_reset();
    cycles(3);
    push_beat({OP_NOP, 8'h00, 16'h0000, 32'd0}, 1'b1, LOG_NONE, 0, 0, 0);
    cycles(CORE_RESET_CYCLES - 3);
    release_core_reset();
    ready_percent = 100;
    while (notices < 3)
      @(posedge block_clock);
    #(DRIVE_DELAY);
    drain_commands();
    read_register(REG_STATUS, status);
    if (status[0] || status[2] || status[31:16] != 0)
      fail($sformatf("STATUS reads 0x%08h after the core reset", status));

    step_to("bit-exact capture in F2 after the core reset");
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 0));
    void'(command(OP_WRITE, REG_SETTLE, 64));
    set_mode(1'b1, 2.6);
    aligned_capture(9);
    wait_quiet();

    // Leave array 1's slot 0 as the last one solved, so that the solve
    // order after the reset cannot lean on what came before it
    step_to("branches 10 and 11 on arrays 0 and 1, array 1 solved last");
    cid = status_count;
    refresh(16'b0000_1100_0000_0000);
    wait_statuses(cid + 2);
    wait_done(cid);
    wait_done(cid + 1);
    if (captures[cid].array != 0 || captures[cid + 1].array != 1 ||
        captures[cid + 1].done_cycle < captures[cid].done_cycle)
      fail("branches 10 and 11 were not solved on arrays 0 and 1 in that order");
    wait_quiet();

    step_to("core reset, then the first folds on both arrays");
    core_reset_pulse(CORE_RESET_CYCLES);
    while (notices < 4)
      @(posedge block_clock);
    #(DRIVE_DELAY);
    void'(command(OP_NOP, 16'h0000, 32'd0));
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 0));
    void'(command(OP_WRITE, REG_SETTLE, 64));
    write_offset(0);
    cid = status_count;
    refresh(16'b0011_0000_0000_0000);
    wait_statuses(cid + 2);
    wait_done_within(cid, SOLVE_LIMIT);
    wait_done_within(cid + 1, SOLVE_LIMIT);
    if (captures[cid].array != 0 || captures[cid + 1].array != 1)
      fail("branches 12 and 13 did not go to arrays 0 and 1");
    wait_quiet();

    core_reset_edges();
  endtask

  // Run: observation reset alone, swept over the FIFO pointer transfers
  task automatic test_orx_reset();
    longint cid;
    longint count;
    longint start;
    longint target;
    logic [31:0] status;
    int branch;
    start_block(0, 64);

    step_to("fold running during the observation resets");
    capture(2, cid);

    branch = 3;
    refresh(16'd1 << branch);
    for (int sweep = 0; sweep < 10; sweep++) begin
      step_to($sformatf("observation reset %0d orx_clk cycles into the capture of branch %0d", 20 + sweep, branch));
      count = status_count;
      wait_selected(branch);
      start = predicted_start(64);
      target = start + 20 + sweep;
      while (ref_slot < target)
        @(posedge ref_clk_out);
      @(posedge orx_clk);
      #(0.25 * core_period * (sweep % 4) + 0.13);
      expected_codes.push_back(4);
      orx_reset_pulse(ORX_RESET_CYCLES);
      wait_statuses(count + 1);

      // The offset stays invalid, and the next branch waits, until it is written
      check_status(32'd0, 32'h0000_001c);
      void'(command(OP_READ, REG_OBS_OFFSET, 32'd0));
      branch = branch == 3 ? 4 : 3;
      refresh(16'd1 << branch);
      if (sweep % 3 == 0) begin
        cycles(600);
        check_status({16'd1 << branch, 16'd0}, 32'hffff_001c);
        wait_answers();
        if (status_count != count + 1)
          fail("a capture started while OBS_OFFSET was invalid");
      end
      write_offset(0);
    end
    count = status_count;

    step_to("bit-exact capture after the last observation reset");
    wait_statuses(count + 1);
    wait_done(count);
    wait_quiet();

    orx_reset_in_settle();
  endtask

  // Random traffic that leaves the block in some state
  task automatic random_traffic(int span);
    int branches;
    branches = random_below(65536);
    refresh(branches[15:0]);
    for (int index = 0; index < 4; index++)
      void'(command(OP_READ, REG_STATUS, 32'd0));
    ready_percent = 20 + random_below(81);
    command_gap_percent = random_below(50);
    cycles(300 + random_below(span));
  endtask

  // Run: both resets at their minimum lengths, together and overlapping.
  // In F2 the 64 core_clk cycles of the core reset are exactly 16
  // orx_clk cycles, so the two resets can be asserted and released
  // together at their minimum lengths. orx_clk keeps its F2 rate until
  // the resets end.
  task automatic test_resets_together();
    int lead;
    start_block(0, 64);
    for (int pattern = 0; pattern < 3; pattern++) begin
      step_to($sformatf("random traffic before reset pattern %0d", pattern));
      if (pattern == 0)
        set_mode(1'b1, 1.6);
      random_traffic(6000);
      command_flush = 1'b1;
      cycles(1);
      case (pattern)
        0: begin
          step_to("both resets together, 64 core_clk and 16 orx_clk cycles");
          assert_orx_reset();
          assert_core_reset();
          orx_period = 4.0 * core_period;
          cycles(CORE_RESET_CYCLES);
          release_orx_reset();
          release_core_reset();
          orx_period = 2.0 * core_period;
        end
        1: begin
          lead = 40 + random_below(8);
          step_to($sformatf("core reset, observation reset %0d cycles later, ending last", lead));
          assert_core_reset();
          cycles(lead);
          assert_orx_reset();
          cycles(CORE_RESET_CYCLES - lead);
          release_core_reset();
          while (orx_edge < orx_assert_edge + ORX_RESET_CYCLES)
            @(posedge orx_clk);
          #(DRIVE_DELAY);
          release_orx_reset();
        end
        default: begin
          lead = 3 + random_below(5);
          step_to($sformatf("observation reset, core reset %0d orx_clk cycles later, ending last", lead));
          assert_orx_reset();
          orx_cycles(lead);
          assert_core_reset();
          orx_cycles(ORX_RESET_CYCLES - lead);
          release_orx_reset();
          cycles(core_assert_cycle + CORE_RESET_CYCLES - cycle);
          release_core_reset();
        end
      endcase
      ready_percent = 100;
      command_gap_percent = 0;
      while (notices < pattern + 2)
        @(posedge block_clock);
      #(DRIVE_DELAY);
      void'(command(OP_NOP, 16'h0000, 32'd0));
      void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 0));
      void'(command(OP_WRITE, REG_SETTLE, 64));
      if (pattern == 0)
        orx_follow(1'b0, 0.35);
      write_offset(0);
      step_to("bit-exact capture after the resets");
      aligned_capture(4 + pattern);
      wait_quiet();
    end
  endtask

  // Run: orx_clk phase moved between captures of one branch. A nudge
  // delays orx_clk inside its reference slot, so OBS_OFFSET must stay as
  // it is while the FIFO's pointers cross on another core_clk edge.
  task automatic check_offset_kept();
    longint offset;
    offset = calibrated_offset;
    calibrate();
    if (calibrated_offset != offset)
      fail("the bench's own loop delay moved on a nudge inside the slot");
  endtask

  task automatic test_orx_phase();
    longint cid;
    start_block(0, 64);

    step_to("orx_clk 0.3 core cycles after ref_clk_out");
    orx_follow(1'b0, 0.3);
    write_offset(0);
    capture(7, cid);
    step_to("orx_clk nudged to 1.3 core cycles, OBS_OFFSET kept");
    orx_nudge(1.0);
    check_offset_kept();
    capture(7, cid);
    step_to("orx_clk 0.7 core cycles after ref_clk_out");
    orx_follow(1'b0, 0.7);
    write_offset(0);
    capture(7, cid);
    step_to("orx_clk nudged to 1.7 core cycles, OBS_OFFSET kept");
    orx_nudge(1.0);
    check_offset_kept();
    capture(7, cid);

    step_to("change to F2, orx_clk 0.45 core cycles after ref_clk_out");
    set_mode(1'b1, 0.45);
    capture(7, cid);
    step_to("orx_clk nudged to 2.75 core cycles, OBS_OFFSET kept");
    orx_nudge(2.3);
    check_offset_kept();
    capture(7, cid);
    wait_quiet();
  endtask

  // Run: two captures on one array with the response stream stalled.
  // A 128-sample capture A on array 0 and a 64-sample capture P on array
  // 1 make P finish first. P's packet is held at the port, so A waits
  // unsolved in slot 0 while array 0 takes and folds B into slot 1.
  task automatic test_stall();
    longint a_cid;
    longint p_cid;
    longint b_cid;
    longint presented;
    longint release_at;
    longint fold_64;
    longint packets;
    start_block(1, 64);

    step_to("capture A (128 samples) on array 0 and P (64 samples) on array 1");
    capture(3, a_cid);
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 0));
    capture(5, p_cid);
    ready_hold = 1'b1;
    while (!(m_axis_tvalid === 1'b1 && m_axis_tdata[63:56] == PACKET_COEFFICIENTS))
      @(posedge block_clock);
    #(DRIVE_DELAY);
    presented = cycle;
    packets = coefficient_count;
    fold_64 = presented - captures[p_cid].status_cycle;
    note($sformatf("P solved %0d cycles after its status; response stream held from now", fold_64));

    step_to("capture B after A's fold, while P's packet is held");
    cycles(captures[a_cid].status_cycle + fold_64 * 126 / 62 + 3000 - cycle);
    b_cid = status_count;
    refresh(16'd1 << 6);
    cycles(fold_64 + 4000);
    release_at = cycle;
    if (coefficient_count != packets)
      fail("a coefficient packet was taken while m_axis_tready was low");

    step_to("release the response stream");
    ready_hold = 1'b0;
    wait_statuses(b_cid + 1);
    wait_quiet();
    if (captures[a_cid].array != 0 || captures[p_cid].array != 1 || captures[b_cid].array != 0)
      fail($sformatf("A, P and B went to arrays %0d, %0d and %0d, expected 0, 1 and 0", captures[a_cid].array,
                     captures[p_cid].array, captures[b_cid].array));
    if (captures[b_cid].n0_cycle < release_at)
      note("B was captured and folded on array 0 while A waited unsolved in slot 0");
    else
      fail("B was not captured while the response stream was held");
  endtask

  // Run: malformed and unknown packets, bad addresses, ranges, back-pressure
  task automatic test_stream_errors();
    longint accepted;
    longint start;
    longint cid;
    int low_run;
    int longest;
    start_block(-1, 0);
    command_gap_percent = 30;
    ready_percent = 60;

    step_to("every register after reset");
    for (int address = 0; address < 6; address++)
      void'(command(OP_READ, address[15:0], 32'd0));
    check_status(32'd0, 32'hffff_00ff);
    wait_answers();

    step_to("writes, undefined bits and ranges");
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 2));
    void'(command(OP_READ, REG_CAPTURE_LENGTH, 0));
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 32'hffff_fffd));
    void'(command(OP_READ, REG_CAPTURE_LENGTH, 0));
    void'(command(OP_WRITE, REG_SETTLE, 8000));
    void'(command(OP_READ, REG_SETTLE, 0));
    void'(command(OP_WRITE, REG_SETTLE, 8001));
    void'(command(OP_WRITE, REG_SETTLE, 8191));
    void'(command(OP_READ, REG_SETTLE, 0));
    void'(command(OP_WRITE, REG_SETTLE, 32'hffff_e064));
    void'(command(OP_READ, REG_SETTLE, 0));
    void'(command(OP_WRITE, REG_DIAG_LOAD, 0));
    void'(command(OP_READ, REG_DIAG_LOAD, 0));
    void'(command(OP_WRITE, REG_DIAG_LOAD, 131071));
    void'(command(OP_READ, REG_DIAG_LOAD, 0));
    void'(command(OP_WRITE, REG_DIAG_LOAD, 32'hfffe_0005));
    void'(command(OP_READ, REG_DIAG_LOAD, 0));
    void'(command(OP_WRITE, REG_DIAG_LOAD, 64));
    void'(command(OP_WRITE, REG_OBS_OFFSET, 32'hdead_beef));
    void'(command(OP_READ, REG_OBS_OFFSET, 0));
    void'(command(OP_WRITE, REG_MODE, 32'hffff_fffe));
    void'(command(OP_READ, REG_MODE, 0));
    check_status(32'h0000_0004, 32'hffff_00ff);
    wait_answers();

    step_to("bad addresses and unknown opcodes");
    void'(command(OP_READ, 16'h0007, 0));
    void'(command(OP_READ, 16'h0100, 0));
    void'(command(OP_READ, 16'hffff, 0));
    void'(command(OP_WRITE, 16'h0007, 5));
    void'(command(OP_WRITE, REG_ID, 5));
    void'(command(OP_WRITE, REG_STATUS, 5));
    void'(command(8'h04, REG_MODE, 1));
    void'(command(8'h7f, REG_SETTLE, 2));
    void'(command(8'h80, 16'h1234, 3));
    void'(command(8'hff, 16'hffff, 32'hffff_ffff));
    wait_answers();

    step_to("malformed packets");
    malformed(OP_WRITE, REG_SETTLE, 500, 2);
    void'(command(OP_READ, REG_SETTLE, 0));
    malformed(OP_READ, REG_ID, 0, 3);
    malformed(OP_REFRESH, 16'h0000, 32'h0000_ffff, 2);
    malformed(8'h33, REG_MODE, 1, 2);
    malformed(OP_WRITE, REG_MODE, 1, 4);
    void'(command(OP_READ, REG_MODE, 0));
    void'(command(OP_NOP, 16'h0000, 0));
    refresh(16'h0000);
    void'(command(OP_REFRESH, 16'h0000, 32'hffff_0000));
    check_status(32'h0000_0004, 32'hffff_00ff);
    wait_answers();

    step_to("response stream held, command reads back up");
    command_gap_percent = 0;
    ready_hold = 1'b1;
    cycles(20);
    accepted = commands_accepted;
    for (int index = 0; index < 40; index++)
      void'(command(OP_READ, REG_ID, 0));
    low_run = 0;
    longest = 0;
    for (int index = 0; index < 3000; index++) begin
      @(core_sample);
      if (s_axis_tvalid && s_axis_tready !== 1'b1)
        low_run++;
      else
        low_run = 0;
      if (low_run > longest)
        longest = low_run;
    end
    @(posedge block_clock);
    #(DRIVE_DELAY);
    note($sformatf("%0d of 40 reads taken while stalled, s_axis_tready low for %0d cycles", commands_accepted - accepted,
                   longest));
    if (commands_accepted - accepted >= 40 || longest < 1000)
      fail("s_axis_tready did not fall while read answers waited");
    ready_hold = 1'b0;
    command_gap_percent = 30;
    wait_answers();

    step_to("sample stream errors");
    ready_percent = 80;
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 0));
    void'(command(OP_WRITE, REG_SETTLE, 200));
    write_offset(0);

    cid = status_count;
    refresh(16'd1 << 5);
    wait_selected(5);
    start = predicted_start(200);
    ref_gap_first = start + 30;
    ref_gap_last = start + 30;
    expected_codes.push_back(1);
    wait_statuses(cid + 1);
    ref_gap_first = -1;
    ref_gap_last = -2;

    refresh(16'd1 << 6);
    wait_selected(6);
    start = predicted_start(200);
    obs_gap_first = orx_edge + (start + 30 + loop_delay - ref_slot) + 1;
    obs_gap_last = obs_gap_first;
    expected_codes.push_back(2);
    wait_statuses(cid + 2);
    obs_gap_first = -1;
    obs_gap_last = -2;

    write_offset(-20000);
    expected_codes.push_back(3);
    refresh(16'd1 << 7);
    wait_statuses(cid + 3);
    for (int index = 0; index < 3; index++)
      if (captures[cid + index].array != 0)
        fail("a failed capture did not free array 0's bank at once");

    step_to("good capture after the failures");
    write_offset(0);
    refresh(16'd1 << 8);
    wait_statuses(cid + 4);
    wait_quiet();
  endtask

  // Reads sent whenever a coefficient packet starts
  logic read_on_coefficients = 1'b0;
  longint reads_against_packets = 0;

  initial begin : read_injector
    longint seen;
    seen = 0;
    forever begin
      @(posedge block_clock);
      if (read_on_coefficients && coefficient_starts != seen) begin
        seen = coefficient_starts;
        #(DRIVE_DELAY);
        void'(command(OP_READ, REG_ID, 32'd0));
        void'(command(OP_READ, REG_CAPTURE_LENGTH, 32'd0));
        reads_against_packets++;
      end
    end
  end

  // Solve a capture's recorded samples again with another DIAG_LOAD and
  // compare the block's coefficients with the result
  function automatic logic coefficients_with_diag(longint cid, longint diag);
    longint key;
    key = cid * CANDIDATES + captures[cid].matched;
    load_capture(candidate_reference[key] + longint'(captures[cid].n0),
                 candidate_origin[key] + longint'(captures[cid].obs0), 64 << captures[cid].lcode);
    model_diag = diag;
    model_solve();
    for (int k = 0; k < 16; k++)
      if (received_beat[cid * 16 + k] != model_beat(k))
        return 1'b0;
    return 1'b1;
  endfunction

  // Run: requests that meet on one branch, array, register or port
  task automatic test_collisions();
    longint c1, c2, c3, c4, w, v, x, presented, release_at, fold_64, selected_at, late_write;
    start_block(0, 2000);
    read_on_coefficients = 1'b1;
    ready_percent = 70;

    step_to("SETTLE written while branch 1 settles, branch 1 refreshed while settling, pending branch 2 merged");
    c1 = status_count;
    c2 = c1 + 1;
    c3 = c1 + 2;
    c4 = c1 + 3;
    refresh(16'b0110);
    wait_selected(1);
    void'(command(OP_WRITE, REG_SETTLE, 64));
    refresh(16'd1 << 1);
    refresh(16'd1 << 2);
    wait_statuses(c1 + 1);
    if (captures[c1].settle != 2000)
      fail("the settle that was running did not keep its value");

    step_to("CAPTURE_LENGTH and OBS_OFFSET written while branch 1 samples again");
    cycles(64 + 40);
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 1));
    write_offset(3);
    wait_statuses(c2 + 1);
    if (captures[c2].lcode != 0 || captures[c2].obs0 - captures[c2].n0 != calibrated_offset[31:0])
      fail("the capture did not keep the values latched at its strobe");

    step_to("branch 1 refreshed while folding, pending branch 2 refreshed again");
    refresh(16'd1 << 1);
    refresh(16'd1 << 2);
    refresh(16'd1 << 1);
    drain_commands();
    cycles(50);
    check_status({16'b0110, 16'd0}, 32'hffff_0000);

    step_to("DIAG_LOAD and SETTLE written during both folds");
    cycles(2000);
    void'(command(OP_WRITE, REG_DIAG_LOAD, 200));
    void'(command(OP_WRITE, REG_SETTLE, 300));

    step_to("new length, offset and DIAG_LOAD from the next strobe");
    wait_statuses(c3 + 1);
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 0));
    write_offset(0);
    wait_statuses(c4 + 1);
    wait_done(c1);
    fold_64 = captures[c1].done_cycle - captures[c1].status_cycle;
    note($sformatf("64-sample capture solved and sent %0d cycles after its status", fold_64));
    if (captures[c1].branch != 1 || captures[c2].branch != 1 || captures[c3].branch != 1 || captures[c4].branch != 2)
      fail("branches were not captured in the order 1, 1, 1, 2");
    if (captures[c3].lcode != 1 || captures[c4].lcode != 0)
      fail("the new length did not apply from the next strobe");
    cycles(3000);
    void'(command(OP_WRITE, REG_DIAG_LOAD, 64));
    wait_quiet();
    for (longint index = c1; index <= c4; index++)
      if (captures[index].good && candidate_diag[index * CANDIDATES + captures[index].matched] != (index < c3 ? 64 : 200))
        fail($sformatf("sequence %0d folded with DIAG_LOAD %0d", captures[index].seq,
                       candidate_diag[index * CANDIDATES + captures[index].matched]));

    step_to("three branches, SETTLE 8000 for the first");
    void'(command(OP_WRITE, REG_SETTLE, 8000));
    drain_commands();
    w = status_count;
    v = w + 1;
    x = w + 2;
    refresh(16'b0111_0000);
    wait_selected(4);
    void'(command(OP_WRITE, REG_SETTLE, 32));
    wait_statuses(v + 1);
    if (captures[w].settle != 8000)
      fail("the capture did not settle for 8000 cycles");

    step_to("hold the first coefficient packet while both arrays fill");
    hold_coefficients = 1'b1;

    // Branch 6 goes to array 0 while branch 4 still folds there
    step_to("DIAG_LOAD written while branch 6 settles, and again while its first row waits for array 0");
    wait_selected(6);
    selected_at = cycle;
    void'(command(OP_WRITE, REG_DIAG_LOAD, DIAG_SETTLING));
    cycles(selected_at + FIRST_ROW_WAIT - cycle);
    void'(command(OP_WRITE, REG_DIAG_LOAD, DIAG_WAITING));
    drain_commands();
    late_write = write_log[write_log.size() - 1].cycle;
    if (status_count <= x || late_write <= captures[x].status_cycle)
      fail("branch 6 had not ended its capture when DIAG_LOAD was written the second time");
    else
      note($sformatf("DIAG_LOAD %0d written %0d cycles after tap_sel changed and %0d after the capture status",
                     DIAG_WAITING, late_write - selected_at, late_write - captures[x].status_cycle));
    while (!(m_axis_tvalid === 1'b1 && m_axis_tdata[63:56] == PACKET_COEFFICIENTS))
      @(posedge block_clock);
    #(DRIVE_DELAY);
    presented = cycle;
    release_at = presented + fold_64 + 3000;
    cycles(release_at - cycle);
    hold_coefficients = 1'b0;
    wait_statuses(x + 1);
    wait_quiet();
    for (longint index = w; index <= v; index++)
      if (captures[index].good && candidate_diag[index * CANDIDATES + captures[index].matched] != 64)
        fail($sformatf("sequence %0d folded with DIAG_LOAD %0d, not 64", captures[index].seq,
                       candidate_diag[index * CANDIDATES + captures[index].matched]));
    if (captures[x].good) begin
      if (candidate_diag[x * CANDIDATES + captures[x].matched] != DIAG_SETTLING)
        fail($sformatf("sequence %0d folded with DIAG_LOAD %0d, not %0d as written before its first row",
                       captures[x].seq, candidate_diag[x * CANDIDATES + captures[x].matched], DIAG_SETTLING));
      if (coefficients_with_diag(x, DIAG_WAITING))
        fail($sformatf("sequence %0d has the coefficients of DIAG_LOAD %0d, written after its first row was formed",
                       captures[x].seq, DIAG_WAITING));
      else
        note($sformatf("sequence %0d kept DIAG_LOAD %0d over the write of %0d while its first row waited",
                       captures[x].seq, DIAG_SETTLING, DIAG_WAITING));
    end
    if (captures[x].array != 0 || captures[v].array != 1)
      fail("the held branches did not go to arrays 0 and 1");
    else if (captures[x].end_cycle + fold_64 < release_at) begin
      if (captures[x].done_cycle > captures[v].done_cycle)
        fail("with both arrays holding a folded slot, array 1 was solved first");
      else
        note("both arrays held a folded slot when the back-substitution was free; array 0 went first");
    end else begin
      note("the capture for array 0 did not fold while the packet was held; the order of full arrays was not exercised");
    end
    note($sformatf("%0d coefficient packets met read commands", reads_against_packets));
  endtask

  // Run: a silent neighbor with one small late peak
  task automatic test_quiet_neighbor();
    longint cid, key, largest, largest_light, value;
    longint g0, h0, edge_slot, edge_cycle, delay;
    start_block(0, 64);
    quiet_branch = 10;

    // Measure the start as the cases run does, so that the peak lands on
    // the same sample whatever the block's latency from tap_sel
    step_to("probe capture of branch 9");
    write_offset(-100000);
    cycles(200);
    expected_codes.push_back(3);
    cid = status_count;
    refresh_after_ref_edge(9, edge_slot, edge_cycle);
    wait_statuses(cid + 1);
    delay = captures[cid].n0_cycle - edge_cycle;
    write_offset(0);
    cycles(200);

    step_to("branch 9 with a silent neighbor, DIAG_LOAD 64");
    cid = status_count;
    refresh_after_ref_edge(9, edge_slot, edge_cycle);
    quiet_peak_slot = edge_slot + delay / reference_divider(mode_f2) + QUIET_PEAK_SAMPLE;
    wait_statuses(cid + 1);
    wait_done(cid);
    if (!captures[cid].good) begin
      wait_quiet();
      return;
    end
    if (ref_word[(quiet_peak_slot) % RING][63:32] != quiet_peak ||
        quiet_peak_slot != ref_origin + longint'(captures[cid].n0) + QUIET_PEAK_SAMPLE)
      fail($sformatf("the neighbor's peak is not sample %0d of the capture", QUIET_PEAK_SAMPLE));

    // Crosstalk terms 9 to 15 from the block, and from the model with DIAG_LOAD 1
    largest = 0;
    for (int k = 9; k < 16; k++) begin
      for (int part = 0; part < 2; part++) begin
        value = longint'($signed(part == 0 ? received_beat[cid * 16 + k][63:32] : received_beat[cid * 16 + k][31:0]));
        if (value < 0)
          value = -value;
        if (value > largest)
          largest = value;
      end
    end
    key = cid * CANDIDATES + captures[cid].matched;
    g0 = ref_origin + longint'(captures[cid].n0);
    h0 = candidate_origin[key] + longint'(captures[cid].obs0);
    load_capture(g0, h0, 64);
    model_diag = 1;
    model_solve();
    largest_light = 0;
    for (int k = 9; k < 16; k++) begin
      value = model_c_i[k] < 0 ? -model_c_i[k] : model_c_i[k];
      if (value > largest_light)
        largest_light = value;
      value = model_c_q[k] < 0 ? -model_c_q[k] : model_c_q[k];
      if (value > largest_light)
        largest_light = value;
    end
    note($sformatf("largest crosstalk coefficient %0.4f with DIAG_LOAD 64, %0.4f with DIAG_LOAD 1 (model)",
                   largest / 65536.0, largest_light / 65536.0));
    if (largest > QUIET_LIMIT)
      fail($sformatf("a crosstalk coefficient of %0.4f with a silent neighbor", largest / 65536.0));
    quiet_branch = -1;
    wait_quiet();
  endtask

  // Observation resets across the settle of a capture and its strobe.
  // Each must fail the capture with code 4, since the reset breaks the
  // relation that OBS_OFFSET holds. The points are core cycles from the
  // tap_sel change to the assertion of orx_rst_n.
  task automatic orx_reset_in_settle();
    longint count;
    longint cid;
    int branch;
    int points [$];
    step_to("SETTLE 100 for the observation resets in the settle");
    void'(command(OP_WRITE, REG_SETTLE, 100));
    drain_commands();
    points = {5, 12, 24, 40, 60};
    for (int point = 76; point <= 104; point++)
      points.push_back(point);
    points.push_back(110);

    branch = 3;
    foreach (points[index]) begin
      step_to($sformatf("observation reset %0d cycles into a settle of 100 in F1", points[index]));
      count = status_count;
      refresh(16'd1 << branch);
      wait_selected(branch);
      cycles(points[index]);
      expected_codes.push_back(4);
      orx_reset_pulse(ORX_RESET_CYCLES);
      wait_statuses_within(count + 1, 4000, "the capture across the observation reset");
      check_status(32'd0, 32'h0000_0004);
      write_offset(0);
      branch = branch == 3 ? 4 : 3;
    end

    step_to("observation resets across a settle of 100 in F2");
    set_mode(1'b1, 1.3);
    foreach (points[index]) begin
      if (index % 3 != 0)
        continue;
      step_to($sformatf("observation reset %0d cycles into a settle of 100 in F2", points[index]));
      count = status_count;
      refresh(16'd1 << branch);
      wait_selected(branch);
      cycles(points[index]);
      expected_codes.push_back(4);
      orx_reset_pulse(ORX_RESET_CYCLES);
      wait_statuses_within(count + 1, 4000, "the capture across the observation reset");
      write_offset(0);
      branch = branch == 3 ? 4 : 3;
    end

    // A new OBS_OFFSET written during the settle makes the capture good
    step_to("observation reset early in a settle of 8000, OBS_OFFSET written again before the strobe");
    void'(command(OP_WRITE, REG_SETTLE, 8000));
    drain_commands();
    count = status_count;
    refresh(16'd1 << 7);
    wait_selected(7);
    cycles(20);
    orx_reset_pulse(ORX_RESET_CYCLES);
    write_offset(0);
    wait_statuses_within(count + 1, 12000, "the capture with OBS_OFFSET written again");
    cid = count;
    if (captures[cid].code != 0)
      fail("the capture after OBS_OFFSET was written again did not succeed");
    wait_done_within(cid, SOLVE_LIMIT);
    wait_quiet();
  endtask

  // Command and response beats at every edge around both ends of the
  // core reset, with both stream ports driven by hand. A beat may be
  // transferred at the first and second edge at which core_rst_n is
  // sampled low, and then not until the third edge at which it is sampled
  // high has passed.
  task automatic hand_reset_probe(int offer_cycle, logic at_release, output longint s_edge, output longint m_edge);
    longint first_cycle;
    logic s_taken;
    logic m_taken;
    ports_by_hand = 1'b1;
    m_axis_tready = 1'b0;
    s_axis_tvalid = 1'b0;
    s_edge = -1;
    m_edge = -1;
    assert_core_reset();
    first_cycle = cycle;
    for (int edge_index = 1; edge_index <= CORE_RESET_CYCLES + 12; edge_index++) begin
      if (edge_index - 1 == (at_release ? CORE_RESET_CYCLES + offer_cycle : offer_cycle)) begin
        s_axis_tdata = {OP_NOP, 8'h00, 16'h0000, 32'd0};
        s_axis_tlast = 1'b1;
        s_axis_tvalid = 1'b1;
        m_axis_tready = 1'b1;
      end
      if (edge_index - 1 == CORE_RESET_CYCLES)
        release_core_reset();
      @(core_sample);
      s_taken = s_axis_tvalid && s_axis_tready === 1'b1;
      m_taken = m_axis_tvalid === 1'b1 && m_axis_tready;
      @(posedge block_clock);
      #(DRIVE_DELAY);
      if (cycle - first_cycle != edge_index)
        fail("the reset probe lost its count of edges");
      if (s_taken && s_edge < 0) begin
        s_edge = edge_index;
        s_axis_tvalid = 1'b0;
      end
      if (m_taken && m_edge < 0)
        m_edge = edge_index;
    end
    s_axis_tvalid = 1'b0;
    ports_by_hand = 1'b0;
  endtask

  task automatic core_reset_edges();
    longint s_edge;
    longint m_edge;
    longint count;
    int last_closed;
    // Edges 1 and 2 sample core_rst_n low before the reset; it is in effect
    // from edge 3 to the third edge sampled high
    last_closed = CORE_RESET_CYCLES + 3;

    for (int side = 0; side < 2; side++) begin
      for (int offer = 0; offer <= 5; offer++) begin
        step_to($sformatf("beats offered %0d cycles after core_rst_n %s", offer, side == 0 ? "falls" : "rises"));
        ready_hold = 1'b1;
        count = notices;
        void'(command(OP_READ, REG_ID, 32'd0));
        drain_commands();
        cycles(40);
        if (m_axis_tvalid !== 1'b1)
          fail("the READ_RESPONSE is not waiting at the port");
        hand_reset_probe(offer, side == 1, s_edge, m_edge);
        ready_hold = 1'b0;
        note($sformatf("command beat taken at edge %0d, response beat at edge %0d", s_edge, m_edge));
        if (s_edge >= 3 && s_edge <= last_closed)
          fail($sformatf("a command beat was transferred at edge %0d, while the core reset was in effect", s_edge));
        if (m_edge >= 3 && m_edge <= last_closed)
          fail($sformatf("a response beat was transferred at edge %0d, while the core reset was in effect", m_edge));
        if (s_edge < 0)
          fail("the command beat offered was never taken");
        if (m_edge < 0)
          fail("no response beat was transferred after the core reset");
        if (side == 0 && offer >= 2 && s_edge != last_closed + 1)
          fail($sformatf("the command beat held through the reset was taken at edge %0d, not %0d", s_edge,
                         last_closed + 1));
        while (notices == count)
          @(posedge block_clock);
        #(DRIVE_DELAY);

        // The held NOP ended the resynchronization if it came after the
        // reset. Otherwise a NOP of its own does.
        void'(command(OP_NOP, 16'h0000, 32'd0));
        void'(command(OP_READ, REG_MODE, 32'd0));
        wait_answers();
      end
    end
    note($sformatf("%0d response beats were transferred in the first two cycles of core_rst_n low",
                   beats_before_reset));

    step_to("bit-exact capture after the resets");
    void'(command(OP_WRITE, REG_CAPTURE_LENGTH, 0));
    void'(command(OP_WRITE, REG_SETTLE, 64));
    write_offset(0);
    aligned_capture(2);
    wait_quiet();
  endtask

  // Run: the block on scan_clk alone, with test_mode high and scan_en low
  longint scan_edges_followed = 0;

  always @(scan_clk) begin
    if (test_mode && judging) begin
      #(DRIVE_DELAY);
      if (core_released && core_edges_after_release >= 2) begin
        if (ref_clk_out !== scan_clk)
          fail($sformatf("ref_clk_out is %b while scan_clk is %b in test mode", ref_clk_out, scan_clk));
        else
          scan_edges_followed++;
      end
    end
  end

  task automatic test_test_mode();
    longint cid;
    longint corrections;
    start_block(0, 64);

    step_to("registers read on scan_clk");
    for (int address = 0; address < 6; address++)
      void'(command(OP_READ, address[15:0], 32'd0));
    check_status(32'h0000_0004, 32'hffff_00ff);
    wait_answers();

    // The observation side runs on scan_clk only, since orx_clk is held high
    step_to("capture of branch 3 on scan_clk");
    cid = status_count;
    corrections = origin_corrections;
    refresh(16'd1 << 3);
    wait_statuses_within(cid + 1, 4000, "the capture of branch 3");
    wait_done_within(cid, SOLVE_LIMIT);
    if (origin_corrections != corrections) begin
      step_to("capture of branch 3 again, with OBS_OFFSET written again");
      write_offset(0);
      cid = status_count;
      refresh(16'd1 << 3);
      wait_statuses_within(cid + 1, 4000, "the second capture of branch 3");
      wait_done_within(cid, SOLVE_LIMIT);
    end
    wait_quiet();
    note($sformatf("ref_clk_out followed scan_clk over %0d edges", scan_edges_followed));
    if (scan_edges_followed < 1000)
      fail("too few scan_clk edges were checked at ref_clk_out");
  endtask

  // Verdict
  task automatic finish_run();
    quiet = 1'b1;
    $display("[%0d] %s: %0d captures, %0d coefficient packets, %0d errors, shortest ref_clk_out phase %0.2f ps",
             cycle, test_name, status_count, coefficient_count, errors, ref_min_phase * 1000.0);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    $finish;
  endtask

  initial begin : error_limit
    wait (errors >= MAX_ERRORS);
    finish_run();
  end

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles)
      #(1000.0);
    fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));
    note($sformatf("state: %0d commands queued, s_axis_tvalid %b, s_axis_tready %b, %0d answers awaited, m_axis_tvalid %b, packet beat %0d, %0d captures outstanding",
                   command_queue.size(), s_axis_tvalid, s_axis_tready, answers.size(), m_axis_tvalid, packet_count,
                   outstanding));
    finish_run();
  end

  initial begin : main
    longint unsigned name_hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    name_hash = 0;
    for (int index = 0; index < test_name.len(); index++)
      name_hash = mix64(name_hash ^ longint'(test_name[index]));
    rng_state = mix64(seed ^ name_hash);
    sample_key = mix64(seed + 64'h5bd1_e995);
    loop_delay = 5 + int'(mix64(sample_key) % 8);
    for (int branch = 0; branch < 16; branch++)
      branch_amplitude[branch] = 2500 + longint'(mix64(sample_key + branch) % 5500);
    build_seed_table();
    for (int index = 0; index < RING; index++) begin
      ref_tag[index] = -1;
      obs_tag[index] = -1;
    end
    for (int index = 0; index < 256; index++)
      read_done[index] = 1'b0;
    next_slot[0] = 1'b0;
    next_slot[1] = 1'b0;
    reset_registers();
    watchdog_cycles = test_name == "workload" ? 1700000 : test_name == "test_mode" ? 200000 : 600000;
    note($sformatf("seed %0d, loop delay %0d samples, core_clk %0.5f ns", seed, loop_delay, core_period));

    @(posedge block_clock);
    #(DRIVE_DELAY);
    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "mode_switch": test_mode_switch();
      "core_reset": test_core_reset();
      "orx_reset": test_orx_reset();
      "resets_together": test_resets_together();
      "orx_phase": test_orx_phase();
      "stall": test_stall();
      "stream_errors": test_stream_errors();
      "collisions": test_collisions();
      "quiet_neighbor": test_quiet_neighbor();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
