# The kit's extra DRC rules on one level's GDS, which a whole sign-off at the release bars leaves out above
# 10,000 cells (the closure record, section "Extra DRC rules"). Only its drc check is run:
#   signoff run signoff/drc_extra_rules.toml --only drc -D level=LEVEL -D build=BUILD -D design_json=JSON --out DIR
# LEVEL is the GDS's file name without .gds (kuduro_mcd for the block, its 135 MHz grade and the derivative for
# 4,096-pixel lines, which adds -D sram_1p=RM_IHPSG13_1P_1024x64_c2_bm_bist).
include = ["signoff/kuduro_mcd.limits.toml", "signoff/kuduro_mcd.power.toml"]
name = "drc_extra_rules-$level"
design = "$design_json"
# the extra rules run on one core; the default time-outs stop them on this die
patience = 8

[vars]
pix_period = "8.333"
# the level's single-port SRAM: the 1024x64 macro for the derivative for 4,096-pixel lines
sram_1p = "RM_IHPSG13_1P_512x64_c2_bm_bist"
design_json = "design.json"
level = "kuduro_mcd"
build = "build/kuduro_mcd"

[files]
synth = "$build/synth/synth.v"
def = "$build/route/route.def"
gds = "$build/gds/$level.gds"

[[mode]]
name = "func"
sdc = ["constraints/kuduro_mcd_func.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }

[[mode]]
name = "shift"
sdc = ["constraints/kuduro_mcd_shift.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }

[[macro]]
name = "$sram_1p"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
