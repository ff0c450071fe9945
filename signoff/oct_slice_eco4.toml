include = "signoff/oct_slice_metal.limits.toml"
design = "designs/oct_slice_eco4.json"

# Releases 2.3 and 2.4 change only the top, so the slice is the routed 2.2 slice, and equivalence compares it
# with the synthesis of the 2.2 sources, whose slice the later patches leave as they are. The bench runs the 2.4
# sources. The slice's files are those of 2.2 byte for byte, which the digest comparison of make signoff shows,
# so there is no frozen table: its start would be the final layout itself.
[files]
synth = "build/metal/oct_slice/synth/oct_slice.v"
def = "build/oct_slice_metal/final/oct_slice.def"
gds = "build/oct_slice_metal/final/oct_slice.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, spare flops with them; the ERROR_SEEN register is a spare flop that keeps its place on its chain"

# Slice port budgets at 833 ps, as in release 2.0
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
