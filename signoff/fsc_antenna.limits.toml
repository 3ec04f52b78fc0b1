# fsc_antenna: limits from the specification (clocks, modes, targets)
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # one partition: about 15,000 planned, ceiling twice that

[limits]
ir_drop_pct = 1.0                  # 3% per rail shared out: 2% top, 1% partition

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline fixed at RTL freeze: 2,190 x 378 um, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 827820.0
