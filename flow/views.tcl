set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)
set name $::env(VIEW_NAME)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$::env(SRAM_1P).lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# one corner a session, so that no arc of the view mixes corners
read_liberty $platform/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
read_liberty $sram/lib/$::env(SRAM_1P)_$::env(SRAM_CORNER).lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(SRAM_CORNER).lib

read_db $::env(IN_DIR)/route.odb
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# abstract before extraction, which drops the router's patches from the database
if {$::env(ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$name.lef
    puts "wrote $name.lef"
}

# this corner's parasitics
source flow/extraction.tcl
extract_parasitics -ext_model_file $::env(EXTRACT_RULES) {*}$::env(EXTRACT_ARGS)
write_spef $::env(OUT_DIR)/${name}_$corner.spef
read_spef $::env(OUT_DIR)/${name}_$corner.spef
puts "wrote ${name}_$corner.spef"

write_timing_model -library_name ${name}_$corner $::env(OUT_DIR)/${name}_$corner.lib
puts "wrote ${name}_$corner.lib"
