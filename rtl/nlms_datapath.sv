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

  logic        half_pending;
  logic        pending_last;
  logic        pending_update;
  logic        pending_swap;

  logic        element_valid;
  logic        element_last;
  logic        element_update;
  logic        element_half;
  logic [23:0] element_operand;
  logic [23:0] element_coefficient;
  logic [15:0] element_history;

  logic        s1_valid;
  logic        s1_last;
  logic        s1_update;
  logic        s1_half;
  logic [31:0] s1_product_low;
  logic [31:0] s1_product_high;
  logic [23:0] s1_square_low;
  logic [23:0] s1_square_high;
  logic [23:0] s1_coefficient;

  logic        s2_valid;
  logic        s2_last;
  logic        s2_update;
  logic        s2_half;
  logic [39:0] s2_product;
  logic [31:0] s2_square;
  logic [23:0] s2_coefficient;

  logic        s3_valid;
  logic        s3_half;
  logic [43:0] s3_scaled_low;
  logic [43:0] s3_scaled_high;
  logic [23:0] s3_coefficient;

  logic        s4_valid;
  logic        s4_half;
  logic [47:0] s4_scaled;
  logic [23:0] s4_coefficient;

  logic        s5_valid;
  logic        s5_half;
  logic [57:0] s5_shifted;
  logic [23:0] s5_coefficient;

  logic        s6_valid;
  logic        s6_half;
  logic [26:0] s6_increment;
  logic [23:0] s6_coefficient;

  logic [47:0] filter_sum;
  logic [37:0] energy_sum;
  logic        sum_done;
  logic        estimate_done;
  logic [29:0] estimate;
  logic [5:0]  energy_log;
  logic [23:0] updated;
  logic [23:0] updated_low;

  // Split each word into its two taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_pending <= 1'b0;
      pending_last <= 1'b0;
      pending_update <= 1'b0;
      pending_swap <= 1'b0;
      element_valid <= 1'b0;
      element_last <= 1'b0;
      element_update <= 1'b0;
      element_half <= 1'b0;
    end else begin
      half_pending <= word_valid;
      if (word_valid) begin
        pending_last <= word_last;
        pending_update <= word_update;
        pending_swap <= word_swap;
      end
      element_valid <= word_valid || half_pending;
      element_last <= half_pending && pending_last;
      element_update <= word_valid ? word_update : pending_update;
      element_half <= half_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_valid) begin
      element_coefficient <= coefficient_word[23:0];
      element_history <= word_swap ? history_word[31:16] : history_word[15:0];
      element_operand <= word_update ? error : coefficient_word[23:0];
    end else begin
      element_coefficient <= coefficient_word[47:24];
      element_history <= pending_swap ? history_word[15:0] : history_word[31:16];
      element_operand <= pending_update ? error : coefficient_word[47:24];
    end
  end

  // Multiply in two halves of the history value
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
    end else begin
      s1_valid <= element_valid;
      s1_last <= element_last;
      s1_update <= element_update;
      s1_half <= element_half;
      s2_valid <= s1_valid;
      s2_last <= s1_last;
      s2_update <= s1_update;
      s2_half <= s1_half;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_product_low <= 32'(signed'(element_operand) * signed'({1'b0, element_history[7:0]}));
    s1_product_high <= 32'(signed'(element_operand) * signed'(element_history[15:8]));
    s1_square_low <= 24'(signed'(element_history) * signed'({1'b0, element_history[7:0]}));
    s1_square_high <= 24'(signed'(element_history) * signed'(element_history[15:8]));
    s1_coefficient <= element_coefficient;
    s2_product <= (40'(signed'(s1_product_high)) <<< 8) + 40'(signed'(s1_product_low));
    s2_square <= (32'(signed'(s1_square_high)) <<< 8) + 32'(signed'(s1_square_low));
    s2_coefficient <= s1_coefficient;
  end

  // Accumulate the filter output and the history energy
  always_ff @(posedge gated_clk) begin
    if (filter_start) begin
      filter_sum <= '0;
      energy_sum <= '0;
    end else if (s2_valid && !s2_update) begin
      filter_sum <= filter_sum + 48'(signed'(s2_product));
      energy_sum <= energy_sum + 38'(s2_square);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      estimate_done <= 1'b0;
      filter_done <= 1'b0;
    end else begin
      sum_done <= s2_valid && s2_last && !s2_update;
      estimate_done <= sum_done;
      filter_done <= estimate_done;
    end
  end

  // Form the error and the normalizing shift
  always_ff @(posedge gated_clk) begin
    if (sum_done) begin
      estimate <= 30'((signed'(filter_sum) + 48'sd131072) >>> 18);
      energy_log <= floor_log2(energy_sum);
    end
    if (estimate_done) begin
      error <= saturate_24(31'(signed'(fixed)) - 31'(signed'(estimate)));
    end
  end

  // Scale the increment by the step size
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_half <= 1'b0;
      s4_valid <= 1'b0;
      s4_half <= 1'b0;
      s5_valid <= 1'b0;
      s5_half <= 1'b0;
      s6_valid <= 1'b0;
      s6_half <= 1'b0;
    end else begin
      s3_valid <= s2_valid && s2_update;
      s3_half <= s2_half;
      s4_valid <= s3_valid;
      s4_half <= s3_half;
      s5_valid <= s4_valid;
      s5_half <= s4_half;
      s6_valid <= s5_valid;
      s6_half <= s5_half;
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_scaled_low <= 44'(signed'(s2_product) * signed'({1'b0, step[3:0]}));
    s3_scaled_high <= 44'(signed'(s2_product) * signed'({1'b0, step[7:4]}));
    s3_coefficient <= s2_coefficient;
    s4_scaled <= 48'(signed'(s3_scaled_low)) + (48'(signed'(s3_scaled_high)) <<< 4);
    s4_coefficient <= s3_coefficient;
    s5_shifted <= signed'({s4_scaled, 10'd0}) >>> energy_log;
    s5_coefficient <= s4_coefficient;
    s6_increment <= clamp_increment(s5_shifted);
    s6_coefficient <= s5_coefficient;
  end

  // Add the increment and pair the two taps of a word
  assign updated = saturate_24(31'(signed'(s6_coefficient)) + 31'(signed'(s6_increment)));

  always_ff @(posedge gated_clk) begin
    if (s6_valid && !s6_half) begin
      updated_low <= updated;
    end
  end

  assign update_valid = s6_valid && s6_half;
  assign update_word = {updated, updated_low};

  function automatic logic [23:0] saturate_24(input logic signed [30:0] value);
    if (value > 31'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -31'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [26:0] clamp_increment(input logic signed [57:0] value);
    if (value > 58'sd33554432) begin
      return 27'sd33554432;
    end else if (value < -58'sd33554432) begin
      return -27'sd33554432;
    end else begin
      return value[26:0];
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
