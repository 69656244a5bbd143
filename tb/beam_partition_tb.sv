// Partition testbench

module beam_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rossano_pkg::*;

  // case file sizes
  localparam int STROBE_MAX = 16384;
  localparam int SAMPLE_MAX = 256;
  localparam int ACCESS_MAX = 4096;
  localparam int EXPECT_MAX = 8192;
  localparam int SEGMENT_MAX = 8;
  localparam int HEADER_WORDS = 8;
  localparam int SEGMENT_WORDS = 8;
  localparam int RUN_WORDS = HEADER_WORDS + SEGMENT_MAX * SEGMENT_WORDS;
  localparam int ACCESS_WIDTH = 88;

  // schedule limits
  localparam int CLEAR_WINDOW = CLEAR_CYCLES + 16;
  localparam int SCAN_LIMIT = SCAN_CYCLES + 24;
  localparam int READ_LIMIT = 16;
  localparam int ERROR_LIMIT = 20;
  localparam int STROBE_MIN_CYCLES = (PERIOD_MIN_CYCLES + STROBES_PER_SAMPLE - 1) / STROBES_PER_SAMPLE;

  // The top's broadcast stations keep sending for two beats after reset
  // asserts, and a table access reaches the partition at the earliest a few
  // cycles after the last partial word of a scan.
  localparam int STALE_BEATS = 2;
  localparam int SCAN_GAP = 4;

  // ports
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b1;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [PARTITION_CHAINS-1:0] scan_in = '0;
  logic [PARTITION_CHAINS-1:0] scan_out;
  logic [BROADCAST_WIDTH-1:0]  broadcast_in = '0;
  logic [BROADCAST_WIDTH-1:0]  broadcast_pass_in = '0;
  logic [BROADCAST_WIDTH-1:0]  broadcast_pass_out;
  logic [PARTIAL_WIDTH-1:0]    partial_out;
  logic [PARTIAL_WIDTH-1:0]    partial_pass_in = '0;
  logic [PARTIAL_WIDTH-1:0]    partial_pass_out;

  beam_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .broadcast_in(broadcast_in),
    .broadcast_pass_in(broadcast_pass_in),
    .broadcast_pass_out(broadcast_pass_out),
    .partial_out(partial_out),
    .partial_pass_in(partial_pass_in),
    .partial_pass_out(partial_pass_out)
  );

  // case files
  logic [31:0]               run_words [RUN_WORDS];
  logic [15:0]               strobe_words [STROBE_MAX];
  logic [7:0]                sample_controls [SAMPLE_MAX];
  logic [ACCESS_WIDTH-1:0]   accesses [ACCESS_MAX];
  logic [PARTIAL_WIDTH-1:0]  expected [EXPECT_MAX];

  string test_name = "workload";
  string case_path;
  int    segments;
  int    strobe_interval;
  int    strobe_gap = 0;
  int    access_gap_max;
  int    expect_total;
  int    access_total;
  int    strobe_total;
  int    sample_total;

  // run state
  real   half_period = 3.6169;
  int    cycle = 0;
  int    errors = 0;
  bit    stopped = 1'b0;
  bit [31:0] random_state = 32'h1234_5678;

  int    segment = 0;
  int    segment_release = 0;
  int    segment_starts = 0;
  int    scan_number = 0;
  int    strobe_index = 0;
  int    sample_index = 0;
  int    access_index = 0;
  int    expect_index = 0;
  int    next_access_cycle = 0;
  int    reads_sent = 0;
  int    reads_answered = 0;
  int    read_cycles[$];

  bit    scan_active = 1'b0;
  int    scan_start = 0;
  int    scan_words = 0;
  int    scan_last_word = 0;
  int    window_open_cycle = 0;

  // measured figures
  int    latency = -1;
  int    spacing = -1;
  int    scan_span_max = 0;
  int    read_latency_min = 1 << 30;
  int    read_latency_max = -1;
  int    scans_checked = 0;

  // clock
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      half_period = period / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // Return the next pseudo-random word
  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [PARTIAL_WIDTH-1:0] random_partial();
    logic [PARTIAL_WIDTH+31:0] value;
    for (int i = 0; i < PARTIAL_WIDTH; i += 32)
      value[i +: 32] = next_random();
    return value[PARTIAL_WIDTH-1:0];
  endfunction

  function automatic logic [BROADCAST_WIDTH-1:0] random_broadcast();
    return {next_random(), next_random()};
  endfunction

  // Report one failure and stop after too many
  task automatic fail(string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT)
      stopped = 1'b1;
  endtask

  // Stop when the bench can no longer follow the case
  task automatic abandon(string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    errors++;
    stopped = 1'b1;
  endtask

  // Read the case files
  task automatic load_case();
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("cases=%s", case_path))
      case_path = "tests/cases";
    case_path = {case_path, "/partition_", test_name, "/"};
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state = 32'h1234_5678 ^ seed;
    end

    foreach (run_words[i])
      run_words[i] = '0;
    $readmemh({case_path, "run.hex"}, run_words);
    $readmemh({case_path, "pdm.hex"}, strobe_words);
    $readmemh({case_path, "samples.hex"}, sample_controls);
    $readmemh({case_path, "accesses.hex"}, accesses);
    $readmemh({case_path, "expected.hex"}, expected);

    segments = run_words[0];
    strobe_interval = run_words[1];
    access_gap_max = run_words[2];
    expect_total = run_words[3];
    access_total = run_words[4];
    strobe_total = run_words[5];
    sample_total = run_words[6];

    // reject a missing or foreign case
    if (run_words[7] !== PARTIAL_WIDTH) begin
      abandon($sformatf("case %s is missing or built for another partial width", case_path));
      return;
    end
    if (segments < 1 || segments > SEGMENT_MAX || strobe_interval < 1
        || expect_total > EXPECT_MAX || access_total > ACCESS_MAX
        || strobe_total > STROBE_MAX || sample_total > SAMPLE_MAX) begin
      abandon($sformatf("case %s has a bad header or does not fit the bench's arrays", case_path));
      return;
    end

    // Hold the interval runs to the shortest interval of this build. The
    // first strobe comes a random time after reset, so take the second.
    if (strobe_total > 1)
      strobe_gap = strobe_words[1][15:8];
    if (test_name == "strobe_min" && strobe_gap != STROBE_MIN_CYCLES) begin
      abandon($sformatf("case strobes %0d cycles apart, the shortest interval is %0d", strobe_gap,
                        STROBE_MIN_CYCLES));
      return;
    end
    if (test_name == "overrun" && strobe_gap != STROBE_MIN_CYCLES - 1) begin
      abandon($sformatf("case strobes %0d cycles apart, one below the shortest interval is %0d", strobe_gap,
                        STROBE_MIN_CYCLES - 1));
      return;
    end

    $display("case %s: %0d segments, strobes %0d cycles apart at first, %0d strobes, %0d sample strobes, %0d accesses, %0d expected words",
             case_path, segments, strobe_interval, strobe_total, sample_total, access_total, expect_total);
  endtask

  function automatic int segment_word(int index, int field);
    return run_words[HEADER_WORDS + index * SEGMENT_WORDS + field];
  endfunction

  // Describe how a partial word differs from the expected one
  task automatic report_word(string what, logic [PARTIAL_WIDTH-1:0] want, logic [PARTIAL_WIDTH-1:0] got);
    logic [7:0] want_tag;
    logic [7:0] got_tag;
    want_tag = want[TAG_LSB +: 8];
    got_tag = got[TAG_LSB +: 8];
    if (want_tag !== got_tag)
      fail($sformatf("%s tag expected valid %0d kind %0d round %0d, got valid %0d kind %0d round %0d",
                     what, want_tag[0], want_tag[1], want_tag[7:2], got_tag[0], got_tag[1], got_tag[7:2]));
    for (int lane = 0; lane < LANES; lane++)
      if (want[lane * LANE_WIDTH +: LANE_WIDTH] !== got[lane * LANE_WIDTH +: LANE_WIDTH])
        fail($sformatf("%s lane %0d expected %08h got %08h", what, lane,
                       want[lane * LANE_WIDTH +: LANE_WIDTH], got[lane * LANE_WIDTH +: LANE_WIDTH]));
  endtask

  // Check one beam word of the running scan
  task automatic check_beam_word();
    string where;
    where = $sformatf("scan %0d round %0d", scan_number, scan_words);
    if (!scan_active) begin
      fail($sformatf("beam word for round %0d while no scan runs", partial_out[TAG_ROUND_LSB +: ROUND_BITS]));
      return;
    end
    if (expected[expect_index][TAG_KIND] !== KIND_BEAM)
      abandon($sformatf("%s: beam word came where the case expects a read answer", where));
    if (partial_out !== expected[expect_index])
      report_word(where, expected[expect_index], partial_out);
    expect_index++;

    // first-word latency
    if (scan_words == 0) begin
      if (latency < 0) begin
        latency = cycle - scan_start;
        $display("scan %0d: first word %0d cycles after the sample start beat", scan_number, latency);
      end else if (cycle - scan_start != latency) begin
        fail($sformatf("%s: first word %0d cycles after the start, earlier scans took %0d",
                       where, cycle - scan_start, latency));
      end

    // spacing of rounds
    end else if (spacing < 0) begin
      spacing = cycle - scan_last_word;
      $display("scan %0d: rounds %0d cycles apart", scan_number, spacing);
    end else if (cycle - scan_last_word != spacing) begin
      fail($sformatf("%s: %0d cycles after the previous round, earlier rounds were %0d apart",
                     where, cycle - scan_last_word, spacing));
    end

    scan_last_word = cycle;
    scan_words++;

    // end of the scan
    if (scan_words == ROUNDS) begin
      scan_active = 1'b0;
      scans_checked++;
      if (cycle - scan_start > scan_span_max)
        scan_span_max = cycle - scan_start;
      window_open_cycle = cycle + SCAN_GAP + int'(next_random() % 4);
      $display("scan %0d: %0d rounds checked, last word %0d cycles after the start", scan_number, ROUNDS,
               cycle - scan_start);
    end
  endtask

  // Check one table read answer
  task automatic check_read_answer();
    int sent;
    string where;
    if (read_cycles.size() == 0) begin
      fail("read answer with no read outstanding");
      return;
    end
    sent = read_cycles.pop_front();
    where = $sformatf("read %0d (sent at cycle %0d)", reads_answered, sent);
    reads_answered++;
    if (expected[expect_index][TAG_KIND] !== KIND_READ)
      abandon($sformatf("%s: read answer came where the case expects a beam word", where));
    if (partial_out !== expected[expect_index])
      report_word(where, expected[expect_index], partial_out);
    expect_index++;
    if (cycle - sent > READ_LIMIT)
      fail($sformatf("%s answered after %0d cycles, more than %0d", where, cycle - sent, READ_LIMIT));
    if (cycle - sent < read_latency_min)
      read_latency_min = cycle - sent;
    if (cycle - sent > read_latency_max)
      read_latency_max = cycle - sent;
  endtask

  // Check every output after a clock edge
  task automatic check_outputs();
    if ($isunknown({partial_out, partial_pass_out, broadcast_pass_out, scan_out}))
      fail("an output is unknown");

    // hold everything at zero in reset
    if (!rst_n) begin
      if (partial_out !== '0)
        fail($sformatf("partial_out is %h in reset", partial_out));
      if (partial_pass_out !== '0 || broadcast_pass_out !== '0)
        fail("a pass station output is not zero in reset");
      return;
    end

    // pass stations
    if (partial_pass_out !== partial_pass_in)
      fail($sformatf("partial_pass_out %h, expected %h from the cycle before", partial_pass_out, partial_pass_in));
    if (broadcast_pass_out !== broadcast_pass_in)
      fail($sformatf("broadcast_pass_out %h, expected %h from the cycle before", broadcast_pass_out, broadcast_pass_in));

    // own partials
    if (partial_out[TAG_VALID] === 1'b1) begin
      if (expect_index >= expect_total)
        fail($sformatf("valid word %h after the last expected one", partial_out));
      else if (partial_out[TAG_KIND] === KIND_BEAM)
        check_beam_word();
      else
        check_read_answer();
    end else if (partial_out !== '0) begin
      fail($sformatf("partial_out is %h while valid is low", partial_out));
    end

    // scan deadline
    if (scan_active && cycle - scan_start > SCAN_LIMIT) begin
      fail($sformatf("scan %0d: %0d of %0d rounds within %0d cycles of the start", scan_number, scan_words,
                     ROUNDS, SCAN_LIMIT));
      expect_index += ROUNDS - scan_words;
      scan_active = 1'b0;
      window_open_cycle = cycle;
    end
  endtask

  // Drive one beat and check the outputs after its clock edge
  task automatic step(logic reset_value, logic [BROADCAST_WIDTH-1:0] beat);
    rst_n = reset_value;
    broadcast_in = beat;
    partial_pass_in = random_partial();
    broadcast_pass_in = random_broadcast();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  // Fail when accesses of a closing window were left
  task automatic check_window_closed(string why);
    logic [ACCESS_WIDTH-1:0] next;
    if (access_index >= access_total)
      return;
    next = accesses[access_index];
    if (next[87:80] == segment && (next[79:64] <= segment_starts || why == "the segment end"))
      abandon($sformatf("segment %0d window %0d closed at %s with access %0d not sent", segment,
                        segment_starts, why, access_index));
  endtask

  // Hold reset and send the stale beats of the top's stations
  task automatic apply_reset(int length);
    if (scan_active)
      $display("cycle %0d: reset in scan %0d after %0d of %0d rounds", cycle, scan_number, scan_words, ROUNDS);
    scan_active = 1'b0;
    read_cycles.delete();
    for (int i = 0; i < length && !stopped; i++)
      step(1'b0, i < STALE_BEATS ? random_broadcast() & 64'h0FFF_FFFF_FFFF_FFFF : '0);
  endtask

  // Compose and send the beats of one segment after its reset
  task automatic run_segment();
    int strobes;
    int tail;
    int strobes_sent;
    int next_strobe;
    int last_beat;
    logic [BROADCAST_WIDTH-1:0] beat;
    logic [ACCESS_WIDTH-1:0] access;

    strobes = segment_word(segment, 1);
    tail = segment_word(segment, 2);
    segment_release = cycle + 1;
    segment_starts = 0;
    strobes_sent = 0;
    next_strobe = strobes > 0 ? strobe_words[strobe_index][15:8] : 0;
    last_beat = -1;
    next_access_cycle = segment_release + CLEAR_WINDOW;
    window_open_cycle = next_access_cycle;
    $display("cycle %0d: segment %0d released from reset, %0d strobes", segment_release, segment, strobes);

    for (int offset = 0; !stopped && (strobes_sent < strobes || offset <= last_beat + tail); offset++) begin
      int beat_cycle;
      bit strobe_now;
      bit window_open;
      bit last_interval;
      beat_cycle = cycle + 1;

      // fill the fields that no valid bit marks
      beat = random_broadcast();
      beat[63:60] = '0;
      beat[BC_PDM_VALID] = 1'b0;
      beat[BC_SAMPLE_START] = 1'b0;
      beat[BC_TABLE_VALID] = 1'b0;

      // PDM strobe and sample start
      strobe_now = strobes_sent < strobes && offset == next_strobe;
      if (strobe_now) begin
        beat[BC_PDM_LSB +: 8] = strobe_words[strobe_index][7:0];
        beat[BC_PDM_VALID] = 1'b1;
        strobe_index++;
        strobes_sent++;
        last_beat = offset;
        if (strobes_sent < strobes)
          next_strobe = offset + strobe_words[strobe_index][15:8];
        if (strobes_sent % STROBES_PER_SAMPLE == 0) begin
          logic [7:0] control;
          control = sample_controls[sample_index];
          sample_index++;
          if (control[0]) begin
            check_window_closed("a sample start");
            if (scan_active)
              abandon($sformatf("sample start while scan %0d still runs", scan_number));
            if (stopped)
              break;
            if (read_cycles.size() != 0)
              fail($sformatf("%0d read answers missing at a sample start", read_cycles.size()));
            read_cycles.delete();
            beat[BC_SAMPLE_START] = 1'b1;
            beat[BC_APPLY_LSB +: 4] = control[4:1];
            beat[BC_GRID_HALF] = control[5];
            segment_starts++;
            scan_number++;
            scan_active = 1'b1;
            scan_start = beat_cycle;
            scan_words = 0;
            if (scan_number % 8 == 1)
              $display("cycle %0d: sample start %0d, lobe apply mask %b, grid half %0d", beat_cycle,
                       scan_number, control[4:1], control[5]);
          end
        end
      end

      // table access in the idle window
      last_interval = (strobes_sent % STROBES_PER_SAMPLE == STROBES_PER_SAMPLE - 1 && !strobe_now)
                      || (strobe_now && strobes_sent % STROBES_PER_SAMPLE == 0);
      window_open = beat_cycle >= window_open_cycle && !scan_active && !last_interval;
      if (window_open && access_index < access_total && beat_cycle >= next_access_cycle) begin
        access = accesses[access_index];
        if (access[87:80] == segment && access[79:64] == segment_starts) begin
          beat[BC_TABLE_VALID] = 1'b1;
          beat[BC_DATA_LSB-1:BC_TABLE_WRITE] = access[BC_DATA_LSB-1:BC_TABLE_WRITE];
          beat[BC_DATA_LSB +: 32] = access[BC_DATA_LSB +: 32];
          if (!access[BC_TABLE_WRITE]) begin
            read_cycles.push_back(beat_cycle);
            reads_sent++;
          end
          access_index++;
          next_access_cycle = beat_cycle + 1 + int'(next_random() % (access_gap_max + 1));
        end
      end

      step(1'b1, beat);
    end
    if (!stopped)
      check_window_closed("the segment end");
  endtask

  // run
  initial begin
    load_case();

    // Assert reset a quarter cycle after time zero, so that it has a falling
    // edge for the flops behind the lane clock gate.
    #(half_period / 2.0);
    rst_n = 1'b0;

    for (segment = 0; segment < segments && !stopped; segment++) begin
      expect_index = segment_word(segment, 3);
      apply_reset(segment_word(segment, 0));
      run_segment();
    end

    // final accounting
    if (!stopped) begin
      if (scan_active)
        fail($sformatf("scan %0d still runs at the end", scan_number));
      if (read_cycles.size() != 0)
        fail($sformatf("%0d read answers missing at the end", read_cycles.size()));
      if (access_index != access_total)
        fail($sformatf("%0d of %0d accesses sent", access_index, access_total));
      if (expect_index != expect_total)
        fail($sformatf("%0d of %0d expected words seen", expect_index, expect_total));

      $display("%0d cycles, %0d scans and %0d read answers checked, %0d accesses sent, %0d of them reads",
               cycle, scans_checked, reads_answered, access_index, reads_sent);
      if (scans_checked > 0)
        $display("partials: first word %0d cycles after the sample start beat, rounds %0d cycles apart, last word at %0d (limit %0d)",
                 latency, spacing, scan_span_max, SCAN_LIMIT);
      if (reads_answered > 0)
        $display("read answers: %0d to %0d cycles after the read beat", read_latency_min, read_latency_max);
      if (scans_checked > 0)
        $display("FIGURE cycles %0d", scan_span_max);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else if (stopped)
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
    else
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000 * 8ns);
    $display("BENCH FAIL %s cycle %0d: watchdog", test_name, cycle);
    $finish;
  end

endmodule
