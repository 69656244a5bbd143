// Beamformer partition

module beam_partition
  import rossano_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [PARTITION_CHAINS-1:0]   scan_in,
  output logic [PARTITION_CHAINS-1:0]   scan_out,
  input  logic [BROADCAST_WIDTH-1:0]    broadcast_in,
  input  logic [BROADCAST_WIDTH-1:0]    broadcast_pass_in,
  output logic [BROADCAST_WIDTH-1:0]    broadcast_pass_out,
  output logic [PARTIAL_WIDTH-1:0]      partial_out,
  input  logic [PARTIAL_WIDTH-1:0]      partial_pass_in,
  output logic [PARTIAL_WIDTH-1:0]      partial_pass_out
);

  logic [MICS-1:0]  pdm_bits;
  logic             pdm_valid;
  logic             sample_start;
  logic [LOBES-1:0] apply_mask;
  logic             grid_half;
  logic             table_valid;
  logic             table_write;
  logic [1:0]       table_target;
  logic [7:0]       table_address;
  logic             table_half;
  logic [31:0]      table_data;

  logic             sample_valid;
  logic [15:0]      sample_value;
  logic [6:0]       write_position;
  logic [63:0]      bank_a_data;
  logic [63:0]      bank_b_data;
  logic [63:0]      coefficient_data;
  logic [63:0]      grid_data;
  logic [DELAY_BITS-1:0] lobe_data;

  logic [LOBES-1:0][MICS-1:0][DELAY_BITS-1:0] lobe_active;

  logic             clear_active;
  logic [7:0]       clear_address;
  logic             scan_busy;
  logic             lane_clock_enable;
  logic             bank_a_read;
  logic [7:0]       bank_a_address;
  logic             bank_b_read;
  logic [7:0]       bank_b_address;
  logic             coefficient_read;
  logic [5:0]       coefficient_address;
  logic             grid_read;
  logic [7:0]       grid_address;

  logic [LANES-1:0]                 load_low;
  logic [LANES-1:0]                 load_middle;
  logic [LANES-1:0]                 load_high;
  logic [LANES-1:0]                 load_coefficient;
  logic [LANES-1:0]                 tap_valid;
  logic [LANES-1:0]                 tap_first;
  logic [LANES-1:0]                 tap_last;
  logic [LANES-1:0]                 tap_zero;
  logic [LANES-1:0][2:0]            tap_index;
  logic [LANES-1:0][1:0]            tap_offset;
  logic [LANES-1:0]                 lane_clk;
  logic [LANES-1:0][LANE_WIDTH-1:0] lane_results;
  logic [LANES-1:0]                 lane_valid;

  // Scan chains are stitched in layout, and test_mode has no use inside
  // the partition.
  assign scan_out = '0;

  // receive the broadcast
  broadcast_receiver u_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .broadcast_in(broadcast_in),
    .pdm_bits(pdm_bits),
    .pdm_valid(pdm_valid),
    .sample_start(sample_start),
    .apply_mask(apply_mask),
    .grid_half(grid_half),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_target(table_target),
    .table_address(table_address),
    .table_half(table_half),
    .table_data(table_data)
  );

  // decimate the microphones
  pdm_decimator u_decimator (
    .clk(clk),
    .rst_n(rst_n),
    .pdm_bits(pdm_bits),
    .pdm_valid(pdm_valid),
    .sample_valid(sample_valid),
    .sample_value(sample_value)
  );

  // store samples
  sample_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .scan_busy(scan_busy),
    .sample_valid(sample_valid),
    .sample_value(sample_value),
    .bank_a_read(bank_a_read),
    .bank_a_address(bank_a_address),
    .bank_b_read(bank_b_read),
    .bank_b_address(bank_b_address),
    .write_position(write_position),
    .bank_a_data(bank_a_data),
    .bank_b_data(bank_b_data)
  );

  // tables
  coefficient_table u_coefficients (
    .clk(clk),
    .rst_n(rst_n),
    .clear_active(clear_active),
    .clear_address(clear_address[5:0]),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_target(table_target),
    .table_address(table_address),
    .table_half(table_half),
    .table_data(table_data),
    .read_enable(coefficient_read),
    .read_address(coefficient_address),
    .read_data(coefficient_data)
  );

  direction_grid u_grid (
    .clk(clk),
    .rst_n(rst_n),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_target(table_target),
    .table_address(table_address),
    .table_half(table_half),
    .table_data(table_data),
    .read_enable(grid_read),
    .read_address(grid_address),
    .read_data(grid_data)
  );

  lobe_delays u_lobes (
    .clk(clk),
    .rst_n(rst_n),
    .sample_start(sample_start),
    .apply_mask(apply_mask),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_target(table_target),
    .table_address(table_address),
    .table_half(table_half),
    .table_data(table_data),
    .active(lobe_active),
    .read_word(lobe_data)
  );

  // sequence the scan
  lane_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .sample_start(sample_start),
    .grid_half(grid_half),
    .write_position(write_position),
    .grid_data(grid_data),
    .lobe_active(lobe_active),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .scan_busy(scan_busy),
    .lane_clock_enable(lane_clock_enable),
    .bank_a_read(bank_a_read),
    .bank_a_address(bank_a_address),
    .bank_b_read(bank_b_read),
    .bank_b_address(bank_b_address),
    .coefficient_read(coefficient_read),
    .coefficient_address(coefficient_address),
    .grid_read(grid_read),
    .grid_address(grid_address),
    .load_low(load_low),
    .load_middle(load_middle),
    .load_high(load_high),
    .load_coefficient(load_coefficient),
    .tap_valid(tap_valid),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .tap_zero(tap_zero),
    .tap_index(tap_index),
    .tap_offset(tap_offset)
  );

  // Stop each lane's clock outside a scan. The enable comes straight from
  // a register of the sequencer.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clock_gate u_clock_gate (
      .clk(clk),
      .enable(lane_clock_enable),
      .test_enable(scan_en),
      .gated_clk(lane_clk[lane])
    );

    mac_lane u_lane (
      .clk(lane_clk[lane]),
      .rst_n(rst_n),
      .sample_data((lane < 2) ? bank_a_data : bank_b_data),
      .coefficient_data(coefficient_data),
      .load_low(load_low[lane]),
      .load_middle(load_middle[lane]),
      .load_high(load_high[lane]),
      .load_coefficient(load_coefficient[lane]),
      .tap_valid(tap_valid[lane]),
      .tap_first(tap_first[lane]),
      .tap_last(tap_last[lane]),
      .tap_zero(tap_zero[lane]),
      .tap_index(tap_index[lane]),
      .tap_offset(tap_offset[lane]),
      .result(lane_results[lane]),
      .result_valid(lane_valid[lane])
    );
  end

  // tag the partial word
  partial_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .sample_start(sample_start),
    .lane_results(lane_results),
    .results_valid(lane_valid[LANES-1]),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_target(table_target),
    .coefficient_data(coefficient_data),
    .grid_data(grid_data),
    .lobe_data(lobe_data),
    .partial_out(partial_out)
  );

  // pass the western neighbour's buses
  pass_stations u_stations (
    .clk(clk),
    .rst_n(rst_n),
    .partial_pass_in(partial_pass_in),
    .partial_pass_out(partial_pass_out),
    .broadcast_pass_in(broadcast_pass_in),
    .broadcast_pass_out(broadcast_pass_out)
  );

  // The top sends no table access during the clear or a scan.
  assert property (@(posedge clk) disable iff (!rst_n) !(table_valid && (clear_active || scan_busy)));

endmodule
