# Weidenbach-CMP six-lane derivative: revision C with BLEND_CHANNELS = 6,
# laid out anew in its own outline at the 1.0 GHz clock
kind = "block"
kit = "asap7"
cells = 45000                       # ceiling: twice the six-lane estimate of 22,500

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 5.0   # each tile plane
macro_mw.fakeram_256x128 = 7.0      # each tint table

# Clocks: functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000                   # 1.0 GHz
uncertainty_ns = [0.010, 0.030]     # hold 10 ps, setup 3 % of the period

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.010, 0.300]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Pixel input, west edge: rasterizer adjacent
[[timing.port]]
name = ["pix_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Tile output, east edge: screening block across a channel
[[timing.port]]
name = ["tile_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 10

# Register port, north edge
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Test ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput, from the workload run
[[goal]]
figure = "bench_tile_stall_cycles"
max = 512                           # 512 cycles of flush per tile

[[goal]]
figure = "bench_inner_stall_cycles"
max = 0                             # one source pixel per cycle inside a tile

# Outline: 1.4:1 east-west at 53 % utilization of its own scan-inserted
# design placed before the clock tree (near 183.6 x 131.1 um), at least 4 %
# below the eight-lane die of 25,435 um2
[[goal]]
figure = "die_area_um2"
max = 24400

# Power on the workload at TT: revision C's goal
[[goal]]
figure = "power_mw"
max = 110.0
