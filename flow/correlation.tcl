set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# one corner a session
read_liberty $platform/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
read_liberty $sram/lib/$::env(SRAM_1P)_$::env(SRAM_CORNER).lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(SRAM_CORNER).lib
read_db $::env(IN_ODB)
set_thread_count $::env(THREADS)

# The port budgets pick their reference register from clock arrivals while the SDC is read, so the
# parasitics are read first. The SDC's set_load reaches the timer only once the SPEF is read again.
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(IN_SPEF)

# worst path to each endpoint
set out [open $::env(OUT_FILE) w]
set count 0
foreach {check delay} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        puts $out [join [list $check $endpoint [format %.4f [get_property $end slack]] $startpoint] \t]
        incr count
    }
}
puts $out "end\t$count"
close $out
puts "wrote $count endpoint slacks to $::env(OUT_FILE)"
