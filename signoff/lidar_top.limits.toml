kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "col_grant*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "col_*"
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = "frame_start"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ctrl_phase"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_increments_per_kcycle"
min = 15840

[[goal]]
figure = "die_area_um2"
max = 88153.72

[[goal]]
figure = "cell_area_um2"
max = 4350
