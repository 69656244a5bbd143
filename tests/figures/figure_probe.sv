// Timing probe of the top testbench

module figure_probe
  import rossano_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input int   cycle
);

  int   accepted_cycle;
  int   read_sent_cycle;
  int   run_start;
  int   run_length;
  int   scan_start;
  int   samples_seen;
  int   most_pending;
  logic scan_before;

  initial begin
    accepted_cycle = 0;
    read_sent_cycle = 0;
    run_start = 0;
    run_length = 0;
    scan_start = 0;
    samples_seen = 0;
    most_pending = 0;
    scan_before = 1'b0;
    if ($test$plusargs("no_assertions")) begin
      $display("probe: assertions off");
      $assertoff;
    end
  end

  // Report sample starts: accepted at the strobe, broadcast when no access is in flight
  always @(posedge clk) begin
    if (rst_n && rossano_bf_tb.dut.rst_n_sync) begin
      if (rossano_bf_tb.dut.u_steering.accept) begin
        accepted_cycle = cycle;
      end
      if (rossano_bf_tb.dut.u_steering.sample_strobe && !rossano_bf_tb.dut.u_steering.accept) begin
        $display("probe: overrun at the sample strobe of cycle %0d", cycle - 1);
      end
      if (rossano_bf_tb.dut.u_steering.start_go) begin
        $display("probe: sample strobe in cycle %0d, accepted in cycle %0d, broadcast beat %0d, held %0d",
                 accepted_cycle - 1, accepted_cycle, cycle + 1, cycle - accepted_cycle);
      end
    end
  end

  // Report queue sends, read round trips and runs of sends in consecutive cycles
  always @(posedge clk) begin
    if (rst_n && rossano_bf_tb.dut.rst_n_sync) begin
      if (rossano_bf_tb.dut.u_steering.pop) begin
        if (run_length == 0) begin
          run_start = cycle;
        end
        run_length++;
        if (!rossano_bf_tb.dut.u_steering.head_entry.steer && !rossano_bf_tb.dut.u_steering.head_entry.write) begin
          read_sent_cycle = cycle;
        end
      end else begin
        if (run_length > 1) begin
          $display("probe: queue sent %0d entries in consecutive cycles %0d to %0d",
                   run_length, run_start, run_start + run_length - 1);
        end
        run_length = 0;
      end
      if (rossano_bf_tb.dut.u_steering.read_return) begin
        $display("probe: table read sent in cycle %0d, answer back in cycle %0d",
                 read_sent_cycle, cycle);
      end
    end else begin
      run_length = 0;
    end
  end

  // Report partition 0's scans and completed samples, and the most samples its store holds
  always @(posedge clk) begin
    if (rst_n && rossano_bf_tb.dut.rst_n_sync) begin
      if (rossano_bf_tb.dut.u_part0.scan_busy && !scan_before) begin
        scan_start = cycle;
      end
      if (!rossano_bf_tb.dut.u_part0.scan_busy && scan_before) begin
        $display("probe: partition scan in cycles %0d to %0d", scan_start, cycle - 1);
      end
      scan_before = rossano_bf_tb.dut.u_part0.scan_busy;
      if (rossano_bf_tb.dut.u_part0.sample_valid) begin
        if (samples_seen % MICS == 0) begin
          $display("probe: sample %0d starts to complete in cycle %0d", samples_seen / MICS, cycle);
        end
        samples_seen++;
      end
      if (int'(rossano_bf_tb.dut.u_part0.u_store.pending_count) > most_pending) begin
        most_pending = int'(rossano_bf_tb.dut.u_part0.u_store.pending_count);
        $display("probe: sample store holds %0d microphone samples in cycle %0d", most_pending, cycle);
      end
    end else begin
      scan_before = 1'b0;
      samples_seen = 0;
    end
  end

  // Report FIFO entries
  always @(posedge clk) begin
    if (rst_n && rossano_bf_tb.dut.rst_n_sync) begin
      if (rossano_bf_tb.dut.u_lobe_output.set_valid && rossano_bf_tb.dut.u_lobe_output.take_set) begin
        $display("probe: lobe set enters in cycle %0d, %0d words held", cycle, rossano_bf_tb.dut.u_lobe_output.count);
      end
      if (rossano_bf_tb.dut.u_lobe_output.set_valid && !rossano_bf_tb.dut.u_lobe_output.take_set) begin
        $display("probe: lobe set dropped in cycle %0d, %0d words held, %0d leaving",
                 cycle, rossano_bf_tb.dut.u_lobe_output.count, rossano_bf_tb.dut.u_lobe_output.pop);
      end
      if (rossano_bf_tb.dut.u_lobe_output.pair_valid) begin
        $display("probe: peak pair %0s in cycle %0d",
                 rossano_bf_tb.dut.u_lobe_output.take_pair ? "enters" : "dropped", cycle);
      end
    end
  end

endmodule

// Bind beside the bench, not into it. The probe names the design's internal
// signals, so it builds with the RTL only and stays out of the sign-off bench.
bind rossano_bf_tb figure_probe u_figure_probe (.clk(clk), .rst_n(rst_n), .cycle(cycle));
