kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "drain_valid"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_ingress_gbyte_s"
min = 27.0

[[goal]]
figure = "bench_drain_gbyte_s"
min = 27.0

[[goal]]
figure = "bench_drain_latency_cycles"
max = 12
