// Lobe output checker

module lobe_checker
  import bench_pkg::*;
#(
  parameter int MAX_WORDS = 1 << 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  input  int          judged_from,
  input  logic        lobe_valid,
  input  logic        lobe_ready,
  input  logic [23:0] lobe_data,
  input  logic [2:0]  lobe_tag,
  input  int          figure_from,
  output logic        finished,
  output int          errors,
  output int          received,
  output int          sets,
  output longint      first_set_cycle,
  output longint      last_set_cycle
);

  logic [31:0] expected [MAX_WORDS];
  int          index;
  logic        in_reset;
  logic        held;
  logic [26:0] held_word;
  logic        trace;
  logic        reset_seen;

  // load the expected words
  initial begin
    for (int i = 0; i < MAX_WORDS; i++) begin
      expected[i] = 32'hffff_ffff;
    end
    $readmemh(case_file("lobe.hex"), expected);
    index = 0;
    in_reset = 1'b0;
    held = 1'b0;
    held_word = '0;
    trace = $test$plusargs("trace_lobes");
    reset_seen = 1'b0;
    errors = 0;
    received = 0;
    sets = 0;
    first_set_cycle = 0;
    last_set_cycle = 0;
    finished = 1'b0;
  end

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d lobe word %0d: %s", cycle, index, text);
    end
  endtask

  // Skip words that a reset may have cut off, then pass the segment marker.
  task automatic close_segment();
    while (expected[index][WORD_END] == 1'b0 && expected[index][WORD_OPTIONAL]) begin
      index++;
    end
    if (expected[index][WORD_END] == 1'b0 && expected[index][WORD_MARKER]) begin
      index++;
    end else begin
      report($sformatf("expected tag %0d data 0x%06h still missing at reset",
                       expected[index][26:24], expected[index][23:0]));
      while (expected[index][WORD_END] == 1'b0 && !expected[index][WORD_MARKER]) begin
        index++;
      end
      if (expected[index][WORD_END] == 1'b0) begin
        index++;
      end
    end
  endtask

  // Compare one delivered word with the next expected one.
  task automatic take(logic [2:0] tag, logic [23:0] data);
    received++;
    if (trace) begin
      $display("cycle %0d lobe word %0d: tag %0d data 0x%06h", cycle, index, tag, data);
    end
    if (expected[index][WORD_END] || expected[index][WORD_MARKER]) begin
      report($sformatf("unexpected word tag %0d data 0x%06h", tag, data));
      return;
    end
    if (tag !== expected[index][26:24] || data !== expected[index][23:0]) begin
      report($sformatf("expected tag %0d data 0x%06h, got tag %0d data 0x%06h",
                       expected[index][26:24], expected[index][23:0], tag, data));
    end
    if (tag == 3'd0) begin
      if (sets == figure_from) begin
        first_set_cycle = cycle;
      end
      last_set_cycle = cycle;
      sets++;
    end
    index++;
  endtask

  // Note a reset that may come and go with the clock stopped.
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && cycle > 0) begin
      close_segment();
      held = 1'b0;
    end
    reset_seen = 1'b0;
    if (!rst_n) begin
      if (cycle >= 0 && !in_reset) begin
        close_segment();
      end
      in_reset = (cycle >= 0);
      held = 1'b0;
      if (lobe_valid !== 1'b0 && cycle >= judged_from) begin
        report("lobe_valid high during reset");
      end
    end else begin
      in_reset = 1'b0;

      // check that a refused word holds
      if (held) begin
        if (lobe_valid !== 1'b1) begin
          report("lobe_valid dropped before the word was taken");
        end else if ({lobe_tag, lobe_data} !== held_word) begin
          report($sformatf("word changed while refused: tag %0d data 0x%06h, now tag %0d data 0x%06h",
                           held_word[26:24], held_word[23:0], lobe_tag, lobe_data));
        end
      end
      held = (lobe_valid === 1'b1) && (lobe_ready === 1'b0);
      held_word = {lobe_tag, lobe_data};

      if (lobe_valid === 1'b1 && lobe_ready === 1'b1) begin
        take(lobe_tag, lobe_data);
      end else if (lobe_valid !== 1'b0 && lobe_valid !== 1'b1) begin
        report("lobe_valid unknown");
      end
    end
    finished <= expected[index][WORD_END];
  end

endmodule
