// Bus latency bench

`timescale 1ns/1ps

// Probes inside the top's own logic. A netlist run reads them from the flops'
// Q pins, which tests/bus_latency/netlist_probes.py lists in netlist_probes.svh.
`ifdef NETLIST_PROBES
  `define PROBE_LAUNCH(p) netlist_launch[(p) * BROADCAST_WIDTH +: BROADCAST_WIDTH]
  `define PROBE_SUM_INPUT(p) netlist_sum[p]
  `define PROBE_ANSWER_VALID netlist_answer_valid[0]
  `define PROBE_ANSWER_DATA netlist_answer_data
`endif
`ifndef PROBE_LAUNCH
  `define PROBE_LAUNCH(p) dut.broadcast[p]
`endif
`ifndef PROBE_SUM_INPUT
  `define PROBE_SUM_INPUT(p) dut.partial_strip[p]
`endif
`ifndef PROBE_ANSWER_VALID
  `define PROBE_ANSWER_VALID dut.read_valid
`endif
`ifndef PROBE_ANSWER_DATA
  `define PROBE_ANSWER_DATA dut.read_data
`endif

module bus_latency_tb;
  import rossano_pkg::*;

  localparam real PERIOD_NS = 7.2338;
  localparam int STROBE_CYCLES = 45;
  localparam int RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 8000;
  localparam int LIMIT_CYCLES = 4;
  localparam int MARKER_WORD = 5;

  // measured paths
  localparam int BROADCAST_READ = 0;
  localparam int BROADCAST_START = 1;
  localparam int PARTIAL_ANSWER = 2;
  localparam int PARTIAL_BEAM = 3;
  localparam int PATHS = 4;

  logic                  clk;
  logic                  rst_n;
  logic [31:0]           pdm_data;
  logic                  pdm_strobe;
  logic                  lobe_valid;
  logic [23:0]           lobe_data;
  logic [2:0]            lobe_tag;
  logic                  reg_req;
  logic                  reg_ack;
  logic                  reg_write;
  logic [15:0]           reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;
  logic [SCAN_PORTS-1:0] scan_out;

  int cycle;
  int errors;
  int expected_broadcast;
  int expected_partial;

  // first cycle in which each path's word leaves and arrives, -1 until seen
  int leave [PATHS][PARTITIONS];
  int arrive [PATHS][PARTITIONS];

  // first beam word of any round to leave each partition
  int first_beam [PARTITIONS];

  // positions whose round index is probed at the sum input
  logic [PARTITIONS-1:0] round_probed;

  // port nets of the four partitions
  logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0] launch;
  logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0] broadcast_port;
  logic [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]   partial_port;
  logic [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]   sum_input;
  logic                                       answer_valid;
  logic [63:0]                                answer_data;

  rossano_bf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pdm_data(pdm_data),
    .pdm_strobe(pdm_strobe),
    .lobe_valid(lobe_valid),
    .lobe_ready(1'b1),
    .lobe_data(lobe_data),
    .lobe_tag(lobe_tag),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Probed bits of a netlist, or every bit of the RTL
  wire [PARTITIONS-1:0][BROADCAST_WIDTH-1:0] launch_probed;
  wire [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]   sum_probed;
  wire [64:0]                                answer_probed;
`ifdef NETLIST_PROBES
  wire [PARTITIONS*BROADCAST_WIDTH-1:0] netlist_launch;
  wire [PARTITIONS*BROADCAST_WIDTH-1:0] netlist_launch_probed;
  wire [PARTIAL_WIDTH-1:0]              netlist_sum0, netlist_sum1, netlist_sum2, netlist_sum3;
  wire [PARTIAL_WIDTH-1:0]              netlist_sum0_probed, netlist_sum1_probed;
  wire [PARTIAL_WIDTH-1:0]              netlist_sum2_probed, netlist_sum3_probed;
  wire [PARTITIONS-1:0][PARTIAL_WIDTH-1:0] netlist_sum;
  wire [0:0]                            netlist_answer_valid, netlist_answer_valid_probed;
  wire [63:0]                           netlist_answer_data, netlist_answer_data_probed;
  `include "netlist_probes.svh"
  assign netlist_sum = {netlist_sum3, netlist_sum2, netlist_sum1, netlist_sum0};
  assign launch_probed = netlist_launch_probed;
  assign sum_probed = {netlist_sum3_probed, netlist_sum2_probed, netlist_sum1_probed, netlist_sum0_probed};
  assign answer_probed = {netlist_answer_valid_probed, netlist_answer_data_probed};
`else
  assign launch_probed = '1;
  assign sum_probed = '1;
  assign answer_probed = '1;
