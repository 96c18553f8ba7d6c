# ame_top: the top level's limits from the specification
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the planned 17,000 own cells

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0     # each FIFO macro reading every cycle

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.432]
output_ns = [0.0, 0.432]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_ingress_extra_stall_cycles"
max = 0

[[goal]]
figure = "bench_export_cycles_per_record"
max = 2.0
