# rossano_bf settings by stage

# Partition views
# The partition is hardened first, and its abstract and slow-corner timing view stand in for its
# RTL from synthesis on.
PARTITION_VIEWS ?= build/beam_partition
export BLOCK_LEFS := $(PARTITION_VIEWS)/views/beam_partition.lef
export BLOCK_LIBS_SLOW := $(PARTITION_VIEWS)/views/beam_partition_slow.lib

# Synthesis
export MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export RESET_PORT := rst_n
export SYNTH_EFFORT := medium
# Register enables become clock gates, each with scan_en as its test enable
export CLOCK_GATING := 1

# Floorplan
export FLOORPLAN_PLANNER := scripts/top_floorplan.py
export FLOORPLAN_CHECK := scripts/top_check_floorplan.py
export FLOORPLAN_SELFTEST := scripts/top_check_floorplan_selftest.py
# Partitions by instance, 2x2 in the west; the south row is mirrored about the x axis, so that the
# clock, reset and test pins of all four face the horizontal channel.
export PARTITION_MASTER := beam_partition
export PARTITION_PLACES := u_part0:north:west u_part1:north:east u_part2:south:east u_part3:south:west
# Channels may be narrower than CHANNEL by less than a track, so that every partition pin stays on its
# track in both orientations.
export CHANNEL := 40
# The west margin takes the clock trunk from the south-west corner up to the horizontal channel.
export WEST_MARGIN := 60
export EDGE_MARGIN := 20
export CORE_MARGIN := 2
# The die is 60 + 2 x 1650 + 40 + 680 = 4080 um wide at the partition's width of 1650 um, and
# 2 x partition height + 40 + 2 x 20 um tall, both read from the partition's LEF.
export STRIP_WIDTH := 680
# SRAMs stacked against the north edge of the strip, flush east, by unit from north to south and the
# widest of a unit first: coefficients (256x48), histories (256x32), then the power map (256x32).
export SRAM_STACK := sidelobe_canceller srp_accumulator
export SRAM_CHANNEL := 80
export MACRO_HALO := 5
export MACRO_HALO_PINS := 10

# Pins
# clk and rst_n at the south-west corner, at the foot of the west margin. The partitions' scan ports,
# scan_en and test_mode at the foot of the vertical channel, which leads them to the horizontal
# channel. The top's own chains under the strip, each below its half.
export PINS_CORNER := clk rst_n
export PINS_CHANNEL := scan_en test_mode scan_in scan_out
export PINS_STRIP_SOUTH := scan_in scan_out
export PINS_NORTH := pdm_strobe pdm_data
export PINS_EAST := lobe_valid lobe_ready lobe_tag lobe_data reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata
export PIN_LAYER_VERTICAL := Metal4
export PIN_LAYER_HORIZONTAL := Metal3
export PIN_PITCH_VERTICAL := 0.96
export PIN_PITCH_HORIZONTAL := 0.84
# Partition pins that face each other across the vertical channel: west partition's east pin, east
# partition's west pin
export PINS_ACROSS := partial_out:partial_pass_in broadcast_in:broadcast_pass_out

# Routing
export SIGNAL_LAYERS := Metal2-TopMetal1
export SUPPLY_PIN_LAYER := TopMetal2

# Power grid
export SUPPLY_NETS := VDD VSS
# TopMetal2 runs across the whole die, over the partitions too, in VDD and VSS pairs. One pair lies
# in the horizontal channel.
export PDN_TOP2_WIDTH := 6.0
export PDN_TOP2_PITCH := 75.6
export PDN_TOP2_SPACING := 14.0
# TopMetal1 up the strip, the channels and the west margin
export PDN_TOP1_WIDTH := 4.0
export PDN_TOP1_PITCH := 75.6
export PDN_TOP1_OFFSET := 18.9
# Metal5 across the SRAMs' Metal4 supply pins
export PDN_SRAM_WIDTH := 1.6
export PDN_SRAM_PITCH := 20.0
export PDN_SRAM_OFFSET := 5.0

# Scan
export SCAN_ENABLE := scan_en
export SCAN_IN := scan_in
export SCAN_OUT := scan_out
# The top's own chains are scan_in[16] and [17], after the partitions' ports 0 to 15.
export SCAN_FIRST_CHAIN := 16
export SCAN_CHAINS := 2
export SCAN_BALANCE_PCT := 10
export SCAN_BAND := 30
export SYNCHRONIZER_FIRST_STAGES := u_reset_sync.stage1*

# Placement
export PLACE_DENSITY := 0.55
# Register groups that the plan places: the PDM input register at the north edge, in the free column
# beside the coefficient SRAM, and the broadcast launch registers on the centre line, in a band of
# CENTRE_BAND um across the strip's west half.
export PLACE_REGIONS := pdm_input:north:u_steering.pdm_held*,u_steering.strobe_held* \
  broadcast_launch:centre:u_steering.broadcast*
export CENTRE_BAND := 120

# Global route
# Part of each layer is left to the detailed router, most on the crowded lower layers.
export ROUTE_LAYER_ADJUSTMENTS := Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15 TopMetal1:0.15
# The flow times with scan_en and test_mode free. The global route stage also times the functional
# mode, which holds them at 0.
export SDC_FUNC := constraints/rossano_bf_func.sdc
