set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$::env(SRAM_1P).lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# setup closes at the slow corner, hold at both
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/$::env(SRAM_1P)_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
# The SRAMs' fast views are characterised at -55 C, against the cells' -40 C.
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/$::env(SRAM_1P)_fast_1p32V_m55C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
