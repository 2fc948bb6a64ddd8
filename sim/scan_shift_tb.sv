// Scan shift simulation

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 10.0;
  localparam int EXTRA = 16;
  localparam int HOLD_CYCLES = 4;

  logic scan_clk = 1'b0;

  // Netlist instance and chain table, written by the run script
  `include "scan_shift_dut.vh"

  localparam int EDGES = 2 * LONGEST + EXTRA + 1;

  logic observed [0:CHAINS-1][0:EDGES];

  // Alternating bits in the first half, then a single one among zeros
  function automatic logic pattern_bit(int chain, int index);
    int length;
    length = chain_length[chain] + EXTRA;
    if (index >= length) begin
      return 1'b0;
    end
    if (index < length / 2) begin
      return index[0];
    end
    return index == length / 2;
  endfunction

  // Compare one chain against a length and inversion count
  int first_mismatch;

  function automatic int mismatches(int chain, int length, int inversions);
    int count;
    count = 0;
    first_mismatch = -1;
    for (int index = 0; index < chain_length[chain] + EXTRA; index++) begin
      if (observed[chain][length + index] !== (pattern_bit(chain, index) ^ inversions[0])) begin
        if (count == 0) begin
          first_mismatch = index;
        end
        count++;
      end
    end
    return count;
  endfunction

  function automatic string parity_name(int inversions);
    if (inversions % 2) begin
      return "odd";
    end
    return "even";
  endfunction

  int passed = 0;
  int failed = 0;
  int edges = 2 * LONGEST + EXTRA;

  initial begin
    #0;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns", CHAINS, LONGEST, edges,
             SCAN_PERIOD);
    $fflush;

    // Hold shift mode for a few cycles before the pattern
    repeat (HOLD_CYCLES) begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    // Drive each bit on the falling edge and sample after the next rising edge
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = pattern_bit(chain, edge_number - 1);
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_number] = chain_out[chain];
      end
      if (edge_number % 500 == 0) begin
        $display("scan_shift: %0d of %0d cycles", edge_number, edges);
        $fflush;
      end
    end

    // Judge each chain, and name the length and inversion that fit a failing one
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int count;
      string fit;
      count = mismatches(chain, chain_length[chain], chain_inversions[chain]);
      first = first_mismatch;
      if (count == 0) begin
        passed++;
        $display("PASS chain %0d (%s): %0d flops, %0d inversions, %0d bits shifted through",
                 chain, chain_label[chain], chain_length[chain], chain_inversions[chain],
                 chain_length[chain] + EXTRA);
      end else begin
        failed++;
        fit = "no length up to the longest chain plus the extra bits fits";
        for (int length = 0; length <= LONGEST + EXTRA; length++) begin
          for (int inversions = 0; inversions < 2; inversions++) begin
            if (length + chain_length[chain] + EXTRA <= edges + 1 &&
                mismatches(chain, length, inversions) == 0) begin
              fit = $sformatf("it shifts as %0d flops with an %0s number of inversions", length,
                              parity_name(inversions));
            end
          end
        end
        $display("FAIL chain %0d (%s): %0d of %0d bits wrong, first at pattern bit %0d, %s", chain,
                 chain_label[chain], count, chain_length[chain] + EXTRA, first, fit);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $display("BENCH END");
    $finish;
  end

endmodule
