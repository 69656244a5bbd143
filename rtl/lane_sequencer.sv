// Scan sequencer

module lane_sequencer
  import rossano_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       sample_start,
  input  logic                                       grid_half,
  input  logic [6:0]                                 write_position,
  input  logic [63:0]                                grid_data,
  input  logic [LOBES-1:0][MICS-1:0][DELAY_BITS-1:0] lobe_active,
  output logic                                       clear_active,
  output logic [7:0]                                 clear_address,
  output logic                                       scan_busy,
  output logic                                       lane_clock_enable,
  output logic                                       bank_a_read,
  output logic [7:0]                                 bank_a_address,
  output logic                                       bank_b_read,
  output logic [7:0]                                 bank_b_address,
  output logic                                       coefficient_read,
  output logic [5:0]                                 coefficient_address,
  output logic                                       grid_read,
  output logic [7:0]                                 grid_address,
  output logic [LANES-1:0]                           load_low,
  output logic [LANES-1:0]                           load_middle,
  output logic [LANES-1:0]                           load_high,
  output logic [LANES-1:0]                           load_coefficient,
  output logic [LANES-1:0]                           tap_valid,
  output logic [LANES-1:0]                           tap_first,
  output logic [LANES-1:0]                           tap_last,
  output logic [LANES-1:0]                           tap_zero,
  output logic [LANES-1:0][2:0]                      tap_index,
  output logic [LANES-1:0][1:0]                      tap_offset
);

  // Lane L runs the timeline of lane 0 delayed by L cycles. In its own
  // slot phase it loads its delays at 3, its slot descriptor at 4, and
  // reads SRAM words at the phases below. Data reach the lane 3 cycles
  // after a read and taps start at phase 3 of the next slot. These phases
  // keep every SRAM port to one access a cycle at 3, 4 and 5 lanes.
  localparam int SLOTS = ROUNDS * MICS;
  localparam int HALF_SLOT = SLOT_CYCLES / 2;
  localparam int PHASE_GRID = 0;
  localparam int PHASE_DELAYS = 3;
  localparam int PHASE_DESCRIPTOR = 4;
  localparam int PHASE_HIGH = 5;
  localparam int PHASE_MIDDLE = SLOT_CYCLES - 1;
  localparam int PHASE_LOW = (SLOT_CYCLES == 8) ? 1 : 2;
  localparam int PHASE_COEFFICIENT_0 = SLOT_CYCLES - 1;
  localparam int PHASE_COEFFICIENT_1 = (SLOT_CYCLES == 8) ? 3 : 4;
  localparam int PHASE_TAP_LATCH = 2;
  localparam int PHASE_FIRST_TAP = 3;
  localparam int READ_LATENCY = 3;
  localparam int DRAIN_CYCLES = LANES + 6;

  logic       running;
  logic [8:0] slot;
  logic [3:0] phase;
  logic [4:0] drain;
  logic [6:0] newest;
  logic       half;

  logic [LANES-1:0]       lane_run;
  logic [LANES-1:0][8:0]  lane_slot;
  logic [LANES-1:0][3:0]  lane_phase;

  logic [LANES-1:0][7:0]  beam;
  logic [LANES-1:0][6:0]  direction;
  logic [LANES-1:0]       grid_event;
  logic [LANES-1:0]       delay_event;
  logic [LANES-1:0]       descriptor_event;
  logic [LANES-1:0]       high_event;
  logic [LANES-1:0]       middle_event;
  logic [LANES-1:0]       low_event;
  logic [LANES-1:0]       coefficient_0_event;
  logic [LANES-1:0]       coefficient_1_event;

  logic [LANES-1:0][3:0][DELAY_BITS-1:0] delays;
  logic [LANES-1:0]                      beam_valid;
  logic [LANES-1:0][DELAY_BITS-1:0]      mic_delay;
  logic [LANES-1:0][6:0]                 oldest;

  logic [LANES-1:0]      descriptor_valid;
  logic [LANES-1:0]      descriptor_beam_valid;
  logic [LANES-1:0][2:0] descriptor_mic;
  logic [LANES-1:0][4:0] descriptor_word;
  logic [LANES-1:0][1:0] descriptor_offset;
  logic [LANES-1:0][4:0] window_word;
  logic [LANES-1:0][4:0] descriptor_phase;

  logic [LANES-1:0][READ_LATENCY-1:0][3:0] load_delay;

  logic [LANES-1:0]      latch_valid;
  logic [LANES-1:0]      latch_first;
  logic [LANES-1:0]      latch_last;
  logic [LANES-1:0]      latch_zero;
  logic [LANES-1:0][1:0] latch_offset;
  logic [LANES-1:0][3:0] tap_cycle;

  // clear every SRAM word after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Run the slot counter of lane 0 from the sample start until its last
  // taps and tap latch are done, then keep the lanes busy until the last
  // Open the lane clocks during reset, so that the lane registers behind the
  // gates see clock edges while their reset is held, and one cycle behind the
  // scan otherwise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_enable <= 1'b1;
    end else begin
      lane_clock_enable <= scan_busy;
    end
  end

  // partial is out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
      phase <= '0;
      drain <= '0;
      scan_busy <= 1'b0;
      newest <= '0;
      half <= 1'b0;
    end else if (sample_start) begin
      running <= 1'b1;
      slot <= '0;
      phase <= '0;
      drain <= 5'(DRAIN_CYCLES);
      scan_busy <= 1'b1;
      newest <= write_position - 7'd1;
      half <= grid_half;
    end else begin
      if (running) begin
        if (phase == 4'(SLOT_CYCLES - 1)) begin
          phase <= '0;
          slot <= slot + 9'd1;
        end else begin
          phase <= phase + 4'd1;
        end
        if ((slot == 9'(SLOTS + 1)) && (phase == 4'(PHASE_TAP_LATCH))) begin
          running <= 1'b0;
        end
      end else if (drain != 0) begin
        drain <= drain - 5'd1;
      end else begin
        scan_busy <= 1'b0;
      end
    end
  end

  // delay the timeline by one cycle per lane
  assign lane_run[0] = running;
  assign lane_slot[0] = slot;
  assign lane_phase[0] = phase;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_timeline
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_run[lane] <= 1'b0;
        lane_slot[lane] <= '0;
        lane_phase[lane] <= '0;
      end else begin
        lane_run[lane] <= lane_run[lane-1];
        lane_slot[lane] <= lane_slot[lane-1];
        lane_phase[lane] <= lane_phase[lane-1];
      end
    end
  end

  // decode the events of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beam[lane] = 8'(lane_slot[lane][8:3] * LANES) + 8'(lane);
      direction[lane] = 7'(beam[lane] - 8'(LOBES));
      if ((LANES == 3) && half) begin
        direction[lane] = direction[lane] + 7'd64;
      end
      grid_event[lane] = lane_run[lane]
                       && (lane_phase[lane] == 4'(PHASE_GRID))
                       && (lane_slot[lane][1:0] == 2'd0)
                       && (lane_slot[lane] < 9'(SLOTS))
                       && (beam[lane] >= 8'(LOBES))
                       && (beam[lane] < 8'(BEAMS));
      delay_event[lane] = lane_run[lane]
                        && (lane_phase[lane] == 4'(PHASE_DELAYS))
                        && (lane_slot[lane][1:0] == 2'd0)
                        && (lane_slot[lane] < 9'(SLOTS));
      descriptor_event[lane] = lane_run[lane] && (lane_phase[lane] == 4'(PHASE_DESCRIPTOR));
      high_event[lane] = descriptor_valid[lane] && (lane_phase[lane] == 4'(PHASE_HIGH));
      middle_event[lane] = descriptor_valid[lane] && (lane_phase[lane] == 4'(PHASE_MIDDLE));
      low_event[lane] = descriptor_valid[lane] && (lane_phase[lane] == 4'(PHASE_LOW));
      coefficient_0_event[lane] = descriptor_valid[lane] && (lane_phase[lane] == 4'(PHASE_COEFFICIENT_0));
      coefficient_1_event[lane] = descriptor_valid[lane] && (lane_phase[lane] == 4'(PHASE_COEFFICIENT_1));
    end
  end

  // Load four delays of the beam: lobes from their flops, directions from
  // the grid word read three cycles earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delays <= '0;
      beam_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (delay_event[lane]) begin
          beam_valid[lane] <= beam[lane] < 8'(BEAMS);
          for (int k = 0; k < 4; k++) begin
            if (beam[lane] < 8'(LOBES)) begin
              delays[lane][k] <= lobe_active[beam[lane][1:0]][4 * lane_slot[lane][2] + k];
            end else begin
              delays[lane][k] <= grid_data[16 * k +: DELAY_BITS];
            end
          end
        end
      end
    end
  end

  // find the oldest of the eight samples of the slot
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      mic_delay[lane] = delays[lane][lane_slot[lane][1:0]];
      oldest[lane] = newest - mic_delay[lane][11:5] - 7'd7;
    end
  end

  // load the slot descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= '0;
      descriptor_beam_valid <= '0;
      descriptor_mic <= '0;
      descriptor_word <= '0;
      descriptor_offset <= '0;
      descriptor_phase <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (descriptor_event[lane]) begin
          descriptor_valid[lane] <= lane_slot[lane] < 9'(SLOTS);
          descriptor_beam_valid[lane] <= beam_valid[lane];
          descriptor_mic[lane] <= lane_slot[lane][2:0];
          descriptor_word[lane] <= oldest[lane][6:2];
          descriptor_offset[lane] <= oldest[lane][1:0];
          descriptor_phase[lane] <= mic_delay[lane][4:0];
        end
      end
    end
  end

  // step to the next word of the window
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window_word[lane] = descriptor_word[lane];
      if (high_event[lane]) begin
        window_word[lane] = descriptor_word[lane] + 5'd2;
      end else if (middle_event[lane]) begin
        window_word[lane] = descriptor_word[lane] + 5'd1;
      end
    end
  end

  // Pick the one lane that reads each port in this cycle. Lanes 0 and 1
  // read bank A, the others bank B.
  always_comb begin
    bank_a_read = 1'b0;
    bank_a_address = '0;
    bank_b_read = 1'b0;
    bank_b_address = '0;
    coefficient_read = 1'b0;
    coefficient_address = '0;
    grid_read = 1'b0;
    grid_address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (high_event[lane] || middle_event[lane] || low_event[lane]) begin
        if (lane < 2) begin
          bank_a_read = 1'b1;
          bank_a_address = {descriptor_mic[lane], window_word[lane]};
        end else begin
          bank_b_read = 1'b1;
          bank_b_address = {descriptor_mic[lane], window_word[lane]};
        end
      end
      if (coefficient_0_event[lane] || coefficient_1_event[lane]) begin
        coefficient_read = 1'b1;
        coefficient_address = {descriptor_phase[lane], coefficient_1_event[lane]};
      end
      if (grid_event[lane]) begin
        grid_read = 1'b1;
        grid_address = {direction[lane], lane_slot[lane][2]};
      end
    end
  end

  // deliver each word to its lane when it leaves the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        load_delay[lane][0] <= {high_event[lane], middle_event[lane], low_event[lane],
                                coefficient_0_event[lane] || coefficient_1_event[lane]};
        for (int stage = 1; stage < READ_LATENCY; stage++) begin
          load_delay[lane][stage] <= load_delay[lane][stage-1];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load_high[lane] = load_delay[lane][READ_LATENCY-1][3];
      load_middle[lane] = load_delay[lane][READ_LATENCY-1][2];
      load_low[lane] = load_delay[lane][READ_LATENCY-1][1];
      load_coefficient[lane] = load_delay[lane][READ_LATENCY-1][0];
    end
  end

  // Hold the slot's tap controls while the next descriptor loads. The
  // latch follows the middle word, which arrives just before the first tap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_valid <= '0;
      latch_first <= '0;
      latch_last <= '0;
      latch_zero <= '0;
      latch_offset <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_run[lane] && (lane_phase[lane] == 4'(PHASE_TAP_LATCH))) begin
          latch_valid[lane] <= load_middle[lane];
          latch_first[lane] <= descriptor_mic[lane] == 3'd0;
          latch_last[lane] <= descriptor_mic[lane] == 3'(MICS - 1);
          latch_zero[lane] <= !descriptor_beam_valid[lane];
          latch_offset[lane] <= descriptor_offset[lane];
        end
      end
    end
  end

  // Taps 0 to 3 follow the low coefficient word and taps 4 to 7 the high
  // one, half a slot later.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_phase[lane] >= 4'(PHASE_FIRST_TAP)) begin
        tap_cycle[lane] = lane_phase[lane] - 4'(PHASE_FIRST_TAP);
      end else begin
        tap_cycle[lane] = lane_phase[lane] + 4'(SLOT_CYCLES - PHASE_FIRST_TAP);
      end
      tap_valid[lane] = 1'b0;
      tap_index[lane] = '0;
      if (tap_cycle[lane] < 4'd4) begin
        tap_valid[lane] = lane_run[lane] && latch_valid[lane];
        tap_index[lane] = tap_cycle[lane][2:0];
      end else if ((tap_cycle[lane] >= 4'(HALF_SLOT)) && (tap_cycle[lane] < 4'(HALF_SLOT + 4))) begin
        tap_valid[lane] = lane_run[lane] && latch_valid[lane];
        tap_index[lane] = 3'(tap_cycle[lane] - 4'(HALF_SLOT) + 4'd4);
      end
      tap_first[lane] = latch_first[lane] && (tap_index[lane] == 3'd0);
      tap_last[lane] = latch_last[lane] && (tap_index[lane] == 3'(TAPS - 1));
      tap_zero[lane] = latch_zero[lane];
      tap_offset[lane] = latch_offset[lane];
    end
  end

  // The top sends no sample start during the clear or a scan.
  assert property (@(posedge clk) disable iff (!rst_n) !(sample_start && (clear_active || scan_busy)));

endmodule
