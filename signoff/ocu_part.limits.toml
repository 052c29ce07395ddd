kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.6

[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_grp"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_checks_per_cycle"
min = 1.0

# Outline at RTL freeze: 54% utilization on the frozen netlist, about 2:1.
[[goal]]
figure = "die_area_um2"
max = 15550
