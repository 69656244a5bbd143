# rossano_bf: limits from the Rossano-BF block implementation specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # ceiling: twice the 15,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5              # this level's share of the 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.2338             # 138.24 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 20.0               # scan at 50 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["pdm_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["lobe_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_sample_cycles"   # FIGURE sample_cycles from the sustained workload
max = 2880

# Outline at RTL freeze: 4,080 x 2,450.7 um, four partitions at 52% utilization, 40 um channels and the strip
[[goal]]
figure = "die_area_um2"
max = 9998857
