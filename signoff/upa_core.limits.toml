kind = "block"
kit = "ihp-sg13g2"
cells = 26000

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
name = ["spi_sck"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["dsi*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["sync_*", "host_irq"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
against = "pin"

[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

# Die-area ceiling at RTL freeze: 3847.20 by 1399.44 um
[[goal]]
figure = "die_area_um2"
max = 5383926
