include = ["signoff/oct_slice_eco2.limits.toml", "signoff/oct_slice_eco2_frozen.toml"]
design = "designs/oct_slice_eco2.json"

[files]
synth = "build/eco/oct_slice/synth/oct_slice.v"
def = "build/eco/oct_slice/final/oct_slice.def"
gds = "build/eco/oct_slice/final/oct_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/oct_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oct_slice/shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Slice port budgets: both ends of every boundary path are registers, so each side takes a share of the
# period, and the minimum delays make the slice pad its own pins for hold across clock branches.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.020, 0.400]
output_ns = [-0.050, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.020, 4.0]
output_ns = [-0.050, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ECO targets
# The slice is the 1.0 slice with the 1.1 ECO, so the targets are that ECO's: every cell of 1.0 keeps its
# place, and the patch needs 61 cells (60 gates and the new register) and no buffer, with fill not counted,
# so twice that bounds what may be added.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 122
