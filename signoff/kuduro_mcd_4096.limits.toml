# Kuduro-MCD, the microcrack detector block: limits of its derivative for
# 4,096-pixel lines, from its specification; the same ports, clocks and
# function as the block, with eleven 1024x64 single-port SRAMs
kind = "block"
kit = "ihp-sg13g2"

# a ceiling at twice the derivative's estimate of 35,000 cells (the block's
# 32,868 logic cells and about 2,000 more for 64 tiles a row and wider
# counters), since synthesis settings alone move the count by half
cells = 70000

[limits]
ir_drop_pct = 3.0
# the size check's multiple of 'cells' at 1.0, so that 'cells' above is
# the ceiling itself
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a crossing or an asynchronous input: one pixel-clock period
max_delay_ns = 8.333

# functional mode: 120 MHz pixel clock, 40 MHz register clock, asynchronous
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# scan shift: both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# pixel input, west edge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# crack mask output, east edge
[[timing.port]]
name = "mask_*"
modes = ["func"]
output_ns = [0.0, 4.2]

# record link, east edge: 3.8 ns each way
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# register port on clk_reg, south edge: 12.5 ns each way
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every port, every mode: drive and load at the boundary
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# throughput and mask latency of the workload run: two back-to-back frames
# of 4,096 x 16 pixels with 64 cycles of line blanking (4,160-cycle lines);
# the latency is five lines plus 28 cycles
[[goal]]
figure = "bench_stream_cycles"
max = 153884

[[goal]]
figure = "bench_mask_latency_cycles"
max = 20828

# power on the workload, before layout: the block's 71.5 mW with the SRAMs'
# 21.3 mW scaled by the 1024x64's access energy (reads x1.33, writes x1.39,
# +7.6 mW), the clock tree and wiring over a core about 1.4 times larger
# (+2.4 mW) and the doubled tile counters (+0.6 mW), 82.1 mW, with 2% margin
[[goal]]
figure = "power_mw"
max = 84.0
