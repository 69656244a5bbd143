// Clock gate and SRAM select counts

package activity_pkg;
  import rossano_pkg::*;

  // what a monitor counts
  typedef enum int {
    LANE_GATE,
    CANCELLER_GATE,
    SAMPLE_BANK_A,
    SAMPLE_BANK_B,
    COEFFICIENT_TABLE,
    DIRECTION_GRID,
    POWER_MAP,
    CANCELLER_COEFFICIENTS,
    CANCELLER_HISTORIES,
    UNKNOWN
  } kind_t;

  localparam int KINDS = 9;

  // Figures of one sample period at the built lane count, as the design
  // plan gives them. The canceller figures are per lobe: what a frozen lobe
  // takes, and what adaptation adds.
  localparam int SLOTS = ROUNDS * MICS;
  localparam int BANK_A_LANES = (LANES < 2) ? LANES : 2;
  localparam int LANE_CLOCK_CYCLES = SCAN_CYCLES + SLOT_CYCLES + LANES + 10;
  localparam int BANK_A_SELECTS = 3 * SLOTS * BANK_A_LANES + MICS;
  localparam int BANK_B_SELECTS = 3 * SLOTS * (LANES - BANK_A_LANES) + MICS;
  localparam int COEFFICIENT_SELECTS = 2 * SLOTS * LANES;
  localparam int GRID_SELECTS = 2 * GRID_BEAMS;
  localparam int POWER_MAP_SELECTS = 2 * GRID_BEAMS;
  localparam int CANCELLER_WORDS = 48;
  localparam int CANCELLER_FROZEN [3] = '{114, CANCELLER_WORDS, CANCELLER_WORDS + 3};
  localparam int CANCELLER_ADAPTING [3] = '{113, 2 * CANCELLER_WORDS, CANCELLER_WORDS};

  // monitors of each kind in the top
  localparam int INSTANCES [KINDS] = '{PARTITIONS * LANES, 1, PARTITIONS, PARTITIONS, PARTITIONS,
                                       PARTITIONS, 1, 1, 1};

  // Sample periods run from one sample strobe at the PDM port to the next.
  // The tracker numbers them, and marks those that are checked.
  int window = 0;
  bit window_whole [int];
  int window_power_reads [int];
  int window_adapting [int];
  int checks [KINDS];
  int whole = 0;

  // Compare one period's count of one instance with the plan.
  function automatic void check(string path, kind_t kind, int period, int count);
    int expected;
    int canceller;
    int adapting;
    if (!window_whole.exists(period)) begin
      return;
    end
    case (kind)
      LANE_GATE:         expected = LANE_CLOCK_CYCLES;
      SAMPLE_BANK_A:     expected = BANK_A_SELECTS;
      SAMPLE_BANK_B:     expected = BANK_B_SELECTS;
      COEFFICIENT_TABLE: expected = COEFFICIENT_SELECTS;
      DIRECTION_GRID:    expected = GRID_SELECTS;
      POWER_MAP:         expected = POWER_MAP_SELECTS + window_power_reads[period];
      default: begin

        // Find the adapting lobes from the first canceller count, and hold
        // the other two to the same number.
        canceller = (kind == CANCELLER_GATE) ? 0 : (kind == CANCELLER_COEFFICIENTS) ? 1 : 2;
        adapting = (count - LOBES * CANCELLER_FROZEN[canceller]) / CANCELLER_ADAPTING[canceller];
        if (adapting < 0 || adapting > LOBES) begin
          adapting = 0;
        end
        if (window_adapting.exists(period)) begin
          adapting = window_adapting[period];
        end else begin
          window_adapting[period] = adapting;
        end
        expected = LOBES * CANCELLER_FROZEN[canceller] + adapting * CANCELLER_ADAPTING[canceller];
      end
    endcase
    if (count != expected) begin
      $error("sample period %0d: %s counts %0d, expected %0d (%s)", period, kind.name(), count, expected, path);
    end
    checks[kind]++;
  endfunction

  // Tell apart the macros of one size, and the two kinds of clock gate, by
  // their instance path, which a flattened netlist keeps in its names.
  function automatic kind_t kind_of(string path, kind_t hint);
    if (hint != UNKNOWN) begin
      return hint;
    end
    for (int i = 0; i + 8 <= path.len(); i++) begin
      case (path.substr(i, i + 7))
        "u_bank_a": return SAMPLE_BANK_A;
        "u_bank_b": return SAMPLE_BANK_B;
        "u_grid.u": return DIRECTION_GRID;
        "u_power_": return POWER_MAP;
        "u_histor": return CANCELLER_HISTORIES;
        "g_lane[0", "g_lane[1", "g_lane[2", "g_lane[3", "g_lane[4": return LANE_GATE;
        "u_datapa": return CANCELLER_GATE;
        default: ;
      endcase
    end
    return UNKNOWN;
  endfunction

  // Report the counts checked at the end of a run, and fail it if any kind
  // went unchecked in a whole sample period. Returns 1 on a failure.
  function automatic int report();
    int    missing;
    kind_t kind;
    missing = 0;
    for (int i = 0; i < KINDS; i++) begin
      kind = kind_t'(i);
      $display("activity: %s checked %0d times", kind.name(), checks[i]);
      if (checks[i] != INSTANCES[i] * whole) begin
        missing++;
      end
    end
    if (whole < 2 || missing != 0) begin
      $display("ACTIVITY FAIL: %0d whole sample periods, %0d kinds not checked in every one", whole, missing);
      return 1;
    end
    $display("ACTIVITY PASS: %0d whole sample periods", whole);
    return 0;
  endfunction

