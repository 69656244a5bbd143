// Scan shift bench

`timescale 1ps/1ps

module scan_shift_tb;

  // chain ports, lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  // test period, control timing and watched control pins from the constraints
  `include "scan_protocol.svh"

  localparam longint HIGH_PS = PERIOD_PS / 2;
  localparam int PATTERNS = 2;
  localparam int PATTERN_LENGTH = 256;
  localparam int REPORT_LIMIT = 5;

  logic                  clk;
  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;
  wire  [WATCHED-1:0]    watched;

  logic pattern [PATTERNS][CHAINS][PATTERN_LENGTH];
  int   compared [PATTERNS][CHAINS];
  int   mismatches [PATTERNS][CHAINS];
  int   captured [3];
  int   max_length;
  int   errors;

  // design in test mode: scan_en and test_mode from the bench, reset released, other inputs low
  `include "scan_dut.svh"

  // Build each chain's first pattern: walking one, walking zero, 0101, 0011, then pseudo-random bits.
  // The second pattern is the first one inverted.
  task automatic build_patterns();
    logic [15:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 16'hACE1 ^ 16'(c * 16'h1F35);
      for (int t = 0; t < PATTERN_LENGTH; t++) begin
        if (t < 32) begin
          pattern[0][c][t] = (t == 8 + c % 16);
        end else if (t < 64) begin
          pattern[0][c][t] = (t != 40 + c % 16);
        end else if (t < 128) begin
          pattern[0][c][t] = (t % 2 == 1) ^ (c % 2 == 1);
        end else if (t < 160) begin
          pattern[0][c][t] = ((t / 2) % 2 == 1);
        end else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          pattern[0][c][t] = state[0];
        end
        pattern[1][c][t] = !pattern[0][c][t];
      end
    end
  endtask

  function automatic logic pattern_bit(int p, int c, int t);
    if (t < 0 || t >= PATTERN_LENGTH) begin
      return 1'b0;
    end
    return pattern[p][c][t];
  endfunction

  // Count the captured bits as they come out, those that differ from the zeros that a plain shift would
  // bring out behind the first pattern, and the unknown ones
  function automatic void count_captured(int c);
    captured[0]++;
    if (scan_out[CHAIN_PORT[c]] === !CHAIN_INVERTED[c]) begin
      captured[1]++;
    end else if (scan_out[CHAIN_PORT[c]] !== CHAIN_INVERTED[c]) begin
      captured[2]++;
    end
  endfunction

  // Shift pattern p through every chain and compare what comes out. After shift edge n the last flop
  // of a chain of length L holds bit n - L, and before that the bits that the chain held.
  task automatic shift_pattern(int p);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[CHAIN_PORT[c]] = pattern_bit(p, c, 0);
      if (p > 0) begin
        count_captured(c);
      end
    end
    for (int n = 1; n <= max_length + PATTERN_LENGTH; n++) begin
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (p > 0 && n < CHAIN_LENGTH[c]) begin
          count_captured(c);
        end
        if (n >= CHAIN_LENGTH[c] && n - CHAIN_LENGTH[c] < PATTERN_LENGTH) begin
          expected = pattern_bit(p, c, n - CHAIN_LENGTH[c]) ^ CHAIN_INVERTED[c];
          compared[p][c]++;
          if (scan_out[CHAIN_PORT[c]] !== expected) begin
            mismatches[p][c]++;
            if (mismatches[p][c] <= REPORT_LIMIT) begin
              $display("ERROR pattern %0d cycle %0d chain %0d: scan_out is %b, expected pattern bit %0d = %b", p, n,
                       CHAIN_PORT[c], scan_out[CHAIN_PORT[c]], n - CHAIN_LENGTH[c], expected);
            end
          end
        end
        scan_in[CHAIN_PORT[c]] = pattern_bit(p, c, n);
      end
      if (n % 500 == 0) begin
        $display("cycle %0d of %0d", n, max_length + PATTERN_LENGTH);
      end
    end
  endtask

  task automatic report_pattern(int p);
    for (int c = 0; c < CHAINS; c++) begin
      if (compared[p][c] != PATTERN_LENGTH || mismatches[p][c] != 0) begin
        errors++;
      end
      $display("chain %0d: %0d of %0d bits compared, %0d wrong: %s", CHAIN_PORT[c], compared[p][c], PATTERN_LENGTH,
               mismatches[p][c], (compared[p][c] == PATTERN_LENGTH && mismatches[p][c] == 0) ? "PASS" : "FAIL");
    end
  endtask

  // Control lead check
  // The flow times scan_en and test_mode with a max delay of one test period from the tester's change,
  // which holds only where every change comes at least the constraints' lead before the next active edge.
  // Check that lead at the level's ports and at the blocks' pins. The levels set at time zero count as
  // a change there.
  bit     watch_changed [WATCHED];
  longint watch_change_ps [WATCHED];
  longint lead_ps;
  int     lead_errors;

  initial begin
    lead_errors = 0;
    for (int i = 0; i < WATCHED; i++) begin
      watch_changed[i] = 1'b1;
      watch_change_ps[i] = 0;
    end
  end

  // Watch both edges rather than the level, since Verilator would take a level-sensitive block with this
  // body for logic that reads nothing
  for (genvar i = 0; i < WATCHED; i++) begin : watch
    always @(posedge watched[i] or negedge watched[i]) begin
      watch_changed[i] = 1'b1;
      watch_change_ps[i] = $time;
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < WATCHED; i++) begin
      if (watch_changed[i]) begin
        lead_ps = $time - watch_change_ps[i];
        assert (lead_ps >= WATCH_LEAD_PS[i])
        else
          $error("control lead: %s changed at %0d ps, %0d ps before the active edge at %0d ps, less than %0d ps",
                 WATCH_NAME[i], watch_change_ps[i], lead_ps, $time, WATCH_LEAD_PS[i]);

        // Count outside the assertion too, so that the bench fails where assertions are off (Verilator
        // without --assert)
        if (lead_ps < WATCH_LEAD_PS[i]) begin
          lead_errors++;
        end
        watch_changed[i] = 1'b0;
      end
    end
  end

  // Hold the clock low for a whole period first, so that the controls set at time zero meet their lead
  initial begin
    clk = 1'b0;
    #(PERIOD_PS);
    forever begin
      clk = 1'b1;
      #(HIGH_PS);
      clk = 1'b0;
      #(PERIOD_PS - HIGH_PS);
    end
  end

  initial begin
    longint edge_ps;
    errors = 0;
    max_length = 0;
    captured = '{0, 0, 0};
    build_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < PATTERNS; p++) begin
        compared[p][c] = 0;
        mismatches[p][c] = 0;
      end
      max_length = (CHAIN_LENGTH[c] > max_length) ? CHAIN_LENGTH[c] : max_length;
      $display("chain %0d: %0d flops%s", CHAIN_PORT[c], CHAIN_LENGTH[c], CHAIN_INVERTED[c] ? ", inverting" : "");
    end

    // Enter shift mode
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // Shift the first pattern
    $display("shifting pattern 0 of %0d bits through %0d chains for %0d cycles", PATTERN_LENGTH, CHAINS,
             max_length + PATTERN_LENGTH);
    shift_pattern(0);
    $display("pattern 0 shifted in from the start:");
    report_pattern(0);

    // Drop scan_en after one more shift edge, at the latest time that the constraints allow, or
    // CONTROL_LEAD_PS before the capture edge where that is set
    @(posedge clk);
    edge_ps = $time;
    if (CONTROL_LEAD_PS > 0) begin
      #(PERIOD_PS - CONTROL_LEAD_PS);
    end else begin
      #(CONTROL_DELAY_PS);
    end
    scan_en = 1'b0;
    $display("scan_en falls at %0d ps, %0d ps after the shift edge at %0d ps", $time, $time - edge_ps, edge_ps);

    // Capture once with scan_en low
    @(posedge clk);
    edge_ps = $time;
    $display("capture edge at %0d ps", edge_ps);

    // Raise scan_en again and shift the second pattern
    #(CONTROL_DELAY_PS);
    scan_en = 1'b1;
    $display("scan_en rises at %0d ps, %0d ps after the capture edge", $time, $time - edge_ps);
    $display("shifting pattern 1 (pattern 0 inverted) behind the captured bits, which are not compared");
    shift_pattern(1);
    $display("captured bits out: %0d, not compared; %0d of them differ from a plain shift and %0d are unknown",
             captured[0], captured[1], captured[2]);
    $display("pattern 1 shifted in after the capture:");
    report_pattern(1);

    // Report
    if (errors == 0 && lead_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chain results of %0d wrong, %0d control changes too late", errors,
               PATTERNS * CHAINS, lead_errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
