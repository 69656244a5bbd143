include = "signoff/beam_partition.limits.toml"
design = "designs/beam_partition.json"

[files]
synth = "build/beam_partition/synth.v"
def = "build/beam_partition/final.def"
gds = "build/beam_partition/final.gds"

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
[[timing.port]]
name = ["*"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sg13g2_buf_4"
load_ff = 10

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
