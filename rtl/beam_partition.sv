// Beamformer partition

module beam_partition
  import rossano_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [PARTITION_CHAINS-1:0]   scan_in,
  output logic [PARTITION_CHAINS-1:0]   scan_out,
  input  logic [BROADCAST_WIDTH-1:0]    broadcast_in,
  input  logic [BROADCAST_WIDTH-1:0]    broadcast_pass_in,
  output logic [BROADCAST_WIDTH-1:0]    broadcast_pass_out,
  output logic [PARTIAL_WIDTH-1:0]      partial_out,
  input  logic [PARTIAL_WIDTH-1:0]      partial_pass_in,
  output logic [PARTIAL_WIDTH-1:0]      partial_pass_out
);

endmodule
