// Rossano-BF top testbench

`timescale 1ns/1ps

module rossano_bf_tb;
  import rossano_pkg::SCAN_PORTS;
  import bench_pkg::*;

  localparam int MAX_STROBES = 1 << 18;
  localparam int SETUP_WORDS = 32;
  localparam int RESET_CYCLES = 4;
  localparam int FIRST_RESET_CYCLES = 16;
  localparam int PROGRESS_CYCLES = 20000;

  // setup words
  localparam int SETUP_END = 0;
  localparam int SETUP_WATCHDOG = 1;
  localparam int SETUP_READY_MODE = 2;
  localparam int SETUP_RESETS = 3;
  localparam int SETUP_FIGURE_LIMIT = 4;
  localparam int SETUP_WINDOWS = 5;
  localparam int SETUP_FIGURE_FROM = 6;
  localparam int SETUP_RESET_CYCLE = 8;
  localparam int SETUP_WINDOW = 16;

  // A reset cycle word with this bit set names a reset that is applied while
  // the clock is stopped.
  localparam logic [31:0] RESET_STOPPED = 32'h8000_0000;
  localparam real STOP_PHASE_NS = 20.0;

  logic                   clk;
  logic                   rst_n;
  logic [31:0]            pdm_data;
  logic                   pdm_strobe;
  logic                   lobe_valid;
  logic                   lobe_ready;
  logic [23:0]            lobe_data;
  logic [2:0]             lobe_tag;
  logic                   reg_req;
  logic                   reg_ack;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic [31:0]            reg_rdata;
  logic [SCAN_PORTS-1:0]  scan_out;
  logic                   test_mode;

  int          cycle;
  int          first_reset_cycles;
  logic        strobe_after_reset;
  int          ignored_strobes;
  real         period_ns;
  logic [31:0] setup [SETUP_WORDS];
  logic [63:0] strobes [MAX_STROBES];
  int          strobe_index;
  int          reset_index;
  int          unknown_errors;
  int          run_errors;
  logic [31:0] noise;
  logic        done;
  logic        stop_request;

  logic        registers_finished;
  int          register_errors;
  int          register_completed;
  logic        lobe_finished;
  int          lobe_errors;
  int          lobe_received;
  int          lobe_sets;
  longint      first_set_cycle;
  longint      last_set_cycle;

  rossano_bf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pdm_data   (pdm_data),
    .pdm_strobe (pdm_strobe),
    .lobe_valid (lobe_valid),
    .lobe_ready (lobe_ready),
    .lobe_data  (lobe_data),
    .lobe_tag   (lobe_tag),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  register_driver u_registers (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .judged_from (-first_reset_cycles + 1),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .finished    (registers_finished),
    .errors      (register_errors),
    .completed   (register_completed)
  );

  lobe_checker u_lobes (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .judged_from     (-first_reset_cycles + 1),
    .lobe_valid      (lobe_valid),
    .lobe_ready      (lobe_ready),
    .lobe_data       (lobe_data),
    .lobe_tag        (lobe_tag),
    .figure_from     (int'(setup[SETUP_FIGURE_FROM])),
    .finished        (lobe_finished),
    .errors          (lobe_errors),
    .received        (lobe_received),
    .sets            (lobe_sets),
    .first_set_cycle (first_set_cycle),
    .last_set_cycle  (last_set_cycle)
  );

  // load the case
  initial begin
    for (int i = 0; i < SETUP_WORDS; i++) begin
      setup[i] = '0;
    end
    for (int i = 0; i < MAX_STROBES; i++) begin
      strobes[i] = {NO_CYCLE, 32'd0};
    end
    $readmemh(case_file("setup.hex"), setup);
    $readmemh(case_file("pdm.hex"), strobes);
    $display("case %s: end cycle %0d, %0d resets, ready mode %0d",
             case_file(""), setup[SETUP_END], setup[SETUP_RESETS], setup[SETUP_READY_MODE]);
    if (setup[SETUP_END] == 0) begin
      $display("BENCH FAIL: case files missing or empty");
      $finish;
    end

    // hold the interval runs to the shortest interval of this build
    begin
      string test;
      int    interval;
      test = "workload";
      void'($value$plusargs("test=%s", test));
      interval = int'(strobes[1][63:32]) - int'(strobes[0][63:32]);
      $display("case strobes %0d cycles apart at first, the shortest interval is %0d", interval,
               STROBE_MIN_CYCLES);
      if ((test == "strobe_min" && interval != STROBE_MIN_CYCLES)
          || (test == "strobe_below" && interval != STROBE_MIN_CYCLES - 1)) begin
        $display("BENCH FAIL: run %s strobes %0d cycles apart", test, interval);
        $finish;
      end
    end
  end

  // Run the clock at +period_ns. A stopped reset holds the clock low after
  // the falling edge, pulses rst_n and starts the clock again, so that the
  // reset acts with no clock edge, as from a tester in test mode.
  initial begin
    period_ns = 7.2338;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
      if (stop_request) begin
        $display("cycle %0d: clock stopped, reset pulsed", cycle);
        #(STOP_PHASE_NS) rst_n <= 1'b0;
        #(STOP_PHASE_NS) rst_n <= 1'b1;
        #(STOP_PHASE_NS) stop_request <= 1'b0;
        $display("cycle %0d: clock restarted", cycle);
      end
    end
  end

  // Hold test_mode high with +test_mode, so that every reset comes from
  // the port and not through the synchronizer.
  initial begin
    test_mode = $test$plusargs("test_mode");
    if (test_mode) begin
      $display("test_mode held high, reset taken from the port");
    end
  end

  // Start with rst_n high and assert it a fraction of a cycle later, so
  // that flops behind a clock gate see the asynchronous reset act.
  initial begin
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
  end

  // Hold the first reset low over +first_reset rising edges of clk, 16
  // unless given, as every later reset is held over 4. From a random start
  // a flop whose reset input is already low sees no reset edge and clears
  // only at the first clock edge, so the outputs are judged from the second.
  initial begin
    first_reset_cycles = FIRST_RESET_CYCLES;
    void'($value$plusargs("first_reset=%d", first_reset_cycles));
    cycle = -first_reset_cycles;
    $display("first reset held for %0d cycles", first_reset_cycles);
    if (first_reset_cycles < RESET_CYCLES) begin
      $display("BENCH FAIL: first reset shorter than the minimum of %0d cycles", RESET_CYCLES);
      $finish;
    end
  end

  // With +strobe_after_reset, drive a PDM strobe in the first cycle after
  // each reset ends. The synchronized reset still holds the capture
  // register then, so the strobe must be ignored and the case's expected
  // words stand. Test mode takes the raw reset and would count it.
  initial begin
    strobe_after_reset = $test$plusargs("strobe_after_reset");
    ignored_strobes = 0;
    if (strobe_after_reset && $test$plusargs("test_mode")) begin
      $display("BENCH FAIL: +strobe_after_reset needs the synchronized reset, run it without +test_mode");
      $finish;
    end
  end

  // initial state
  initial begin
    pdm_data = '0;
    pdm_strobe = 1'b0;
    lobe_ready = 1'b0;
    strobe_index = 0;
    reset_index = 0;
    unknown_errors = 0;
    run_errors = 0;
    noise = 32'h1234_5678;
    done = 1'b0;
    stop_request = 1'b0;
  end

  function automatic int reset_start(int i);
    return int'(setup[SETUP_RESET_CYCLE + i] & ~RESET_STOPPED);
  endfunction

  function automatic logic reset_stopped(int i);
    return (setup[SETUP_RESET_CYCLE + i] & RESET_STOPPED) != 0;
  endfunction

  // Refuse stopped resets without test_mode, since only the raw port reset
  // acts with the clock stopped.
  initial begin
    #1;
    for (int i = 0; i < int'(setup[SETUP_RESETS]) && i < 8; i++) begin
      if (reset_stopped(i) && !test_mode) begin
        $display("BENCH FAIL: case has a reset with the clock stopped, run it with +test_mode");
        $finish;
      end
    end
  end

  // Drive the cycle count and the resets. Reset i holds rst_n low for
  // exactly RESET_CYCLES cycles from the cycle that the case gives. A
  // stopped reset at cycle S stops the clock after the edge that ends cycle
  // S - 1, so that cycle S is the first one after it.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 == 0) begin
      rst_n <= 1'b1;
      $display("cycle 0: reset released");
    end
    if (reset_index < int'(setup[SETUP_RESETS]) && reset_stopped(reset_index)) begin
      if (cycle + 1 == reset_start(reset_index)) begin
        stop_request <= 1'b1;
        reset_index <= reset_index + 1;
      end
    end else if (reset_index < int'(setup[SETUP_RESETS])) begin
      if (cycle + 1 == reset_start(reset_index)) begin
        rst_n <= 1'b0;
        $display("cycle %0d: reset asserted for %0d cycles", cycle + 1, RESET_CYCLES);
      end
      if (cycle + 1 == reset_start(reset_index) + RESET_CYCLES) begin
        rst_n <= 1'b1;
        reset_index <= reset_index + 1;
        $display("cycle %0d: reset released", cycle + 1);
      end
    end
  end

  // Find the first cycle after a reset with the clock running.
  function automatic logic reset_ends(int at);
    if (at == 0) begin
      return 1'b1;
    end
    for (int i = 0; i < int'(setup[SETUP_RESETS]) && i < 8; i++) begin
      if (!reset_stopped(i) && at == reset_start(i) + RESET_CYCLES) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Drive strobes at the listed cycles. Between strobes pdm_data carries
  // noise, since the interface takes it only with a strobe.
  always @(posedge clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (strobes[strobe_index][63:32] != NO_CYCLE && int'(strobes[strobe_index][63:32]) == cycle + 1) begin
      pdm_strobe <= 1'b1;
      pdm_data <= strobes[strobe_index][31:0];
      strobe_index <= strobe_index + 1;
    end else if (strobe_after_reset && reset_ends(cycle + 1)) begin
      pdm_strobe <= 1'b1;
      pdm_data <= noise;
      ignored_strobes <= ignored_strobes + 1;
      $display("cycle %0d: strobe in the first cycle after reset, to be ignored", cycle + 1);
    end else begin
      pdm_strobe <= 1'b0;
      pdm_data <= noise;
    end
  end

  // Hold lobe_ready low inside the case's windows.
  function automatic logic in_window(int at);
    for (int i = 0; i < int'(setup[SETUP_WINDOWS]) && i < 8; i++) begin
      if (at >= int'(setup[SETUP_WINDOW + 2 * i]) && at < int'(setup[SETUP_WINDOW + 2 * i + 1])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // drive lobe_ready from the case's pattern
  always @(posedge clk) begin
    case (setup[SETUP_READY_MODE])
      32'd1: lobe_ready <= (noise[5:4] != 2'b00);
      32'd2: lobe_ready <= !in_window(cycle + 1);
      default: lobe_ready <= 1'b1;
    endcase
  end

  // Check for unknown outputs once reset has acted.
  always @(posedge clk) begin
    if (cycle >= -first_reset_cycles + 4) begin
      if ($isunknown({lobe_valid, reg_ack})
          || (rst_n && $isunknown({lobe_data, lobe_tag, reg_rdata, scan_out}))) begin
        unknown_errors++;
        if (unknown_errors <= 10) begin
          $display("ERROR cycle %0d: unknown output: lobe_valid %b lobe_tag %b lobe_data %h reg_ack %b reg_rdata %h scan_out %b",
                   cycle, lobe_valid, lobe_tag, lobe_data, reg_ack, reg_rdata, scan_out);
        end
      end
    end
  end

  // report progress
  always @(posedge clk) begin
    if (cycle > 0 && cycle % PROGRESS_CYCLES == 0) begin
      $display("cycle %0d: %0d strobes, %0d register accesses, %0d lobe words, %0d errors",
               cycle, strobe_index, register_completed, lobe_received,
               register_errors + lobe_errors + unknown_errors);
    end
  end

  // Close the run at its end cycle or at the watchdog.
  always @(posedge clk) begin
    if (!done && cycle >= int'(setup[SETUP_END]) && registers_finished && setup[SETUP_END] != 0) begin
      done = 1'b1;
      finish_run();
    end
    if (!done && cycle >= int'(setup[SETUP_WATCHDOG]) && setup[SETUP_END] != 0) begin
      done = 1'b1;
      $display("ERROR cycle %0d: watchdog, register list finished %0b, %0d accesses done",
               cycle, registers_finished, register_completed);
      run_errors++;
      finish_run();
    end
  end

  task automatic finish_run();
    longint mean_cycles;
    int     measured;
    if (!lobe_finished) begin
      $display("ERROR cycle %0d: only %0d lobe words received, more expected", cycle, lobe_received);
      run_errors++;
    end
    if (strobes[strobe_index][63:32] != NO_CYCLE) begin
      $display("ERROR cycle %0d: strobe %0d not yet driven", cycle, strobe_index);
      run_errors++;
    end
    $display("run end at cycle %0d: %0d strobes, %0d register accesses, %0d lobe words in %0d sets",
             cycle, strobe_index, register_completed, lobe_received, lobe_sets);
    if (strobe_after_reset) begin
      $display("%0d strobes driven in the first cycle after a reset", ignored_strobes);
      if (ignored_strobes != int'(setup[SETUP_RESETS]) + 1) begin
        $display("ERROR: %0d resets but %0d strobes after them", setup[SETUP_RESETS] + 1, ignored_strobes);
        run_errors++;
      end
    end

    // Report the sample rate figure over the lobe sets from the case's first
    // counted one, after the canceller's latency has settled.
    if (setup[SETUP_FIGURE_LIMIT] != 0) begin
      measured = lobe_sets - int'(setup[SETUP_FIGURE_FROM]);
      if (measured < 2) begin
        $display("ERROR: too few lobe sets for the sample rate figure");
        run_errors++;
      end else begin
        mean_cycles = (last_set_cycle - first_set_cycle + (measured - 1) / 2) / (measured - 1);
        $display("lobe sets %0d to %0d: mean %0d cycles apart", setup[SETUP_FIGURE_FROM], lobe_sets - 1,
                 mean_cycles);
        $display("FIGURE sample_cycles %0d", mean_cycles);
        if (mean_cycles > longint'(setup[SETUP_FIGURE_LIMIT])) begin
          $display("ERROR: %0d cycles between lobe sets, limit %0d", mean_cycles,
                   setup[SETUP_FIGURE_LIMIT]);
          run_errors++;
        end
      end
    end

`ifdef ROSSANO_ACTIVITY
    // the extra bench's activity counts against the design plan
    run_errors += activity_pkg::report();
`endif
    $display("errors: %0d register, %0d lobe, %0d unknown output, %0d run",
             register_errors, lobe_errors, unknown_errors, run_errors);
    if (register_errors + lobe_errors + unknown_errors + run_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
