include = "signoff/rossano_bf.limits.toml"
# The design description, RTL and benches are the patched copy that make source writes under the top's folder,
# described with paths from the checkout root
design = "$build/src/root_design.json"
# The top is about 10 mm2 and 130,000 instances with fill, so every tool gets twice its time
patience = 2

# The flow's folder and the partition's; -D judges another run of the same flow
[vars]
build = "build/rossano_bf"
partition = "build/beam_partition"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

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
lef = "$partition/views/beam_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/beam_partition_slow.lib", typical = "$partition/views/beam_partition_typ.lib", fast = "$partition/views/beam_partition_fast.lib" }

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

# Coverage
[[coverage.exclude]]
module = "lane_sequencer"
text = ["end else if ((tap_cycle[lane] >= 4'(HALF_SLOT))"]
reason = "at 3 and 4 lanes a slot is 8 cycles and every tap cycle falls in one of the two groups of four taps; only the 10-cycle slot of 5 lanes reaches the arm with no tap"

[[coverage.exclude]]
module = "partial_output"
text = ["default: read_word = '0;"]
reason = "the register port answers table target 3 itself, so no partition inside the top receives a read of it; the partition's own testbench reaches this arm"

[[coverage.exclude]]
module = "sidelobe_canceller"
text = ["default:     state_next = IDLE;"]
reason = "the state register holds one of six codes from reset on, and no input leads to the two unused codes of its 3 bits"

# DRC
# The top holds far over 10,000 cells, and the kit's extra rules run on one core for hours at its
# size, so they are left out as they are at a release.
[decks]
extra_rules = false

# Activity against the plan: the top bench with the monitor of tb/activity_monitor.sv bound to every
# clock gate and SRAM, which counts gated clock edges and SRAM selects in each whole sample period
# against the figures of the design plan's activity section. It reaches inside the design, which the
# main bench may not, so it stands as an extra bench: it counts for coverage and mutants, but not at
# a release. Runs that reset mid-period or load tables are left out, since their periods are not whole.
[[extra_bench]]
top = "rossano_bf_tb"
files = ["$build/src/tb/bench_pkg.sv", "$build/src/tb/activity_monitor.sv", "$build/src/tb/register_driver.sv",
         "$build/src/tb/lobe_checker.sv", "$build/src/tb/rossano_bf_tb.sv"]
defines = ["ROSSANO_ACTIVITY"]
plusargs = ["+test=workload +case_root=$build/src/tests/cases", "+test=strobe_min +case_root=$build/src/tests/cases",
            "+test=backpressure +case_root=$build/src/tests/cases", "+test=cancel +case_root=$build/src/tests/cases",
            "+test=srp +case_root=$build/src/tests/cases"]

# Lobe mute and the table queue at stopped and close strobes: directed runs. The main bench's twelve runs are
# the command's limit, so these stand as an extra bench: they count for coverage and mutants, but not at a release.
[[extra_bench]]
top = "rossano_bf_tb"
files = ["$build/src/tb/bench_pkg.sv", "$build/src/tb/register_driver.sv", "$build/src/tb/lobe_checker.sv",
         "$build/src/tb/rossano_bf_tb.sv"]
plusargs = ["+test=mute_each +case_root=$build/src/tests/cases", "+test=mute_entry +case_root=$build/src/tests/cases",
            "+test=mute_queue +case_root=$build/src/tests/cases", "+test=mute_reset +case_root=$build/src/tests/cases",
            "+test=queue_stop +first_reset=4 +case_root=$build/src/tests/cases",
            "+test=queue_hold +case_root=$build/src/tests/cases"]
