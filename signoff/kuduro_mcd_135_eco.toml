# the 135 MHz grade's ECO revision: the ECO's change on the grade's routed layout, under the grade's limits
include = ["signoff/kuduro_mcd_135.limits.toml", "signoff/kuduro_mcd.power.toml"]
name = "kuduro_mcd_135_eco"
design = "$design_json"

[vars]
# the pixel clock period of both modes\' constraints
pix_period = "7.407"
# the ECO's design.json with the grade's pixel clock, written by the grade's make (flow/grade_design.py)
design_json = "$build/design.json"
build = "build/kuduro_mcd_135_eco"
start = "build/kuduro_mcd_135_eco/start"

[files]
synth = "$build/synth/synth.v"
def = "$build/route/route.def"
gds = "$build/gds/kuduro_mcd_135_eco.gds"

# The ECO is applied to the base's routed layout. Its new registers join existing clock leaves: the
# LINK_TWO_BIN flop and the strong flags of the row above, which the base's synthesis had removed as unread.
[frozen]
start = "$start/route.def"
keep = ["pins", "outline", "clock_tree"]
except = ["u_regs.link_two_bin_q*", "u_linker.above_mid[13]*", "u_linker.above_left[13]*",
    "u_linker.above_right[13]*", "u_linker.u_link.rdata_q[13]*", "u_linker.u_link.rdata_q[27]*",
    "u_linker.u_link.rdata_q[41]*", "u_linker.u_link.rdata_q[55]*"]
reason = "registers added by the ECO: LINK_TWO_BIN and the strong flags of LINK's row above, each a new sink of an existing clock leaf"

# the ECO's own targets, on the frozen check's counts against the base's routed database
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# functional mode: scan_mode and scan_en low
[[mode]]
name = "func"
sdc = ["constraints/kuduro_mcd_func.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }

# scan shift: both clocks at 25 MHz, scan_mode and scan_en high
[[mode]]
name = "shift"
sdc = ["constraints/kuduro_mcd_shift.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }

# line buffers, LINK and NMS rows; the fast view is characterised at -55 C against the cells' -40 C
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# segment table
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan ports in functional mode, at the shift budget's share of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# functional ports keep their budgets at the shift clocks
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "mask_*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q"]
reason = "four-phase request from the clk_reg front end into clk_pix"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_pix_q"]
reason = "acknowledge from the clk_pix register file back to the clk_reg front end"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_hold_q", "u_regs.addr_hold_q", "u_regs.wdata_hold_q"]
reason = "held by the clk_reg front end while the request is high, and loaded on the pixel side by the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_pix_q"]
reason = "held by the pixel side while the acknowledge is high, and loaded by the front end on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["func"]
reason = "raw resets, released through a two-flop synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, and the resets are held inactive while shifting"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement"

# The kit's extra rules run on one core and took over 52 minutes on this 3.6 mm2 die without finishing.
# With over 10,000 cells the block is checked as at a release, on the main rules alone.
[decks]
extra_rules = false
