// Rossano-BF beamformer top

module rossano_bf
  import rossano_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [31:0]            pdm_data,
  input  logic                   pdm_strobe,
  output logic                   lobe_valid,
  input  logic                   lobe_ready,
  output logic [23:0]            lobe_data,
  output logic [2:0]             lobe_tag,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_PORTS-1:0]  scan_in,
  output logic [SCAN_PORTS-1:0]  scan_out
);

endmodule
