// Steered-response power accumulator

module srp_accumulator
  import rossano_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clearing,
  input  logic [7:0]               clear_address,
  input  logic                     sample_start,
  input  logic [10:0]              frame_length,
  output logic                     grid_half,
  input  logic [LANES-1:0]         direction_valid,
  input  logic [LANES-1:0][6:0]    direction_index,
  input  logic [LANES-1:0][15:0]   direction_value,
  input  logic                     power_request,
  input  logic [6:0]               power_direction,
  output logic                     power_valid,
  output logic [31:0]              power_data,
  output logic                     pair_valid,
  output logic [47:0]              pair_data,
  output logic [11:0]              peak,
  output logic [31:0]              peak_power,
  output logic [31:0]              frame_count
);

  localparam int INDEX_BITS = 11;

  logic [INDEX_BITS-1:0] next_index;
  logic [INDEX_BITS-1:0] active_length;
  logic [INDEX_BITS-1:0] clamped_length;
  logic [INDEX_BITS-1:0] current_length;
  logic                  frame_start;
  logic                  frame_start_late;
  logic [3:0]            frame_log;
  logic [3:0]            shift;
  logic                  first_frame;
  logic [5:0]            leading_zeros;
  logic                  peak_saturated;
  logic                  sample_first;
  logic                  sample_tracked;
  logic                  sample_last;
  logic                  sample_half;

  logic [LANES-1:0]          slot_valid;
  logic [LANES-1:0][6:0]     slot_index;
  logic [LANES-1:0][15:0]    slot_value;
  logic                      spacing;
  logic                      issue;
  logic [6:0]                issue_direction;

  logic        a_valid;
  logic [6:0]  a_direction;
  logic [15:0] a_magnitude;
  logic        b_valid;
  logic [6:0]  b_direction;
  logic [15:0] b_high_high;
  logic [15:0] b_high_low;
  logic [15:0] b_low_low;
  logic        c_valid;
  logic [6:0]  c_direction;
  logic [31:0] c_square;
  logic        d_valid;
  logic [6:0]  d_direction;
  logic [15:0] d_shifted_high;
  logic [15:0] d_old_high;
  logic [16:0] d_sum_low;
  logic        e_valid;
  logic [6:0]  e_direction;
  logic [31:0] e_power;
  logic        e_last;
  logic        f_valid;
  logic        f_last;
  logic        f_greater;
  logic [6:0]  f_direction;
  logic [31:0] f_power;
  logic        finish;
  logic        finish_late;
  logic [3:0]  shift_held;
  logic [31:0] shifted;
  logic [31:0] previous;
  logic [16:0] sum_high;

  logic        bank;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;
  logic [31:0] sram_data;
  logic [31:0] sram_q;
  logic        port_accumulate;
  logic        port_power;
  logic        read_accumulate;
  logic        read_power;
  logic        fetched_accumulate;
  logic        fetched_power;
  logic        power_issue;
  logic        power_busy;

  logic [31:0] running_power;
  logic [6:0]  running_direction;
  logic        track_begin;

  // Clamp the frame length
  always_comb begin
    if (frame_length == '0) begin
      clamped_length = 11'd1;
    end else if (frame_length > 11'd1024) begin
      clamped_length = 11'd1024;
    end else begin
      clamped_length = frame_length;
    end
    if (LANES == 3 && clamped_length[0]) begin
      clamped_length = clamped_length + 11'd1;
    end
    current_length = (next_index == '0) ? clamped_length : active_length;
  end

  assign grid_half = (LANES == 3) && next_index[0];

  // Place each accepted sample in its frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      active_length <= 11'd1;
      frame_start <= 1'b0;
      sample_first <= 1'b0;
      sample_tracked <= 1'b0;
      sample_last <= 1'b0;
      sample_half <= 1'b0;
    end else begin
      frame_start <= sample_start && next_index == '0;
      if (sample_start) begin
        active_length <= current_length;
        next_index <= (next_index + 11'd1 == current_length) ? '0 : next_index + 11'd1;
        sample_last <= next_index + 11'd1 == current_length;
        sample_half <= grid_half;
        if (LANES == 3) begin
          sample_first <= next_index < 11'd2;
          sample_tracked <= next_index + 11'd2 >= current_length;
        end else begin
          sample_first <= next_index == '0;
          sample_tracked <= next_index + 11'd1 == current_length;
        end
      end
    end
  end

  // Choose the frame's power shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_late <= 1'b0;
      frame_log <= '0;
      shift <= '0;
      first_frame <= 1'b1;
    end else begin
      frame_start_late <= frame_start;
      if (frame_start) begin
        frame_log <= ceiling_log2(active_length);
      end
      if (frame_start_late) begin
        first_frame <= 1'b0;
        if (first_frame || peak_saturated) begin
          shift <= frame_log;
        end else begin
          shift <= next_shift(shift, leading_zeros, frame_log);
        end
      end
    end
  end

  // Serialize the direction lanes, one every second cycle. Reads then fall on
  // even cycles and the write five cycles later on odd ones, so they never meet.
  assign issue = slot_valid[0] && !spacing;
  assign issue_direction = (LANES == 3) ? {sample_half, slot_index[0][5:0]} : slot_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_index <= '0;
      slot_value <= '0;
      spacing <= 1'b0;
    end else begin
      spacing <= issue;
      if (|direction_valid) begin
        slot_valid <= direction_valid;
        slot_index <= direction_index;
        slot_value <= direction_value;
      end else if (!spacing) begin
        slot_valid <= slot_valid >> 1;
        for (int j = 0; j < LANES - 1; j++) begin
          slot_index[j] <= slot_index[j + 1];
          slot_value[j] <= slot_value[j + 1];
        end
      end
    end
  end

  // Square, shift and add to the old power in halves, the low half as it leaves the SRAM register
  // and the high half with its carry a cycle later. The first samples of a frame add to zero.
  assign shifted = c_square >> shift_held;
  assign previous = sample_first ? '0 : sram_q;
  assign sum_high = {1'b0, d_old_high} + {1'b0, d_shifted_high} + 17'(d_sum_low[16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      e_last <= 1'b0;
    end else begin
      a_valid <= issue;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
      e_last <= d_valid && sample_last && d_direction == 7'(DIRECTIONS - 1);
    end
  end

  always_ff @(posedge clk) begin
    a_direction <= issue_direction;
    a_magnitude <= slot_value[0][15] ? 16'(-signed'(slot_value[0])) : slot_value[0];
    b_direction <= a_direction;
    b_high_high <= a_magnitude[15:8] * a_magnitude[15:8];
    b_high_low <= a_magnitude[15:8] * a_magnitude[7:0];
    b_low_low <= a_magnitude[7:0] * a_magnitude[7:0];
    c_direction <= b_direction;
    c_square <= {b_high_high, 16'd0} + {7'd0, b_high_low, 9'd0} + {16'd0, b_low_low};
    // Copy the shift beside the shifter. It changes only at a frame start, long before the
    // sample's first direction arrives.
    shift_held <= shift;
    d_direction <= c_direction;
    d_shifted_high <= shifted[31:16];
    d_old_high <= previous[31:16];
    d_sum_low <= {1'b0, previous[15:0]} + {1'b0, shifted[15:0]};
    e_direction <= d_direction;
    e_power <= sum_high[16] ? 32'hFFFFFFFF : {sum_high[15:0], d_sum_low[15:0]};
  end

  // Track the peak over the frame's last formations. The comparison has a cycle of its own, which
  // is safe because directions leave the accumulator at least two cycles apart.
  assign track_begin = sample_start && ((LANES == 3) ? next_index + 11'd2 == current_length
                                                    : next_index + 11'd1 == current_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_last <= 1'b0;
      f_greater <= 1'b0;
    end else begin
      f_valid <= e_valid && sample_tracked;
      f_last <= e_valid && e_last;
      f_greater <= e_power > running_power;
    end
  end

  always_ff @(posedge clk) begin
    f_direction <= e_direction;
    f_power <= e_power;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_power <= '0;
      running_direction <= '0;
    end else if (track_begin) begin
      running_power <= '0;
      running_direction <= '0;
    end else if (f_valid && f_greater) begin
      running_power <= f_power;
      running_direction <= f_direction;
    end
  end

  // Close the frame after its last direction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      finish_late <= 1'b0;
      bank <= 1'b0;
      peak <= '0;
      peak_power <= '0;
      frame_count <= '0;
      pair_valid <= 1'b0;
      pair_data <= '0;
      leading_zeros <= 6'd32;
      peak_saturated <= 1'b0;
    end else begin
      finish <= f_last;
      finish_late <= finish;
      pair_valid <= finish;
      if (finish) begin
        bank <= ~bank;
        peak <= {shift, 1'b0, running_direction};
        peak_power <= running_power;
        frame_count <= frame_count + 32'd1;
        pair_data <= {running_power[31:8], 12'd0, shift, 1'b0, running_direction};
      end
      if (finish_late) begin
        leading_zeros <= count_leading_zeros(peak_power);
        peak_saturated <= peak_power == 32'hFFFFFFFF;
      end
    end
  end

  // Share the SRAM port: clear, write, accumulate read, power read
  assign power_issue = power_request && !power_busy && !clearing && !e_valid && !issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
      port_data <= '0;
      port_accumulate <= 1'b0;
      port_power <= 1'b0;
    end else begin
      port_accumulate <= 1'b0;
      port_power <= 1'b0;
      if (clearing) begin
        port_enable <= 1'b1;
        port_write <= 1'b1;
        port_address <= clear_address;
        port_data <= '0;
      end else if (e_valid) begin
        port_enable <= 1'b1;
        port_write <= 1'b1;
        port_address <= {bank, e_direction};
        port_data <= e_power;
      end else if (issue) begin
        port_enable <= 1'b1;
        port_write <= 1'b0;
        port_address <= {bank, issue_direction};
        port_accumulate <= 1'b1;
      end else if (power_issue) begin
        port_enable <= 1'b1;
        port_write <= 1'b0;
        port_address <= {~bank, power_direction};
        port_power <= 1'b1;
      end else begin
        port_enable <= 1'b0;
        port_write <= 1'b0;
      end
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_accumulate <= 1'b0;
      read_power <= 1'b0;
      fetched_accumulate <= 1'b0;
      fetched_power <= 1'b0;
      power_busy <= 1'b0;
      power_valid <= 1'b0;
      power_data <= '0;
    end else begin
      read_accumulate <= port_accumulate;
      read_power <= port_power;
      fetched_accumulate <= read_accumulate;
      fetched_power <= read_power;
      power_valid <= fetched_power;
      if (fetched_power) begin
        power_data <= sram_q;
      end
      if (power_issue) begin
        power_busy <= 1'b1;
      end else if (power_valid) begin
        power_busy <= 1'b0;
      end
    end
  end

  sram_256x32 u_power_map (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(port_data),
    .write_mask(32'hFFFFFFFF),
    .read_data(sram_data)
  );

  // Register the SRAM output beside the macro. It loads every cycle, with no enable in front of
  // it, because each reader takes it exactly one cycle after the read.
  always_ff @(posedge clk) begin
    sram_q <= sram_data;
  end

  function automatic logic [3:0] ceiling_log2(input logic [10:0] length);
    logic [10:0] below;
    below = length - 11'd1;
    ceiling_log2 = '0;
    for (int i = 0; i < 11; i++) begin
      if (below[i]) begin
        ceiling_log2 = 4'(i + 1);
      end
    end
  endfunction

  function automatic logic [5:0] count_leading_zeros(input logic [31:0] value);
    count_leading_zeros = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        count_leading_zeros = 6'(31 - i);
      end
    end
  endfunction

  function automatic logic [3:0] next_shift(input logic [3:0] previous, input logic [5:0] zeros,
                                            input logic [3:0] limit);
    logic signed [7:0] candidate;
    candidate = 8'(previous) + 8'sd1 - 8'(zeros);
    if (candidate < 8'sd0) begin
      return 4'd0;
    end else if (candidate > 8'(limit)) begin
      return limit;
    end else begin
      return candidate[3:0];
    end
  endfunction

endmodule
