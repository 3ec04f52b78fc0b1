# fsc_top: limits from the specification (clocks, modes, interfaces, targets)
kind = "block"
kit = "ihp-sg13g2"
cells = 72000                      # top's own logic: about 36,000 at its first synthesis (17,000 planned), ceiling twice that

[limits]
ir_drop_pct = 2.0                  # 3% per rail shared out: 2% top, 1% partition

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks, by mode. In shift both clocks run at 25 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, by interface and mode
[[timing.port]]
name = ["ant*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["host_t*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["sym_t*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and loop targets, printed by the testbench's workload run
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_latency_cycles"
max = 14.0

[[goal]]
figure = "bench_iteration_cycles"
max = 10240.0

# Outline fixed at RTL freeze: 3,440 x 1,720 um (2:1), from 52% utilization in the partitions
[[goal]]
figure = "die_area_um2"
max = 5916800.0
