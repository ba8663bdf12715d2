kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_256x32 = 0.7
fakeregfile_32x46 = 0.3

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]
