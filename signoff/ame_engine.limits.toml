# ame_engine: the engine partition's limits from the specification
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the planned 27,000 cells

[limits]
ir_drop_pct = 1.5                  # the engine's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.5     # each rebanked macro reading every cycle

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
