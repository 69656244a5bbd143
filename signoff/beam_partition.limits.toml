# beam_partition: limits from the Rossano-BF block implementation specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling: twice the 17,000-cell estimate

[limits]
ir_drop_pct = 1.5              # this level's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: 1,650 x 1,185 um, the die that 52% utilization gives
[[goal]]
figure = "die_area_um2"
max = 1955251
