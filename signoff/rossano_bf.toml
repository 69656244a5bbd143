include = "signoff/rossano_bf.limits.toml"
design = "design.json"

[files]
synth = "build/rossano_bf/synth.v"
def = "build/rossano_bf/final.def"
gds = "build/rossano_bf/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rossano_bf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rossano_bf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rossano_bf_capture.sdc"]

# Hardened partition: the abstract that the top's layout is made with, and one timing view per corner
[[macro]]
name = "beam_partition"
lef = "build/beam_partition/views/beam_partition.lef"
gds = "build/beam_partition/final.gds"
lib = { slow = "build/beam_partition/views/beam_partition_slow.lib", typical = "build/beam_partition/views/beam_partition_typ.lib", fast = "build/beam_partition/views/beam_partition_fast.lib" }

# SRAMs of the strip
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SRAM read data
[[timing.macro_pin]]
name = ["u_canceller.u_coefficients.u_macro/A_DOUT[*]"]
reason = "the 256x48 Liberty that sign-off reads limits A_DOUT to 6.4e-14 pF, which no cell meets; the kit's datasheet and the delay tables reach 0.064 pF, and the SDC holds the pins to that"

# SRAMs inside the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so only the layout has the chains"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n comes from outside the block, and reset_sync asserts its output at once and releases it after two flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode selects the raw port as every register's reset, and the tester changes it only while the clock is stopped"
