// Broadcast receiver

module broadcast_receiver
  import rossano_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [BROADCAST_WIDTH-1:0] broadcast_in,
  output logic [MICS-1:0]            pdm_bits,
  output logic                       pdm_valid,
  output logic                       sample_start,
  output logic [LOBES-1:0]           apply_mask,
  output logic                       grid_half,
  output logic                       table_valid,
  output logic                       table_write,
  output logic [1:0]                 table_target,
  output logic [7:0]                 table_address,
  output logic                       table_half,
  output logic [31:0]                table_data
);

  // Bits 63:60 are always zero and are not captured.
  localparam int USED_WIDTH = BC_DATA_LSB + 32;

  logic [USED_WIDTH-1:0] beat;

  // capture the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= broadcast_in[USED_WIDTH-1:0];
    end
  end

  // decode fields
  assign pdm_bits = beat[BC_PDM_LSB +: MICS];
  assign pdm_valid = beat[BC_PDM_VALID];
  assign sample_start = beat[BC_SAMPLE_START];
  assign apply_mask = beat[BC_APPLY_LSB +: LOBES];
  assign grid_half = beat[BC_GRID_HALF];
  assign table_valid = beat[BC_TABLE_VALID];
  assign table_write = beat[BC_TABLE_WRITE];
  assign table_target = beat[BC_TARGET_LSB +: 2];
  assign table_address = beat[BC_ADDRESS_LSB +: 8];
  assign table_half = beat[BC_HALF];
  assign table_data = beat[BC_DATA_LSB +: 32];

endmodule
