# Weidenbach-CMP revision C: the 1.0 GHz part as an all-layer revision with
# gated macro clocks, laid out anew in revision A's slot
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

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

# Outline, added at RTL freeze: 1.4:1 east-west at 53 % utilization of the
# scan-inserted design placed before the clock tree (188.78 x 134.73 um)
[[goal]]
figure = "die_area_um2"
min = 25300
max = 25570                         # 53 % +- 0.25 points

# Power on the workload at TT: at least 15 % below revision A's 130.5 mW
[[goal]]
figure = "power_mw"
max = 110.0

# Drop-in to revision A's slot: the layout is new, but the ports, pins, pin
# order, outline and the V7 to M9 power mesh are those of the released base
# database, which the implementation names as the start.
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision C replaces revision B in the same slot of the controller"
