set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$::env(SRAM_1P).lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/$::env(SRAM_1P)_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
