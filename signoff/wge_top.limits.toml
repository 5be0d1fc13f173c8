kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { npu_pll = 1.89 }

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["grad_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "macs_per_cycle_per_column"
value = "bench_macs_per_cycle / bench_tile_columns"
min = 16.0

[[goal]]
figure = "die_area_um2"
max = 75510
