// Partial combiner and beam router

module combiner
  import rossano_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic [PARTITIONS-1:0][PARTIAL_WIDTH-1:0]       partial,
  output logic [LOBE_LANES-1:0]                          lobe_valid,
  output logic [LOBE_LANES-1:0][1:0]                     lobe_index,
  output logic [LOBE_LANES-1:0][23:0]                    lobe_fixed,
  output logic [LOBE_LANES-1:0][2:0][15:0]               lobe_blocking,
  output logic [LANES-1:0]                               direction_valid,
  output logic [LANES-1:0][6:0]                          direction_index,
  output logic [LANES-1:0][15:0]                         direction_value,
  output logic                                           read_valid,
  output logic [63:0]                                    read_data
);

  logic                                   beam_valid;
  logic [ROUND_BITS-1:0]                  round;
  logic [LANES-1:0][17:0]                 sum_low;
  logic [LANES-1:0][17:0]                 sum_high;
  logic [LOBE_LANES-1:0][2:0][6:0]        difference_round;
  logic [LOBE_LANES-1:0][2:0][16:0]       difference_high;
  logic [LANES-1:0][34:0]                 beam_sum;
  logic [LOBE_LANES-1:0][2:0][34:0]       blocking_value;
  logic [PARTITIONS-1:0]                  is_answer;
  logic [63:0]                            answer;

  // Pick out table read answers
  always_comb begin
    answer = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      is_answer[p] = partial[p][TAG_VALID] && partial[p][TAG_KIND] == KIND_READ;
      if (is_answer[p]) begin
        answer = answer | partial[p][63:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= |is_answer;
      if (|is_answer) begin
        read_data <= answer;
      end
    end
  end

  // Add the four partials of each lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      round <= '0;
    end else begin
      beam_valid <= partial[0][TAG_VALID] && partial[0][TAG_KIND] == KIND_BEAM;
      round <= partial[0][TAG_ROUND_LSB +: ROUND_BITS];
    end
  end

  // Keep the low and high halves apart, so that no carry runs across the whole word before the
  // sum register. The rounding stage joins them. A difference is rounded in its low half already,
  // since the shift drops all of that half but its carry.
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      sum_low[j] <= 18'(partial[0][LANE_WIDTH * j +: 16])
                  + 18'(partial[1][LANE_WIDTH * j +: 16])
                  + 18'(partial[2][LANE_WIDTH * j +: 16])
                  + 18'(partial[3][LANE_WIDTH * j +: 16]);
      sum_high[j] <= 18'(signed'(partial[0][LANE_WIDTH * j + 16 +: 16]))
                   + 18'(signed'(partial[1][LANE_WIDTH * j + 16 +: 16]))
                   + 18'(signed'(partial[2][LANE_WIDTH * j + 16 +: 16]))
                   + 18'(signed'(partial[3][LANE_WIDTH * j + 16 +: 16]));
    end
    for (int j = 0; j < LOBE_LANES; j++) begin
      for (int c = 0; c < 3; c++) begin
        difference_round[j][c] <= 7'((18'(signed'({2'b00, partial[c][LANE_WIDTH * j +: 16]}))
                                      - 18'(signed'({2'b00, partial[c + 1][LANE_WIDTH * j +: 16]}))
                                      + 18'sd1024) >>> 11);
        difference_high[j][c] <= 17'(signed'(partial[c][LANE_WIDTH * j + 16 +: 16]))
                               - 17'(signed'(partial[c + 1][LANE_WIDTH * j + 16 +: 16]));
      end
    end
  end

  // Route each lane by its beam number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lobe_valid <= '0;
      lobe_index <= '0;
      direction_valid <= '0;
      direction_index <= '0;
    end else begin
      for (int j = 0; j < LOBE_LANES; j++) begin
        lobe_valid[j] <= beam_valid && (int'(round) * LANES + j < LOBES);
        lobe_index[j] <= 2'(int'(round) * LANES + j);
      end
      for (int j = 0; j < LANES; j++) begin
        direction_valid[j] <= beam_valid && (int'(round) * LANES + j >= LOBES)
                              && (int'(round) * LANES + j < BEAMS);
        direction_index[j] <= 7'(int'(round) * LANES + j - LOBES);
      end
    end
  end

  // Join the halves
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      beam_sum[j] = (35'(signed'(sum_high[j])) <<< 16) + 35'(sum_low[j]);
    end
    for (int j = 0; j < LOBE_LANES; j++) begin
      for (int c = 0; c < 3; c++) begin
        blocking_value[j][c] = (35'(signed'(difference_high[j][c])) <<< 5)
                             + 35'(signed'(difference_round[j][c]));
      end
    end
  end

  // Round and saturate the beam values
  always_ff @(posedge clk) begin
    for (int j = 0; j < LOBE_LANES; j++) begin
      lobe_fixed[j] <= saturate_24((signed'(beam_sum[j]) + 35'sd512) >>> 10);
      for (int c = 0; c < 3; c++) begin
        lobe_blocking[j][c] <= saturate_16(signed'(blocking_value[j][c]));
      end
    end
    for (int j = 0; j < LANES; j++) begin
      direction_value[j] <= saturate_16((signed'(beam_sum[j]) + 35'sd4096) >>> 13);
    end
  end

  function automatic logic [23:0] saturate_24(input logic signed [34:0] value);
    if (value > 35'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -35'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'h7FFF;
    end else if (value < -35'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
