kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

# Outline fixed at RTL freeze: 940.80 by 934.08 um, 56% utilization of the frozen cells and memories
[[goal]]
figure = "die_area_um2"
min = 878782
max = 878783
