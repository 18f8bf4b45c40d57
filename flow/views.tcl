set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# one corner a session, so that no arc of the view mixes corners
read_liberty $platform/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$::env(SRAM_CORNER).lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(SRAM_CORNER).lib

read_db $::env(IN_DIR)/route.odb
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(IN_DIR)/route.spef

write_timing_model -library_name $::env(TOP)_$corner $::env(OUT_DIR)/$::env(TOP)_$corner.lib
puts "wrote $::env(TOP)_$corner.lib"

if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(TOP).lef
    puts "wrote $::env(TOP).lef"
}
