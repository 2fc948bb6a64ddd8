// Clock and reset testbench

`timescale 1ns/1fs

module clock_reset_tb;

    localparam real CORE_PERIOD = 1.01725;
    localparam real ORX_PERIOD = 2.0345;
    localparam real SCAN_PERIOD = 10.0;
    localparam real PHASE_LIMIT = 1.017;

    reg core_clk = 1'b0;
    reg orx_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg test_mode = 1'b0;
    reg core_rst_n = 1'b0;
    reg orx_rst_n = 1'b0;
    reg mode_request = 1'b0;

    wire core_clock;
    wire ref_clock;
    wire orx_clock;
    wire core_reset;
    wire ref_reset;
    wire orx_reset;
    wire orx_reset_core;
    wire ref_mode_f2;
    wire port_enable;

    dpd_clock_reset dut (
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

    // Clocks, orx_clk at an unrelated phase
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #0.3137;
        forever #(ORX_PERIOD / 2.0) orx_clk = ~orx_clk;
    end

    always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $realtime);
            end
        end
    endtask

    // Measure every phase of ref_clock while it runs in functional mode
    real    last_edge = -1.0;
    real    shortest_phase = 1.0e9;
    integer short_phases = 0;
    integer phases = 0;

    always @(ref_clock) begin
        if (!test_mode && last_edge >= 0.0) begin
            phases = phases + 1;
            if ($realtime - last_edge < shortest_phase) begin
                shortest_phase = $realtime - last_edge;
            end
            if ($realtime - last_edge < PHASE_LIMIT) begin
                short_phases = short_phases + 1;
                $display("FAIL phase of %0.6f ns ending at %0t", $realtime - last_edge, $realtime);
            end
        end
        last_edge = test_mode ? -1.0 : $realtime;
    end

    // Count core cycles between two ref_clock rising edges
    task measure_period(output integer cycles);
        real start;
        begin
            @(posedge ref_clock);
            start = $realtime;
            @(posedge ref_clock);
            cycles = $rtoi(($realtime - start) / CORE_PERIOD + 0.5);
        end
    endtask

    // Wait a random time of up to the given core cycles, off the clock grid
    task wander(input integer cycles);
        integer steps;
        begin
            steps = $urandom_range(cycles * 1000, 1);
            #(steps * CORE_PERIOD / 1000.0);
        end
    endtask

    // Sample ref_reset as a ref_clock register does
    reg ref_reset_seen;

    always @(posedge ref_clock) begin
        ref_reset_seen <= ref_reset;
    end

    // Check that ref_reset is high at exactly the first four ref_clock edges
    task check_ref_reset_release;
        integer edge_count;
        begin
            @(negedge core_reset);
            for (edge_count = 1; edge_count <= 5; edge_count = edge_count + 1) begin
                @(posedge ref_clock);
                #0.001;
                check(ref_reset_seen == (edge_count <= 4), "ref_reset at the first ref_clock edges");
            end
        end
    endtask

    task core_reset_pulse(input integer cycles);
        begin
            core_rst_n = 1'b0;
            repeat (cycles) @(posedge core_clk);
            wander(1);
            core_rst_n = 1'b1;
        end
    endtask

    integer cycles;
    integer switch_count;
    integer edge_count;
    real    fall_time;
    integer seed;
    integer watchdog;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // Power up with both resets low
        $display("clock_reset_tb: reset");
        repeat (70) @(posedge core_clk);
        wander(1);
        fork
            core_rst_n = 1'b1;
            check_ref_reset_release;
        join
        repeat (3) @(posedge orx_clk);
        #0.1;
        check(orx_reset == 1'b1, "orx_reset held while orx_rst_n is low");
        orx_rst_n = 1'b1;
        @(posedge orx_clk);
        #0.001;
        check(orx_reset == 1'b1, "orx_reset after one orx_clk edge");
        @(posedge orx_clk);
        #0.001;
        check(orx_reset == 1'b0, "orx_reset released at the second orx_clk edge");
        repeat (4) @(posedge core_clk);
        check(orx_reset_core == 1'b0, "orx_reset_core released");

        // Synchronizer latency of the core reset
        @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b0;
        @(posedge core_clk);
        #0.001;
        check(core_reset == 1'b0, "core_reset one edge after core_rst_n falls");
        check(port_enable == 1'b1, "stream ports open one edge after core_rst_n falls");
        @(posedge core_clk);
        #0.001;
        check(core_reset == 1'b0, "core_reset two edges after core_rst_n falls");
        check(port_enable == 1'b0, "stream ports closed two edges after core_rst_n falls");
        @(posedge core_clk);
        #0.001;
        check(core_reset == 1'b1, "core_reset three edges after core_rst_n falls");
        check(port_enable == 1'b0, "stream ports closed three edges after core_rst_n falls");
        repeat (2) @(posedge orx_clk);
        #0.001;
        check(orx_reset == 1'b1, "orx_reset follows the core reset");
        check(orx_reset_core == 1'b0, "orx_reset_core ignores the core reset");
        repeat (4) @(posedge core_clk);
        #0.001;
        check(ref_clock == 1'b0, "ref_clock held low in reset");
        repeat (60) @(posedge core_clk);
        wander(1);
        fork
            core_rst_n = 1'b1;
            check_ref_reset_release;
        join
        measure_period(cycles);
        check(cycles == 2 && ref_mode_f2 == 1'b0, "F1 after reset");

        // Switch modes while running
        for (switch_count = 0; switch_count < 10; switch_count = switch_count + 1) begin
            $display("clock_reset_tb: switch %0d to F2 and back", switch_count + 1);
            wander(7);
            mode_request = 1'b1;
            watchdog = 0;
            while (ref_mode_f2 != 1'b1 && watchdog < 20) begin
                @(posedge core_clk);
                watchdog = watchdog + 1;
            end
            check(ref_mode_f2 == 1'b1, "mux reports F2");
            measure_period(cycles);
            check(cycles == 4, "F2 period is four core cycles");
            wander(11);
            mode_request = 1'b0;
            watchdog = 0;
            while (ref_mode_f2 != 1'b0 && watchdog < 20) begin
                @(posedge core_clk);
                watchdog = watchdog + 1;
            end
            check(ref_mode_f2 == 1'b0, "mux reports F1");
            measure_period(cycles);
            check(cycles == 2, "F1 period is two core cycles");
        end

        // Enter and leave the core reset in each mode at random phases
        for (switch_count = 0; switch_count < 8; switch_count = switch_count + 1) begin
            $display("clock_reset_tb: core reset %0d in F%0d", switch_count + 1, (switch_count % 2) + 1);
            mode_request = switch_count % 2;
            repeat (12) @(posedge core_clk);
            wander(5);
            core_rst_n = 1'b0;
            repeat (64) @(posedge core_clk);
            check(ref_clock == 1'b0 && ref_mode_f2 == 1'b0, "reset holds ref_clock low and returns to F1");
            wander(1);
            mode_request = 1'b0;
            fork
                core_rst_n = 1'b1;
                check_ref_reset_release;
            join
            measure_period(cycles);
            check(cycles == 2, "ref_clock restarts in F1");
        end

        // Request a switch in the cycle that the reset ends
        mode_request = 1'b1;
        core_reset_pulse(64);
        repeat (30) @(posedge core_clk);
        check(ref_mode_f2 == 1'b1, "switch requested at reset exit");
        mode_request = 1'b0;
        repeat (30) @(posedge core_clk);

        // Test mode takes scan_clk everywhere
        $display("clock_reset_tb: test mode");
        test_mode = 1'b1;
        #1.0;
        repeat (3) begin
            @(scan_clk);
            #0.001;
            check(core_clock == scan_clk && ref_clock == scan_clk && orx_clock == scan_clk, "scan_clk on every tree");
        end
        test_mode = 1'b0;

        check(short_phases == 0, "every ref_clock phase at least 1017 ps");
        $display("clock_reset_tb: %0d phases, shortest %0.6f ns", phases, shortest_phase);
        $display("clock_reset_tb: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("PASS clock_reset");
        end else begin
            $display("FAIL clock_reset");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("FAIL clock_reset watchdog");
        $finish;
    end

endmodule
