include = ["signoff/oct_top_metal.limits.toml", "signoff/oct_top_spares_bumps.toml", "signoff/oct_top_eco4_frozen.toml"]
design = "designs/oct_top_eco4.json"

# The slice build that the top takes its views, GDS and sign-off report from
[vars]
slice = "build/oct_slice_metal"
slice_report = "build/signoff/oct_slice_eco4/report.json"

# The routed 2.3 top with the 2.4 merge patch. Equivalence compares it with the synthesis of the patched
# sources.
[files]
synth = "build/eco4/oct_top/synth/oct_top.v"
def = "build/eco4/oct_top/layout/eco.def"
gds = "build/eco4/oct_top/final/oct_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/oct_top_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oct_top_1200/shift.sdc"]

[[macro]]
name = "oct_slice"
lef = "$slice/views/oct_slice.lef"
gds = "$slice/final/oct_slice.gds"
report = "$slice_report"
lib = { slow = "$slice/views/oct_slice_ss.lib", fast = "$slice/views/oct_slice_ff.lib", typical = "$slice/views/oct_slice_tt.lib" }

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, spare flops with them; the 2.3 ECO put each of its new registers on the chain ahead of its nearest chain flop, and the 2.4 ECO adds none"

# Ports outside the locked lane and register budgets: scan, resets and clocks, at the descriptor lanes'
# 336 ps in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]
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
# The 2.4 sources are patched copies under build/eco4/src, so the faults patch that copy.
[[fault]]
patch = "tests/cases/eco4_merge_lanes_apart.patch"
fails = "bench:run/test=fairness,seed=6"

[[fault]]
patch = "tests/cases/eco4_order_ignored.patch"
fails = "bench:run/test=backpressure,seed=2"

[[fault]]
patch = "tests/cases/eco4_ahead_stale.patch"
fails = "bench:run/test=fairness,seed=6"

[[fault]]
patch = "tests/cases/eco4_step_ready_only.patch"
fails = "bench:run/test=merge_held,seed=9"
