// Rossano-BF beamformer top

module rossano_bf
  import rossano_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [31:0]            pdm_data,
  input  logic                   pdm_strobe,
  output logic                   lobe_valid,
  input  logic                   lobe_ready,
  output logic [23:0]            lobe_data,
  output logic [2:0]             lobe_tag,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_PORTS-1:0]  scan_in,
  output logic [SCAN_PORTS-1:0]  scan_out
);

  logic                                           rst_n_sync;
  logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0]     broadcast;
  logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0]     broadcast_strip;
  logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0]     broadcast_in;
  logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0]     broadcast_pass_in;
  logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0]     broadcast_pass_out;
  logic [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]       partial_out;
  logic [PARTIAL_WIDTH-1:0]                       partial_aligned1;
  logic [PARTIAL_WIDTH-1:0]                       partial_aligned2;
  logic [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]       partial_strip;
  logic [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]       partial_pass_in;
  logic [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]       partial_pass_out;

  logic                                 queue_push;
  logic                                 queue_steer;
  logic                                 queue_write;
  logic [1:0]                           queue_partition;
  logic [1:0]                           queue_target;
  logic [7:0]                           queue_word;
  logic                                 queue_half;
  logic [31:0]                          queue_data;
  logic                                 queue_full;
  logic                                 grid_half;
  logic                                 clear_overrun;
  logic                                 clear_delay_error;
  logic                                 sample_start;
  logic [LOBES-1:0]                     sample_apply;
  logic                                 ready;
  logic                                 clearing;
  logic [7:0]                           clear_address;
  logic                                 overrun;
  logic [15:0]                          overrun_count;
  logic                                 delay_error;
  logic [LOBES-1:0]                     pending;
  logic [31:0]                          sample_count;

  logic                                 run;
  logic [10:0]                          frame_length;
  logic [15:0]                          freeze_length;
  logic [7:0]                           step_size;

  logic [LOBE_LANES-1:0]                lobe_beam_valid;
  logic [LOBE_LANES-1:0][1:0]           lobe_beam_index;
  logic [LOBE_LANES-1:0][23:0]          lobe_beam_fixed;
  logic [LOBE_LANES-1:0][2:0][15:0]     lobe_beam_blocking;
  logic [LANES-1:0]                     direction_valid;
  logic [LANES-1:0][6:0]                direction_index;
  logic [LANES-1:0][15:0]               direction_value;
  logic                                 read_valid;
  logic [63:0]                          read_data;

  logic                                 power_request;
  logic [6:0]                           power_direction;
  logic                                 power_valid;
  logic [31:0]                          power_data;
  logic                                 pair_valid;
  logic [1:0][23:0]                     pair_data;
  logic [11:0]                          peak;
  logic [31:0]                          peak_power;
  logic [31:0]                          frame_count;
  logic                                 set_valid;
  logic [LOBES-1:0][23:0]               set_data;
  logic [15:0]                          set_drops;
  logic [15:0]                          pair_drops;

  // Synchronize the reset
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  // Steering, sample starts and the table queue
  steering_control u_steering (
    .clk(clk),
    .rst_n(rst_n_sync),
    .pdm_data(pdm_data),
    .pdm_strobe(pdm_strobe),
    .queue_push(queue_push),
    .queue_steer(queue_steer),
    .queue_write(queue_write),
    .queue_partition(queue_partition),
    .queue_target(queue_target),
    .queue_word(queue_word),
    .queue_half(queue_half),
    .queue_data(queue_data),
    .queue_full(queue_full),
    .read_return(read_valid),
    .grid_half(grid_half),
    .clear_overrun(clear_overrun),
    .clear_delay_error(clear_delay_error),
    .broadcast(broadcast),
    .sample_start(sample_start),
    .sample_apply(sample_apply),
    .ready(ready),
    .clearing(clearing),
    .clear_address(clear_address),
    .overrun(overrun),
    .overrun_count(overrun_count),
    .delay_error(delay_error),
    .pending(pending),
    .sample_count(sample_count)
  );

  // Broadcast to the east column: strip station, alignment station
  bus_station #(.WIDTH(BROADCAST_WIDTH)) u_broadcast_strip1 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(broadcast[1]),
    .data_out(broadcast_strip[1])
  );

  bus_station #(.WIDTH(BROADCAST_WIDTH)) u_broadcast_align1 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(broadcast_strip[1]),
    .data_out(broadcast_in[1])
  );

  bus_station #(.WIDTH(BROADCAST_WIDTH)) u_broadcast_strip2 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(broadcast[2]),
    .data_out(broadcast_strip[2])
  );

  bus_station #(.WIDTH(BROADCAST_WIDTH)) u_broadcast_align2 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(broadcast_strip[2]),
    .data_out(broadcast_in[2])
  );

  // Broadcast to the west column: strip station, then the eastern pass station
  bus_station #(.WIDTH(BROADCAST_WIDTH)) u_broadcast_strip0 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(broadcast[0]),
    .data_out(broadcast_strip[0])
  );

  bus_station #(.WIDTH(BROADCAST_WIDTH)) u_broadcast_strip3 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(broadcast[3]),
    .data_out(broadcast_strip[3])
  );

  assign broadcast_pass_in[1] = broadcast_strip[0];
  assign broadcast_pass_in[2] = broadcast_strip[3];
  assign broadcast_pass_in[0] = '0;
  assign broadcast_pass_in[3] = '0;
  assign broadcast_in[0] = broadcast_pass_out[1];
  assign broadcast_in[3] = broadcast_pass_out[2];

  // Partials from the west column pass through the east column
  assign partial_pass_in[1] = partial_out[0];
  assign partial_pass_in[2] = partial_out[3];
  assign partial_pass_in[0] = '0;
  assign partial_pass_in[3] = '0;

  // Partials of the east column: alignment station, strip station
  bus_station #(.WIDTH(PARTIAL_WIDTH)) u_partial_align1 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(partial_out[1]),
    .data_out(partial_aligned1)
  );

  bus_station #(.WIDTH(PARTIAL_WIDTH)) u_partial_strip1 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(partial_aligned1),
    .data_out(partial_strip[1])
  );

  bus_station #(.WIDTH(PARTIAL_WIDTH)) u_partial_align2 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(partial_out[2]),
    .data_out(partial_aligned2)
  );

  bus_station #(.WIDTH(PARTIAL_WIDTH)) u_partial_strip2 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(partial_aligned2),
    .data_out(partial_strip[2])
  );

  // Partials of the west column: strip station after the pass station
  bus_station #(.WIDTH(PARTIAL_WIDTH)) u_partial_strip0 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(partial_pass_out[1]),
    .data_out(partial_strip[0])
  );

  bus_station #(.WIDTH(PARTIAL_WIDTH)) u_partial_strip3 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .data_in(partial_pass_out[2]),
    .data_out(partial_strip[3])
  );

  // Partitions
  beam_partition u_part0 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 +: PARTITION_CHAINS]),
    .scan_out(scan_out[0 +: PARTITION_CHAINS]),
    .broadcast_in(broadcast_in[0]),
    .broadcast_pass_in(broadcast_pass_in[0]),
    .broadcast_pass_out(broadcast_pass_out[0]),
    .partial_out(partial_out[0]),
    .partial_pass_in(partial_pass_in[0]),
    .partial_pass_out(partial_pass_out[0])
  );

  beam_partition u_part1 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out(scan_out[PARTITION_CHAINS +: PARTITION_CHAINS]),
    .broadcast_in(broadcast_in[1]),
    .broadcast_pass_in(broadcast_pass_in[1]),
    .broadcast_pass_out(broadcast_pass_out[1]),
    .partial_out(partial_out[1]),
    .partial_pass_in(partial_pass_in[1]),
    .partial_pass_out(partial_pass_out[1])
  );

  beam_partition u_part2 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out(scan_out[2 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .broadcast_in(broadcast_in[2]),
    .broadcast_pass_in(broadcast_pass_in[2]),
    .broadcast_pass_out(broadcast_pass_out[2]),
    .partial_out(partial_out[2]),
    .partial_pass_in(partial_pass_in[2]),
    .partial_pass_out(partial_pass_out[2])
  );

  beam_partition u_part3 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out(scan_out[3 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .broadcast_in(broadcast_in[3]),
    .broadcast_pass_in(broadcast_pass_in[3]),
    .broadcast_pass_out(broadcast_pass_out[3]),
    .partial_out(partial_out[3]),
    .partial_pass_in(partial_pass_in[3]),
    .partial_pass_out(partial_pass_out[3])
  );

  // The top's own chains are stitched in layout
  assign scan_out[PARTITIONS * PARTITION_CHAINS +: TOP_CHAINS] = '0;

  // Combine the partials
  combiner u_combiner (
    .clk(clk),
    .rst_n(rst_n_sync),
    .partial(partial_strip),
    .lobe_valid(lobe_beam_valid),
    .lobe_index(lobe_beam_index),
    .lobe_fixed(lobe_beam_fixed),
    .lobe_blocking(lobe_beam_blocking),
    .direction_valid(direction_valid),
    .direction_index(direction_index),
    .direction_value(direction_value),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  // Cancel sidelobes
  sidelobe_canceller u_canceller (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_address(clear_address),
    .sample_start(sample_start),
    .sample_apply(sample_apply),
    .run(run),
    .step_size(step_size),
    .freeze_length(freeze_length),
    .lobe_valid(lobe_beam_valid),
    .lobe_index(lobe_beam_index),
    .lobe_fixed(lobe_beam_fixed),
    .lobe_blocking(lobe_beam_blocking),
    .set_valid(set_valid),
    .set_data(set_data)
  );

  // Accumulate steered-response power
  srp_accumulator u_srp (
    .clk(clk),
    .rst_n(rst_n_sync),
    .clearing(clearing),
    .clear_address(clear_address),
    .sample_start(sample_start),
    .frame_length(frame_length),
    .grid_half(grid_half),
    .direction_valid(direction_valid),
    .direction_index(direction_index),
    .direction_value(direction_value),
    .power_request(power_request),
    .power_direction(power_direction),
    .power_valid(power_valid),
    .power_data(power_data),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .peak(peak),
    .peak_power(peak_power),
    .frame_count(frame_count)
  );

  // Send lobe sets and peak pairs
  lobe_output u_lobe_output (
    .clk(clk),
    .rst_n(rst_n_sync),
    .set_valid(set_valid),
    .set_data(set_data),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .lobe_valid(lobe_valid),
    .lobe_ready(lobe_ready),
    .lobe_data(lobe_data),
    .lobe_tag(lobe_tag),
    .set_drops(set_drops),
    .pair_drops(pair_drops)
  );

  // Register port
  register_port u_register_port (
    .clk(clk),
    .rst_n(rst_n_sync),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .run(run),
    .frame_length(frame_length),
    .freeze_length(freeze_length),
    .step_size(step_size),
    .clear_overrun(clear_overrun),
    .clear_delay_error(clear_delay_error),
    .ready(ready),
    .overrun(overrun),
    .delay_error(delay_error),
    .overrun_count(overrun_count),
    .set_drops(set_drops),
    .pair_drops(pair_drops),
    .pending(pending),
    .peak(peak),
    .peak_power(peak_power),
    .sample_count(sample_count),
    .frame_count(frame_count),
    .queue_push(queue_push),
    .queue_steer(queue_steer),
    .queue_write(queue_write),
    .queue_partition(queue_partition),
    .queue_target(queue_target),
    .queue_word(queue_word),
    .queue_half(queue_half),
    .queue_data(queue_data),
    .queue_full(queue_full),
    .read_valid(read_valid),
    .read_data(read_data),
    .power_request(power_request),
    .power_direction(power_direction),
    .power_valid(power_valid),
    .power_data(power_data)
  );

endmodule
