// Partition output register

module partial_output
  import rossano_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             sample_start,
  input  logic [LANES-1:0][LANE_WIDTH-1:0] lane_results,
  input  logic                             results_valid,
  input  logic                             table_valid,
  input  logic                             table_write,
  input  logic [1:0]                       table_target,
  input  logic [63:0]                      coefficient_data,
  input  logic [63:0]                      grid_data,
  input  logic [DELAY_BITS-1:0]              lobe_data,
  output logic [PARTIAL_WIDTH-1:0]         partial_out
);

  // A read answer leaves three cycles after its beat, when the SRAM word
  // sits in its capture register.
  localparam int READ_LATENCY = 3;

  logic [ROUND_BITS-1:0]               round;
  logic [READ_LATENCY-1:0]             read_valid;
  logic [READ_LATENCY-1:0][1:0]        read_target;
  logic [63:0]                         read_word;

  // count rounds from the sample start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= '0;
    end else if (sample_start) begin
      round <= '0;
    end else if (results_valid) begin
      round <= round + 1'b1;
    end
  end

  // follow table reads to their answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_target <= '0;
    end else begin
      read_valid <= {read_valid[READ_LATENCY-2:0], table_valid && !table_write};
      read_target <= {read_target[READ_LATENCY-2:0], table_target};
    end
  end

  // pick the answering table
  always_comb begin
    case (read_target[READ_LATENCY-1])
      TARGET_COEFFICIENT: read_word = coefficient_data;
      TARGET_GRID: read_word = grid_data;
      TARGET_LOBE_DELAY: read_word = {52'd0, lobe_data};
      default: read_word = '0;
    endcase
  end

  // send one tagged word, or zero when there is none
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_out <= '0;
    end else if (results_valid) begin
      partial_out <= {round, KIND_BEAM, 1'b1, lane_results};
    end else if (read_valid[READ_LATENCY-1]) begin
      partial_out <= {6'd0, KIND_READ, 1'b1, (LANE_WIDTH * LANES)'(read_word)};
    end else begin
      partial_out <= '0;
    end
  end

  // Table reads come only in the idle window.
  assert property (@(posedge clk) disable iff (!rst_n) !(results_valid && read_valid[READ_LATENCY-1]));

endmodule
