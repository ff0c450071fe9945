# Tolima-OCT top level, release 2.2 (the metal-only ECO on the 2.1 base): limits from the specification, as for release 2.0
kind = "block"
kit = "asap7"

# planned size of the top's own logic, as in 1.x; it synthesizes to about 28,000 cells
cells = 30000

# 2% of the 3% static drop budget; each slice keeps 1%
[limits]
ir_drop_pct = 2.0

# crossings and asynchronous inputs are bounded to one core period
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# descriptor lanes, parsers adjacent: 380 ps scaled with the period; ready carries the lane's budget
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# completion lanes, queue engine across the die: the parsers' 336 ps plus 90 ps of route that does not scale
[[timing.port]]
name = "cmpl*"
modes = ["func"]
input_ns = [0.0, 0.426]
output_ns = [0.0, 0.426]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register port on reg_clk
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput from the testbench's workload run
[[goal]]
figure = "bench_desc_per_cycle"
min = 2.0

# uncontended head message, top input to top output
[[goal]]
figure = "bench_head_latency_cycles"
max = 16

# the die outline of release 1.x, kept so that the speed grade is a drop-in: 249.372 x 300.780 um
[[goal]]
figure = "die_area_um2"
min = 74700
max = 75010
