# Tolima-OCT slice partition, release 2.2 (the metal-only ECO on the 2.1 base): limits from the specification, as for release 2.0
kind = "block"
kit = "asap7"

# planned size: twice the 10,000 cells of the slice at WINDOW 64
cells = 20000

# 1% of the 3% static drop budget; the top keeps 2%
[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 3 mW per SRAM macro at 1.06 GHz, scaled with the clock to 1.2 GHz
[power]
macro_mw.fakeregfile_128x64 = 3.4
macro_mw.fakeregfile_64x64 = 3.4

# the slice outline of release 1.x, kept so that the speed grade is a drop-in: 93.636 x 63.180 um
[[goal]]
figure = "die_area_um2"
min = 5890
max = 5920
