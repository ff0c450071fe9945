include = "signoff/oct_slice_spares.limits.toml"
design = "designs/oct_slice_spares.json"

# The 2.0 slice's synthesized netlist, laid out afresh with spare clusters
[files]
synth = "build/oct_slice_1200/synth/oct_slice.v"
def = "build/oct_slice_spares/final/oct_slice.def"
gds = "build/oct_slice_spares/final/oct_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/oct_slice_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oct_slice_1200/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, spare flops with them"

# Slice port budgets at 833 ps: the outside share keeps the 1.x proportion of the period (400 ps of 943),
# and the minimum delays, which cover the offset between clock branches, stay as in 1.x.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.020, 0.353]
output_ns = [-0.050, 0.353]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.020, 4.0]
output_ns = [-0.050, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
