set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set name $::env(VIEW_NAME)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$::env(SRAM_1P).lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

read_liberty $platform/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
read_liberty $sram/lib/$::env(SRAM_1P)_$::env(SRAM_CORNER).lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(SRAM_CORNER).lib

# flat: the hand-off netlist, this corner's SPEF and the SDC without driving cells
read_verilog $views/$name.v
link_design $::env(TOP)
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $views/${name}_$corner.spef

# path ends give seconds, properties nanoseconds
proc ns {seconds} {
    return [format %.6f [expr {$seconds * 1e9}]]
}

set out [open $::env(OUT) w]
puts $out "corner $corner"

foreach port_name $::env(PORTS) {
    set port [get_ports $port_name]
    if {$port eq ""} {
        puts $out "missing $port_name port"
        continue
    }
    set direction [get_property $port direction]

    # the port's clock is the one its SDC delay names
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max]
        set clock [expr {$ends eq "" ? "" : [get_property $ends startpoint_clock]}]
    } else {
        set ends [find_timing_paths -to $port -path_delay max]
        set clock [expr {$ends eq "" ? "" : [get_property $ends endpoint_clock]}]
    }
    if {$clock eq ""} {
        puts $out "missing $port_name clock"
        continue
    }
    set clock_name [get_property $clock name]
    set clock_slew [get_property [get_property $clock sources] slew_max]

    # Delays count from the clock edge at the clock port, as in the Liberty view.
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $port
        set data_slew [get_property $port slew_max]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay max]
            if {$ends eq ""} {
                puts $out "missing $port_name setup $edge"
            } else {
                set setup [expr {[$ends data_arrival_time] - [$ends target_clk_delay] + [$ends margin] - [$ends check_crpr]}]
                puts $out "input $port_name $clock_name setup $edge [ns $setup] $clock_slew $data_slew"
            }
            set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay min]
            if {$ends eq ""} {
                puts $out "missing $port_name hold $edge"
            } else {
                set hold [expr {[$ends target_clk_delay] + [$ends margin] - [$ends check_crpr] - [$ends data_arrival_time]}]
                puts $out "input $port_name $clock_name hold $edge [ns $hold] $clock_slew $data_slew"
            }
        }
    } else {
        set_output_delay 0 -clock $clock $port
        set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
        set load [format %.6f [expr {$load * 1e12}]]
        foreach edge {rise fall} {
            foreach {check path_delay} {late max early min} {
                set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $path_delay]
                if {$ends eq ""} {
                    puts $out "missing $port_name $check $edge"
                } else {
                    puts $out "output $port_name $clock_name $check $edge [ns [$ends data_arrival_time]] $clock_slew $load"
                }
            }
        }
    }
}
close $out
puts "wrote $::env(OUT)"
