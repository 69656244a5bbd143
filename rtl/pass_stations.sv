// Feedthrough stations

module pass_stations
  import rossano_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [PARTIAL_WIDTH-1:0]   partial_pass_in,
  output logic [PARTIAL_WIDTH-1:0]   partial_pass_out,
  input  logic [BROADCAST_WIDTH-1:0] broadcast_pass_in,
  output logic [BROADCAST_WIDTH-1:0] broadcast_pass_out
);

  // register both buses once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_pass_out <= '0;
      broadcast_pass_out <= '0;
    end else begin
      partial_pass_out <= partial_pass_in;
      broadcast_pass_out <= broadcast_pass_in;
    end
  end

endmodule
