# The block's 135 MHz speed grade (the specification, section Speed grade): the same RTL, outline, pins and
# SRAMs as the 120 MHz block, built by the same flow with the pixel clock at 7.407 ns. The feed points are the
# 120 MHz block's, generated from the same floorplan by flow/power_sources.py.
include = ["signoff/kuduro_mcd_135.limits.toml", "signoff/kuduro_mcd.power.toml"]
name = "kuduro_mcd_135"
design = "$design_json"

[vars]
# the pixel clock period of both modes\' constraints
pix_period = "7.407"
# design.json with the grade's pixel clock, written by the grade's make (flow/grade_design.py)
design_json = "$build/design.json"
build = "build/kuduro_mcd_135"
base = "build/kuduro_mcd"

[files]
synth = "$build/synth/synth.v"
def = "$build/route/route.def"
gds = "$build/gds/kuduro_mcd.gds"

# a drop-in for the 120 MHz block: the same ports, pin shapes, pin order on each edge, die and core
[frozen]
start = "$base/route/route.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the 120 MHz block's place in the chip with no change above the block"

# functional mode at 135 MHz: scan_mode and scan_en low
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
