include = "signoff/oct_slice_metal.limits.toml"
design = "designs/oct_slice_metal.json"

# The routed 2.1 slice with the 2.2 change made of its spare cells and wiring. Equivalence compares it with
# the synthesis of the patched sources.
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

# Metal-only change
# The change takes spare gates and a spare flop of 2.1 and rewires them, so every cell, fill included, keeps
# its master and place, and the clock tree keeps its cells and sinks.
[frozen]
start = "build/oct_slice_spares/final/oct_slice.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Bench faults
# The 2.2 sources are patched copies under build/metal/src, so the faults patch that copy.
[[fault]]
patch = "tests/cases/metal_error_seen_clear_wins.patch"
fails = "bench:run/test=register_port,seed=10"

[[fault]]
patch = "tests/cases/metal_error_seen_malformed.patch"
fails = "bench:run/test=register_port,seed=10"

[[fault]]
patch = "tests/cases/metal_error_seen_register_reset.patch"
fails = "bench:run/test=register_port,seed=10"

[[fault]]
patch = "tests/cases/metal_record_room_waits.patch"
fails = "bench:run/test=register_port,seed=10"
