include = ["signoff/oct_top_eco2.limits.toml", "signoff/oct_top_bumps.toml", "signoff/oct_top_eco2_frozen.toml"]
design = "designs/oct_top_eco2.json"

[files]
synth = "build/eco2/oct_top/synth/oct_top.v"
def = "build/eco2/oct_top/final/oct_top.def"
gds = "build/eco2/oct_top/final/oct_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/oct_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oct_top/shift.sdc"]

[[macro]]
name = "oct_slice"
lef = "build/eco/oct_slice/views/oct_slice.lef"
gds = "build/eco/oct_slice/final/oct_slice.gds"
report = "build/signoff/oct_slice_eco2/report.json"
lib = { slow = "build/eco/oct_slice/views/oct_slice_ss.lib", fast = "build/eco/oct_slice/views/oct_slice_ff.lib", typical = "build/eco/oct_slice/views/oct_slice_tt.lib" }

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

# Ports outside the locked lane and register budgets: scan, resets and clocks
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_host.request_level", "u_reg_core.ack_level", "u_reg_core.idle_level"]
reason = "four-phase handshake levels, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_host.held_we", "u_reg_host.held_addr", "u_reg_host.held_wdata"]
reason = "request fields loaded on the reg_clk edge that raises the request level and held until the acknowledge falls; the core side takes them only after its two-flop synchronizer has seen the level, and the maximum delay of one core period on paths from reg_clk to core_clk has them settled by then"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata"]
reason = "read data held stable by the core side while its acknowledge level is high; the register side takes it only behind the synchronized acknowledge level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously, released through the core-clock reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "asserted asynchronously, released through the register-clock reset synchronizer"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only the scan pins of the chain heads, which functional mode leaves unselected with scan_en held at 0; shift mode times them on the chains' clocks"

# Bench faults
# The 1.2 sources are patched copies under build/eco2/src, so the faults patch that copy. The 1.1 fault
# without urgency has no counterpart here, since 1.2 has no urgency.
[[fault]]
patch = "tests/cases/eco2_drop_seen_clear_wins.patch"
fails = "bench:run/test=drop_seen,seed=5"

[[fault]]
patch = "tests/cases/eco2_merge_fixed_pointer.patch"
fails = "bench:run/test=merge_toggle,seed=7"

[[fault]]
patch = "tests/cases/eco2_merge_release_1_1.patch"
fails = "bench:run/test=merge_deep,seed=8"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

# The patch needs the 406 gates of the merge's grant, pointer and count cones and no register or buffer;
# twice that bounds what the ECO may add with the repair of the patch's logic.
[[goal]]
figure = "cells_added"
max = 812
