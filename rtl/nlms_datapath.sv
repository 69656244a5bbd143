// NLMS filter and update datapath

module nlms_datapath (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        filter_start,
  input  logic        word_valid,
  input  logic        word_last,
  input  logic        word_update,
  input  logic        word_swap,
  input  logic [47:0] coefficient_word,
  input  logic [31:0] history_word,
  input  logic [23:0] fixed,
  input  logic [7:0]  step,
  output logic        filter_done,
  output logic [23:0] error,
  output logic        update_valid,
  output logic [47:0] update_word
);

  logic        copy_valid;
  logic        copy_last;
  logic        copy_update;
  logic        coefficient_high;
  logic        operand_high;
  logic        operand_error;
  logic        history_high;
  logic        square_high;
  logic [47:0] copy_coefficient;
  logic [31:0] copy_history;

  logic        half_pending;
  logic        pending_last;
  logic        pending_update;

  logic        element_valid;
  logic        element_last;
  logic        element_update;
  logic        element_half;
  logic [23:0] element_operand;
  logic [23:0] element_coefficient;
  logic [15:0] element_history;
  logic [15:0] square_history;

  logic        s1_valid;
  logic        s1_last;
  logic        s1_update;
  logic        s1_half;
  logic [2:0][1:0][16:0] s1_part;
  logic [15:0] s1_square_low;
  logic [16:0] s1_square_cross;
  logic [15:0] s1_square_high;
  logic [23:0] s1_coefficient;

  logic        s2_valid;
  logic        s2_last;
  logic        s2_update;
  logic        s2_half;
  logic [15:0] s2_column_0;
  logic [17:0] s2_column_8;
  logic [17:0] s2_column_16;
  logic [15:0] s2_column_24;
  logic [31:0] s2_square;
  logic [23:0] s2_coefficient;

  logic        s3_valid;
  logic        s3_last;
  logic        s3_update;
  logic        s3_half;
  logic [25:0] s3_product_low;
  logic [25:0] s3_product_high;
  logic [23:0] s3_coefficient;

  logic        s4_valid;
  logic        s4_last;
  logic        s4_update;
  logic        s4_half;
  logic [39:0] s4_product;
  logic [23:0] s4_coefficient;

  logic        s5_valid;
  logic        s5_half;
  logic [4:0][16:0] s5_part;
  logic [23:0] s5_coefficient;

  logic        s6_valid;
  logic        s6_half;
  logic [23:0] s6_scaled_low;
  logic [23:0] s6_scaled_middle;
  logic [16:0] s6_scaled_high;
  logic [23:0] s6_coefficient;

  logic        s7_valid;
  logic        s7_half;
  logic [40:0] s7_scaled_low;
  logic [16:0] s7_scaled_high;
  logic [23:0] s7_coefficient;

  logic        s8_valid;
  logic        s8_half;
  logic [47:0] s8_scaled;
  logic [23:0] s8_coefficient;

  logic        s9_valid;
  logic        s9_half;
  logic [25:0] s9_increment;
  logic [23:0] s9_coefficient;

  logic        s10_valid;
  logic        s10_half;
  logic [12:0] s10_sum_low;
  logic [13:0] s10_sum_high;

  logic        s11_valid;
  logic        s11_half;
  logic [23:0] s11_updated;

  logic [2:0][8:0] operand_digit;
  logic [1:0][8:0] history_digit;
  logic [1:0][8:0] square_digit;
  logic [4:0][8:0] product_digit;

  logic [4:0][7:0] step_held;
  logic [47:0] filter_term;
  logic [2:0][16:0] filter_part;
  logic        carry_added;
  logic [20:0] energy_low;
  logic [17:0] energy_high;
  logic        last_added;
  logic        sum_done;
  logic        estimate_done;
  logic        difference_done;
  logic [24:0] estimate;
  logic [23:0] fixed_held;
  logic [12:0] difference_low;
  logic [13:0] difference_high;
  logic [5:0]  energy_log;
  logic [23:0] updated_low;

  // Copy each word from the SRAM registers into the datapath, so that the wire from the SRAMs has
  // a cycle of its own. The SRAM registers hold a word for two cycles, and so does the copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_last <= 1'b0;
      copy_update <= 1'b0;
    end else begin
      copy_valid <= word_valid;
      copy_last <= word_last;
      copy_update <= word_update;
    end
  end

  always_ff @(posedge gated_clk) begin
    copy_coefficient <= coefficient_word;
    copy_history <= history_word;
  end

  // Register the selects of the tap split, one for each group of multiplexers, since a single one
  // would reach across the whole datapath. A word takes two cycles, so each half select toggles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_high <= 1'b0;
      operand_high <= 1'b0;
      operand_error <= 1'b0;
      history_high <= 1'b0;
      square_high <= 1'b0;
    end else begin
      coefficient_high <= !word_valid;
      operand_high <= !word_valid;
      operand_error <= word_valid ? word_update : operand_error;
      history_high <= word_valid ? word_swap : !history_high;
      square_high <= word_valid ? word_swap : !square_high;
    end
  end

  // Split each word into its two taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_pending <= 1'b0;
      pending_last <= 1'b0;
      pending_update <= 1'b0;
      element_valid <= 1'b0;
      element_last <= 1'b0;
      element_update <= 1'b0;
      element_half <= 1'b0;
    end else begin
      half_pending <= copy_valid;
      if (copy_valid) begin
        pending_last <= copy_last;
        pending_update <= copy_update;
      end
      element_valid <= copy_valid || half_pending;
      element_last <= half_pending && pending_last;
      element_update <= copy_valid ? copy_update : pending_update;
      element_half <= half_pending;
    end
  end

  // A second copy of the history value feeds the squares, so that each copy drives half as many
  // multiplier inputs.
  always_ff @(posedge gated_clk) begin
    element_coefficient <= coefficient_high ? copy_coefficient[47:24] : copy_coefficient[23:0];
    element_operand <= operand_error ? error
                     : operand_high ? copy_coefficient[47:24] : copy_coefficient[23:0];
    element_history <= history_high ? copy_history[31:16] : copy_history[15:0];
    square_history <= square_high ? copy_history[31:16] : copy_history[15:0];
  end

  // Carry the tap flags along the shared stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s1_update <= 1'b0;
      s1_half <= 1'b0;
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
      s2_update <= 1'b0;
      s2_half <= 1'b0;
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
      s3_update <= 1'b0;
      s3_half <= 1'b0;
      s4_valid <= 1'b0;
      s4_last <= 1'b0;
      s4_update <= 1'b0;
      s4_half <= 1'b0;
    end else begin
      s1_valid <= element_valid;
      s1_last <= element_last;
      s1_update <= element_update;
      s1_half <= element_half;
      s2_valid <= s1_valid;
      s2_last <= s1_last;
      s2_update <= s1_update;
      s2_half <= s1_half;
      s3_valid <= s2_valid;
      s3_last <= s2_last;
      s3_update <= s2_update;
      s3_half <= s2_half;
      s4_valid <= s3_valid;
      s4_last <= s3_last;
      s4_update <= s3_update;
      s4_half <= s3_half;
    end
  end

  // Cut the operand and the history value into byte digits, signed only at the top
  always_comb begin
    operand_digit[0] = {1'b0, element_operand[7:0]};
    operand_digit[1] = {1'b0, element_operand[15:8]};
    operand_digit[2] = {element_operand[23], element_operand[23:16]};
    history_digit[0] = {1'b0, element_history[7:0]};
    history_digit[1] = {element_history[15], element_history[15:8]};
    square_digit[0] = {1'b0, square_history[7:0]};
    square_digit[1] = {square_history[15], square_history[15:8]};
  end

  // Multiply digit by digit
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 2; k++) begin
        s1_part[i][k] <= 17'(signed'(operand_digit[i]) * signed'(history_digit[k]));
      end
    end
    s1_square_low <= 16'(square_history[7:0] * square_history[7:0]);
    s1_square_cross <= 17'(signed'(square_digit[1]) * signed'(square_digit[0]));
    s1_square_high <= 16'(signed'(square_digit[1]) * signed'(square_digit[1]));
    s1_coefficient <= element_coefficient;
  end

  // Add the digit products column by column, then in pairs, then whole
  always_ff @(posedge gated_clk) begin
    s2_column_0 <= s1_part[0][0][15:0];
    s2_column_8 <= 18'(signed'(s1_part[0][1])) + 18'(signed'(s1_part[1][0]));
    s2_column_16 <= 18'(signed'(s1_part[1][1])) + 18'(signed'(s1_part[2][0]));
    s2_column_24 <= s1_part[2][1][15:0];
    s2_square <= {s1_square_high, s1_square_low} + (32'(signed'(s1_square_cross)) <<< 9);
    s2_coefficient <= s1_coefficient;
    s3_product_low <= 26'(s2_column_0) + (26'(signed'(s2_column_8)) <<< 8);
    s3_product_high <= 26'(signed'(s2_column_16)) + (26'(signed'(s2_column_24)) <<< 8);
    s3_coefficient <= s2_coefficient;
    s4_product <= 40'(signed'(s3_product_low)) + (40'(signed'(s3_product_high)) <<< 16);
    s4_coefficient <= s3_coefficient;
  end

  // Accumulate the filter output and the history energy. The sums are kept in parts of 16 and 20
  // bits, and the carry out of each part enters the next one a cycle later, so the filter sum is
  // whole two cycles after its last term and the energy one cycle after.
  assign filter_term = (s4_valid && !s4_update) ? 48'(signed'(s4_product)) : '0;

  always_ff @(posedge gated_clk) begin
    if (filter_start) begin
      filter_part <= '0;
      energy_low <= '0;
      energy_high <= '0;
    end else begin
      filter_part[0] <= {1'b0, filter_part[0][15:0]} + {1'b0, filter_term[15:0]};
      for (int k = 1; k < 3; k++) begin
        filter_part[k] <= {1'b0, filter_part[k][15:0]} + {1'b0, filter_term[16 * k +: 16]}
                        + 17'(filter_part[k - 1][16]);
      end
      energy_low <= {1'b0, energy_low[19:0]};
      energy_high <= energy_high + 18'(energy_low[20]);
      if (s2_valid && !s2_update) begin
        energy_low <= {1'b0, energy_low[19:0]} + {1'b0, s2_square[19:0]};
        energy_high <= energy_high + 18'(s2_square[31:20]) + 18'(energy_low[20]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_added <= 1'b0;
      carry_added <= 1'b0;
      sum_done <= 1'b0;
      estimate_done <= 1'b0;
      difference_done <= 1'b0;
      filter_done <= 1'b0;
    end else begin
      last_added <= s4_valid && s4_last && !s4_update;
      carry_added <= last_added;
      sum_done <= carry_added;
      estimate_done <= sum_done;
      difference_done <= estimate_done;
      filter_done <= difference_done;
    end
  end

  // Form the error and the normalizing shift. An estimate beyond 25 bits saturates the error
  // whether or not it is clamped, so the clamp only shortens the subtraction.
  always_ff @(posedge gated_clk) begin
    if (sum_done) begin
      estimate <= clamp_estimate(48'((signed'({filter_part[2][15:0], filter_part[1][15:0],
                                                filter_part[0][15:0]}) + 48'sd131072) >>> 18));
      energy_log <= floor_log2({energy_high, energy_low[19:0]});
      fixed_held <= fixed;
    end
    if (estimate_done) begin
      difference_low <= {1'b0, fixed_held[11:0]} - {1'b0, estimate[11:0]};
      difference_high <= 14'(signed'(fixed_held[23:12])) - 14'(signed'(estimate[24:12]));
    end
    if (difference_done) begin
      error <= saturate_24(31'(signed'({difference_high, 12'd0})) + 31'(signed'(difference_low)));
    end
  end

  // Carry the tap flags along the update stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_half <= 1'b0;
      s6_valid <= 1'b0;
      s6_half <= 1'b0;
      s7_valid <= 1'b0;
      s7_half <= 1'b0;
      s8_valid <= 1'b0;
      s8_half <= 1'b0;
      s9_valid <= 1'b0;
      s9_half <= 1'b0;
      s10_valid <= 1'b0;
      s10_half <= 1'b0;
      s11_valid <= 1'b0;
      s11_half <= 1'b0;
    end else begin
      s5_valid <= s4_valid && s4_update;
      s5_half <= s4_half;
      s6_valid <= s5_valid;
      s6_half <= s5_half;
      s7_valid <= s6_valid;
      s7_half <= s6_half;
      s8_valid <= s7_valid;
      s8_half <= s7_half;
      s9_valid <= s8_valid;
      s9_half <= s8_half;
      s10_valid <= s9_valid;
      s10_half <= s9_half;
      s11_valid <= s10_valid;
      s11_half <= s10_half;
    end
  end

  // Scale the increment by the step size, one byte of the product at a time
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      product_digit[j] = {1'b0, s4_product[8 * j +: 8]};
    end
    product_digit[4] = {s4_product[39], s4_product[39:32]};
  end

  // Hold a copy of the step size beside each step multiplier. The step size changes only at a
  // sample start, never during an update pass.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      step_held[j] <= step;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 5; j++) begin
      s5_part[j] <= 17'(signed'(product_digit[j]) * signed'({1'b0, step_held[j]}));
    end
    s5_coefficient <= s4_coefficient;
    s6_scaled_low <= 24'(s5_part[0][15:0]) + (24'(s5_part[1][15:0]) << 8);
    s6_scaled_middle <= 24'(s5_part[2][15:0]) + (24'(s5_part[3][15:0]) << 8);
    s6_scaled_high <= s5_part[4];
    s6_coefficient <= s5_coefficient;
    s7_scaled_low <= 41'(s6_scaled_low) + (41'(s6_scaled_middle) << 16);
    s7_scaled_high <= s6_scaled_high;
    s7_coefficient <= s6_coefficient;
    s8_scaled <= 48'(s7_scaled_low) + (48'(signed'(s7_scaled_high)) <<< 32);
    s8_coefficient <= s7_coefficient;
  end

  // Normalize and clamp the increment. Beyond 2^24 either way the coefficient saturates whatever
  // the increment, so the clamp only narrows the add that follows.
  always_ff @(posedge gated_clk) begin
    s9_increment <= clamp_increment(signed'({s8_scaled, 10'd0}) >>> energy_log);
    s9_coefficient <= s8_coefficient;
  end

  // Add the increment in halves, join and saturate, and pair the two taps of a word
  always_ff @(posedge gated_clk) begin
    s10_sum_low <= {1'b0, s9_coefficient[11:0]} + {1'b0, s9_increment[11:0]};
    s10_sum_high <= 14'(signed'(s9_coefficient[23:12])) + 14'(signed'(s9_increment[25:12]));
    s11_updated <= saturate_24(31'(signed'({s10_sum_high, 12'd0})) + 31'(s10_sum_low));
    if (s11_valid && !s11_half) begin
      updated_low <= s11_updated;
    end
  end

  assign update_valid = s11_valid && s11_half;
  assign update_word = {s11_updated, updated_low};

  function automatic logic [23:0] saturate_24(input logic signed [30:0] value);
    if (value > 31'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -31'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [24:0] clamp_estimate(input logic signed [47:0] value);
    if (value > 48'sd16777215) begin
      return 25'sd16777215;
    end else if (value < -48'sd16777216) begin
      return -25'sd16777216;
    end else begin
      return value[24:0];
    end
  endfunction

  function automatic logic [25:0] clamp_increment(input logic signed [57:0] value);
    if (value > 58'sd16777216) begin
      return 26'sd16777216;
    end else if (value < -58'sd16777216) begin
      return -26'sd16777216;
    end else begin
      return value[25:0];
    end
  endfunction

  function automatic logic [5:0] floor_log2(input logic [37:0] value);
    floor_log2 = '0;
    for (int i = 0; i < 38; i++) begin
      if (value[i]) begin
        floor_log2 = 6'(i);
      end
    end
  endfunction

endmodule
