# beam_partition settings by stage

# Synthesis
export MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export RESET_PORT := rst_n
export CLOCK_PORT := clk
export SYNTH_EFFORT := medium
# Register enables become clock gates, and the scan stage puts their test enables on scan_en
export CLOCK_GATING := 1

# Floorplan
# The width takes two 784.48 um SRAMs side by side, a 77 um channel between them
# for the clock and test pins, and 2 um margins: 1650 um.
# The height follows from 52% utilization, cells and SRAMs over the core, on the
# final layout. The SRAMs take 3 x 784.48 x 118.78 + 784.48 x 64.36 = 330,031 um2.
# At 3 lanes with clock gating (20,510 cells from synthesis) the first routed
# layout held 677,624 um2 of cells, 6.3% over the 637,655 um2 placed:
#   height = (677,624 + 330,031) / (0.52 x 1645.44) + 6 = 1184 um, rounded to 1185.
# check_floorplan prints the height again after each placement and on the final layout.
export DIE_WIDTH := 1650
export DIE_HEIGHT := 1185
export CORE_MARGIN := 2
export UTILIZATION := 52
export UTILIZATION_TOLERANCE := 2
# Clock tree, timing and hold repair add about 4.9% of cell area after placement, with the reset and
# scan enable trees planned and held at placement (665,551 um2 final against 634,465 um2 placed,
# runs/area-t4.rst).
export FINAL_CELL_GROWTH := 1.049

# Macro rows, west to east by unit, and the keep-outs around them
export MACRO_ROW_NORTH := sample_store
export MACRO_ROW_SOUTH := direction_grid coefficient_table
export MACRO_HALO := 5
export MACRO_HALO_PINS := 10

# Pins
# Each bundle is east_a:east_b:west. The east pins alternate a[i], b[i] upwards,
# and west[i] stands level with a[i], so that a western partition's partial_out
# meets its eastern neighbour's partial_pass_in straight across the channel.
export PINS_SOUTH := scan_in scan_en test_mode clk rst_n scan_out
export PIN_BUNDLES := partial_out:partial_pass_out:partial_pass_in broadcast_in:broadcast_pass_in:broadcast_pass_out
export PIN_LAYER_SOUTH := Metal2
export PIN_LAYER_SIDES := Metal3
export PIN_PITCH_SOUTH := 1.92
export PIN_PITCH_SIDES := 0.84
export PIN_BAND_GAP := 10

# Routing
# Metal1 is left to the cells' pins and rails.
export SIGNAL_LAYERS := Metal2-Metal5
export SUPPLY_PIN_LAYER := TopMetal1
# Global route keeps back this share of each layer for pin access and vias in detailed routing.
export ROUTE_LAYER_ADJUSTMENTS := Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15
# Antenna repair keeps this margin, in percent, below the allowed ratios
export ANTENNA_MARGIN := 10
export ROUTE_ITERATIONS := 64

# Power grid
export SUPPLY_NETS := VDD VSS
export PDN_TOP_WIDTH := 4.0
export PDN_TOP_PITCH := 75.6
export PDN_TOP_OFFSET := 18.9
export PDN_STRAP_WIDTH := 2.0
export PDN_STRAP_PITCH := 75.6
export PDN_STRAP_OFFSET := 1.89
export PDN_SRAM_WIDTH := 1.6
export PDN_SRAM_PITCH := 20.0
export PDN_SRAM_OFFSET := 5.0

# Scan
export SCAN_ENABLE := scan_en
export SCAN_IN := scan_in
export SCAN_OUT := scan_out
export SCAN_CHAINS := 4
export SCAN_BALANCE_PCT := 10
export SCAN_BAND := 30
export SYNCHRONIZER_FIRST_STAGES :=

# Placement
# Port buffers stand in rows beside their pins, each the smallest of the list whose max_capacitance,
# scaled by the load share, covers its load there. No buffer stands further than the reach from its pin
# (the design plan, Port buffers).
export PORT_BUFFER_SIZES := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export PORT_BUFFER_LOAD_SHARE := 0.125
export PORT_BUFFER_REACH := 21.3
export PLACE_DENSITY := 0.55
# Reset and scan enable reach their registers and clock gates through trees planned by location from their
# port buffers. Each tree buffer is the smallest of the list whose max_capacitance, scaled by the load share,
# covers its pins and wire, which keeps its edges near 0.25 ns at the slow corner.
# Each entry is NAME:PORT, and the tree takes the port buffer's output net.
export FANOUT_TREES := reset:rst_n scan_enable:scan_en
export FANOUT_TREE_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export FANOUT_TREE_LOAD_SHARE := 0.125

# Clock tree
# The tree starts at a root buffer beside the clock pin
export CLOCK_ROOT_BUFFER := sg13g2_buf_8
# The tree aims at 0.15 ns at the registers at the slow corner, about 0.1 ns at the typical one, where
# sign-off allows 150 ps. The library's fanout limit of 8 holds on clock nets too, so no cluster takes more
# sinks. At the aim a sg13g2_buf_4 drives 8 clock gates within 150 um, and a sg13g2_buf_8 8 buffers over
# 500 um of wire (the design plan, Partition clock tree).
export CTS_MAX_SLEW := 0.15
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 150
export CTS_BUF_DISTANCE := 500
export CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_MAX_SKEW := 0.15
# Hold repair times both corners, and keeps this margin, which the SRAMs' inputs need
export REPAIR_CORNERS := slow fast
export HOLD_SLACK_MARGIN := 0.1
# The routed design's ECO repairs hold that misses this margin on extracted wires
export ECO_HOLD_MARGIN := 0.05
