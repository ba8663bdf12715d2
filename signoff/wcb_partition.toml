include = "signoff/wcb_partition.limits.toml"
design = "designs/wcb_partition.json"

[files]
synth = "build/wcb_partition/1_synth.v"
odb = "build/wcb_partition/6_final.odb"
gds = "build/wcb_partition/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# PORT BUDGETS
# The partition keeps 0.2 ns of the 1.176 ns cycle on its side of each pin,
# and the spine hop outside has the other 0.976 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.976]
output_ns = [0.0, 0.976]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wcb_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_partition.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; the RTL ties scan_out low"
