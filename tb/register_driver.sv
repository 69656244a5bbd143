// Register port driver and read checker

module register_driver
  import bench_pkg::*;
#(
  parameter int MAX_OPS = 16384,
  parameter int ACK_TIMEOUT = 6000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  input  int          judged_from,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        finished,
  output int          errors,
  output int          completed
);

  logic [63:0] ops [MAX_OPS];
  int          index;
  int          segment;
  logic        active;
  int          presented;
  logic [31:0] mask;
  logic        in_reset;
  logic        timed_out;
  logic        trace;
  logic        reset_seen;
  logic [31:0] drop_preset;

  // load the operation list
  initial begin
    for (int i = 0; i < MAX_OPS; i++) begin
      ops[i] = {OP_END, 60'd0};
    end
    $readmemh(case_file("regs.hex"), ops);
    index = 0;
    segment = 0;
    active = 1'b0;
    presented = 0;
    mask = '1;
    in_reset = 1'b0;
    timed_out = 1'b0;
    trace = $test$plusargs("trace_registers");
    if (!$value$plusargs("drop_preset=%h", drop_preset)) begin
      drop_preset = '0;
    end
    reset_seen = 1'b0;
    errors = 0;
    completed = 0;
    finished = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic logic [3:0] code(int i);
    return ops[i][63:60];
  endfunction

  function automatic int segment_of(int i);
    return int'(ops[i][59:56]);
  endfunction

  function automatic logic flag(int i, int bit_index);
    return ops[i][52 + bit_index];
  endfunction

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d register op %0d: %s", cycle, index, text);
    end
  endtask

  // Step through bookkeeping ops, then present the next access if it is due.
  // Runs at the edge before the cycle in which the access is first seen.
  task automatic advance();
    logic ready_for_access;
    ready_for_access = 1'b0;
    while (!ready_for_access && code(index) != OP_END && segment_of(index) == segment) begin
      case (code(index))
        OP_MASK: begin
          mask = ops[index][31:0];
          index++;
        end
        OP_WAIT: begin
          if (int'(ops[index][31:0]) <= cycle + 1) begin
            index++;
          end else begin
            ready_for_access = 1'b1;
          end
        end
        OP_DEADLINE: begin
          if (cycle > int'(ops[index][31:0])) begin
            report($sformatf("register traffic behind schedule, deadline cycle %0d",
                             ops[index][31:0]));
          end
          index++;
        end
        default: begin
          ready_for_access = 1'b1;
        end
      endcase
    end

    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    if (code(index) == OP_WRITE || code(index) == OP_READ) begin
      if (segment_of(index) == segment) begin
        active = 1'b1;
        presented = cycle + 1;
        timed_out = 1'b0;
        reg_req <= 1'b1;
        reg_write <= (code(index) == OP_WRITE);
        reg_addr <= ops[index][47:32];
        reg_wdata <= (code(index) == OP_WRITE) ? ops[index][31:0] : 32'd0;
      end
    end
  endtask

  // Drop what a reset cut short and move to the next segment.
  task automatic enter_reset();
    if (active && !flag(index, FLAG_CUT)) begin
      report($sformatf("access to 0x%04h cut by reset", ops[index][47:32]));
    end else if (active) begin
      $display("cycle %0d: access to 0x%04h cut by reset", cycle, ops[index][47:32]);
    end
    active = 1'b0;
    segment++;
    while (code(index) != OP_END && segment_of(index) < segment) begin
      if ((code(index) == OP_WRITE || code(index) == OP_READ) && !flag(index, FLAG_CUT)) begin
        report($sformatf("access to 0x%04h not reached before reset", ops[index][47:32]));
      end
      index++;
    end
    mask = '1;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
  endtask

  // Add a drop counter preset to the case's count, saturating each half.
  function automatic logic [31:0] with_preset(logic [31:0] counts);
    logic [16:0] sets;
    logic [16:0] pairs;
    sets = {1'b0, counts[15:0]} + {1'b0, drop_preset[15:0]};
    pairs = {1'b0, counts[31:16]} + {1'b0, drop_preset[31:16]};
    return {pairs[16] ? 16'hFFFF : pairs[15:0], sets[16] ? 16'hFFFF : sets[15:0]};
  endfunction

  // Check a finished access.
  task automatic complete();
    int          latency;
    logic [31:0] expected;
    latency = cycle - presented;
    if (trace) begin
      $display("cycle %0d register op %0d: %s 0x%04h data 0x%08h after %0d cycles", cycle, index,
               code(index) == OP_WRITE ? "write" : "read", ops[index][47:32],
               code(index) == OP_WRITE ? ops[index][31:0] : reg_rdata, latency);
    end
    if (latency < 1) begin
      report("acknowledge in the cycle the request was first presented");
    end
    if (flag(index, FLAG_PLAIN) && latency != 1) begin
      report($sformatf("plain register 0x%04h answered after %0d cycles, expected 1",
                       ops[index][47:32], latency));
    end
    expected = ops[index][31:0];
    if (ops[index][47:32] == DROP_COUNT_ADDRESS && presented > DROP_PRESET_CYCLE) begin
      expected = with_preset(expected);
    end
    if (code(index) == OP_READ && ((reg_rdata ^ expected) & mask) != 0) begin
      report($sformatf("read 0x%04h: expected 0x%08h got 0x%08h (mask 0x%08h)",
                       ops[index][47:32], expected, reg_rdata, mask));
    end
    mask = '1;
    active = 1'b0;
    completed++;
    index++;
  endtask

  // Note a reset that may come and go with the clock stopped.
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && cycle > 0) begin
      $display("cycle %0d: register driver saw a reset with the clock stopped", cycle);
      enter_reset();
    end
    reset_seen = 1'b0;
    if (!rst_n) begin
      if (cycle >= 0 && !in_reset) begin
        enter_reset();
      end
      in_reset = (cycle >= 0);
      if (reg_ack !== 1'b0 && cycle >= judged_from) begin
        report("reg_ack high during reset");
      end
      if (!active) begin
        advance();
      end
    end else begin
      in_reset = 1'b0;

      // check the acknowledge and read data
      if (reg_ack === 1'b1) begin
        if (active) begin
          complete();
        end else begin
          report("reg_ack without a request");
        end
      end else if (reg_ack !== 1'b0) begin
        report("reg_ack unknown");
      end
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0) begin
        report($sformatf("reg_rdata 0x%08h without reg_ack", reg_rdata));
      end

      if (active && !timed_out && cycle - presented > ACK_TIMEOUT) begin
        report($sformatf("no acknowledge for 0x%04h after %0d cycles",
                         ops[index][47:32], ACK_TIMEOUT));
        timed_out = 1'b1;
      end

      if (!active) begin
        advance();
      end
    end
    finished <= (code(index) == OP_END) && !active;
  end

endmodule
