// CIC comb for a group of microphones

module cic_comb #(
  parameter int CHANNELS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [CHANNELS-1:0][20:0]  integrated,
  output logic                       x_valid,
  output logic [$clog2(CHANNELS)-1:0] x_channel,
  output logic [15:0]                x_value,
  output logic                       done
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int STEPS = CHANNELS * 4;

  logic [CHANNELS-1:0][3:0][20:0] delayed;
  logic [CHANNEL_BITS+1:0]        count;
  logic                           busy;
  logic [20:0]                    difference;
  logic [CHANNEL_BITS-1:0]        channel;
  logic [1:0]                     stage;
  logic [20:0]                    operand;
  logic [20:0]                    result;

  assign channel = count[CHANNEL_BITS+1:2];
  assign stage = count[1:0];

  // take the integrator at stage 0, else the previous difference
  assign operand = (stage == 2'd0) ? integrated[channel] : difference;
  assign result = operand - delayed[channel][stage];

  // step through channels and stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 1'b1;
      if (count == (CHANNEL_BITS+2)'(STEPS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  // run one comb stage a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
      difference <= '0;
    end else if (busy) begin
      delayed[channel][stage] <= operand;
      difference <= result;
    end
  end

  // Re-centre the CIC output and scale it to 16 bits. The output lies in
  // 0 to 2^20, so only 2^20 itself saturates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_channel <= '0;
      x_value <= '0;
      done <= 1'b0;
    end else begin
      x_valid <= busy && (stage == 2'd3);
      done <= busy && (count == (CHANNEL_BITS+2)'(STEPS - 1));
      if (busy && (stage == 2'd3)) begin
        x_channel <= channel;
        x_value <= result[20] ? 16'h7fff : {~result[19], result[18:4]};
      end
    end
  end

endmodule