endpackage

// count gated clock edges
module gate_activity (
  input logic CLK,
  input logic GCLK
);
  import activity_pkg::*;

  kind_t kind;
  int    count;
  int    seen;

  initial begin
    kind = kind_of($sformatf("%m"), UNKNOWN);
    count = 0;
    seen = 0;
    if (kind == UNKNOWN) begin
      $error("no figure for the clock gate %m");
    end
  end

  always @(posedge GCLK) begin
    count++;
  end

  always @(negedge CLK) begin
    if (window != seen) begin
      check($sformatf("%m"), kind, seen, count);
      count = 0;
      seen = window;
    end
  end
endmodule

// count SRAM selects
module sram_activity #(
  parameter activity_pkg::kind_t HINT = activity_pkg::UNKNOWN
) (
  input logic A_CLK,
  input logic A_MEN
);
  import activity_pkg::*;

  kind_t kind;
  int    count;
  int    seen;

  initial begin
    kind = kind_of($sformatf("%m"), HINT);
    count = 0;
    seen = 0;
    if (kind == UNKNOWN) begin
      $error("no figure for the SRAM %m");
    end
  end

  always @(posedge A_CLK) begin
    if (A_MEN) begin
      count++;
    end
  end

  always @(negedge A_CLK) begin
    if (window != seen) begin
      check($sformatf("%m"), kind, seen, count);
      count = 0;
      seen = window;
    end
  end
endmodule

// Number the sample periods at the PDM port and mark the whole ones: a
// period is checked when no reset falls in it, it is at least the shortest
// sample period long, and no table access is acknowledged in it or in the
// period before, since a queued access reaches the SRAMs later.
module activity_tracker (
  input logic        clk,
  input logic        rst_n,
  input int          cycle,
  input logic        pdm_strobe,
  input logic        reg_req,
  input logic        reg_ack,
  input logic        reg_write,
  input logic [15:0] reg_addr
);
  import activity_pkg::*;

  localparam logic [15:0] POWER_FIRST = 16'h0100;
  localparam logic [15:0] POWER_LAST = 16'h017F;
  localparam logic [15:0] TABLE_FIRST = 16'h4000;
  localparam logic [15:0] TABLE_LAST = 16'h7FFF;

  int strobes;
  int start;
  bit reset_inside;
  bit table_inside;
  bit table_before;
  int power_reads;

  initial begin
    strobes = 0;
    start = 0;
    reset_inside = 1'b1;
    table_inside = 1'b0;
    table_before = 1'b0;
    power_reads = 0;
    if ($test$plusargs("strobe_after_reset")) begin
      $error("the activity counts take every strobe at the port as counted, run them without +strobe_after_reset");
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      strobes = 0;
      reset_inside = 1'b1;
    end else begin

      // note the register accesses that touch an SRAM
      if (reg_req && reg_ack && reg_addr >= TABLE_FIRST && reg_addr <= TABLE_LAST) begin
        table_inside = 1'b1;
      end
      if (reg_req && reg_ack && !reg_write && reg_addr >= POWER_FIRST && reg_addr <= POWER_LAST) begin
        power_reads++;
      end

      // close the period at each sample strobe
      if (pdm_strobe) begin
        strobes++;
        if (strobes % rossano_pkg::STROBES_PER_SAMPLE == 0) begin
          if (window > 0 && !reset_inside && !table_inside && !table_before
              && cycle - start >= rossano_pkg::PERIOD_MIN_CYCLES) begin
            window_whole[window] = 1'b1;
            window_power_reads[window] = power_reads;
            whole++;
          end
          table_before = table_inside;
          table_inside = 1'b0;
          reset_inside = 1'b0;
          power_reads = 0;
          start = cycle;
          window++;
        end
      end
    end
  end
endmodule

bind sg13g2_slgcp_1 gate_activity u_activity (.CLK(CLK), .GCLK(GCLK));
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_activity u_activity (.A_CLK(A_CLK), .A_MEN(A_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_activity #(.HINT(activity_pkg::COEFFICIENT_TABLE)) u_activity (.A_CLK(A_CLK), .A_MEN(A_MEN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_activity #(.HINT(activity_pkg::CANCELLER_COEFFICIENTS)) u_activity (.A_CLK(A_CLK), .A_MEN(A_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_activity u_activity (.A_CLK(A_CLK), .A_MEN(A_MEN));
bind rossano_bf_tb activity_tracker u_activity (.clk(clk), .rst_n(rst_n), .cycle(cycle), .pdm_strobe(pdm_strobe), .reg_req(reg_req),
                                                .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr));
