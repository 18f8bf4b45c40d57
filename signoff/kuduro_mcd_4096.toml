# The derivative for 4,096-pixel lines (the specification, section Derivative with 4,096-pixel lines): the
# block's RTL with the 4,096-pixel line package and the 1024x64 SRAMs, on a floorplan of its own. The feed points
# are generated from its floorplan by flow/power_sources.py.
include = ["signoff/kuduro_mcd_4096.limits.toml", "signoff/kuduro_mcd_4096.power.toml"]
name = "kuduro_mcd_4096"
design = "$design_json"

[vars]
# the pixel clock period of both modes\' constraints
pix_period = "8.333"
design_json = "design_4096.json"
build = "build/kuduro_mcd_4096"

# the outline fixed at the derivative's RTL freeze, 2,710.08 x 1,840.86 um (the specification, section
# Derivative with 4,096-pixel lines)
[[goal]]
figure = "die_area_um2"
max = 4988878

[files]
synth = "$build/synth/synth.v"
def = "$build/route/route.def"
gds = "$build/gds/kuduro_mcd.gds"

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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

# The kit's extra rules run on one core for over two hours on the block's die; with over 10,000 cells the
# derivative is checked as at a release, on the main rules alone, and the extra rules run on their own
# (signoff/drc_extra_rules.toml).
[decks]
extra_rules = false
