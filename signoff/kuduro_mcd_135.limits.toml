# Kuduro-MCD, the microcrack detector block: limits of its 135 MHz speed grade,
# from its specification; the same outline, pins, SRAMs and function as the
# 120 MHz block
kind = "block"
kit = "ihp-sg13g2"

# a ceiling at twice the planned 32,000 cells, since synthesis settings alone
# move the count by half; the planned size is held by the specification
cells = 64000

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
max_delay_ns = 7.407

# functional mode: 135 MHz pixel clock, 40 MHz register clock, asynchronous
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 7.407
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
# of 2,048 x 16 pixels with 64 cycles of line blanking
[[goal]]
figure = "bench_stream_cycles"
max = 78108

[[goal]]
figure = "bench_mask_latency_cycles"
max = 10588

# outline fixed at RTL freeze: 56% starting utilization over the core less
# the macros, core 2,295.36 x 1,530.90 um, die 2,315.52 x 1,553.58 um (1.49:1)
[[goal]]
figure = "die_area_um2"
max = 3597346

# power on the workload at 135 MHz: the 120 MHz block's 72.5 mW goal at the
# same energy per pixel (72.5 x 135 / 120 = 81.56 mW)
[[goal]]
figure = "power_mw"
max = 81.5
