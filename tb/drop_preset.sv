// Drop counter preset

// With +drop_preset=PAIRS_SETS (hex, 16 bits each), deposit those values
// into the two drop counters of the lobe output at cycle DROP_PRESET_CYCLE, so
// that a short run reaches their ceiling. The register driver adds the same
// preset to the DROP_COUNT values that it expects. The deposit names the
// counters in the RTL, so this module builds only with the RTL.
module drop_preset
  import bench_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input int   cycle
);

  logic [31:0] preset;
  logic        active;
  logic        done;

  initial begin
    active = $value$plusargs("drop_preset=%h", preset);
    done = 1'b0;
    if (active) begin
      $display("drop counters preset to %0d lobe sets and %0d peak pairs at cycle %0d",
               preset[15:0], preset[31:16], DROP_PRESET_CYCLE);
    end
  end

  // deposit between clock edges
  always @(negedge clk) begin
    if (active && !done && cycle == DROP_PRESET_CYCLE) begin
      rossano_bf_tb.dut.u_lobe_output.set_drops = preset[15:0];
      rossano_bf_tb.dut.u_lobe_output.pair_drops = preset[31:16];
      done = 1'b1;
    end
  end

  // A later reset clears the counters, which the expected values do not allow for.
  always @(negedge rst_n) begin
    if (done) begin
      $error("reset after the drop counter preset");
    end
  end

  // a run that ends before the deposit has not tested it
  final begin
    if (active && !done) begin
      $display("ERROR: the run ended before the drop counter preset at cycle %0d", DROP_PRESET_CYCLE);
    end
  end

endmodule

bind rossano_bf_tb drop_preset u_drop_preset (.clk(clk), .rst_n(rst_n), .cycle(cycle));