`endif

  // Watch the launch register, the partition ports and the combiner
  `define WATCH(p, part) \
    assign launch[p] = `PROBE_LAUNCH(p); \
    assign broadcast_port[p] = dut.part.broadcast_in; \
    assign partial_port[p] = dut.part.partial_out; \
    assign sum_input[p] = `PROBE_SUM_INPUT(p);
  `WATCH(0, u_part0)
  `WATCH(1, u_part1)
  `WATCH(2, u_part2)
  `WATCH(3, u_part3)
  assign answer_valid = `PROBE_ANSWER_VALID;
  assign answer_data = `PROBE_ANSWER_DATA;

  function automatic logic [31:0] marker(int p);
    return 32'h5A00_0000 | (32'(p + 1) << 12) | 32'h0C3;
  endfunction

  function automatic logic [15:0] marker_address(int p);
    return 16'h4000 | 16'(p << 12) | 16'(MARKER_WORD << 1);
  endfunction

  function automatic string position_name(int p);
    case (p)
      0: return "0 (NW)";
      1: return "1 (NE)";
      2: return "2 (SE)";
      default: return "3 (SW)";
    endcase
  endfunction

  function automatic string path_name(int path);
    case (path)
      BROADCAST_READ: return "table read beat";
      BROADCAST_START: return "sample start";
      PARTIAL_ANSWER: return "table read answer";
      default: return "beam, round 0";
    endcase
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Every watched bit must be probed, but for the round index of a sum input,
  // which synthesis may drop where the combiner reads only partition 0's tag
  task automatic check_probes();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int b = 0; b < BROADCAST_WIDTH; b++) begin
        if (launch_probed[p][b] !== 1'b1) begin
          fail($sformatf("launch bit %0d of partition %0d is not probed", b, p));
        end
      end
      for (int b = 0; b < PARTIAL_WIDTH; b++) begin
        if (sum_probed[p][b] !== 1'b1 && (b < TAG_ROUND_LSB || b >= TAG_ROUND_LSB + ROUND_BITS)) begin
          fail($sformatf("sum input bit %0d of partition %0d is not probed", b, p));
        end
      end
      round_probed[p] = (sum_probed[p][TAG_ROUND_LSB +: ROUND_BITS] === '1);
      if (!round_probed[p]) begin
        $display("partition %0d: round index absent at the sum input, its first beam word counts as round 0", p);
      end
    end
    for (int b = 0; b < 65; b++) begin
      if (answer_probed[b] !== 1'b1) begin
        fail($sformatf("answer bit %0d is not probed", b));
      end
    end
  endtask

  // clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive a strobe every 45 cycles with pseudo-random PDM bits
  initial begin
    logic [31:0] state;
    state = 32'h1234_5678;
    pdm_strobe = 1'b0;
    pdm_data = '0;
    forever begin
      repeat (STROBE_CYCLES - 1) @(posedge clk);
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pdm_strobe <= 1'b1;
      pdm_data <= state;
      @(posedge clk);
      pdm_strobe <= 1'b0;
    end
  end

  // Present one register access and wait for its acknowledge
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < TIMEOUT_CYCLES);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for 0x%04h", address));
    end
  endtask

  // Record the first cycle of each word. Sampled at the falling edge, so a
  // register shows the value that it took at the rising edge of this cycle.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (leave[BROADCAST_READ][p] < 0 && launch[p][BC_TABLE_VALID] === 1'b1
            && launch[p][BC_TABLE_WRITE] === 1'b0 && launch[p][BC_ADDRESS_LSB +: 8] === 8'(MARKER_WORD)) begin
          leave[BROADCAST_READ][p] = cycle;
        end
        if (arrive[BROADCAST_READ][p] < 0 && broadcast_port[p][BC_TABLE_VALID] === 1'b1
            && broadcast_port[p][BC_TABLE_WRITE] === 1'b0
            && broadcast_port[p][BC_ADDRESS_LSB +: 8] === 8'(MARKER_WORD)) begin
          arrive[BROADCAST_READ][p] = cycle + 1;
        end
        if (leave[BROADCAST_START][p] < 0 && launch[p][BC_SAMPLE_START] === 1'b1) begin
          leave[BROADCAST_START][p] = cycle;
        end
        if (arrive[BROADCAST_START][p] < 0 && broadcast_port[p][BC_SAMPLE_START] === 1'b1) begin
          arrive[BROADCAST_START][p] = cycle + 1;
        end
        if (leave[PARTIAL_ANSWER][p] < 0 && partial_port[p][TAG_VALID] === 1'b1
            && partial_port[p][TAG_KIND] === KIND_READ && partial_port[p][31:0] === marker(p)) begin
          leave[PARTIAL_ANSWER][p] = cycle;
        end
        if (arrive[PARTIAL_ANSWER][p] < 0 && answer_valid === 1'b1 && answer_data[31:0] === marker(p)) begin
          arrive[PARTIAL_ANSWER][p] = cycle;
        end
        if (leave[PARTIAL_BEAM][p] < 0 && partial_port[p][TAG_VALID] === 1'b1
            && partial_port[p][TAG_KIND] === KIND_BEAM && partial_port[p][TAG_ROUND_LSB +: ROUND_BITS] === '0) begin
          leave[PARTIAL_BEAM][p] = cycle;
        end
        if (first_beam[p] < 0 && partial_port[p][TAG_VALID] === 1'b1 && partial_port[p][TAG_KIND] === KIND_BEAM) begin
          first_beam[p] = cycle;
        end
        if (arrive[PARTIAL_BEAM][p] < 0 && sum_input[p][TAG_VALID] === 1'b1 && sum_input[p][TAG_KIND] === KIND_BEAM
            && (!round_probed[p] || sum_input[p][TAG_ROUND_LSB +: ROUND_BITS] === '0)) begin
          arrive[PARTIAL_BEAM][p] = cycle + 1;
        end
      end
    end
  end

  function automatic logic all_seen();
    for (int path = 0; path < PATHS; path++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (leave[path][p] < 0 || arrive[path][p] < 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Judge each path against the limit, the other positions and the expected figure
  task automatic judge();
    int latency;
    int first;
    int expected;
    $display("%-10s %-8s %-18s %7s %7s %7s", "bus", "position", "word", "leaves", "arrives", "cycles");
    for (int path = 0; path < PATHS; path++) begin
      first = -1;
      expected = (path < PARTIAL_ANSWER) ? expected_broadcast : expected_partial;
      for (int p = 0; p < PARTITIONS; p++) begin
        latency = arrive[path][p] - leave[path][p];
        if (leave[path][p] < 0 || arrive[path][p] < 0) begin
          $display("%-10s %-8s %-18s %7s %7s %7s", (path < PARTIAL_ANSWER) ? "broadcast" : "partial",
                   position_name(p), path_name(path), "-", "-", "-");
          fail($sformatf("%s of partition %0d never seen", path_name(path), p));
          continue;
        end
        $display("%-10s %-8s %-18s %7d %7d %7d", (path < PARTIAL_ANSWER) ? "broadcast" : "partial",
                 position_name(p), path_name(path), leave[path][p], arrive[path][p], latency);
        if (latency < 1 || latency > LIMIT_CYCLES) begin
          fail($sformatf("%s of partition %0d takes %0d cycles, limit %0d", path_name(path), p, latency,
                         LIMIT_CYCLES));
        end
        if (expected > 0 && latency != expected) begin
          fail($sformatf("%s of partition %0d takes %0d cycles, expected %0d", path_name(path), p, latency,
                         expected));
        end
        if (first < 0) begin
          first = latency;
        end else if (latency != first) begin
          fail($sformatf("%s of partition %0d takes %0d cycles, partition 0 takes %0d", path_name(path), p,
                         latency, first));
        end
      end
    end

    // The stations keep order, so the first beam word to arrive is the first to leave, which must be round 0
    for (int p = 0; p < PARTITIONS; p++) begin
      if (first_beam[p] != leave[PARTIAL_BEAM][p]) begin
        fail($sformatf("first beam word leaves partition %0d in cycle %0d, round 0 in %0d", p, first_beam[p],
                       leave[PARTIAL_BEAM][p]));
      end
    end

    // Check that the common beats arrive and leave together
    for (int p = 1; p < PARTITIONS; p++) begin
      if (arrive[BROADCAST_START][p] != arrive[BROADCAST_START][0]) begin
        fail($sformatf("sample start captured in cycle %0d at partition %0d, %0d at partition 0",
                       arrive[BROADCAST_START][p], p, arrive[BROADCAST_START][0]));
      end
      if (leave[PARTIAL_BEAM][p] != leave[PARTIAL_BEAM][0]) begin
        fail($sformatf("round 0 leaves partition %0d in cycle %0d, partition 0 in %0d",
                       p, leave[PARTIAL_BEAM][p], leave[PARTIAL_BEAM][0]));
      end
      if (arrive[PARTIAL_BEAM][p] != arrive[PARTIAL_BEAM][0]) begin
        fail($sformatf("round 0 of partition %0d summed in cycle %0d, partition 0 in %0d",
                       p, arrive[PARTIAL_BEAM][p], arrive[PARTIAL_BEAM][0]));
      end
    end
  endtask

  // Reset, load a marker into each partition's table, read it back, then wait for a scan
  initial begin
    logic [31:0] data;
    cycle = 0;
    errors = 0;
    expected_broadcast = 0;
    expected_partial = 0;
    void'($value$plusargs("expected_broadcast=%d", expected_broadcast));
    void'($value$plusargs("expected_partial=%d", expected_partial));
    for (int path = 0; path < PATHS; path++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        leave[path][p] = -1;
        arrive[path][p] = -1;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      first_beam[p] = -1;
    end
    round_probed = '1;
    rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    $display("bus latency: %0d lanes, %0d-bit partials, expected broadcast %0d, partial %0d (0: not checked)",
             LANES, PARTIAL_WIDTH, expected_broadcast, expected_partial);
    #1 check_probes();
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    $display("cycle %0d: reset released", cycle);

    // mark each partition's table and read the marker back
    for (int p = 0; p < PARTITIONS; p++) begin
      access(1'b1, marker_address(p), marker(p), data);
      access(1'b0, marker_address(p), 32'd0, data);
      $display("cycle %0d: partition %0d marker 0x%08h read back as 0x%08h", cycle, p, marker(p), data);
      if (data !== marker(p)) begin
        fail($sformatf("partition %0d marker read back as 0x%08h", p, data));
      end
    end

    // wait for the first sample start and the first round of partials
    fork
      wait (all_seen());
      repeat (TIMEOUT_CYCLES) @(posedge clk);
    join_any
    disable fork;
    repeat (2) @(posedge clk);
    $display("cycle %0d: all words seen: %0d", cycle, all_seen());

    judge();
    if (errors == 0) begin
      $display("BUS LATENCY PASS");
    end else begin
      $display("BUS LATENCY FAIL: %0d errors", errors);
      $error("bus latency failed");
    end
    $finish;
  end

endmodule
