// Half-band decimation filter

module halfband_filter
  import rossano_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [MICS-1:0]       x_valid,
  input  logic [MICS-1:0][15:0] x_value,
  input  logic                  x_odd,
  input  logic                  start,
  output logic                  y_valid,
  output logic [15:0]           y_value
);

  localparam int STEPS = 5;

  // Odd inputs feed the eight outer taps and one even input the centre tap,
  // so each microphone keeps its last eight odd and four even inputs.
  logic [MICS-1:0][7:0][15:0] odd_history;
  logic [MICS-1:0][3:0][15:0] even_history;

  logic        busy;
  logic [2:0]  mic;
  logic [2:0]  step;
  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic [2:0]  select_step;
  logic [16:0] pair_sum;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [31:0] product;
  logic [15:0] coefficient;
  logic [31:0] accumulator;
  logic [31:0] sum;
  logic [16:0] scaled;

  // shift new inputs into the histories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_history <= '0;
      even_history <= '0;
    end else begin
      for (int m = 0; m < MICS; m++) begin
        if (x_valid[m] && x_odd) begin
          odd_history[m] <= {odd_history[m][6:0], x_value[m]};
        end
        if (x_valid[m] && !x_odd) begin
          even_history[m] <= {even_history[m][2:0], x_value[m]};
        end
      end
    end
  end

  // step through microphones and symmetric tap pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      mic <= '0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      mic <= '0;
      step <= '0;
    end else if (busy) begin
      if (step == 3'(STEPS - 1)) begin
        step <= '0;
        mic <= mic + 3'd1;
        if (mic == 3'(MICS - 1)) begin
          busy <= 1'b0;
        end
      end else begin
        step <= step + 3'd1;
      end
    end
  end

  // add the pair of taps that share a coefficient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_step <= '0;
      pair_sum <= '0;
    end else begin
      select_valid <= busy;
      select_first <= (step == 3'd0);
      select_last <= (step == 3'(STEPS - 1));
      select_step <= step;
      if (step == 3'(STEPS - 1)) begin
        pair_sum <= {even_history[mic][3][15], even_history[mic][3]};
      end else begin
        pair_sum <= {odd_history[mic][step[1:0]][15], odd_history[mic][step[1:0]]}
                  + {odd_history[mic][3'd7 - step][15], odd_history[mic][3'd7 - step]};
      end
    end
  end

  // look up the coefficient of the pair
  always_comb begin
    case (select_step)
      3'd0: coefficient = -16'sd22;
      3'd1: coefficient = 16'sd359;
      3'd2: coefficient = -16'sd1928;
      3'd3: coefficient = 16'sd9783;
      default: coefficient = 16'sd16384;
    endcase
  end

  // multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product <= '0;
    end else begin
      product_valid <= select_valid;
      product_first <= select_first;
      product_last <= select_last;
      product <= 32'($signed(pair_sum) * $signed(coefficient));
    end
  end

  // accumulate from the rounding constant
  assign sum = (product_first ? 32'sd16384 : accumulator) + product;
  assign scaled = sum[31:15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      y_valid <= 1'b0;
      y_value <= '0;
    end else begin
      y_valid <= product_valid && product_last;
      if (product_valid) begin
        accumulator <= sum;
      end
      if (product_valid && product_last) begin
        if (!scaled[16] && (scaled[15] != 1'b0)) begin
          y_value <= 16'h7fff;
        end else if (scaled[16] && (scaled[15] != 1'b1)) begin
          y_value <= 16'h8000;
        end else begin
          y_value <= scaled[15:0];
        end
      end
    end
  end

endmodule
