`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int PATTERN = 256;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  // Resets stay asserted through the shift, since test_mode must hold them off
  logic reset_n = 1'b0;

  // DUT AND CHAIN LIST
  // The generated include sets CHAINS, CHAIN_LENGTH, CHAIN_INVERTED and
  // MAX_LENGTH, traced from the netlist, and instantiates the netlist's top.
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `include "scan_chains.svh"

  always #(PERIOD_NS / 2) shift_clk = ~shift_clk;

  // STIMULUS
  bit          sent [CHAINS][$];
  logic [31:0] state [CHAINS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          unknown [CHAINS];

  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int cycles;
    int failed;

    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e37_79b9 ^ (c * 32'h0101_0101 + 1);
    end
    cycles = MAX_LENGTH + PATTERN - 1;
    $display("scan shift: %0d chains, %0d shifts at %0.1f ns", CHAINS, cycles, PERIOD_NS);

    // Shift cycle k: scan_in is set at the falling edge before rising edge k,
    // or at time 0 for the first, and scan_out is read at the falling edge
    // after it. Until the pattern arrives scan_out shows the unknown start.
    for (int k = 1; k <= cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = step(state[c]);
        sent[c].push_back(state[c][31]);
        scan_in[c] = state[c][31];
      end
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        int first;
        logic expected;
        first = k - CHAIN_LENGTH[c];
        if (first < 0 || first >= PATTERN) begin
          continue;
        end
        expected = sent[c][first] ^ CHAIN_INVERTED[c];
        checked[c]++;
        if ($isunknown(scan_out[c])) begin
          unknown[c]++;
          if (unknown[c] <= 3) begin
            $display("chain %0d: scan_out is %b after shift %0d, bit %0d", c, scan_out[c], k, first);
          end
        end else if (scan_out[c] !== expected) begin
          errors[c]++;
          if (errors[c] <= 3) begin
            $display("chain %0d: scan_out is %b after shift %0d, bit %0d was %b", c, scan_out[c], k,
                     first, expected);
          end
        end
      end
    end

    // RESULTS
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits out after exactly %0d shifts, %0d wrong, %0d unknown",
               c, CHAIN_LENGTH[c], checked[c], CHAIN_LENGTH[c], errors[c], unknown[c]);
      if (checked[c] != PATTERN || errors[c] != 0 || unknown[c] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
