// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  // chain ports, lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 20.0;
  localparam int PATTERN_LENGTH = 256;
  localparam int REPORT_LIMIT = 5;

  logic                  clk;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  logic pattern [CHAINS][PATTERN_LENGTH];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   max_length;
  int   errors;

  // design in shift mode: scan enable and test mode high, reset released, other inputs low
  `include "scan_dut.svh"

  // Build each chain's pattern: walking one, walking zero, 0101, 0011, then pseudo-random bits
  task automatic build_patterns();
    logic [15:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 16'hACE1 ^ 16'(c * 16'h1F35);
      for (int t = 0; t < PATTERN_LENGTH; t++) begin
        if (t < 32) begin
          pattern[c][t] = (t == 8 + c % 16);
        end else if (t < 64) begin
          pattern[c][t] = (t != 40 + c % 16);
        end else if (t < 128) begin
          pattern[c][t] = (t % 2 == 1) ^ (c % 2 == 1);
        end else if (t < 160) begin
          pattern[c][t] = ((t / 2) % 2 == 1);
        end else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          pattern[c][t] = state[0];
        end
      end
    end
  endtask

  function automatic logic pattern_bit(int c, int t);
    if (t < 0 || t >= PATTERN_LENGTH) begin
      return 1'b0;
    end
    return pattern[c][t];
  endfunction

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    logic expected;
    errors = 0;
    max_length = 0;
    build_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      mismatches[c] = 0;
      max_length = (CHAIN_LENGTH[c] > max_length) ? CHAIN_LENGTH[c] : max_length;
      $display("chain %0d: %0d flops%s", CHAIN_PORT[c], CHAIN_LENGTH[c], CHAIN_INVERTED[c] ? ", inverting" : "");
    end
    $display("shifting %0d pattern bits through %0d chains for %0d cycles", PATTERN_LENGTH, CHAINS,
             max_length + PATTERN_LENGTH);

    // drive the first bit ahead of the first edge
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[CHAIN_PORT[c]] = pattern_bit(c, 0);
    end

    // After edge n the last flop of a chain of length L holds bit n - L
    for (int n = 1; n <= max_length + PATTERN_LENGTH; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= CHAIN_LENGTH[c] && n - CHAIN_LENGTH[c] < PATTERN_LENGTH) begin
          expected = pattern_bit(c, n - CHAIN_LENGTH[c]) ^ CHAIN_INVERTED[c];
          compared[c]++;
          if (scan_out[CHAIN_PORT[c]] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= REPORT_LIMIT) begin
              $display("ERROR cycle %0d chain %0d: scan_out is %b, expected pattern bit %0d = %b", n, CHAIN_PORT[c],
                       scan_out[CHAIN_PORT[c]], n - CHAIN_LENGTH[c], expected);
            end
          end
        end
        scan_in[CHAIN_PORT[c]] = pattern_bit(c, n);
      end
      if (n % 500 == 0) begin
        $display("cycle %0d of %0d", n, max_length + PATTERN_LENGTH);
      end
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (compared[c] != PATTERN_LENGTH || mismatches[c] != 0) begin
        errors++;
      end
      $display("chain %0d: %0d of %0d bits compared, %0d wrong: %s", CHAIN_PORT[c], compared[c], PATTERN_LENGTH,
               mismatches[c], (compared[c] == PATTERN_LENGTH && mismatches[c] == 0) ? "PASS" : "FAIL");
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
