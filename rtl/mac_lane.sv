// Multiply-accumulate lane

module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] sample_data,
  input  logic [63:0] coefficient_data,
  input  logic        load_low,
  input  logic        load_middle,
  input  logic        load_high,
  input  logic        load_coefficient,
  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic        tap_zero,
  input  logic [2:0]  tap_index,
  input  logic [1:0]  tap_offset,
  output logic [31:0] result,
  output logic        result_valid
);

  // The eight samples of a slot start at offset 0 to 3 of the low word, so
  // offset 11 is never used and the high word keeps three samples.
  logic [63:0]  window_low;
  logic [63:0]  window_middle;
  logic [47:0]  window_high;
  logic [175:0] window;
  logic [63:0]  coefficients;
  logic [3:0]   sample_index;
  logic [15:0]  sample;
  logic [15:0]  coefficient;

  logic                operand_valid;
  logic                operand_first;
  logic                operand_last;
  logic signed [15:0]  operand_coefficient;
  logic signed [15:0]  operand_sample;
  logic                partial_valid;
  logic                partial_first;
  logic                partial_last;
  logic signed [24:0]  partial_low;
  logic signed [23:0]  partial_high;
  logic                product_valid;
  logic                product_first;
  logic                product_last;
  logic signed [31:0]  product;
  logic signed [37:0]  accumulator;
  logic                accumulator_last;

  // load window and coefficient words from the SRAM capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= '0;
      window_middle <= '0;
      window_high <= '0;
      coefficients <= '0;
    end else begin
      if (load_low) begin
        window_low <= sample_data;
      end
      if (load_middle) begin
        window_middle <= sample_data;
      end
      if (load_high) begin
        window_high <= sample_data[47:0];
      end
      if (load_coefficient) begin
        coefficients <= coefficient_data;
      end
    end
  end

  // pick tap t and the sample of age I + t
  assign window = {window_high, window_middle, window_low};
  assign sample_index = {2'b00, tap_offset} + 4'd7 - {1'b0, tap_index};
  assign sample = window[16 * sample_index +: 16];
  assign coefficient = coefficients[16 * tap_index[1:0] +: 16];

  // register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_coefficient <= '0;
      operand_sample <= '0;
    end else begin
      operand_valid <= tap_valid;
      operand_first <= tap_first;
      operand_last <= tap_last;
      operand_coefficient <= tap_zero ? 16'sd0 : coefficient;
      operand_sample <= sample;
    end
  end

  // multiply by the low and high sample bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_last;
      partial_low <= operand_coefficient * $signed({1'b0, operand_sample[7:0]});
      partial_high <= operand_coefficient * $signed(operand_sample[15:8]);
    end
  end

  // add the two partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product <= '0;
    end else begin
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
      product <= (32'(partial_high) <<< 8) + 32'(partial_low);
    end
  end

  // accumulate the 64 products of a beam
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      accumulator_last <= 1'b0;
    end else begin
      accumulator_last <= product_valid && product_last;
      if (product_valid) begin
        accumulator <= product_first ? 38'(product) : accumulator + 38'(product);
      end
    end
  end

  // keep the beam result until the partial word is sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= accumulator_last;
      if (accumulator_last) begin
        result <= accumulator[37:6];
      end
    end
  end

endmodule
