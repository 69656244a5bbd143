# rossano_bf settings by stage

# Partition views
# The partition is hardened first, and its abstract and timing views stand in for its RTL from
# synthesis on. Its GDS replaces the abstract in the top's GDS.
PARTITION_VIEWS ?= $(BUILD_ROOT)/beam_partition
export BLOCK_LEFS := $(PARTITION_VIEWS)/views/beam_partition.lef
export BLOCK_LIBS_SLOW := $(PARTITION_VIEWS)/views/beam_partition_slow.lib
export BLOCK_LIBS_TYP := $(PARTITION_VIEWS)/views/beam_partition_typ.lib
export BLOCK_LIBS_FAST := $(PARTITION_VIEWS)/views/beam_partition_fast.lib
export BLOCK_GDS := $(PARTITION_VIEWS)/final.gds
# The partition's own report of its registers' clock arrivals, whose mean the top's tree balances
export PARTITION_CLOCK_REPORT := $(PARTITION_VIEWS)/reports/final_clock_tree.txt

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
# Each port's buffer stands beside its pin, as in the partition. Placed by its logic, the buffer left
# the long wire to the partitions on the port's own net, which a timing view lumps into the pin's
# capacitance: the views then gave 12 scan_in ports up to 34 ps more hold slack than the netlist.
# Port buffers stand in rows beside their pins, each the smallest of the list whose max_capacitance,
# scaled by the load share, covers its load there. No buffer stands further than the reach from its pin
# (the design plan, Port buffers).
export PORT_BUFFER_SIZES := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export PORT_BUFFER_LOAD_SHARE := 0.125
export PORT_BUFFER_REACH := 22.0
# The partitions' test and reset inputs take a buffer each beside the pin, so that the trees and the port
# buffers' long wires stay on the top's side
export PARTITION_BUFFERED_INPUTS := scan_in* scan_en test_mode rst_n
export PARTITION_INPUT_BUFFER := sg13g2_buf_4
export PLACE_DENSITY := 0.55
# The reset release and the scan enable reach the top's registers and the partitions through trees
# planned by location. Synthesis numbers the synchronizer's test bypass multiplexer, so the reset's entry
# names the last register's output, and the tree takes the widest net one cell beyond it, the
# multiplexer's output. Each tree buffer is the smallest of the list whose max_capacitance, scaled by the
# load share, covers its pins and wire, which keeps its edges near 0.25 ns at the slow corner.
export FANOUT_TREES := reset:u_reset_sync.stage2*/Q scan_enable:scan_en
export FANOUT_TREE_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export FANOUT_TREE_LOAD_SHARE := 0.125
# The PDM input register stands at the north edge, in the free column beside the coefficient SRAM.
# The broadcast launch registers are left to the placer. Held in a band on the centre line, they
# put every broadcast and its steering input across the band's edges, beside the stations, and
# those edges overflowed.
export PLACE_REGIONS := pdm_input:north:u_steering.pdm_held*,u_steering.strobe_held*
# Each SRAM's read, address, data and control registers stand in a band this deep under its pin
# keep-out.
export SRAM_BAND := 40
# Bus pins take every second Metal3 track of the east partitions' edges. A lane this wide along
# the strip's west edge stays free of cells, so that those wires can turn onto Metal2 and Metal4
# before they reach the stations.
export STRIP_EDGE_LANE := 30
# The last stretch of the horizontal channel before the strip stays free of cells as well.
export CHANNEL_MOUTH := 100
# The stations' flops get this many free sites on each side, since their pins crowd Metal2 where
# hundreds of them stand together.
export STATIONS := u_partial_* u_broadcast_*
export STATION_PADDING := 4
# Each row's stations stand in a band STATION_DEPTH um wide east of the lane, from STATION_REACH um
# beyond the row's outermost bus pin to the centre line. About 490 station flops a row, padded, take
# 38,000 um2, under half of such a band.
export STATION_DEPTH := 200
export STATION_REACH := 20

# Clock tree
export CLOCK_PORT := clk
# The trunk runs from the clock port up the west margin to the horizontal channel and east along it
# to the strip, with a buffer every TRUNK_PITCH um. Each partition's clock pin has a tap buffer of
# its own in the channel, and the strip's registers have a tree of their own below the trunk's end.
export TRUNK_BUFFER := sg13g2_buf_16
export TRUNK_PITCH := 400
export TAP_BUFFER := sg13g2_buf_8
# A branch that is clocked early gets as many of these buffers ahead of its root as bring the mean
# arrival at its registers, a partition's own insertion delay included, nearest the latest branch's.
export BALANCE_BUFFER := sg13g2_buf_4
# A small clock gate drives its few registers itself unless their clock edges at the slow corner come
# slower than this, in ns. It keeps the typical corner well under sign-off's 150 ps at clock pins.
export CLOCK_SLEW_AIM := 0.15
# The SRAMs' clock leads their registers' by this much, since the read path holds only about 1.3 ns
# beside the SRAMs' clock-to-output. Their inputs have ns to spare, and gain hold from it.
export SRAM_CLOCK_LEAD := 0.5
# Registers of the bus stations, on a branch of their own. They capture the partials from the partitions,
# whose hold closes last, so their clock may lead the partitions' registers by this much, in ns.
export STATION_CELLS := u_partial_align* u_partial_strip*
export STATION_CLOCK_LEAD := 0.15
# The library's fanout limit of 8 holds on clock nets too, so no cluster takes more sinks.
export CTS_CLUSTER_SIZE := 8
export CTS_BUF_DISTANCE := 400
# The builder's trees aim at 0.15 ns at the registers at the slow corner, as the partition's do
export CTS_MAX_SLEW := 0.15
export CTS_MAX_SKEW := 0.15
# Hold repair times both corners, and keeps this margin, which the SRAMs' inputs need
export REPAIR_CORNERS := slow fast
export HOLD_SLACK_MARGIN := 0.1
# The routed design's ECO repairs hold that misses this margin on extracted wires
export ECO_HOLD_MARGIN := 0.05

# Global route
# Part of each layer is left to the detailed router, most on the crowded lower layers.
export ROUTE_LAYER_ADJUSTMENTS := Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15 TopMetal1:0.15
# The flow times with scan_en and test_mode free. The global route stage also times the functional
# mode, which holds them at 0.
export SDC_FUNC := constraints/rossano_bf_func.sdc

# Routing
# Antenna repair keeps this margin, in percent, below the allowed ratios
export ANTENNA_MARGIN := 10
export ROUTE_ITERATIONS := 64
