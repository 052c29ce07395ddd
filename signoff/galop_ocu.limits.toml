kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.8

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_test"]
modes = ["shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_grp0", "clk_grp1", "clk_grp2", "clk_grp3"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["walk_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0, 45]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_checks_per_cycle"
min = 8.0

[[goal]]
figure = "gchecks_per_s"
value = "bench_checks_per_cycle / period_ns"
min = 9.6

# Outline at RTL freeze: eight partition outlines, channels of at most 12 um and the spine.
[[goal]]
figure = "die_area_um2"
max = 158300
