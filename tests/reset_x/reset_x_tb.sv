// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;
  import rossano_pkg::*;

  localparam real PERIOD_NS = 7.2338;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int STROBE_CYCLES = 45;
  localparam int STROBES = 2 * STROBES_PER_SAMPLE + 2;
  localparam int DRAIN_CYCLES = PERIOD_MIN_CYCLES + 200;
  localparam int ACK_TIMEOUT = 4000;
  localparam int REPORT_LIMIT = 20;

  // control bits watched at each partition's ports
  localparam int PORT_BITS = 10;

  logic                  clk;
  logic                  rst_n;
  logic [31:0]           pdm_data;
  logic                  pdm_strobe;
  logic                  lobe_valid;
  logic                  lobe_ready;
  logic [23:0]           lobe_data;
  logic [2:0]            lobe_tag;
  logic                  reg_req;
  logic                  reg_ack;
  logic                  reg_write;
  logic [15:0]           reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;
  logic [SCAN_PORTS-1:0] scan_out;

  logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0] broadcast_in;
  logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0] broadcast_pass_out;
  logic [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]   partial_out;
  logic [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]   partial_pass_out;
  logic [PARTITIONS-1:0][PORT_BITS-1:0]       port_bits;
  logic [PARTITIONS * PORT_BITS-1:0]          port_word;

  int          cycle;
  logic        checking;
  logic        in_reset;
  int          released;
  int          unknowns;
  int          errors;
  longint      checks;
  int          lobe_words;
  int          answers;
  int          beams;
  logic [31:0] signature;

  rossano_bf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pdm_data(pdm_data),
    .pdm_strobe(pdm_strobe),
    .lobe_valid(lobe_valid),
    .lobe_ready(lobe_ready),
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

  // Watch the partition ports
  `define WATCH(p, part) \
    assign broadcast_in[p] = dut.part.broadcast_in; \
    assign broadcast_pass_out[p] = dut.part.broadcast_pass_out; \
    assign partial_out[p] = dut.part.partial_out; \
    assign partial_pass_out[p] = dut.part.partial_pass_out;
  `WATCH(0, u_part0)
  `WATCH(1, u_part1)
  `WATCH(2, u_part2)
  `WATCH(3, u_part3)

  // Gather each partition's control bits
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_port_bits
    assign port_bits[p] = {
      partial_out[p][TAG_VALID],
      partial_out[p][TAG_KIND],
      partial_pass_out[p][TAG_VALID],
      partial_pass_out[p][TAG_KIND],
      broadcast_in[p][BC_PDM_VALID],
      broadcast_in[p][BC_SAMPLE_START],
      broadcast_in[p][BC_TABLE_VALID],
      broadcast_pass_out[p][BC_PDM_VALID],
      broadcast_pass_out[p][BC_SAMPLE_START],
      broadcast_pass_out[p][BC_TABLE_VALID]
    };
  end

  assign port_word = port_bits;

  function automatic string port_bit_name(int index);
    case (index)
      9: return "partial_out valid";
      8: return "partial_out kind";
      7: return "partial_pass_out valid";
      6: return "partial_pass_out kind";
      5: return "broadcast_in PDM valid";
      4: return "broadcast_in sample start";
      3: return "broadcast_in table valid";
      2: return "broadcast_pass_out PDM valid";
      1: return "broadcast_pass_out sample start";
      default: return "broadcast_pass_out table valid";
    endcase
  endfunction

  task automatic unknown(string name);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s is unknown", cycle, name);
    end
  endtask

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Fold a word into the run's signature
  function automatic logic [31:0] fold(logic [31:0] state, logic [31:0] word);
    logic [31:0] next;
    next = state ^ word;
    for (int i = 0; i < 32; i++) begin
      next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    end
    return next;
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check the control outputs in the middle of each cycle once reset has acted
  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(lobe_valid)) begin
        unknown("lobe_valid");
      end
      if ($isunknown(reg_ack)) begin
        unknown("reg_ack");
      end
      if ($isunknown(reg_rdata)) begin
        unknown("reg_rdata");
      end
      if (lobe_valid === 1'b1 && $isunknown({lobe_tag, lobe_data})) begin
        unknown("lobe_tag or lobe_data of a valid word");
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int b = 0; b < PORT_BITS; b++) begin
          if ($isunknown(port_bits[p][b])) begin
            unknown($sformatf("partition %0d %s", p, port_bit_name(b)));
          end
        end
        if (partial_out[p][TAG_VALID] === 1'b1 && $isunknown(partial_out[p][TAG_LSB +: 8])) begin
          unknown($sformatf("partition %0d partial_out tag of a valid word", p));
        end
      end

      // reset holds the port controls low
      if (in_reset && (lobe_valid !== 1'b0 || reg_ack !== 1'b0)) begin
        fail("lobe_valid or reg_ack high during reset");
      end

      // count the traffic, and fold it into the signature from the release of reset on
      if (!in_reset) begin
        lobe_words += (lobe_valid === 1'b1 && lobe_ready === 1'b1);
        for (int p = 0; p < PARTITIONS; p++) begin
          answers += (partial_out[p][TAG_VALID] === 1'b1 && partial_out[p][TAG_KIND] === KIND_READ);
          beams += (partial_out[p][TAG_VALID] === 1'b1 && partial_out[p][TAG_KIND] === KIND_BEAM);
        end
        signature = fold(signature, 32'(cycle - released));
        signature = fold(signature, port_word[31:0]);
        signature = fold(signature, {22'd0, lobe_valid, reg_ack, port_word[39:32]});
        signature = fold(signature, reg_rdata);
        signature = fold(signature, lobe_valid === 1'b1 ? {5'd0, lobe_tag, lobe_data} : 32'd0);
      end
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
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for 0x%04h", address));
    end
    $display("cycle %0d: %s 0x%04h: 0x%08h", cycle, write ? "write" : "read", address,
             write ? data : read_data);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] state;
    cycle = 0;
    checking = 1'b0;
    in_reset = 1'b0;
    released = 0;
    unknowns = 0;
    errors = 0;
    checks = 0;
    lobe_words = 0;
    answers = 0;
    beams = 0;
    signature = '1;
    rst_n = 1'bx;
    pdm_data = '0;
    pdm_strobe = 1'b0;
    lobe_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    $display("reset from an unknown state: %0d lanes, reset held %0d cycles", LANES, RESET_CYCLES);
    $display("checked in every cycle from the assertion of reset: lobe_valid, reg_ack, reg_rdata,");
    $display("  lobe_tag and lobe_data while lobe_valid, and at each partition's ports:");
    for (int b = PORT_BITS - 1; b >= 0; b--) begin
      $display("  %s", port_bit_name(b));
    end
    $display("  partial_out tag while valid");

    // Leave the reset pin unknown, then assert it for the shortest time.
    // The design's own assertions judge unknown state before the first reset, so they start with it.
    $assertoff(0, dut);
    repeat (UNKNOWN_CYCLES) @(posedge clk);
    rst_n <= 1'b0;
    in_reset = 1'b1;
    @(negedge clk);
    $asserton(0, dut);
    checking = 1'b1;
    $display("cycle %0d: reset asserted", cycle);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
    released = cycle;
    $display("cycle %0d: reset released", cycle);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("cycle %0d: %0d idle cycles done, %0d unknown", cycle, IDLE_CYCLES, unknowns);

    // a few register accesses, one of them a table read that returns over the partial bus
    access(1'b0, 16'h0000, 32'd0, data);
    access(1'b0, 16'h0002, 32'd0, data);
    if (data[0] !== 1'b1) begin
      fail("STATUS does not report ready after the SRAM clears");
    end
    access(1'b1, 16'h0001, 32'd1, data);
    access(1'b0, 16'h4000 | 16'(1 << 12) | 16'(1 << 10) | 16'd6, 32'd0, data);
    access(1'b1, 16'h0008, 32'h0000_0005, data);

    // strobes with pseudo-random PDM bits, through two sample starts and their scans
    state = 32'hACE1_2468;
    for (int s = 0; s < STROBES; s++) begin
      repeat (STROBE_CYCLES - 1) @(posedge clk);
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pdm_strobe <= 1'b1;
      pdm_data <= state;
      @(posedge clk);
      pdm_strobe <= 1'b0;
      if ((s + 1) % 32 == 0) begin
        $display("cycle %0d: %0d strobes, %0d unknown", cycle, s + 1, unknowns);
      end
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    access(1'b0, 16'h000B, 32'd0, data);
    $display("cycle %0d: sample count %0d", cycle, data);

    @(negedge clk);
    $display("checked %0d cycles: %0d beam words and %0d read answers at the partition ports, %0d lobe words",
             checks, beams, answers, lobe_words);
    if (beams == 0 || answers == 0 || lobe_words == 0) begin
      fail("the traffic did not reach every checked output");
    end
    $display("SIGNATURE %08h", signature);
    if ($isunknown(signature)) begin
      fail("the signature holds unknown bits");
    end
    if (unknowns == 0 && errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown, %0d other errors", unknowns, errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
