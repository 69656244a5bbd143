include = "signoff/beam_partition.limits.toml"
design = "designs/beam_partition.json"

# The flow's folder; -D build=FOLDER judges another run of the same flow
[vars]
build = "build/beam_partition"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/beam_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/beam_partition_capture.sdc"]

# Port budgets
# Each port leaves 45% of the period inside the partition, so that every bus segment between the
# partitions and the strip closes in all four positions.
# Drivers and loads are the top's worst of the four positions, as the SDC gives them. Each group's
# entry stands ahead of the one for every port, so that its driver and load bind.
[[timing.port]]
name = ["broadcast_in*", "broadcast_pass_in*", "scan_en"]
input_pct = [0, 55]
driver = "sg13g2_buf_1"

[[timing.port]]
name = ["test_mode"]
input_pct = [0, 55]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["partial_pass_in*", "scan_in*"]
input_pct = [0, 55]
driver = "sg13g2_buf_4"

# The reset's release leaves the top 30%, twice what its route took in the release run
[[timing.port]]
name = ["rst_n"]
input_pct = [0, 30]
driver = "sg13g2_buf_1"

[[timing.port]]
name = ["partial_out*"]
output_pct = [0, 55]
load_ff = 130

[[timing.port]]
name = ["partial_pass_out*"]
output_pct = [0, 55]
load_ff = 135

[[timing.port]]
name = ["broadcast_pass_out*"]
output_pct = [0, 55]
load_ff = 20

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 55]
load_ff = 150

# The clock pin, driven by the top's balance buffer
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["*"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sg13g2_buf_8"
load_ff = 20

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SRAM read data
[[timing.macro_pin]]
name = ["u_store.u_bank_a.u_macro/A_DOUT[*]", "u_store.u_bank_b.u_macro/A_DOUT[*]",
        "u_grid.u_sram.u_macro/A_DOUT[*]", "u_coefficients.u_sram.u_macro/A_DOUT[*]"]
reason = "the SRAM Liberty limits A_DOUT to 6.4e-14 pF, which no cell meets; the kit's datasheet and the delay tables reach 0.064 pF, and the SDC holds the pins to that"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so only the layout has the chains"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's port list carries test_mode beside scan_en, and no logic inside reads it"

[[allow]]
what = "unread_input"
names = ["broadcast_in[60]", "broadcast_in[61]", "broadcast_in[62]", "broadcast_in[63]"]
reason = "bits 63:60 of the broadcast word are zero by the interface description and the receiver captures bits 59:0 only; the pass path carries all 64"

# Coverage
[[coverage.exclude]]
module = "lane_sequencer"
text = ["end else if ((tap_cycle[lane] >= 4'(HALF_SLOT))"]
reason = "at 3 and 4 lanes a slot is 8 cycles and every tap cycle falls in one of the two groups of four taps; only the 10-cycle slot of 5 lanes reaches the arm with no tap"
