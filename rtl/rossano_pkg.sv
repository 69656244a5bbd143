// Rossano-BF shared sizes and field positions

package rossano_pkg;

`ifdef ROSSANO_LANES
  localparam int LANES = `ROSSANO_LANES;
`else
  localparam int LANES = 3;
`endif

  // array and filter sizes
  localparam int PARTITIONS = 4;
  localparam int MICS = 8;
  localparam int TAPS = 8;
  localparam int PHASES = 32;
  localparam int LOBES = 4;
  localparam int DIRECTIONS = 128;
  localparam int SAMPLES = 128;
  localparam int MAX_DELAY = 120;

  // scan schedule
  localparam int GRID_BEAMS = (LANES == 3) ? DIRECTIONS / 2 : DIRECTIONS;
  localparam int BEAMS = LOBES + GRID_BEAMS;
  localparam int ROUNDS = (BEAMS + LANES - 1) / LANES;
  localparam int SLOT_CYCLES = (2 * LANES > 8) ? 2 * LANES : 8;
  localparam int ROUND_CYCLES = MICS * SLOT_CYCLES;
  localparam int SCAN_CYCLES = ROUNDS * ROUND_CYCLES;
  localparam int IDLE_MIN_CYCLES = 128;
  localparam int PERIOD_MIN_CYCLES = SCAN_CYCLES + IDLE_MIN_CYCLES;
  localparam int STROBES_PER_SAMPLE = 64;
  localparam int CLEAR_CYCLES = 256;

  // partial word: lane results, then an 8-bit tag
  localparam int LANE_WIDTH = 32;
  localparam int PARTIAL_WIDTH = LANE_WIDTH * LANES + 8;
  localparam int TAG_LSB = LANE_WIDTH * LANES;
  localparam int TAG_VALID = TAG_LSB;
  localparam int TAG_KIND = TAG_LSB + 1;
  localparam int TAG_ROUND_LSB = TAG_LSB + 2;
  localparam int ROUND_BITS = 6;
  localparam logic KIND_BEAM = 1'b0;
  localparam logic KIND_READ = 1'b1;

  // broadcast word
  localparam int BROADCAST_WIDTH = 64;
  localparam int BC_PDM_LSB = 0;
  localparam int BC_PDM_VALID = 8;
  localparam int BC_SAMPLE_START = 9;
  localparam int BC_APPLY_LSB = 10;
  localparam int BC_GRID_HALF = 14;
  localparam int BC_TABLE_VALID = 15;
  localparam int BC_TABLE_WRITE = 16;
  localparam int BC_TARGET_LSB = 17;
  localparam int BC_ADDRESS_LSB = 19;
  localparam int BC_HALF = 27;
  localparam int BC_DATA_LSB = 28;

  // table targets
  localparam logic [1:0] TARGET_COEFFICIENT = 2'd0;
  localparam logic [1:0] TARGET_GRID = 2'd1;
  localparam logic [1:0] TARGET_LOBE_DELAY = 2'd2;

  // scan chains
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_PORTS = PARTITIONS * PARTITION_CHAINS + TOP_CHAINS;

  // stored delay: integer part [11:5] and phase [4:0]
  localparam int DELAY_BITS = 12;

  // lanes that can carry a lobe beam
  localparam int LOBE_LANES = (LANES < LOBES) ? LANES : LOBES;

endpackage
