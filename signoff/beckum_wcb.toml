include = "signoff/beckum_wcb.limits.toml"
design = "designs/beckum_wcb.json"
# The strip is about 0.63 mm2 with 208 macros under it; the layout checks of
# its first whole run had not ended after 80 minutes.
patience = 4

[files]
synth = "build/beckum_wcb/1_synth.v"
odb = "build/beckum_wcb/9_final.odb"
gds = "build/beckum_wcb/9_final.gds"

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

[[macro]]
name = "wcb_partition"
lef = "build/wcb_partition/views/wcb_partition.lef"
gds = "build/wcb_partition/9_final.gds"
lib = { slow = "build/wcb_partition/views/wcb_partition_SS.lib", typical = "build/wcb_partition/views/wcb_partition_TT.lib", fast = "build/wcb_partition/views/wcb_partition_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/beckum_wcb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beckum_wcb.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are inserted into the partitions' chains after synthesis, and the stitch joins each partition's scan inputs to the chain before it"

# STRUCTURE
# Bits that the interface specification leaves out of every field.
[[allow]]
what = "constant_output"
names = ["out_desc[52]", "out_desc[53]", "out_desc[54]", "out_desc[55]", "out_desc[56]", "out_desc[57]", "out_desc[58]", "out_desc[59]", "out_desc[60]", "out_desc[61]", "out_desc[62]", "out_desc[63]"]
reason = "out_desc[63:52] are zero by the interface specification (Egress descriptor)"

[[allow]]
what = "unread_input"
names = ["in_desc[46]", "in_desc[47]", "in_desc[48]", "in_desc[49]", "in_desc[50]", "in_desc[51]", "in_desc[52]", "in_desc[53]", "in_desc[54]", "in_desc[55]", "in_desc[56]", "in_desc[57]", "in_desc[58]", "in_desc[59]", "in_desc[60]", "in_desc[61]"]
reason = "in_desc[61:46] are ignored by the interface specification (Ingress descriptor)"

# COVERAGE
[[coverage.exclude]]
module = "wcb_directory"
text = ["default: begin"]
reason = "state_q is only ever loaded with the five codes of state_t, so the default arm of the next-state case cannot be entered"
